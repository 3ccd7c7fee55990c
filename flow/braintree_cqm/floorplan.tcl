set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

lassign [master_size $slice_master] slice_width slice_height
lassign [master_size $map_master] map_width map_height
lassign [master_size $vector_master] vector_width vector_height

set slices [instances_of $slice_master]
set maps [instances_of $map_master]
set vectors [instances_of $vector_master]
if {[llength $slices] != 4 || [llength $maps] != 2 || [llength $vectors] != 1} {
  error "expected 4 slices, 2 map RAMs and 1 vector RAM, found [llength $slices], [llength $maps], [llength $vectors]"
}

# OUTLINE

# Height: ingress strip, slice row and egress strip. Width: the row is
# symmetric about the channel between slices 1 and 2, under the crossbar, with
# a map RAM at each end and the west strip outside u_map_rx.
set core_y0 $core_margin_y
set row_y0 [snap_nearest [expr {$core_y0 + $ingress_height}] $slice_grid_y]
set row_y1 [expr {$row_y0 + $slice_height}]
set die_height [snap_up [expr {$row_y1 + $egress_height + $core_margin_y}] $row_height]
set half_width [expr {$core_margin_x + $west_strip + $map_width + $map_channel + 2 * $slice_width + 1.5 * $slice_channel}]
set die_width [snap_up [expr {2 * $half_width}] $outline_grid_x]
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl
set_wire_layers
puts [format "outline: die %.3f x %.3f um (%.2f:1), ingress %.2f um, slice row %.2f um, egress %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$row_y0 - $core_y0}] $slice_height [expr {$core_y1 - $row_y1}]]

# SLICE ROW

# Slices in name order from west to east.
set centre [expr {$die_width / 2}]
set slice_pitch [snap_nearest [expr {$slice_width + $slice_channel}] $slice_grid_x]
set slice2_x [snap_nearest [expr {$centre + ($slice_pitch - $slice_width) / 2}] $slice_grid_x]
set slice_x {}
foreach inst $slices k {0 1 2 3} {
  set x [expr {$slice2_x + ($k - 2) * $slice_pitch}]
  place_fixed $inst $x $row_y0 [macro_orientation $inst]
  lappend slice_x $x
}

# Map RAMs stand on the core's south edge next to their engines' pins, their
# pin edges facing the slices: u_map_rx mirrored at the west end, u_map_tx at
# the east end.
set map_y [snap_up $core_y0 $macro_grid_y]
foreach inst $maps {
  if {[string match *rx* [$inst getName]]} {
    set map_rx_x [expr {[lindex $slice_x 0] - $map_channel - $map_width}]
    place_fixed $inst $map_rx_x $map_y [macro_orientation $inst]
  } else {
    set map_tx_x [expr {[lindex $slice_x 3] + $slice_width + $map_channel}]
    place_fixed $inst $map_tx_x $map_y [macro_orientation $inst]
  }
}

# The vector base RAM stands in the west strip behind u_map_rx, level with the
# top of the slice row, its pins facing west to the strip's logic and the APB
# and interrupt pins.
set vector_gap [snap_up [expr {2 * $macro_halo}] 0.054]
set vector_x [snap_down [expr {$map_rx_x - $vector_gap - $vector_width}] 0.054]
set vector_y [snap_down [expr {$row_y1 - $vector_height}] $macro_grid_y]
place_fixed [lindex $vectors 0] $vector_x $vector_y [macro_orientation [lindex $vectors 0]]
puts [format "west strip %.2f um, east strip %.2f um" [expr {$map_rx_x - $core_margin_x}] \
  [expr {$core_x1 - $map_tx_x - $map_width}]]

# CHANNELS

# Soft blockages keep global placement out of the narrow channels of the row,
# which the repair steps may still use for buffers.
set row_boxes [list [list $map_rx_x [expr {$map_rx_x + $map_width}]]]
foreach x $slice_x {
  lappend row_boxes [list $x [expr {$x + $slice_width}]]
}
lappend row_boxes [list $map_tx_x [expr {$map_tx_x + $map_width}]]
for {set k 1} {$k < [llength $row_boxes]} {incr k} {
  set x0 [lindex $row_boxes [expr {$k - 1}] 1]
  set x1 [lindex $row_boxes $k 0]
  create_blockage -soft -region [list $x0 $row_y0 $x1 $row_y1]
}

# ROWS AND TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS

place_pin_groups
