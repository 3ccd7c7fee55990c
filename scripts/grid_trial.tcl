# Rebuilds the power grid of a routed layout with changed settings, for an IR
# trial ahead of a new layout. Signal wires that the new straps cross are
# left in place, so the result serves the power and IR checks alone.
source flow/common.tcl

set def_file $::env(DEF)
set out_file $::env(OUT)
require_file $def_file
if {[info exists ::env(TRIAL_SETTINGS)]} {
  source $::env(TRIAL_SETTINGS)
}

read_physical_views
read_def $def_file

# The power nets' wiring and pin shapes go, and the grid script makes both anew.
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source flow/$level/power.tcl
write_def $out_file
