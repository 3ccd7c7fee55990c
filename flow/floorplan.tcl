source flow/common.tcl

# NETLIST

require_file $netlist
read_physical_views
read_timing_views
read_verilog $netlist
link_design $level
read_constraints
check_constraints

# OUTLINE, MACROS, PINS, TAPS

source flow/$level/floorplan.tcl
check_macros $macro_halo

# POWER GRID

source flow/$level/power.tcl
global_connect
check_supplies

report_design_area
save_stage floorplan
