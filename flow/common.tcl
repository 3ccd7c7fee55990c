set level $::env(LEVEL)
set kit $::env(FLOW_HOME)/platforms/asap7
set build_dir build/$level

source flow/$level/settings.tcl

set_thread_count $thread_count

# INPUTS

set netlist build/$level/synth/$level.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file constraints/${level}_func.sdc
if {[info exists ::env(SDC)]} {
  set sdc_file $::env(SDC)
}

# LIBRARIES

proc read_physical_views {} {
  global kit macro_lefs
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Slow corner only: every step up to placement is judged at SS.
proc read_timing_views {} {
  global kit macro_libs
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }

  # Repair keeps off the kit's thin sizes and off DFFHQx4, which has no scan twin.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# CONSTRAINTS

# Any warning while the SDC is read stops the run, because a constraint that
# matches nothing is only a warning to the timer.
proc read_constraints {{file ""}} {
  global sdc_file
  if {$file eq ""} {
    set file $sdc_file
  }
  require_file $file
  set ::clock_tree_built 0
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings > 0} {
    error "$file: $warnings warnings while reading the constraints"
  }
}

proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints]
  set messages [utl::teeStringEnd]
  if {!$clean || [regexp {There (is|are) \d+ unconstrained} $messages]} {
    error "unconstrained endpoints"
  }
}

# The kit's RC file leaves M8 and M9 without resistance, which stops drop
# analysis, so they get the extraction rules' values.
proc set_wire_layers {} {
  global kit signal_layers clock_layers
  source $kit/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# STAGES

proc open_stage {stage {constraints ""}} {
  global build_dir level
  set db $build_dir/$stage/$level.odb
  require_file $db
  read_timing_views
  read_db $db
  read_constraints $constraints
  set_wire_layers
}

proc save_stage {stage} {
  global build_dir level
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$level.odb
  write_def $build_dir/$stage/$level.def
}

# SCAN CELLS

# The kit's scan flops keep the plain flop's function and QN output.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# FLOORPLAN PROCEDURES

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# First match in the level's list of instance patterns and orientations.
proc macro_orientation {inst} {
  global macro_orientations
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern [$inst getName]]} {
      return $orientation
    }
  }
  error "no orientation for [$inst getName]"
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Every port must fall in exactly one group of the level's pin plan.
proc place_pin_groups {} {
  global pin_groups pin_layers_horizontal pin_layers_vertical
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed_ports {}
  foreach {group side from to patterns} $pin_groups {
    set names [lsort -unique [lmap port [get_ports $patterns] {get_name $port}]]
    set ports [get_ports $names]
    if {[llength $ports] == 0} {
      error "pin group $group matches no port"
    }
    set edge_length [expr {($side in {top bottom} ? [$die xMax] : [$die yMax]) / double($dbu)}]
    set region [format "%s:%.3f-%.3f" $side [expr {$from * $edge_length}] [expr {$to * $edge_length}]]
    set_io_pin_constraint -pin_names $ports -region $region
    foreach port $ports {
      if {[get_name $port] in $placed_ports} {
        error "port [get_name $port] is in two pin groups"
      }
      lappend placed_ports [get_name $port]
    }
  }
  foreach port [get_ports *] {
    if {[get_name $port] ni $placed_ports} {
      error "port [get_name $port] is in no pin group"
    }
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks
}

# PHYSICAL CHECKS

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Every macro inside the core, on the manufacturing grid, fixed, and clear of
# the others with its halo.
proc check_macros {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set margin [expr {round($halo * $dbu)}]
  set errors {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend errors "$name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + $margin && $ox0 < $x1 + $margin && $y0 < $oy1 + $margin && $oy0 < $y1 + $margin} {
        lappend errors "$name is within the halo of $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {[llength $errors] > 0} {
    error "illegal macro placement: [join $errors {; }]"
  }
  puts "macros legal: [llength $boxes]"
}

# Before legalization the cells sit off the rails, so only the grid itself
# can be checked then.
proc check_supplies {{cells_on_rails 1}} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$cells_on_rails} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}
