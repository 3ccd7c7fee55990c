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

# Up to placement every step is judged at SS in the functional mode alone.
# Later stages load both modes at SS and FF, and the slice's views are written
# one corner a session.
set timing_corners {slow}
set timing_modes {func}
set corner_tags {slow SS typical TT fast FF}

proc read_timing_views {} {
  global kit macro_libs timing_corners corner_tags corner_libraries
  set several [expr {[llength $timing_corners] > 1}]
  if {$several} {
    define_corners {*}$timing_corners
  }
  set corner_libraries [dict create]
  foreach corner $timing_corners {
    set tag [dict get $corner_tags $corner]
    set files {}
    foreach vt {RVT LVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
      }
      lappend files $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    lappend files {*}[dict get $macro_libs $corner]
    foreach file $files {
      require_file $file
      if {$several} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
    dict set corner_libraries $corner $files
  }

  # Repair keeps off the kit's thin sizes and off DFFHQx4, which has no scan twin.
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
}

# The project's checks name the routed, signed-off database "final"; each
# level's settings say which stage folder holds it.
proc checked_stage {stage} {
  global signoff_stage
  if {$stage eq "final" && [info exists signoff_stage]} {
    return $signoff_stage
  }
  return $stage
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# CONSTRAINTS

# Any warning while the SDC is read stops the run, because a constraint that
# matches nothing is only a warning to the timer. Those about the libraries
# and models, which the first timing update inside the SDC can print, are let
# through, as is the note that a mode has several scenes. The port budgets
# follow the clock tree once ::clock_tree_built is set.
set library_warnings {STA-1122 STA-1556 STA-3792 STA-3793 STA-9716}

proc read_constraints {{file ""}} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  utl::teeStringBegin
  set failed [catch {read_constraint_files $file} result options]
  set messages [utl::teeStringEnd]
  if {$failed} {
    return -options $options $result
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\].*$} $messages] {
    if {![regexp {^\[WARNING ([A-Z]+-\d+)\]} $line -> code] || $code ni $::library_warnings} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings while reading the constraints: [lindex $warnings 0]"
  }
}

proc read_constraint_files {file} {
  global sdc_file timing_modes timing_corners corner_libraries level
  if {$file ne "" || [llength $timing_modes] == 1} {
    if {$file eq ""} {
      set file $sdc_file
    }
    require_file $file
    read_sdc $file
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }

  # Each mode after the first gets a scene at every corner, ahead of its
  # constraints, which time the tree. The first takes over the corners' own.
  foreach mode $timing_modes {
    set file [expr {$mode eq "func" ? $sdc_file : "constraints/${level}_${mode}.sdc"}]
    require_file $file
    if {$mode ne [lindex $timing_modes 0]} {
      set_mode $mode
      set scenes [lmap scene [sta::scenes] {$scene name}]
      foreach corner $timing_corners {
        if {"${mode}_$corner" ni $scenes} {
          define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
        }
      }
    }
    read_sdc -mode $mode $file
    set_mode $mode
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $timing_modes 0]
}

