source flow/common.tcl

set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set def $build_dir/$stage/$level.def
require_file $def
read_physical_views
read_def $def

# Cells are drawn only from about four pixels a micron, so the layout is
# drawn at five and scaled down afterwards.
set image doc/img/${level}_placed.png
if {[info exists ::env(IMAGE)]} {
  set image $::env(IMAGE)
}
set full_image $build_dir/$stage/${level}_full.png
save_image -resolution 0.2 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $full_image
file mkdir [file dirname $image]
exec convert $full_image -resize {900x900>} -colors 64 $image
