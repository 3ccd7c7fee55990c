source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1
open_stage groute
source_layout_hook

set report_dir $build_dir/route
file mkdir $report_dir

# DETAILED ROUTE

set_thread_count $route_thread_count
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set_thread_count $thread_count

# A fresh check of the whole layout, which must be clean.
utl::teeStringBegin
detailed_route -check_only -output_drc $report_dir/check_drc.rpt
set messages [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
  error "the router's check gave no count"
}
puts "router violations: $violations"
if {$violations > 0} {
  write_db $report_dir/${level}_violations.odb
  error "$violations router violations, listed in $report_dir/check_drc.rpt"
}
if {[check_antennas -report_file $report_dir/antenna.rpt] > 0} {
  error "antenna violations after detailed route"
}

save_stage route
