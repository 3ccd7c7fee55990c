set failures 0

proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# A section that cannot run counts as failed.
proc section {item body} {
  if {[catch {uplevel 1 $body} message]} {
    result $item 0 "could not check: $message"
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# INPUTS

if {[catch {
  set level $::env(LEVEL)
  set kit $::env(FLOW_HOME)/platforms/asap7
  set stage gpl
  if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
  }
  set def_file build/$level/$stage/$level.def
  if {[info exists ::env(DEF)]} {
    set def_file $::env(DEF)
  }
  set chain_file build/$level/gpl/$level.chains
  set limits_file signoff/$level.limits.toml
  foreach path [list flow/$level/settings.tcl $def_file $chain_file $limits_file] {
    require_file $path
  }
  source flow/$level/settings.tcl

  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    require_file $lef
    read_lef $lef
  }
  read_def $def_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [microns [$die xMax]]
  set die_height [microns [$die yMax]]
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}
puts "checking $def_file"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
    lappend cells $inst
  }
}

# UTILIZATION

section utilization {
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  if {[info exists target_utilization]} {
    set target [expr {100.0 * $target_utilization}]
    result utilization [expr {abs($utilization - $target) <= 3.0}] \
      [format "%.1f%% of the core at stage %s (target %.0f%% +-3)" $utilization $stage $target]
  } else {
    result utilization 1 [format "%.1f%% of the core at stage %s (no target at this level)" $utilization $stage]
  }
}

# MACROS

# Rows stay out of each macro's halo, so legalized cells do too. Cells are
# held to it only once legalized, because global placement leaves its timing
# buffers wherever their nets pull them, macros included.
section keep-outs {
  set halo [expr {round($macro_halo * $dbu)}]
  set rows_inside 0
  set cells_inside 0
  set cells_in_halo 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
        incr rows_inside
      }
    }
    foreach inst $cells {
      set other [$inst getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        incr cells_in_halo
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
          incr cells_inside
        }
      }
    }
  }
  set legalized [expr {$stage ne "gpl"}]
  result keep-outs [expr {$rows_inside == 0 && (!$legalized || $cells_in_halo == 0)}] \
    "$rows_inside rows and $cells_in_halo cells within $macro_halo um of a macro, $cells_inside on one (cells judged after legalization)"
}

# Facing macros with no macro between them form a channel: wider than both
# halos and at most max_channel.
section channels {
  set bad {}
  set widest 0.0
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      set gap ""
      if {[$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]} {
        set gap [expr {max([$boxb xMin] - [$boxa xMax], [$boxa xMin] - [$boxb xMax])}]
        set x0 [expr {min([$boxa xMax], [$boxb xMax])}]
        set x1 [expr {max([$boxa xMin], [$boxb xMin])}]
        set y0 [expr {max([$boxa yMin], [$boxb yMin])}]
        set y1 [expr {min([$boxa yMax], [$boxb yMax])}]
      } elseif {[$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax]} {
        set gap [expr {max([$boxb yMin] - [$boxa yMax], [$boxa yMin] - [$boxb yMax])}]
        set x0 [expr {max([$boxa xMin], [$boxb xMin])}]
        set x1 [expr {min([$boxa xMax], [$boxb xMax])}]
        set y0 [expr {min([$boxa yMax], [$boxb yMax])}]
        set y1 [expr {max([$boxa yMin], [$boxb yMin])}]
      }
      if {$gap eq ""} {
        continue
      }
      set between 0
      foreach c $macros {
        set boxc [$c getBBox]
        if {$c ne $a && $c ne $b && [$boxc xMin] < $x1 && [$boxc xMax] > $x0 && [$boxc yMin] < $y1 && [$boxc yMax] > $y0} {
          set between 1
        }
      }
      if {$between} {
        continue
      }
      set width [microns $gap]
      set widest [expr {max($widest, $width)}]
      if {$width > $max_channel || $width < 2 * $macro_halo} {
        lappend bad [format "%s-%s %.2f um" [$a getName] [$b getName] $width]
      }
    }
  }
  result channels [expr {[llength $bad] == 0}] [format "widest %.2f um, limits %.1f to %.1f um %s" \
    $widest [expr {2 * $macro_halo}] $max_channel [join $bad {, }]]
}

