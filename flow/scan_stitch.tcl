source flow/common.tcl
open_stage global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Position along the scan pins' edge (u) and away from it (v).
proc edge_coordinates {x y} {
  global scan_pin_edge
  if {$scan_pin_edge in {bottom top}} {
    return [list $x $y]
  }
  return [list $y $x]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc move_iterm {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SHIFT CLOCKS

# Ports that reach a net through the clock network: buffers, inverters and
# muxes are crossed, a clock gate only through its clock pin.
proc clock_ports {net} {
  global clock_memo
  set key [$net getName]
  if {[dict exists $clock_memo $key]} {
    return [dict get $clock_memo $key]
  }
  dict set clock_memo $key {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [is_flop $master_name] || [regexp {^(DHL|DLL)} $master_name]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^ICG} $master_name] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend ports {*}[clock_ports [$input getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set clock_memo $key $ports
  return $ports
}

# SCAN FLOPS

set flops {}
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    lappend flops $inst
  } elseif {[is_flop $master_name]} {
    lappend unscanned $inst
    if {![regexp {^DFFASRHQN} $master_name]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains * $scan_chain_min || $flop_count > $scan_chains * $scan_chain_max} {
  error "$flop_count scan flops cannot form $scan_chains chains of $scan_chain_min to $scan_chain_max"
}

set clock_memo [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set shift_clocks {}
  if {$clock_net ne "NULL"} {
    foreach port [clock_ports $clock_net] {
      if {$port in $scan_clock_ports} {
        lappend shift_clocks $port
      }
    }
  }
  if {$shift_clocks ne [list $scan_clock_port]} {
    error "[$inst getName] shifts on {$shift_clocks}, not on $scan_clock_port alone"
  }
}

# ORDER

# Chains take stripes across the pin edge with equal flop counts. Each chain
# runs out from the edge in the near half of its stripe and back in the far
# half, so both of its ends lie near the pins.
set located {}
foreach inst $flops {
  lassign [edge_coordinates {*}[center $inst]] u v
  lappend located [list $inst $u $v]
}
set located [lsort -real -index 1 $located]

set chains {}
set start 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set length [expr {$flop_count / $scan_chains + ($c < $flop_count % $scan_chains ? 1 : 0)}]
  set stripe [lrange $located $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set half [expr {$length / 2}]
  set outward [lsort -real -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 2 [lrange $stripe $half end]]
  set chain [lmap item [concat $outward $inward] {lindex $item 0}]

  # A chain must not end on a synchronizer's first stage, whose output would
  # then reach scan_out straight from another clock domain.
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $sync_first_stage [[lindex $chain $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    error "chain $c holds only synchronizer first stages"
  }
  if {$i < $last} {
    set tail [lindex $chain $i]
    set chain [concat [lreplace $chain $i $i] [list $tail]]
  }
  lappend chains $chain
}

# Port pairs in the order of their pins along the edge.
set port_pairs {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set index [expr {$scan_port_offset + $c}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port scan_in\[$index\]"
  }
  set box [$bterm getBBox]
  lassign [edge_coordinates [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] u v
  lappend port_pairs [list $index $u]
}
set port_pairs [lsort -real -index 1 $port_pairs]

# Drops a net that drives nothing, with the tie cells, buffers and
# inverters that only fed it.
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# STITCH

set chain_file $build_dir/gpl/$level.chains
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# Scan chains of $level, written by flow/scan_stitch.tcl."
puts $out "# chain NUMBER SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH, then its cells from scan_in on."
puts $out "# Every cell inverts: SI is captured and QN drives the next SI."
set net_count 0
for {set c 0} {$c < $scan_chains} {incr c} {
  set index [lindex $port_pairs $c 0]
  set chain [lindex $chains $c]
  puts $out "chain $c scan_in\[$index\] scan_out\[$index\] $scan_clock_port [llength $chain]"

  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    move_iterm [$inst findITerm SI] $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[incr net_count]"]
      $output connect $previous
    }
    puts $out "  [$inst getName]"
  }

  # The RTL ties scan_out low: the port moves to the last flop's output and
  # the tie logic behind it goes.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  $bterm connect $previous
}
close $out

# SCAN ENABLE TREE

# Loads are taken in a serpentine over bins, so each buffer drives a compact
# group. The tree is marked dont_touch, because timing repair, which sees
# scan_en held at 0, would otherwise take it apart again.
proc serpentine {items} {
  set bin 5.0
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int($y / $bin)}]
    set column [expr {int($x / $bin)}]
    if {$row % 2} {
      set column [expr {-$column}]
    }
    lappend keyed [list $object $x $y $row $column]
  }
  return [lsort -integer -index 3 [lsort -integer -index 4 $keyed]]
}

# A tree that placement may have built on the net, of buffers and inverter
# pairs, is taken apart first.
proc tree_loads {net inverted} {
  global tree_cells
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master_name]} {
      lappend tree_cells $inst
      set inverts [regexp {^INV} $master_name]
      lappend loads {*}[tree_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverts}]]
    } elseif {$inverted} {
      error "[$inst getName] gets scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_enable [port_net scan_en]
set tree_cells {}
set leaves [tree_loads $scan_enable 0]
foreach iterm $leaves {
  move_iterm $iterm $scan_enable
}
foreach inst $tree_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
  }
}
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set buffer_count 0
set tree_parts {}
while {[llength $loads] > $scan_enable_fanout} {
  set ordered [serpentine $loads]
  set loads {}
  for {set i 0} {$i < [llength $ordered]} {incr i $scan_enable_fanout} {
    set group [lrange $ordered $i [expr {$i + $scan_enable_fanout - 1}]]
    incr buffer_count
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffer_count"]
    set net [odb::dbNet_create $block "scan_enable_$buffer_count"]
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach item $group {
      move_iterm [lindex $item 0] $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend tree_parts $buffer $net
    [$buffer findITerm A] connect $scan_enable
    lappend loads [list [$buffer findITerm A] $x $y]
  }
}
foreach part $tree_parts {
  $part setDoNotTouch 1
}
set tree_cells {}
if {[llength [tree_loads $scan_enable 0]] != [llength $leaves]} {
  error "scan_en tree lost loads"
}
puts "scan: [llength $chains] chains, $flop_count flops, [llength $unscanned] flops off the chains, $buffer_count scan enable buffers"

global_connect
check_supplies 0
check_macros $macro_halo
check_constraints
save_stage gpl
