source flow/common.tcl

set stage [checked_stage $::env(STAGE)]
set work $::env(WORK)
set out_dir $work/$level
set windows {A B}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set supply_volts 0.70                    ;# TT, the corner of the sign-off power run
set bump_side 2.0                        ;# um, the square fed at each bump point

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
  lappend inputs $::env(SLICE_POWER) $::env(BUMP_POINTS)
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

# BUMP FEED
# The top's supply pins cover every M9 strap over its whole length, which
# would hold the straps at the supply and leave out the mesh's own drop. The
# pins are replaced by a square on each bump point, as the sign-off IR run
# feeds the top. The slice keeps its own M6 pins.
set sources [dict create]
if {$level eq "braintree_cqm"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set half [expr {round($bump_side * $dbu / 2)}]
  set points [dict create]
  set channel [open $::env(BUMP_POINTS)]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(VDD|VSS) (\S+) (\S+) (\S+)$} $line -> net_name layer_name x_um y_um]
        || ![string is double -strict $x_um] || ![string is double -strict $y_um]} {
      error "$::env(BUMP_POINTS): cannot parse '$line'"
    }
    dict lappend points $net_name [list $layer_name $x_um $y_um]
  }
  close $channel

  foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} {
      error "no bump point for $net_name"
    }
    set net [$block findNet $net_name]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      error "$net_name has no supply pin to carry the bump points"
    }

    # net's shapes by layer
    set shapes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend shapes [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    foreach bterm $bterms {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    set bterm [lindex $bterms 0]
    foreach point [dict get $points $net_name] {
      lassign $point layer_name x_um y_um
      set x [expr {round($x_um * $dbu)}]
      set y [expr {round($y_um * $dbu)}]
      set on_shape 0
      if {[dict exists $shapes $layer_name]} {
        foreach rect [dict get $shapes $layer_name] {
          lassign $rect x0 y0 x1 y1
          if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
            set on_shape 1
            break
          }
        }
      }
      if {!$on_shape} {
        error "$net_name bump point ($x_um, $y_um) lies off the net's $layer_name shapes"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
      $bpin setPlacementStatus FIRM
    }
    dict set sources $net_name [llength [$bterm getBPins]]
  }
}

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
dict for {net_name count} $sources {
  puts $results "sources $net_name $count"
}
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
