source flow/common.tcl

set stage [checked_stage $::env(STAGE)]
set out_dir $::env(OUT_DIR)
set def_file build/$level/$stage/$level.def
foreach path [list $def_file {*}$macro_lefs] {
  require_file $path
}
file mkdir $out_dir

# DESIGN
read_physical_views
read_timing_views
read_def $def_file

# NETLIST
# Taps, fillers and decaps have no timing view.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$level.v

# PARASITICS
# A routed stage brings its own extraction. Earlier stages are estimated from
# the placement with the flow's wire settings.
if {$stage in {final eco}} {
  set spef_file build/$level/$stage/$level.spef
  require_file $spef_file
  file copy -force $spef_file $out_dir/$level.spef
} else {
  set_wire_layers
  estimate_parasitics -placement -spef_file $out_dir/$level.spef
}
puts "level $level stage $stage: [llength [get_cells *]] cells, netlist and parasitics in $out_dir"
