source flow/common.tcl
set stage [checked_stage final]
set handoff_dir build/handoff/$level
file mkdir $handoff_dir

read_physical_views
read_def $build_dir/$stage/$level.def
set block [ord::get_db_block]

# TRACE

# The simulator's table (CHAINS_OUT) comes from the same trace, which also
# holds the chains to their stitched definitions.
source scripts/shift_sim_trace.tcl

# SLICE CHAINS

# Ordered flops of each slice chain, keyed by its scan_in index.
set slice_flops [dict create]
if {[info exists ::env(SLICE_FLOPS)]} {
  set channel [open $::env(SLICE_FLOPS)]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain scan_in\[(\d+)\] scan_out\[\d+\] \S+ \d+ \d+$} $line -> slice_index]} {
      dict set slice_flops $slice_index {}
    } elseif {[regexp {^  (\S+)$} $line -> flop] && [info exists slice_index]} {
      dict lappend slice_flops $slice_index $flop
    } else {
      error "$::env(SLICE_FLOPS): cannot parse '$line'"
    }
  }
  close $channel
}

# TABLES

# Both tables are written whole once every chain has been expanded, so that a
# failed run leaves none behind.
set own_lines [list \
  "# chain SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH INVERSIONS, then its elements from scan_in on:" \
  "# a flop, or a slice's chain as INSTANCE SCAN_IN SCAN_OUT LENGTH."]
set flat_lines [list \
  "# chain SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH INVERSIONS, then its flops from scan_in on," \
  "# with the slice instance ahead of a slice's flops (u_slice0/NAME)."]
foreach index [lsort -integer [dict keys $traced]] {
  dict with traced $index {
    set head "chain scan_in\[$index\] scan_out\[$index\] $clock $length $inversions"
    lappend own_lines $head
    set flops {}
    foreach cell $cells {
      if {[regexp {^(\S+):(\d+)$} $cell -> inst slice_index]} {
        lassign [dict get $slice_chains $slice_index] slice_length
        lappend own_lines "  $inst scan_in\[$slice_index\] scan_out\[$slice_index\] $slice_length"
        if {![dict exists $slice_flops $slice_index]} {
          error "no flops of the slice's chain at scan_in\[$slice_index\] (SLICE_FLOPS)"
        }
        lappend flops {*}[lmap flop [dict get $slice_flops $slice_index] {string cat $inst / $flop}]
      } else {
        lappend own_lines "  $cell"
        lappend flops $cell
      }
    }
    if {[llength $flops] != $length} {
      error "chain at scan_in\[$index\] expands to [llength $flops] flops for length $length"
    }
    lappend flat_lines $head {*}[lmap flop $flops {string cat "  " $flop}]
  }
}

set channel [open $handoff_dir/$level.chains w]
puts $channel [join $own_lines "\n"]
close $channel
if {[dict size $slice_flops] > 0} {
  set channel [open $handoff_dir/${level}_flat.chains w]
  puts $channel [join $flat_lines "\n"]
  close $channel
}
