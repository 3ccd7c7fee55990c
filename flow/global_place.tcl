source flow/common.tcl
open_stage scan

global_placement -timing_driven -routability_driven -density $place_density

check_macros $macro_halo
save_stage global_place