section orientations {
  set bad {}
  foreach macro $macros {
    set expected ""
    foreach {pattern orientation} $macro_orientations {
      if {[string match $pattern [$macro getName]]} {
        set expected $orientation
        break
      }
    }
    if {[$macro getOrient] ne $expected} {
      lappend bad "[$macro getName] is [$macro getOrient], not $expected"
    }
  }
  result orientations [expr {[llength $bad] == 0}] "[llength $macros] macros [join $bad {, }]"
}

# An SRAM's pins lie on its west edge at R0: that edge must not face the die
# edge closely.
section pin-edges {
  set bad {}
  foreach macro $macros {
    if {![regexp {^fake} [[$macro getMaster] getName]]} {
      continue
    }
    set box [$macro getBBox]
    if {[$macro getOrient] in {R0 MX}} {
      set room [microns [expr {[$box xMin] - [$die xMin]}]]
    } else {
      set room [microns [expr {[$die xMax] - [$box xMax]}]]
    }
    if {$room < 2 * $macro_halo} {
      lappend bad [format "%s pins %.2f um from the die edge" [$macro getName] $room]
    }
  }
  result pin-edges [expr {[llength $bad] == 0}] "SRAM pin edges face the logic [join $bad {, }]"
}

# PINS

section pin-sides {
  set bad {}
  set checked 0
  foreach {group side from to patterns} $pin_groups {
    set edge_length [expr {$side in {top bottom} ? $die_width : $die_height}]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
      if {!$member || [$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr checked
      set box [$bterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $side {
        bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position $x}
        top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position $x}
        left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position $y}
        right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position $y}
      }
      set inside [expr {$position >= $from * $edge_length - 0.5 && $position <= $to * $edge_length + 0.5}]
      if {!$on_edge || !$inside} {
        lappend bad [format "%s (%s) at %.2f %.2f" $name $group $x $y]
      }
    }
  }
  result pin-sides [expr {[llength $bad] == 0 && $checked > 0}] \
    "$checked pins in [expr {[llength $pin_groups] / 5}] groups [join [lrange $bad 0 9] {, }]"
}

# SCAN CHAINS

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
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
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

# Nets that a net reaches through repair buffers and inverter pairs, with
# the parity of inverters on the way.
proc buffered_nets {net_name} {
  global block
  set found [dict create $net_name 0]
  set pending [list $net_name 0]
  while {[llength $pending] > 0} {
    lassign $pending name parity
    set pending [lrange $pending 2 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master_name]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $found [$output getName]]} {
        continue
      }
      set next [expr {$parity ^ [regexp {^INV} $master_name]}]
      dict set found [$output getName] $next
      lappend pending [$output getName] $next
    }
  }
  return $found
}

