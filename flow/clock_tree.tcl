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

# Arrival at a pin of the given clock's rising edge, midway between early and
# late, in a scene.
proc pin_arrival {scene pin clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin in $scene"
  }
  return [expr {($early + $late) / 2}]
}

proc iterm_of {pin} {
  lassign [split $pin /] inst_name mterm_name
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  return [$inst findITerm $mterm_name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Removes the buffers that drove only what was disconnected, up the branch.
proc remove_dead_branch {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    puts "  removed [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# shift_clock_pins: {pin twin shift_clock core_clock} lists.
proc balance_shift_clock_pins {pins} {
  global clock_buffer shift_balance_tolerance dbu
  foreach {pin twin shift_clock core_clock} $pins {
    set_mode func
    set core_mean [mean_clock_arrival $core_clock slow]
    set twin_at [pin_arrival slow $twin $core_clock]
    set_mode shift
    set shift_mean [mean_clock_arrival $shift_clock shift_slow]
    set target [expr {$twin_at - $core_mean + $shift_mean}]
    set now [pin_arrival shift_slow $pin $shift_clock]
    puts [format "%s: %s at %.1f ps, %.1f from its mean; %s at %.1f ps, target %.1f" $pin \
      $core_clock $twin_at [expr {$twin_at - $core_mean}] $shift_clock $now $target]
    set iterm [iterm_of $pin]
    lassign [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}] \
      [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]] x y
    if {$now > $target + $shift_balance_tolerance} {
      # The branch's taps from the pin up to the root, with their arrivals.
      set taps {}
      set net [$iterm getNet]
      while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
          break
        }
        set input [$inst findITerm A]
        set input_net [$input getNet]
        lappend taps [list $input_net [pin_arrival shift_slow [$inst getName]/A $shift_clock]]
        set net $input_net
      }
      # From the latest tap that leaves room for a buffer near the pin, up
      # towards the root until the pin is no longer late.
      set old_net [$iterm getNet]
      set buffer ""
      foreach tap $taps {
        lassign $tap tap_net tap_at
        if {$tap_at + 2 * $shift_balance_tolerance > $target} {
          continue
        }
        if {$buffer eq ""} {
          $iterm disconnect
          $iterm connect $tap_net
          insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name shift_clock_buffer -net_name shift_clock
          foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
              set buffer [$candidate getInst]
            }
          }
        } else {
          set input [$buffer findITerm A]
          $input disconnect
          $input connect $tap_net
        }
        estimate_parasitics -placement
        set now [pin_arrival shift_slow $pin $shift_clock]
        puts [format "  from %s (%.1f ps): %.1f ps" [$tap_net getName] $tap_at $now]
        if {$now <= $target + $shift_balance_tolerance} {
          break
        }
      }
      if {$buffer eq ""} {
        error "$pin: no tap of its branch arrives before [format %.1f $target] ps"
      }
      remove_dead_branch $old_net
      estimate_parasitics -placement
      set now [pin_arrival shift_slow $pin $shift_clock]
    }
    set added 0
    while {$now < $target - $shift_balance_tolerance} {
      if {[incr added] > 20} {
        error "$pin: still at $now ps after 20 delay buffers, target $target"
      }
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] -location [list $x $y] \
        -buffer_name shift_delay_buffer -net_name shift_delay
      estimate_parasitics -placement
      set now [pin_arrival shift_slow $pin $shift_clock]
      puts [format "  delayed: %.1f ps" $now]
    }
    puts [format "%s: %.1f ps, %.1f from the target" $pin $now [expr {$now - $target}]]
  }
}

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

# SHIFT CLOCK PINS

# A block's view has no arcs on its shift clock pin, so the tree builder
# balances that pin as a register and the block's own insertion comes on top.
# Each pin named in shift_clock_pins is given, at SS, the same offset from its
# shift clock's mean register arrival as its functional twin pin has from the
# core clock's: it is moved to the latest tap of its branch that is early
# enough, and then delayed one buffer at a time.
if {[info exists shift_clock_pins]} {
  balance_shift_clock_pins $shift_clock_pins
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
buffer_bare_ports
detailed_placement

# The port buffers and the hold cells cost setup on the port paths, so setup
# and hold are repaired once more.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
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
