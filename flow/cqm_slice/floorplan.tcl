set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# OUTLINE

# Flops are counted at their scan twin's area, because the swap follows at once.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/openRoad/make_tracks.tcl
set_wire_layers

# MACROS

# One column against the east edge, pins (on the west edge at R0) facing the logic.
set pool [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]]
set stack {}
foreach master_name $macro_stack {
  set index [lsearch -exact [lmap inst $pool {[$inst getMaster] getName}] $master_name]
  if {$index < 0} {
    error "no instance of $master_name for the macro column"
  }
  lappend stack [lindex $pool $index]
  set pool [lreplace $pool $index $index]
}
if {[llength $pool] > 0} {
  error "macros without a place: [lmap inst $pool {$inst getName}]"
}

set gap [snap_up [expr {2 * $macro_halo}] $macro_grid_y]
set column_height [expr {-$gap}]
foreach inst $stack {
  set column_height [expr {$column_height + [[$inst getMaster] getHeight] / double($dbu) + $gap}]
}
set y [snap_down [expr {($core_y0 + $core_y1 - $column_height) / 2}] $macro_grid_y]
foreach inst $stack {
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_x1 - $width}]
  place_fixed $inst $x $y [macro_orientation $inst]
  set y [expr {$y + $height + $gap}]
}

# RESERVED BAND

# The slice keeps its signals off M6 over its north part, so the abstract
# leaves those tracks to the top's write buses. The supply straps run on
# through the band, on the grid that the top's own M6 straps keep over the
# slice, and feed the north part from the top's M7. Each strap takes the
# tracks within spacing of it, so the band is made tall enough that the
# tracks left free are the reserved share of the slice's M6 tracks. The
# obstruction follows the grid (power.tcl), which it would otherwise stop.
set blocked_per_strap [expr {$m6_width + 2 * $m6_min_spacing + $m6_track_width}]
set free_share [expr {1.0 - 2 * $blocked_per_strap / $m6_pitch}]
set band_height [expr {$reserved_share * $core_height / $free_share}]
set band_y0 [snap_down [expr {$core_y1 - $band_height}] $m6_track_pitch]
puts [format "reserved band: %.3f um from %.3f um, %.1f%% of its tracks free of straps" \
  [expr {$core_y1 - $band_y0}] $band_y0 [expr {100 * $free_share}]]

# ROWS AND TAPS

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS

place_pin_groups
