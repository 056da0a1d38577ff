=====================================
Partition clock tree, a first trial
=====================================

The stock ORFS clock tree step was run once on the placed partition (N = 12,
commit 7527edd's RTL) to learn what the clock tree stage will need. It is not
part of the flow yet: the SRAMs' clock pins were not moved off the macro tree,
the SDC was not read again after the tree, and no wire setting for the clock
was made. Lines from its report::

    core_clk period_min = 940.74 fmax = 1062.99
     480.35 source latency u_decoder/u_chien/running$_SDFF_PN0_/CLK ^
    -233.50 target latency u_decoder/u_chien/u_search_gate/u_icg/CLK ^
     260.81 setup skew
    max_slew_check_slack -1677.6759033203125
    u_decoder/u_correct/g_list[0].g_slot[6].u_entry_gate/u_icg/ENA  150.00  150.69   -0.69 (VIOLATED)

Setup was met by 0.26 ps (940.74 ps of 941) with the stock tree, after its
repair step. The worst path ends at an output port with its 300 ps budget
counted from an ideal edge, because the SDC was not read again after the
tree, while the launching flop sees up to 480 ps of insertion delay. The tree
also has 261 ps of skew between the flops and the clock gates that drive
them, and one net is 1.68 ns over its slew limit after the tree. The next run
needs the clock wires estimated on M5, a stronger tree buffer, the SRAM clock
pins hung on the register tree after the tree is built, the SDC read again
after the tree so that the port budgets count from the mean arrival, and the
slew repair of that net, before routing starts.
