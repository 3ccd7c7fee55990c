source flow/common.tcl
open_stage gpl

# REPAIR AND LEGALIZE

estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired here against ideal clocks so that the tree starts from a
# placement that meets the period. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros $macro_halo

# TIMING

set report_dir $build_dir/place
file mkdir $report_dir
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/worst_paths.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Threshold voltage share of the standard cells, against the 35% SLVT limit.
set flavours [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
    incr total
  }
}
dict for {flavour count} $flavours {
  puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}

save_stage place
