# gatesyn tools/synth.tcl TOP OUT_DIR [NAME=VALUE ..]
# Run from the repository root. NAME=VALUE pairs set parameters of TOP.
lassign $argv top out_dir
set parameters [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# ASAP7 at SS, 0.63 V and 100 C, in all three flavours. The first file sets
# ps and fF for the constraints, so the SRAM views in ns come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros(cqm_slice) {fakeram_256x64 fakeregfile_128x64}
set macros(braintree_cqm) {fakeram7_2048x39 fakeram7_256x32}
foreach macro $macros($top) {
  lappend libraries $lib_dir/$macro.lib
}

# The slice's own timing view, once layout has written one; until then the
# slice is a black box.
set slice_lib ""
if {$top eq "braintree_cqm" && [info exists ::env(SLICE_LIB)]} {
  set slice_lib $::env(SLICE_LIB)
}
if {$slice_lib ne ""} {
  lappend libraries $slice_lib
}
read_liberty $libraries

# CELLS
# The kit's xp sizes are barred as in its stock flow. DFFHQx4 and DFFLQx4
# have no scan twin, and scan flops come in only at scan insertion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# SOURCES
# RTL_DIR: the RTL folder (the patched copy; rtl/ by default)
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set sources [concat [lsort [glob -nocomplain $rtl_dir/*_pkg.sv]] $rtl_dir/$top.sv]
set options [list -top $top -library_dir $rtl_dir -ignore_assertions]
foreach parameter $parameters {
  lappend options -parameter $parameter
}
if {$top eq "braintree_cqm" && $slice_lib eq ""} {
  lappend options -blackbox cqm_slice
}
read_rtl {*}$options {*}$sources

# SETTINGS
# Registers keep their names and values, so that sign-off's register match
# and scan both see every flop of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken as zero here. Without it gatesyn would start every
# input a whole tree earlier than sign-off does.
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc
set_clock_latency 0 [all_clocks]

# SYNTHESIS
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# The same sources and libraries for the equivalence reference.
set words [list --top $top -y $rtl_dir --ignore-assertions]
foreach library $libraries {
  lappend words --lib $library
}
foreach parameter $parameters {
  lappend words -G $parameter
}
if {$top eq "braintree_cqm" && $slice_lib eq ""} {
  lappend words --blackbox cqm_slice
}
set channel [open $out_dir/reference.args w]
puts $channel [join [concat $words $sources] \n]
close $channel

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -digits 1 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/drv.rpt
