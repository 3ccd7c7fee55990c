source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
open_stage place
source_layout_hook

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_scan_enable_tree

# SCAN ENABLE SLEW

repair_scan_enable_slew placement

# SRAM CLOCK PINS

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers they talk to. Their clock pins come off before
# the tree and are hung on it afterwards.
set sram_clocks {}
foreach inst [macro_instances] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins off the tree: [llength $sram_clocks]"

# TREE

clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Leaves of a net's tree: the nets below it, through the tree's buffers, that
# drive register clock pins.
proc clock_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^BUF} $master_name]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
    } elseif {[is_flop $master_name]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc iterm_center {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_center $iterm]
    }
  }
  error "clock net [$net getName] has no driver"
}

# Each SRAM gets a buffer of its own, driven from the net above the leaf
# that stands nearest to its clock pins. The SRAM is then clocked with the
# registers of that leaf, and its 25 fF pins do not slow their edges.
foreach inst [lsort -unique [lmap item $sram_clocks {[lindex $item 0] getInst}]] {
  set pins {}
  foreach item $sram_clocks {
    lassign $item iterm root
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  lassign [iterm_center [lindex $pins 0]] x y
  set best ""
  set best_distance 1e30
  foreach leaf [clock_leaves $root] {
    lassign [driver_center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf under [$root getName] for [$inst getName]"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  foreach iterm $pins {
    $iterm connect $parent
  }
  set load_pins [lmap iterm $pins {get_pins [$inst getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $clock_buffer -load_pins $load_pins \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "%s clocked from %s, beside %s" [$inst getName] [$parent getName] [$leaf_buffer getName]]
}

# REPAIR

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports
detailed_placement

# The port buffers and the hold cells cost setup on the port paths, so setup
# and hold are repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
check_scan_enable_tree

global_connect
check_supplies
check_macros $macro_halo

# TIMING

estimate_parasitics -placement
report_timing_summary $build_dir/cts
report_vt_share

save_stage cts
