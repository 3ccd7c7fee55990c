source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1
open_stage final
source_layout_hook

set eco_dir $build_dir/eco
file mkdir $eco_dir
set block [ord::get_db_block]

# PARASITICS

# Sign-off's own extraction where a run on this final layout has left one
# (SS and FF files in its parasitics folder), else a fresh one of our own.
# Files older than the layout belong to an earlier one.
set parasitics_dir build/signoff/$level/parasitics
if {[info exists ::env(PARASITICS)]} {
  set parasitics_dir $::env(PARASITICS)
}
set final_time [file mtime $build_dir/final/$level.odb]
set current 1
foreach corner {SS FF} {
  if {![file readable $parasitics_dir/$corner.spef] || [file mtime $parasitics_dir/$corner.spef] < $final_time} {
    set current 0
  }
}
if {$current} {
  puts "parasitics from $parasitics_dir"
  read_spef -corner slow $parasitics_dir/SS.spef
  read_spef -corner fast $parasitics_dir/FF.spef
} else {
  puts "parasitics extracted here"
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $eco_dir/$level.spef
  read_spef $eco_dir/$level.spef
}

# Slew and load are counted with scan_en free, since a held pin's tree shows
# no slew, and sign-off found two of the top's scan_en pins over the limit
# where the count with scan_en held was 0.
proc violations {} {
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] slew $slew capacitance $capacitance]
}

set before [violations]
puts "before: $before"
dict with before {
  set failing [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slew > 0 || $capacitance > 0}]
}

# REPAIR

# Only new and resized cells may move, and only the nets whose pins changed
# or moved lose their wires. The rest of the routing stays as it is.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

if {$failing} {
  set cells_before [cell_state]
  set locked {}
  set pins_before [net_pins]

  remove_fillers
  global_route -start_incremental
  repair_scan_enable_slew "" $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  buffer_bare_ports

  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set cells_after [cell_state]
  set pins_after [net_pins]
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    if {!$changed} {
      foreach pin [dict get $pins_after $name] {
        set inst_name [lindex $pin 0]
        if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "nets routed again: $touched"
  global_route -end_incremental

  set_thread_count $route_thread_count
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
  set_thread_count $thread_count
  filler_placement $filler_cells
  global_connect
} else {
  puts "nothing to repair"
}

# CHECKS

check_placement -verbose
check_supplies
check_scan_enable_tree
set bare [bare_ports]
if {[llength $bare] > 0} {
  error "ports without a buffer: [lmap bterm $bare {$bterm getName}]"
}
utl::teeStringBegin
detailed_route -check_only -output_drc $eco_dir/check_drc.rpt
set messages [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $messages -> drc_count] || $drc_count > 0} {
  error "router check after the ECO: [expr {[info exists drc_count] ? $drc_count : {no}}] violations"
}

save_stage eco
write_verilog $eco_dir/$level.v

if {$failing} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $eco_dir/$level.spef
  read_spef $eco_dir/$level.spef
}
puts "after: [violations]"
report_timing_summary $eco_dir
