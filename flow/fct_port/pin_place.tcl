# ==============================================================================
# pin_place.tcl : lane pins west, spine pins east above the notch
# ==============================================================================

source $::env(PORT_FLOORPLAN_TCL)

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set west [dict get $floorplan_pins west]
set east [dict get $floorplan_pins east]
set clock [dict get $floorplan_pins clock]

set_io_pin_constraint -pin_names [port_names [dict get $west names]] \
  -region left:[dict get $west low]-[dict get $west high]

set_io_pin_constraint -pin_names [port_names [dict get $east names]] \
  -region right:[dict get $east low]-[dict get $east high]

# Clock at the north end of the east edge, nearest the spine's clock root
set clock_y [dict get $clock y]
set_io_pin_constraint -pin_names [port_names [dict get $clock name]] \
  -region right:[expr {$clock_y - 0.5}]-[expr {$clock_y + 0.5}]
