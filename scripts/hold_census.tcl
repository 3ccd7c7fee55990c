source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1

set stage [checked_stage final]
set out_dir $::env(OUT_DIR)
set stages $::env(STAGES)
set parasitics_dir build/signoff/$level/parasitics
if {[info exists ::env(PARASITICS)]} {
  set parasitics_dir $::env(PARASITICS)
}
file mkdir $out_dir

proc fail {message} {
  puts "FAIL hold_census: $message"
  exit 1
}

# CELL KINDS
# Each cell that a step adds carries the step's name prefix. Everything else
# came from synthesis or from scan insertion.
set kinds {
  hold          {^hold\d+$}
  setup         {^(rebuffer|split|clone|gate_clone)\d+$}
  design_repair {^(wire|max_cap|max_length|load_slew|fanout|slew)\d+$}
  clock         {^(clkbuf|clkload|clkinv|sram_clock_buffer|shift_clock_buffer|shift_delay_buffer|delaybuf)}
  scan_enable   {^scan_enable_buffer}
  port          {^(port_buffer|input\d+$|output\d+$)}
  physical      {^(TAP_|FILLER_|PHY_|decap)}
}

proc kind_of {name master} {
  global kinds
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return physical
  }
  if {![string match *_ASAP7_75t_* $master]} {
    return macro
  }
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return synthesized
}

# STAGES
# The stage that added a cell is the first one whose DEF holds its name.
proc def_components {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  set channel [open $path]
  set names [dict create]
  set declared -1
  set inside 0
  set ended 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS (\d+) ;} $line -> declared]} {
      set inside 1
    } elseif {$inside && [regexp {^END COMPONENTS} $line]} {
      set ended 1
      break
    } elseif {$inside && [regexp {^\s*-\s} $line]} {
      if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        close $channel
        fail "$path: cannot read '$line'"
      }
      dict set names [string map {\\ {}} $name] $master
    }
  }
  close $channel
  if {!$ended || [dict size $names] != $declared} {
    fail "$path: [dict size $names] components read of $declared, section ended: $ended"
  }
  return $names
}

# A stage may be given as NAME=DEF, to read another copy of its DEF.
set first_stage [dict create]
set stage_cells [dict create]
set stage_names {}
foreach entry $stages {
  if {![regexp {^([a-z_]+)(=(.+))?$} $entry -> name - path]} {
    fail "cannot read the stage '$entry'"
  }
  if {$path eq ""} {
    set path build/$level/$name/$level.def
  }
  lappend stage_names $name
  set cells [def_components $path]
  dict set stage_cells $name $cells
  dict for {cell master} $cells {
    if {![dict exists $first_stage $cell]} {
      dict set first_stage $cell $name
    }
  }
}
set stages $stage_names
if {[lindex $stages end] ne $stage} {
  fail "the last stage given ([lindex $stages end]) is not the signed-off one ($stage)"
}

# COMPOSITION
# Cells of the signed-off database by kind and by the stage that added them.
set final_cells [dict get $stage_cells $stage]
set composition [dict create]
set kind_of_cell [dict create]
dict for {cell master} $final_cells {
  set kind [kind_of $cell $master]
  dict set kind_of_cell $cell $kind
  dict incr composition "$kind [dict get $first_stage $cell]"
}
set report [open $out_dir/$level.composition.csv w]
puts $report "kind,stage,cells"
foreach key [lsort [dict keys $composition]] {
  puts $report "[join $key ,],[dict get $composition $key]"
}
close $report

# TIMING
# Hold at FF in both modes on sign-off's extraction.
open_stage $stage
foreach {corner file} {slow SS fast FF} {
  require_file $parasitics_dir/$file.spef
  if {[file mtime $parasitics_dir/$file.spef] < [file mtime $build_dir/$stage/$level.def]} {
    fail "$parasitics_dir/$file.spef is older than the layout"
  }
  read_spef -corner $corner $parasitics_dir/$file.spef
}

set block [ord::get_db_block]
foreach cell [dict keys $final_cells] {
  if {[$block findInst $cell] eq "NULL"} {
    fail "$cell of the DEF is not in the database"
  }
}

# Class of a path from its scene, start and end pins. The layout is flat, so
# a pin's name is its instance's and its own, split at the one slash.
proc pin_class {name} {
  global block
  if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} {
    return port
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    return sram
  }
  if {$master eq "cqm_slice"} {
    return slice
  }
  return cell
}

proc path_class {scene start end} {
  set start_kind [pin_class $start]
  set end_kind [pin_class $end]
  if {$end_kind eq "sram"} {
    return sram_input
  }
  if {$end_kind eq "slice"} {
    return top_into_slice
  }
  if {$start_kind eq "slice"} {
    return slice_into_top
  }
  if {[regexp {/SI$} $end]} {
    return scan_input
  }
  if {$start_kind eq "port"} {
    return input_port
  }
  if {$end_kind eq "port"} {
    return output_port
  }
  if {$start_kind eq "sram"} {
    return sram_output
  }
  if {$scene eq "fast"} {
    return register_functional
  }
  return other
}