# Every endpoint must be constrained, and every constraint must match.
proc check_constraints {} {
  utl::teeStringBegin
  set clean [check_setup -verbose -unconstrained_endpoints]
  set messages [utl::teeStringEnd]
  set section ""
  set failures {}
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
      set section $what
      lappend failures $line
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend failures "$section: $pin"
    }
  }
  if {!$clean && [llength $failures] == 0} {
    lappend failures "check_setup failed: $messages"
  }
  if {[llength $failures] > 0} {
    error "[llength $failures] constraint failures, first: [lindex $failures 0]"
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

  # Clock wires are estimated as M5, where the tree is routed, rather than at
  # the kit's mean clock resistance, which is nearly three times as high.
  set_wire_rc -clock -layer M5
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

# Settings that only our router has come from a file in tools/, which the
# make include names. The stages from the clock tree on read it. It may give
# hold repair more options.
set hold_repair_options {}

# The kit's HB delay cells are among the thin cells that repair keeps off,
# but hold repair may use them: at FF one HB4xp67 holds as long as three
# BUFx2. They are freed for hold repair alone, because setup repair took
# them as repeaters and lost 15 ps of the slice's setup at global route.
proc repair_hold {margin} {
  global hold_repair_options
  set delay_cells [get_lib_cells HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use $delay_cells
}

proc source_layout_hook {} {
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    require_file $::env(LAYOUT_HOOK)
    uplevel #0 [list source $::env(LAYOUT_HOOK)]
  }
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
  global pin_groups pin_layers_horizontal pin_layers_vertical pin_length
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
  set_pin_length -hor_length $pin_length -ver_length $pin_length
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

# Buffers, inverters and nets that carry scan_en, from its port to the flops.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set parts {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend parts $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend parts $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $parts
}

# The stitch stage builds the scan_en tree and marks it dont_touch, because
# repair, which sees scan_en held at 0, would take it apart. Every buffer of
# the stitch stage must still drive its own net, and all on the tree must be
# dont_touch, buffers added by the slew repair of the clock tree stage too.
proc check_scan_enable_tree {} {
  set block [ord::get_db_block]
  set buffers 0
  foreach net [$block getNets] {
    if {![regexp {^scan_enable_(\d+)$} [$net getName] -> index]} {
      continue
    }
    set buffer [$block findInst scan_enable_buffer_$index]
    if {$buffer eq "NULL" || [[$buffer findITerm Y] getNet] ne $net || [[$buffer findITerm A] getNet] eq "NULL"} {
      error "scan_en tree: net [$net getName] lost its buffer"
    }
    incr buffers
  }
  if {$buffers == 0} {
    error "scan_en has no buffer tree"
  }
  set added 0
  foreach part [scan_enable_tree] {
    if {[$part getTypeName] eq "dbInst"} {
      if {![$part isDoNotTouch]} {
        error "scan_en tree: [$part getName] is not dont_touch"
      }
      if {![string match scan_enable_buffer_* [$part getName]]} {
        incr added
      }
    }
  }
  puts "scan_en tree: $buffers buffers of the stitch stage and $added added for slew, intact"
}

# Estimates give the nets of a pin held by case analysis no wire, so the
# scan_en tree is first seen as it is once extracted, and its upper levels
# span the die. For a repair of slew and load, scan_en is let free in the
# functional mode and the tree released. Afterwards the tree, with what the
# repair added, is dont_touch again. The margin covers the gap between these
# estimates and sign-off's extraction, where 11 pins of the top's tree still
# came out up to 17% over the slew limit.
proc repair_scan_enable_slew {estimate {slew_margin 25}} {
  unset_case_analysis [get_ports scan_en]
  foreach part [scan_enable_tree] {
    $part setDoNotTouch 0
  }
  if {$estimate ne ""} {
    estimate_parasitics -$estimate
  }
  repair_design -slew_margin $slew_margin -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
  foreach part [scan_enable_tree] {
    $part setDoNotTouch 1
  }
  check_scan_enable_tree
}

# PORT BUFFERS

# Every port that switches must meet buffers or inverters alone: an input
# must drive nothing else, and an output must be driven by one. A delay cell
# of hold repair counts as a buffer. Clocks get the tree, the mode pins are
# held by case analysis, and a tied output does not switch.
proc bare_ports {} {
  global unbuffered_ports
  set bare_ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [regsub {\[\d+\]$} $name ""] in $unbuffered_ports} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $master_name]} {
        set bare 0
        break
      }
      if {$input || [$iterm isOutputSignal]} {
        if {![regexp {^(BUF|HB|INV)} $master_name]} {
          set bare 1
        }
      }
    }
    if {$bare} {
      lappend bare_ports $bterm
    }
  }
  return $bare_ports
}

# Repairs buffer most ports on their own, so this runs after them. New
# buffers still need legalizing.
proc buffer_bare_ports {} {
  global port_buffer
  set count 0
  foreach bterm [bare_ports] {
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net
    }
    incr count
  }
  puts "port buffers added: $count"
}

# REPORTS

# Setup is judged at SS and hold at FF, in every mode loaded.
proc report_timing_summary {report_dir} {
  global timing_corners
  file mkdir $report_dir
  set slow_scenes {}
  set fast_scenes {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[string match *slow $name]} {
      lappend slow_scenes $name
    } elseif {[string match *fast $name]} {
      lappend fast_scenes $name
    }
  }
  if {$slow_scenes eq ""} {
    set slow_scenes [lmap scene [sta::scenes] {$scene name}]
  }
  report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
  report_checks -path_delay max -scenes $slow_scenes -group_path_count 1 -fields {slew cap fanout} -digits 1
  report_checks -path_delay max -scenes $slow_scenes -group_path_count 5 -format end -digits 1
  if {$fast_scenes ne ""} {
    report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.rpt
    report_checks -path_delay min -scenes $fast_scenes -group_path_count 1 -digits 1
    report_checks -path_delay min -scenes $fast_scenes -group_path_count 5 -format end -digits 1
  }
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Threshold voltage share of the standard cells, against the 35% SLVT limit.
proc report_vt_share {} {
  set flavours [dict create R 0 L 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
      incr total
    }
  }
  dict for {flavour count} $flavours {
    puts [format "cells %sVT: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
  }
}

