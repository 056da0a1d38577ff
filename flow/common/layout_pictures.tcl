# ==============================================================================
# layout_pictures.tcl : plain layout and congestion pictures of a level
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl

# Small files for the record: drawn large so that cells under a pixel show,
# then reduced to a few colours
proc save_picture {file args} {
  set full_size [file rootname $file]_full.png
  save_image -width 2400 {*}$args $full_size
  exec convert $full_size -resize $::env(PICTURE_WIDTH)x -colors 48 PNG8:$file
  file delete $full_size
  set size [file size $file]
  if {$size > 250000} {
    error "$file is $size bytes, over 250 KB"
  }
  puts "$file: $size bytes"
}

# ==============================================================================
# Routed layout
# ==============================================================================

# Cells, macros, pins and the supply straps. Signal wires, and the layers in
# PICTURE_HIDDEN (the rails, and a top's bump mesh), would hide the rest.
if {$::env(PICTURE) eq "layout"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  set options {}
  foreach layer $::env(PICTURE_HIDDEN) {
    lappend options -display_option [list Layers/$layer false]
  }
  save_picture $::env(PICTURE_FILE) {*}$options \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
    -display_option {{Nets/Reset} false} -display_option {{Instances/Physical/Fill cell} false}
  exit
}

# ==============================================================================
# Global-route congestion
# ==============================================================================

# The heat map needs the router's own grid, so the stage database is routed
# globally again with the stage's layer settings
read_db $::env(RESULTS_DIR)/5_1_grt.odb
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -allow_congestion -verbose

# The heat map is filled only once the display exists, so a first picture is
# drawn and dropped
set scratch [file rootname $::env(PICTURE_FILE)]_scratch.png
save_image -width 200 $scratch
file delete $scratch
gui::set_heatmap Routing rebuild
gui::set_heatmap Routing ShowLegend 1
save_picture $::env(PICTURE_FILE) \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}
