# ==============================================================================
# place_image.tcl : small picture of the placed top
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(IMAGE_STAGE).odb

# Cells, macros and pins; the supply mesh would hide the placement. Cells
# under a pixel are not drawn, so the picture is rendered large, then reduced.
set full_size [file rootname $::env(IMAGE_FILE)]_full.png
save_image -width 2400 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $full_size
exec convert $full_size -resize 900x -colors 32 PNG8:$::env(IMAGE_FILE)
file delete $full_size

set size [file size $::env(IMAGE_FILE)]
if {$size > 200000} {
  error "$::env(IMAGE_FILE) is $size bytes, over 200 KB"
}
puts "$::env(IMAGE_FILE): $size bytes"
