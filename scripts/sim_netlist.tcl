set level $::env(LEVEL)
set stage $::env(STAGE)
set kit $::env(FLOW_HOME)/platforms/asap7
source flow/$level/settings.tcl
# "final" is the level's signed-off database (its settings' signoff_stage).
if {$stage eq "final" && [info exists signoff_stage]} {
  set stage $signoff_stage
}

set def build/$level/$stage/$level.def
foreach path [list $def {*}$macro_lefs] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# VIEWS
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# CHAINS
if {[info exists ::env(CHAINS_OUT)]} {
  source scripts/shift_sim_trace.tcl
}

# PLANTED FAULT
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

# NETLIST
# Taps, fillers and decaps have no function and no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
