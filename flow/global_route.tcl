source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1
open_stage cts
source_layout_hook

set report_dir $build_dir/groute
file mkdir $report_dir

# GLOBAL ROUTE

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR

# Each repair is legalized and its nets routed again before the next.
repair_design
repair_scan_enable_slew global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
buffer_bare_ports
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_final.rpt
check_placement -verbose
check_scan_enable_tree

# ANTENNAS

# The kit's technology LEF has no antenna rules, so this normally finds nothing.
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
}
puts "antenna violations: $antenna_violations"

global_connect
check_supplies

# TIMING

estimate_parasitics -global_routing
report_timing_summary $report_dir
report_vt_share

save_stage groute
