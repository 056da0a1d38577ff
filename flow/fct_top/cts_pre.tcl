# ==============================================================================
# cts_pre.tcl : clock wires, partitions and forwarded clock before the tree
# ==============================================================================

source $::env(FLOW_ROOT_DIR)/flow/common/cts_pre.tcl

set block [ord::get_db_block]

# ==============================================================================
# Partition clock pins held off the tree
# ==============================================================================

# The partitions carry their own tree behind core_clk, so their pins are fed
# after the spine's tree is built, by a branch from the root whose delay
# lines the partitions' registers up with the spine's
set ::cts_partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fct_port"} continue
  set iterm [$inst findITerm core_clk]
  lappend ::cts_partition_pins [$inst getName]
  $iterm disconnect
}
if {[llength $::cts_partition_pins] != 4} {
  error "found [llength $::cts_partition_pins] partitions on the core clock"
}

# ==============================================================================
# Clock gates
# ==============================================================================

# A gated branch's root buffer sits some way from its gate, and the X1 gate
# drove it at 160 ps of slew, so every spine gate is a size up
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_$flavour]
  }
}

# ==============================================================================
# Forwarded clock held off the tree
# ==============================================================================

# The port must leave from the root, so its buffer is detached here and
# driven from the root once the tree is built
set forward_net [[$block findBTerm core_clk_out] getNet]
set forward_buffer NULL
foreach iterm [$forward_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set forward_buffer [$iterm getInst]
  }
}
if {$forward_buffer eq "NULL" || ![string match BUF* [[$forward_buffer getMaster] getName]]} {
  error "core_clk_out is not driven by a port buffer"
}
set ::cts_forward_buffer [$forward_buffer getName]
foreach iterm [$forward_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

# ==============================================================================
# Core clock at the root mux for the tree
# ==============================================================================

# With core_clk defined on the PLL output, whose net the tree builder skips,
# its latency balancing stops with signal 11 in dbBTerm::getBBox. The clock
# is defined on the root mux output while the tree is built; the constraints
# are read again after it.
delete_generated_clock [get_clocks core_clk_out]
create_clock -name core_clk -period 941 [get_pins u_clock_reset/u_core_mux/u_mux/Y]
set_propagated_clock [all_clocks]

utl::info FLW 910 "Partitions [join $::cts_partition_pins {, }] and port buffer $::cts_forward_buffer held off the tree."