set classes {scan_input sram_input sram_output input_port output_port top_into_slice slice_into_top register_functional other}
set paths {}
foreach scene {fast shift_fast} {
  set ends [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000]
  if {[llength $ends] == 0} {
    fail "no hold paths in $scene"
  }
  foreach path_end $ends {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      fail "$scene $end: unreadable slack '$slack'"
    }
    set added 0.0
    set buffers {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {[regexp {^(hold\d+)/Y$} $pin -> buffer] && $previous ne "" && [lindex $previous 0] eq "$buffer/A"} {
        set added [expr {$added + $arrival - [lindex $previous 1]}]
        lappend buffers $buffer
      }
      set previous [list $pin $arrival]
    }
    lappend paths [list $slack $scene $start $end $added $buffers]
  }
}
set paths [lsort -real -index 0 $paths]

# Each hold buffer is counted once, on the worst path through it.
set owner [dict create]
set per_class [dict create]
foreach class $classes {
  dict set per_class $class [dict create buffers 0 endpoints 0 before 1e9 added 0.0 after 1e9]
}
set details [open $out_dir/$level.paths.csv w]
puts $details "scene,startpoint,endpoint,class,slack_ps,added_ps,before_ps,hold_buffers"
foreach path $paths {
  lassign $path slack scene start end added buffers
  if {[llength $buffers] == 0} {
    continue
  }
  set class [path_class $scene $start $end]
  set new 0
  foreach buffer $buffers {
    if {![dict exists $owner $buffer]} {
      dict set owner $buffer $class
      incr new
    }
  }
  if {$new == 0} {
    continue
  }
  set before [expr {$slack - $added}]
  set entry [dict get $per_class $class]
  dict incr entry buffers $new
  dict incr entry endpoints
  dict set entry before [expr {min([dict get $entry before], $before)}]
  dict set entry added [expr {max([dict get $entry added], $added)}]
  dict set entry after [expr {min([dict get $entry after], $slack)}]
  dict set per_class $class $entry
  puts $details [format "%s,%s,%s,%s,%.1f,%.1f,%.1f,%d" $scene $start $end $class $slack $added $before [llength $buffers]]
}
close $details

# SUMMARY
set hold_cells {}
set placed 0
dict for {cell kind} $kind_of_cell {
  if {$kind eq "hold"} {
    lappend hold_cells $cell
  }
  if {$kind ni {physical macro}} {
    incr placed
  }
}
set unowned {}
foreach cell $hold_cells {
  if {![dict exists $owner $cell]} {
    lappend unowned $cell
  }
}
set by_stage [dict create]
foreach cell $hold_cells {
  dict incr by_stage [dict get $first_stage $cell]
}

set summary [open $out_dir/$level.summary.txt w]
puts $summary "level $level, stage $stage, parasitics $parasitics_dir"
puts $summary [format "placed cells (no taps, fill, macros) %d" $placed]
foreach kind {synthesized hold setup design_repair clock scan_enable port} {
  set count 0
  dict for {key cells} $composition {
    if {[lindex $key 0] eq $kind} {
      incr count $cells
    }
  }
  puts $summary [format "  %-14s %6d" $kind $count]
}
puts $summary "hold buffers by stage"
foreach name $stages {
  puts $summary [format "  %-8s %6d" $name [expr {[dict exists $by_stage $name] ? [dict get $by_stage $name] : 0}]]
}
puts $summary "setup rebuffers by stage"
foreach name $stages {
  puts $summary [format "  %-8s %6d" $name [expr {[dict exists $composition "setup $name"] ? [dict get $composition "setup $name"] : 0}]]
}
puts $summary [format "%-20s %8s %9s %12s %10s %10s" class buffers endpoints before_ps added_ps after_ps]
set counted 0
foreach class $classes {
  set entry [dict get $per_class $class]
  if {[dict get $entry buffers] == 0} {
    puts $summary [format "%-20s %8d %9d %12s %10s %10s" $class 0 0 - - -]
    continue
  }
  incr counted [dict get $entry buffers]
  puts $summary [format "%-20s %8d %9d %12.1f %10.1f %10.1f" $class [dict get $entry buffers] [dict get $entry endpoints] \
    [dict get $entry before] [dict get $entry added] [dict get $entry after]]
}
puts $summary [format "%-20s %8d" "on no hold path" [llength $unowned]]
puts $summary [format "%-20s %8d" total [llength $hold_cells]]
close $summary

set channel [open $out_dir/$level.summary.txt]
puts [read $channel]
close $channel
if {$counted + [llength $unowned] != [llength $hold_cells]} {
  fail "classes hold $counted and [llength $unowned] unowned of [llength $hold_cells] hold buffers"
}
if {[llength $hold_cells] > 0 && [llength $unowned] > [llength $hold_cells] / 10} {
  fail "[llength $unowned] of [llength $hold_cells] hold buffers lie on no reported hold path"
}
puts "PASS hold_census: $level"
