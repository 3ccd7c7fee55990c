source flow/common.tcl

# The timing model is written from the SDC without its port drivers, which it
# would otherwise count into every arc. The SDC and the files it sources are
# read with set_driving_cell turned into a no-op.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
open_stage place
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

write_block_abstract $build_dir/place/$level.lef

# TIMING MODEL

write_timing_model -library_name ${level}_ss $build_dir/place/${level}_ss.lib