proc drives {from_net to_net} {
  set reached [buffered_nets $from_net]
  return [expr {[dict exists $reached $to_net] && [dict get $reached $to_net] == 0}]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

set chains {}
set chain_cells {}
section chains {
  set in [open $chain_file]
  set current ""
  foreach line [split [read $in] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index scan_in scan_out clock length]} {
      set current $index
      dict set chains $index [dict create scan_in $scan_in scan_out $scan_out clock $clock length $length]
      dict set chain_cells $index {}
    } elseif {[regexp {^  (\S+)$} $line -> cell] && $current ne ""} {
      dict lappend chain_cells $current $cell
    }
  }
  close $in
  if {[dict size $chains] == 0} {
    error "no chains in $chain_file"
  }

  set lengths [lmap {index members} $chain_cells {llength $members}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set count [dict size $chains]
  result chain-count [expr {$count == $scan_chains}] "$count chains (plan $scan_chains)"
  result chain-lengths [expr {$shortest >= $scan_chain_min && $longest <= $scan_chain_max}] \
    "$shortest to $longest flops (limits $scan_chain_min to $scan_chain_max)"
  result chain-balance [expr {$longest <= 1.1 * $shortest}] \
    [format "longest %.1f%% over shortest (limit 10%%)" [expr {100.0 * ($longest - $shortest) / $shortest}]]

  set on_chain [dict create]
  foreach {index members} $chain_cells {
    foreach cell $members {
      dict incr on_chain $cell
    }
  }
  set missing {}
  set unscanned 0
  foreach inst $cells {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} {
      continue
    }
    if {[regexp {^DFFASRHQN} $master_name]} {
      incr unscanned
    } elseif {![dict exists $on_chain [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
  set repeated [dict size [dict filter $on_chain script {cell count} {expr {$count > 1}}]]
  result chain-coverage [expr {[llength $missing] == 0 && $repeated == 0}] \
    "[dict size $on_chain] flops on chains, [llength $missing] missing, $repeated repeated, $unscanned reset synchronizer flops off the chains [join [lrange $missing 0 4] {, }]"

  # Order and links as the netlist has them, not as the file says.
  set broken {}
  set clock_memo [dict create]
  set clock_changes 0
  set clock_detail {}
  foreach {index chain} $chains {
    set members [dict get $chain_cells $index]
    set previous [[[$block findBTerm [dict get $chain scan_in]] getNet] getName]
    set clocks {}
    foreach name $members {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "$name is not in the layout"
        break
      }
      if {![drives $previous [net_of $inst SI]]} {
        lappend broken "chain $index breaks before $name"
        break
      }
      set previous [net_of $inst QN]
      set shift_clocks {}
      foreach port [clock_ports [[$inst findITerm CLK] getNet]] {
        if {$port in $scan_clock_ports} {
          lappend shift_clocks $port
        }
      }
      lappend clocks $shift_clocks
    }
    set out_net [[$block findBTerm [dict get $chain scan_out]] getNet]
    if {$out_net eq "NULL" || ![drives $previous [$out_net getName]]} {
      lappend broken "chain $index does not reach [dict get $chain scan_out]"
    }
    set distinct [lsort -unique $clocks]
    if {[llength $distinct] != 1 || [llength [lindex $distinct 0]] != 1} {
      incr clock_changes
      lappend clock_detail "chain $index on {$distinct}"
    }
    if {[string match $sync_first_stage [lindex $members end]]} {
      lappend broken "chain $index ends on a synchronizer's first stage"
    }
  }
  result chain-links [expr {[llength $broken] == 0}] "scan_in to scan_out through SI and QN [join [lrange $broken 0 4] {, }]"

  set latches 0
  foreach inst $cells {
    if {[regexp {^(DHL|DLL)} [[$inst getMaster] getName]]} {
      incr latches
    }
  }
  result shift-clocks [expr {$clock_changes == 0}] \
    "$clock_changes chains change shift clock, $latches lockup latches in the layout [join [lrange $clock_detail 0 4] {, }]"
}

# Every scan enable pin hangs on a buffer tree from scan_en.
section scan-enable {
  set net [[$block findBTerm scan_en] getNet]
  set reached 0
  set inverted 0
  set worst 0
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master_name]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$parity ^ [regexp {^INV} $master_name]}]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr reached
        incr inverted $parity
      }
    }
    set worst [expr {max($worst, $fanout)}]
  }
  set scan_flops [llength [lsearch -all -regexp [lmap inst $cells {[$inst getMaster] getName}] {^SDF}]]
  result scan-enable [expr {$reached >= $scan_flops && $inverted == 0 && $worst <= $scan_enable_fanout}] \
    "$reached scan enable pins of $scan_flops scan flops reached through buffers, $inverted inverted, largest fanout $worst (limit $scan_enable_fanout)"
}