# ABSTRACT

# The abstract blocks M1 to M5 over the whole block, and M6 up to the reserved
# band, which is a blockage inside the block but must stay open for the top.
# Along the north and south edges a strip stays open from M3 to M6, where the
# top reaches the pins. The writer's own shapes there are grown and merged,
# and covered the pins, so the strips take the block's own metal instead: a
# pin's net as more of the pin, all else as obstructions. A pin's shapes are
# kept whole, since ends cut at the strip's edge break the line-end rules
# against the next pin's.
proc write_block_abstract {lef_file} {
  global reserved_layer
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [$die xMax]
  set height [$die yMax]
  set strip [expr {round(0.3 * $dbu)}]
  set open_layers {M3 M4 M5 M6 V3 V4 V5}

  set band_y0 $height
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserved_layer} {
      set band_y0 [expr {min($band_y0, [$box yMin])}]
      odb::dbObstruction_destroy $obstruction
    }
  }

  # Metal and cuts of every net within the strips, clipped to them.
  set pin_shapes [dict create]
  set obstruction_shapes {}
  foreach net [$block getNets] {
    set boxes {}
    if {[$net getWire] ne "NULL"} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin [$net getWire]
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set extent [$via getBBox]
          lappend boxes {*}[via_boxes $via [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}]]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend boxes {*}[via_boxes $via {*}[$box getViaXY]]
        } else {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set pins [expr {[$net getSigType] in {POWER GROUND} ? {} : [lmap bterm [$net getBTerms] {$bterm getName}]}]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$layer ni $open_layers} {
        continue
      }
      foreach {strip_y0 strip_y1} [list 0 $strip [expr {$height - $strip}] $height] {
        if {$y1 <= $strip_y0 || $y0 >= $strip_y1} {
          continue
        }
        if {[llength $pins] > 0} {
          set strip_y0 $y0
          set strip_y1 $y1
        }
        set rect [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] [expr {double(max($y0, $strip_y0)) / $dbu}] \
          [expr {double($x1) / $dbu}] [expr {double(min($y1, $strip_y1)) / $dbu}]]
        if {[llength $pins] > 0} {
          foreach pin $pins {
            dict lappend pin_shapes $pin [list $layer $rect]
          }
        } else {
          lappend obstruction_shapes [list $layer $rect]
        }
      }
    }
  }
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    if {[$box yMin] < $strip || [$box yMax] > $height - $strip} {
      error "[$inst getName] reaches into the abstract's open strips"
    }
  }

  file mkdir [file dirname $lef_file]
  write_abstract_lef $lef_file
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in

  # The writer's obstructions on the routing and cut layers go; its others
  # stay. Pins take their nets' metal in the strips.
  set output {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set section $pin
    } elseif {$line eq "  OBS"} {
      set section OBS
      lappend output $line
      foreach layer_name {M1 M2 M3 M4 M5 M6} {
        set y0 [expr {$layer_name in $open_layers ? $strip : 0}]
        set y1 [expr {$layer_name eq $reserved_layer ? $band_y0 : ($layer_name in $open_layers ? $height - $strip : $height)}]
        lappend output "    LAYER $layer_name ;" [format "        RECT 0 %.3f %.3f %.3f ;" \
          [expr {double($y0) / $dbu}] [expr {double($width) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      foreach shape $obstruction_shapes {
        lappend output "    LAYER [lindex $shape 0] ;" [lindex $shape 1]
      }
      continue
    } elseif {[regexp {^  END } $line] || $line eq "  END"} {
      set section ""
    }
    if {$section eq "OBS"} {
      if {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
        if {[regexp {^[MV][1-6]$} $layer]} {
          continue
        }
      } elseif {[regexp {^\s*RECT} $line] && [regexp {^[MV][1-6]$} $layer]} {
        continue
      }
    }
    lappend output $line
    if {$section ni {"" OBS} && $line eq "    PORT" && [dict exists $pin_shapes $section]} {
      foreach shape [dict get $pin_shapes $section] {
        lappend output "      LAYER [lindex $shape 0] ;" [lindex $shape 1]
      }
    }
  }
  set out [open $lef_file w]
  puts -nonewline $out [join $output "\n"]
  close $out
}

proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}
