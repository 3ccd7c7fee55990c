source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1
open_stage route
source_layout_hook

set final_dir $build_dir/final
file mkdir $final_dir

# FILL

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires next to them.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros $macro_halo
check_scan_enable_tree
set bare [bare_ports]
if {[llength $bare] > 0} {
  error "ports without a buffer: [lmap bterm $bare {$bterm getName}]"
}

# FINAL DATABASE

# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $final_dir/$level.v
write_verilog -remove_cells $filler_cells $final_dir/${level}_logic.v

# TIMING

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
report_timing_summary $final_dir
report_vt_share
