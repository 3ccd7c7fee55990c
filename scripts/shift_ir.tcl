source flow/common.tcl

set stage [checked_stage $::env(STAGE)]
set work $::env(WORK)
set out_dir $work/$level
set windows {A B}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set supply_volts 0.70                    ;# TT, the corner of the sign-off power run

# INPUTS
set def_file build/$level/$stage/$level.def
set sdc_file constraints/${level}_shift.sdc
set inputs [list $def_file $sdc_file {*}$macro_lefs]
foreach window $windows {
  lappend inputs $work/window_$window.vcd
}
if {$stage in {final eco}} {
  lappend inputs build/$level/$stage/$level.spef
}
if {$level eq "braintree_cqm"} {
  lappend inputs $::env(SLICE_POWER)
}
foreach path $inputs {
  require_file $path
}
file mkdir $out_dir

# DESIGN
set timing_corners {typical}
read_physical_views
read_timing_views
read_def $def_file
set ::clock_tree_built [expr {$stage ni {floorplan scan global_place gpl place}}]
read_constraints $sdc_file
set_wire_layers
if {$stage in {final eco}} {
  read_spef build/$level/$stage/$level.spef
} else {
  estimate_parasitics -placement
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# SLICE POWER
# At the top each slice draws what its own analysis found for the window.
set slice_power [dict create]
if {$level eq "braintree_cqm"} {
  set channel [open $::env(SLICE_POWER)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(A|B) (u_slice[0-3]) ([0-9.eE+-]+)$} $line -> window slice watts]} {
      error "$::env(SLICE_POWER): cannot parse '$line'"
    }
    dict set slice_power $window $slice $watts
  }
  close $channel
}

# WINDOWS
# The grid is fed at the level's own supply pins, the top's on M9 and the
# slice's on M6.
proc analyze_window {window scope name} {
  global work out_dir slice_power level slices
  if {[catch {read_vcd -scope $scope $work/window_$window.vcd} message]} {
    error "window $window: no activity for $name: $message"
  }
  report_activity_annotation > $out_dir/${window}_$name.activity
  if {$level eq "braintree_cqm"} {
    foreach slice $slices {
      set_pdnsim_inst_power -inst $slice -power [dict get $slice_power $window $slice]
    }
  }
  report_power -format json > $out_dir/${window}_$name.json
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/${window}_${name}_$net.csv
  }
}

set results [open $out_dir/results.txt w]
puts $results "supply $supply_volts"
foreach window $windows {
  if {$level eq "braintree_cqm"} {
    analyze_window $window shift_ir_tb/dut top
    puts $results "window $window top"
  } else {
    foreach slice $slices {
      analyze_window $window shift_ir_tb/dut/$slice $slice
      puts $results "window $window $slice"
    }
  }
}
close $results
