source flow/common.tcl

# The timing model is written from the SDC without its port drivers, which it
# would otherwise count into every arc. The SDC and the files it sources are
# read with set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
open_stage place
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# RESERVED BAND

# The band is a blockage inside the block but must stay open in the abstract.
set band_y0 [$die yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    set band_y0 [expr {min($band_y0, [$box yMin])}]
    odb::dbObstruction_destroy $obstruction
  }
}

# ABSTRACT

set lef_file $build_dir/place/$level.lef
write_abstract_lef $lef_file

# The placed block has no signal wires yet, and the abstract writer leaves out
# obstructions on pin layers, so whole-layer obstructions for what the routed
# block will fill are added to its OBS section. A strip along the north and
# south edges stays open on the pin layers, where the pins are reached.
set pin_clearance 0.3
set obstructions {}
foreach layer_name {M1 M2 M3 M4 M5} {
  set y0 0.0
  set y1 $height
  if {$layer_name in $pin_layers_vertical} {
    set y0 $pin_clearance
    set y1 [expr {$height - $pin_clearance}]
  }
  lappend obstructions "    LAYER $layer_name ;" [format "     RECT 0 %.3f %.3f %.3f ;" $y0 $width $y1]
}
lappend obstructions "    LAYER $reserved_layer ;" \
  [format "     RECT 0 0 %.3f %.3f ;" $width [expr {$band_y0 / double($dbu)}]]

set in [open $lef_file]
set lines [split [read $in] "\n"]
close $in
set index [lsearch -exact $lines "  OBS"]
if {$index < 0} {
  set index [lsearch -exact $lines "END $level"]
  set lines [linsert $lines $index "  OBS" {*}$obstructions "  END"]
} else {
  set lines [linsert $lines [expr {$index + 1}] {*}$obstructions]
}
set out [open $lef_file w]
puts -nonewline $out [join $lines "\n"]
close $out

# TIMING MODEL

write_timing_model -library_name ${level}_ss $build_dir/place/${level}_ss.lib
