source flow/common.tcl

# One corner a session: with several loaded, the fast model would take the
# slow clock to output and hide hold misses at the top.
set corner $::env(CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1

# The model is written from the SDC without its port drivers, which it would
# otherwise count into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
open_stage final
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

set views_dir $build_dir/views
file mkdir $views_dir
read_spef $build_dir/final/$level.spef
report_checks -path_delay min_max -group_path_count 1 -format end

write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib

# The abstract is the same at every corner, and comes with the slow model.
if {$corner eq "slow"} {
  write_block_abstract $views_dir/$level.lef
}
