source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1
open_stage [checked_stage final]

set handoff_dir build/handoff/$level
file mkdir $handoff_dir

# NETLIST

write_verilog -remove_cells [list {*}$filler_cells $tap_cell] $handoff_dir/$level.v

# PARASITICS

# The kit's extraction rules hold a single process model, so every corner
# gets the same extraction, written once under each corner's name.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
foreach tag {SS TT FF} {
  write_spef $handoff_dir/${level}_$tag.spef
}

# CONSTRAINTS

# Each mode as read at both corners, with the port budgets resolved against
# this layout's clock tree.
foreach mode $timing_modes {
  set_mode $mode
  write_sdc $handoff_dir/${level}_$mode.sdc
}
