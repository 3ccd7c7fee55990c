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

report_vt_share

save_stage place