# At the top, the ports above the own chains pass straight to the slices.
if {$level eq "braintree_cqm"} {
  section slice-chains {
    set slices {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] eq $slice_master} {
        lappend slices [$macro getName]
      }
    }
    set slices [lsort $slices]
    # Each slice's chain count is the number of its scan_in pins.
    set slice_scan_chains 0
    foreach mterm [[[ord::get_db] findMaster $slice_master] getMTerms] {
      if {[string match {scan_in\[*\]} [$mterm getName]]} {
        incr slice_scan_chains
      }
    }
    set bad 0
    set first [expr {$scan_port_offset + $scan_chains}]
    foreach name $slices {
      set inst [$block findInst $name]
      for {set i 0} {$i < $slice_scan_chains} {incr i} {
        foreach {port pin} [list scan_in scan_in scan_out scan_out] {
          set net [[[$block findBTerm "$port\[$first\]"] getNet] getName]
          set pin_net [net_of $inst "$pin\[$i\]"]
          if {$port eq "scan_in" ? ![drives $net $pin_net] : ![drives $pin_net $net]} {
            incr bad
          }
        }
        incr first
      }
    }
    result slice-chains [expr {$bad == 0 && [llength $slices] == 4 && $slice_scan_chains > 0}] \
      "[llength $slices] slices of $slice_scan_chains chains on scan ports [expr {$scan_port_offset + $scan_chains}] and up, $bad pins astray"
  }
}

# ROUTING LAYERS

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

section routing-layers {
  set in [open $limits_file]
  set limits [read $in]
  close $in
  if {![regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
      ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "no \[routing\] layers in $limits_file"
  }
  set highest [layer_number $top_layer]
  set flow_top [lindex [split $signal_layers -] 1]
  set clock_top [lindex [split $clock_layers -] 1]
  result signal-layers [expr {[layer_number $flow_top] <= $highest && [layer_number $clock_top] <= $highest}] \
    "flow routes signals to $flow_top and clocks to $clock_top (limit $top_layer)"

  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [layer_number $top_supply_layer] : $highest}]
        if {[$layer getRoutingLevel] > $limit} {
          lappend high_pins "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  result pin-layers [expr {[llength $high_pins] == 0}] "signal pins up to $top_layer, supply pins up to $top_supply_layer [join [lrange $high_pins 0 4] {, }]"

  set high_wires 0
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        if {(!$supply && [$layer getRoutingLevel] > $highest) || [$layer getRoutingLevel] > [layer_number $top_supply_layer]} {
          incr high_wires
        }
      }
    }
  }
  result supply-layers [expr {$high_wires == 0}] "$high_wires special wires above their limit (power up to $top_supply_layer, signals up to $top_layer)"
}

# The slice leaves a third of its M6 tracks, along its north edge, to the
# top's buses: an obstruction on M6 spans the die's width up to its north edge,
# and the tracks inside it that no supply strap takes (within spacing of a
# track's wire) are at least a third of the M6 tracks over the core.
if {[info exists reserved_layer]} {
  section reserved-band {
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set band_y0 ""
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $reserved_layer && [$box yMax] >= [$core yMax] &&
          [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        if {$band_y0 eq "" || [$box yMin] < $band_y0} {
          set band_y0 [$box yMin]
        }
      }
    }
    set layer [[[ord::get_db] getTech] findLayer $reserved_layer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "no $reserved_layer tracks"
    }
    set half_wire [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend straps [list [$wire yMin] [$wire yMax]]
          }
        }
      }
    }
    set total 0
    set free 0
    foreach y [$grid getGridY] {
      if {$y - $half_wire < [$core yMin] || $y + $half_wire > [$core yMax]} {
        continue
      }
      incr total
      if {$band_y0 eq "" || $y - $half_wire < $band_y0} {
        continue
      }
      set taken 0
      foreach strap $straps {
        lassign $strap y0 y1
        if {$y + $half_wire + $spacing > $y0 && $y - $half_wire - $spacing < $y1} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        incr free
      }
    }
    set needed [expr {int(ceil($total / 3.0))}]
    result reserved-band [expr {$band_y0 ne "" && $free >= $needed}] \
      [format "%s blocked from %s: %d of %d tracks free of straps, %d needed" $reserved_layer \
        [expr {$band_y0 eq "" ? "nowhere" : [format "%.2f um" [microns $band_y0]]}] $free $total $needed]
  }
}

puts "[expr {$failures == 0 ? "PASS" : "FAIL"}] check_floorplan $level: $failures failures"
exit [expr {$failures == 0 ? 0 : 1}]
