source flow/common.tcl
set timing_corners {slow fast}
set timing_modes {func shift}
set ::clock_tree_built 1

# The start is the signed-off database; the result goes to a build folder of
# its own, laid out as the base flow's, so that the later scripts read it as
# the final stage.
set start_db $::env(START_DB)
set patch_file $::env(ECO_PATCH)
require_file $::env(START_CHAINS)
set build_dir $::env(ECO_BUILD)
set eco_dir $build_dir/final
file mkdir $eco_dir
require_file $start_db
require_file $patch_file
require_file $::env(START_ABSTRACT)
read_timing_views
read_db $start_db
read_constraints
set_wire_layers
source_layout_hook

source flow/$level/eco_settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PATCH

set new_regs {}
set dropped_regs {}
set new_cells {}
set pin_records {}
set net_drivers [dict create]
set clock_siblings [dict create]
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    reg     { lappend new_regs [lrange $fields 1 2] }
    drop    { lappend dropped_regs [lindex $fields 1] }
    cell    { lappend new_cells [lrange $fields 1 2] }
    pin     { lappend pin_records [lrange $fields 1 3] }
    net     { dict set net_drivers [lindex $fields 1] [lrange $fields 2 end] }
    clock   { dict set clock_siblings [lindex $fields 1] [lindex $fields 2] }
    scan    {}
    out     { error "$patch_file: a changed output port ([lindex $fields 1]) is not handled" }
    default { error "$patch_file: cannot parse '$line'" }
  }
}
close $channel
puts "patch: [llength $new_regs] new registers, [llength $new_cells] cells, [llength $pin_records] pins"

# BEFORE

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

set cells_before [cell_state]
set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# NEW REGISTERS

# Each is the scan twin of the synthesized flop, on its sibling's clock leaf
# and scan enable net, and starts at its sibling's place.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The database escapes the brackets of bus names.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The clock and scan enable nets are dont_touch; they take the new loads
# and stay so.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# The new flops get leaves of their own. The start's leaves drive up to 24
# sinks in clusters a few microns across, and those beside the sweep are
# full, so a new flop hung on a start leaf lands tens of microns from it: its
# wire slows the leaf and every clock gate behind it (release 1.3's record
# has the attempts). A flop whose sibling hangs on a leaf of a built tree
# waits for its place; the others take their sibling's clock net.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

set created [dict create]
set leaf_flops [dict create]
foreach record $new_regs {
  lassign $record name master_name
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "new register $name ($master_name) has no scan twin"
  }
  set sibling [$block findInst [database_name [dict get $clock_siblings $name]]]
  if {$sibling eq "NULL"} {
    error "no sibling for $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [database_name $name]]
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
  set clock_net [[$sibling findITerm CLK] getNet]
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$clock_net getName] -> root]} {
    dict lappend leaf_flops $root $inst
  } else {
    connect_held [$inst findITerm CLK] $clock_net
  }
  connect_held [$inst findITerm SE] [[$sibling findITerm SE] getNet]
  dict set created $name $inst
}

# Once the new flops are placed, those of each tree are clustered by place,
# as the tree builder clusters sinks, into groups of about eco_leaf_size and
# at most eco_leaf_sinks. Each group gets a leaf buffer at its middle, of
# the master of the tree's nearest leaf buffer that clocks flops alone and on
# that buffer's parent net, so that it arrives with its neighbours.
set twin_buffers {}
proc group_center {flops} {
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [center $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
}

proc cluster_flops {flops} {
  global eco_leaf_size eco_leaf_sinks
  set count [llength $flops]
  set groups [expr {($count + $eco_leaf_size - 1) / $eco_leaf_size}]
  if {$groups * $eco_leaf_sinks < $count} {
    error "$count flops do not fit $groups leaves of $eco_leaf_sinks"
  }
  # Start from runs of the flops in row order, then move each flop to its
  # nearest centre with room, nearest pairs first.
  set ordered [lsort -command {apply {{a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
    if {$ax != $bx} { return [expr {$ax < $bx ? -1 : 1}] }
    return [string compare [$a getName] [$b getName]]
  }}} $flops]
  set centres {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {$g * $count / $groups}]
    set last [expr {($g + 1) * $count / $groups - 1}]
    lappend centres [group_center [lrange $ordered $first $last]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set pairs {}
    set index 0
    foreach flop $ordered {
      lassign [center $flop] x y
      set g 0
      foreach centre $centres {
        lassign $centre cx cy
        lappend pairs [list [expr {abs($cx - $x) + abs($cy - $y)}] $index $g]
        incr g
      }
      incr index
    }
    set room [lrepeat $groups $eco_leaf_sinks]
    set taken [lrepeat $count -1]
    foreach pair [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pairs]]] {
      lassign $pair distance index g
      if {[lindex $taken $index] >= 0 || [lindex $room $g] == 0} {
        continue
      }
      lset taken $index $g
      lset room $g [expr {[lindex $room $g] - 1}]
    }
    set members [lrepeat $groups {}]
    for {set index 0} {$index < $count} {incr index} {
      set g [lindex $taken $index]
      lset members $g [concat [lindex $members $g] [list [lindex $ordered $index]]]
    }
    set moved {}
    for {set g 0} {$g < $groups} {incr g} {
      if {[llength [lindex $members $g]] > 0} {
        lappend moved [group_center [lindex $members $g]]
      } else {
        lappend moved [lindex $centres $g]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return [lmap group $members {if {[llength $group] == 0} continue; set group}]
}

proc build_leaves {} {
  global leaf_flops block twin_buffers created
  set twin_count 0
  foreach root [lsort [dict keys $leaf_flops]] {
    # Only leaves that clock flops alone count: the tree builder also names
    # nets leaves that feed clock gates and the next level of buffers, and
    # those arrive about 90 ps early.
    set leaves {}
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> net_root] || $net_root ne $root} {
        continue
      }
      set flops_only 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_flop [[[$iterm getInst] getMaster] getName]]} {
          set flops_only 0
          break
        }
      }
      if {$flops_only} {
        lappend leaves [leaf_driver $net]
      }
    }
    if {[llength $leaves] == 0} {
      error "the tree of $root has no leaf that clocks flops alone"
    }
    foreach group [cluster_flops [dict get $leaf_flops $root]] {
      lassign [group_center $group] x y
      set nearest ""
      set nearest_distance 0
      foreach driver $leaves {
        lassign [center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $driver
          set nearest_distance $distance
        }
      }
      set parent [[$nearest findITerm A] getNet]
      set buffer_name clkbuf_eco_leaf_$twin_count
      set buffer [odb::dbInst_create $block [$nearest getMaster] $buffer_name]
      set box [$nearest getBBox]
      $buffer setLocation [expr {int($x) - ([$box xMax] - [$box xMin]) / 2}] [expr {int($y) - ([$box yMax] - [$box yMin]) / 2}]
      $buffer setPlacementStatus PLACED
      connect_held [$buffer findITerm A] $parent
      set net [odb::dbNet_create $block clknet_eco_leaf_$twin_count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach flop $group {
        [$flop findITerm CLK] connect $net
      }
      $net setDoNotTouch 1
      $buffer setDoNotTouch 1
      dict set created $buffer_name $buffer
      lappend twin_buffers $buffer
      puts "clock leaf $buffer_name beside [$nearest getName] on [$parent getName]: [llength $group] new flops"
      incr twin_count
    }
  }
}

# NEW CELLS

foreach record $new_cells {
  lassign $record name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  dict set created $name $inst
}

# NETS

# A net of the new logic is the database's where an unchanged register, a
# macro or a port drives it, or where the patch found equal logic there. A
# port is taken behind its buffer.
set net_count 0
proc port_side_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "port $name has no buffer to take"
}

set tie_count 0
proc tie_net {value} {
  global block db tie_count
  set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
  set inst [odb::dbInst_create $block $master eco_tie_[incr tie_count]]
  set net [odb::dbNet_create $block eco_tie_net_$tie_count]
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  return $net
}

proc lookup_inst {name} {
  global block created
  if {[dict exists $created $name]} {
    return [dict get $created $name]
  }
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

set nets [dict create]
proc patch_net {name} {
  global nets net_drivers block net_count
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  if {![dict exists $net_drivers $name]} {
    error "the patch does not say what drives $name"
  }
  set driver [dict get $net_drivers $name]
  switch -- [lindex $driver 0] {
    cell {
      set net [odb::dbNet_create $block eco_net_[incr net_count]]
      [[lookup_inst [lindex $driver 1]] findITerm [lindex $driver 2]] connect $net
    }
    reg {
      set iterm [[lookup_inst [lindex $driver 1]] findITerm [lindex $driver 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_net_[incr net_count]]
        $iterm connect $net
      }
    }
    old {
      set net [$block findNet [database_name [lindex $driver 1]]]
      if {$net eq "NULL"} {
        set net [$block findNet [lindex $driver 1]]
      }
      if {$net eq "NULL"} {
        error "the database has no net [lindex $driver 1] for $name"
      }
    }
    port    { set net [port_side_net [lindex $driver 1]] }
    const   { set net [tie_net [lindex $driver 1]] }
    default { error "unknown driver of $name: $driver" }
  }
  dict set nets $name $net
  return $net
}

set released {}
foreach record $pin_records {
  lassign $record inst_name pin net_name
  set iterm [[lookup_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $inst_name/$pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released [$old getName]
  }
  $iterm connect [patch_net $net_name]
}

# DEAD GATES

# Logic that only fed the replaced cones goes, with its buffers. The clock
# tree and the scan enable tree are dont_touch and stay.
set removed {}
set kept_on_ports {}
proc sweep_net {name} {
  global removed block kept_on_ports created
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [[$iterm getInst] getName]
  }
  odb::dbNet_destroy $net
  foreach inst_name $drivers {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [is_flop $master_name] || [[$inst getMaster] isBlock] || [regexp {^ICG} $master_name]} {
      continue
    }
    set live 0
    set on_port 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set live 1
      } else {
        lappend inputs [$other getName]
        if {[$other getBTermCount] > 0} {
          set on_port 1
        }
      }
    }
    if {$live} {
      continue
    }
    # A dead gate that reads a port's net stays, its output open: removing
    # it would leave that net's wires a stub, and the wires are the pin
    # shapes that the slice's abstract gives the port. Its other inputs go
    # to a tie cell of its own, so that the dead logic behind them goes.
    if {$on_port} {
      lappend kept_on_ports $inst_name
      set tie ""
      set freed {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND} || ![$iterm isInputSignal]
            || [$other getBTermCount] > 0} {
          continue
        }
        if {$tie eq ""} {
          set tie [tie_net 0]
          foreach tie_iterm [$tie getITerms] {
            dict set created [[$tie_iterm getInst] getName] [$tie_iterm getInst]
          }
        }
        lappend freed [$other getName]
        $iterm disconnect
        $iterm connect $tie
      }
      foreach input [lsort -unique $freed] {
        sweep_net $input
      }
      continue
    }
    lappend removed $inst_name
    odb::dbInst_destroy $inst
    foreach input [lsort -unique $inputs] {
      sweep_net $input
    }
  }
}

foreach name [lsort -unique $released] {
  sweep_net $name
}
puts "dead gates removed: [llength $removed]"
puts "dead gates kept on port nets: [llength $kept_on_ports] [lsort $kept_on_ports]"

# DROPPED FLOPS

# A flop that the new RTL no longer has leaves its chain, whose next flop
# takes its scan input, and its logic goes with the dead gates.
set dropped_names {}
foreach name $dropped_regs {
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no flop $name to drop"
  }
  set link [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set follower ""
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
      set follower $iterm
    }
  }
  if {$follower eq ""} {
    error "$name drives no scan input of its own"
  }
  $follower disconnect
  $follower connect $link
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$iterm isInputSignal] && ![$net isDoNotTouch]} {
      lappend inputs [$net getName]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  lappend dropped_names [$inst getName]
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach input [concat $inputs [list [$output getName]]] {
    sweep_net $input
  }
}

# SCAN

# The start's chains come from its chain file. Each new flop goes into the
# nearest chain that is shorter than the target, in front of a flop that is
# not the first of its chain, and takes over whatever drove that flop's scan
# input, a hold buffer included.
set chains {}
set channel [open $::env(START_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number scan_in scan_out shift_clock length]} {
    lappend chains [list $scan_in $scan_out $shift_clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
    if {$name in $dropped_names} {
      continue
    }
    set chain [lindex $chains end]
    lset chain 3 [concat [lindex $chain 3] [list $name]]
    lset chains end $chain
  } else {
    error "$::env(START_CHAINS): cannot parse '$line'"
  }
}
close $channel
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains in $::env(START_CHAINS), not $scan_chains"
}

set total 0
foreach chain $chains {
  incr total [llength [lindex $chain 3]]
}
set new_flops [lmap record $new_regs {dict get $created [lindex $record 0]}]
set target [expr {($total + [llength $new_flops] + $scan_chains - 1) / $scan_chains}]
if {$target > $scan_chain_max} {
  error "chains of $target flops exceed $scan_chain_max"
}
set room {}
set anchors {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set members [lindex $chains $c 3]
  lappend room [expr {$target - [llength $members]}]
  foreach name [lrange $members 1 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain member $name is not in the start"
    }
    lappend anchors [list $inst $c {*}[center $inst]]
  }
}

set inserted [dict create]
foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach anchor $anchors {
    lassign $anchor inst c ax ay
    if {[lindex $room $c] <= 0} {
      continue
    }
    set distance [expr {abs($ax - $x) + abs($ay - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $anchor
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chain has room for [$flop getName]"
  }
  lassign $best follower c
  lset room $c [expr {[lindex $room $c] - 1}]
  set scan_input [$follower findITerm SI]
  set link [$scan_input getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block eco_net_[incr net_count]]
    [$flop findITerm QN] connect $output
  }
  $scan_input disconnect
  $scan_input connect $output
  [$flop findITerm SI] connect $link
  dict lappend inserted [$follower getName] [$flop getName]
}

# The new chain file, in the start's order with each new flop in front of
# its follower; a later flop for the same follower goes nearer to it.
set chain_file $build_dir/gpl/$level.chains
file mkdir [file dirname $chain_file]
set channel [open $chain_file w]
puts $channel "# Scan chains of $level after the functional ECO, written by flow/functional_eco.tcl."
puts $channel "# chain NUMBER SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH, then its cells from scan_in on."
puts $channel "# Every cell inverts: SI is captured and QN drives the next SI."
set lengths {}
for {set c 0} {$c < $scan_chains} {incr c} {
  lassign [lindex $chains $c] scan_in scan_out shift_clock members
  set order {}
  foreach name $members {
    if {[dict exists $inserted $name]} {
      lappend order {*}[dict get $inserted $name]
    }
    lappend order $name
  }
  lappend lengths [llength $order]
  puts $channel "chain $c $scan_in $scan_out $shift_clock [llength $order]"
  foreach name $order {
    puts $channel "  $name"
  }
}
close $channel
puts "scan chains: $lengths"
if {[tcl::mathfunc::max {*}$lengths] > $scan_chain_max || [tcl::mathfunc::min {*}$lengths] < $scan_chain_min} {
  error "chain lengths $lengths outside $scan_chain_min to $scan_chain_max"
}

# PLACEMENT

# New cells start at the mean of the start cells they connect to, then a
# global placement moves them alone, with every start cell fixed, into the
# free space beside their fanin and fanout, and the legalizer puts them on
# free sites with the start cells locked.
proc mean_place {inst only_start {fanout_limit 40}} {
  global cells_before
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
        continue
      }
      if {$only_start && ![dict exists $cells_before [$neighbour getName]]} {
        continue
      }
      lassign [center $neighbour] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {int($sx / $count)}] [expr {int($sy / $count)}]
    $inst setPlacementStatus PLACED
  }
}

dict for {name inst} $created {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    mean_place $inst 1
  }
}
set new_reg_names [lmap record $new_regs {lindex $record 0}]
for {set round 0} {$round < 4} {incr round} {
  dict for {name inst} $created {
    if {$name ni $new_reg_names} {
      mean_place $inst 0
    }
  }
}
dict for {name inst} $created {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    mean_place $inst 0 100000
  }
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "new cell $name has no place"
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# The ports' nets keep their wires (PORT NETS, below), and a new cell placed
# under a port's wire on the pin layers can then be reached by neither: the
# router left cells beside such wires with end-of-line and spacing markers
# that no further call could clear. So placement blockages over those wires,
# a site and a half wider on each side, keep new cells off them while they
# are placed, and go again before the placement is checked, since start
# cells lie under them.
proc port_wire_blockages {} {
  global block dbu eco_blockage_layers eco_blockage_extension
  set extension [expr {int($eco_blockage_extension * $dbu)}]
  set blockages {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $eco_blockage_layers} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni $eco_blockage_layers} {
        continue
      }
      lappend blockages [odb::dbBlockage_create $block \
        [expr {[$shape xMin] - $extension}] [$shape yMin] \
        [expr {[$shape xMax] + $extension}] [$shape yMax]]
    }
  }
  puts "placement blockages over the ports' wires: [llength $blockages]"
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

set port_blockages [port_wire_blockages]
set_placement_padding -instances [lmap inst [dict values $created] {$inst getName}] \
  -left $eco_padding -right $eco_padding
global_placement -incremental -routability_driven -density $eco_place_density
detailed_placement
build_leaves
detailed_placement

# PORT NETS
# The slice's abstract gives each port the wires of its net, and the top's
# release 1.1 routes end on them, so a port's net keeps its pins and wires:
# repairs see it dont_touch, and the router's windows leave it.
proc hold_port_nets {} {
  set held_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  return $held_nets
}

proc release_port_nets {held_nets} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# REPAIR

# Synthesis leaves high fanout to the layout, so the new nets get their
# buffers here and the new paths their repair, with every start cell
# dont_touch: only new cells are sized, and only new nets and the nets that
# start cells drive into the new logic are buffered.
set touchable {}
foreach inst $held {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
set port_nets [hold_port_nets]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
release_port_nets $port_nets
foreach inst $touchable {
  $inst setDoNotTouch 0
}
detailed_placement
remove_blockages $port_blockages
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
save_stage eco_place
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "place"} {
  global_route -end_incremental
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  exit
}

# ROUTING

# Only the nets whose pins changed or moved lose their wires, once before
# the first route and again after each repair round.
proc destroy_changed_wires {} {
  global block cells_before pins_before rerouted
  set cells_now [cell_state]
  set pins_now [net_pins]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_now $name]}]
    if {!$changed} {
      foreach pin [dict get $pins_now $name] {
        set inst_name [lindex $pin 0]
        if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_now $inst_name]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getBTermCount] > 0} {
        error "the ECO changed the pins of port net $name, whose wires the top's routes reach"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted $name 1
      incr count
    }
  }
  set pins_before $pins_now
  set cells_before $cells_now
  puts "nets routed again: $count"
}

proc check_route {round} {
  global eco_dir
  utl::teeStringBegin
  detailed_route -check_only -output_drc $eco_dir/check_drc_$round.rpt
  set messages [utl::teeStringEnd]
  if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
    error "the router's check gave no count"
  }
  return $violations
}

# A call that leaves violations is followed by further calls, which go on
# from its wires, while each lowers the count.
proc route_and_check {round} {
  global eco_dir level route_thread_count thread_count eco_route_calls abstract_obstructions
  # The obstructions are cut again round the shapes that are left, since a
  # window or a repair may have taken the wires that they were cut round.
  foreach obstruction $abstract_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set abstract_obstructions [abstract_obstructions $::env(START_ABSTRACT)]
  global_route -end_incremental
  set_thread_count $route_thread_count
  detailed_route -output_drc $eco_dir/route_drc_$round.rpt -verbose 1
  set violations [check_route $round]
  for {set call 2} {$violations > 0 && $call <= $eco_route_calls} {incr call} {
    puts "router violations after call [expr {$call - 1}] of round $round: $violations"
    detailed_route -output_drc $eco_dir/route_drc_${round}_$call.rpt -verbose 1
    set before $violations
    set violations [check_route $round]
    if {$violations >= $before} {
      break
    }
  }
  set_thread_count $thread_count
  puts "router violations after round $round: $violations"
  return $violations
}

proc require_clean {round violations} {
  global eco_dir level
  if {$violations > 0} {
    write_db $eco_dir/${level}_violations.odb
    error "$violations router violations, listed in $eco_dir/check_drc_$round.rpt"
  }
  if {[check_antennas -report_file $eco_dir/antenna_$round.rpt] > 0} {
    write_db $eco_dir/${level}_antenna.odb
    error "antenna violations after round $round of the ECO's route"
  }
}

# The router's markers, binned, give the windows where it could not fit the
# new wires among the old ones. Every signal net whose wires cross such a
# window loses them, so that the router can lay the window out again; the
# clock tree, the ports' nets and the supplies keep theirs. The scan enable
# tree is dont_touch for the repairs, not for the router, and a marker
# between its wire and a port's fixed wire clears only if it can move.
#
# With few markers left, the windows are the markers' own boxes widened by
# eco_marker_margin, since a bin's window then frees a few thousand nets for
# a few dozen markers.
proc free_windows {report} {
  global block dbu eco_window_bin eco_window_margin eco_marker_limit eco_marker_margin rerouted
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all -inline {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)} $text]
  set boxes {}
  if {[llength $markers] / 5 <= $eco_marker_limit} {
    foreach {match x0 y0 x1 y1} $markers {
      lappend boxes [list [expr {int(($x0 - $eco_marker_margin) * $dbu)}] [expr {int(($y0 - $eco_marker_margin) * $dbu)}] \
        [expr {int(($x1 + $eco_marker_margin) * $dbu)}] [expr {int(($y1 + $eco_marker_margin) * $dbu)}]]
    }
    set kind "markers widened by $eco_marker_margin um"
  } else {
    set bins [dict create]
    foreach {match x0 y0 x1 y1} $markers {
      dict set bins [expr {int($x0 / $eco_window_bin)}],[expr {int($y0 / $eco_window_bin)}] 1
    }
    foreach bin [dict keys $bins] {
      lassign [split $bin ,] column row
      lappend boxes [list [expr {int(($column * $eco_window_bin - $eco_window_margin) * $dbu)}] \
        [expr {int(($row * $eco_window_bin - $eco_window_margin) * $dbu)}] \
        [expr {int((($column + 1) * $eco_window_bin + $eco_window_margin) * $dbu)}] \
        [expr {int((($row + 1) * $eco_window_bin + $eco_window_margin) * $dbu)}]]
    }
    set kind "bins of $eco_window_bin um"
  }
  if {[llength $boxes] == 0} {
    error "$report gives no marker box"
  }
  set count 0
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0} {
      continue
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }
    set box [$wire getBBox]
    set near {}
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend near $window
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    # Only a net with a wire or via inside a window: a long net whose box
    # merely spans one keeps its wires.
    set inside 0
    $walker begin $wire
    while {!$inside && [$walker next $shape]} {
      foreach window $near {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      odb::dbWire_destroy $wire
      dict set rerouted [$net getName] 1
      incr count
    }
  }
  puts "windows freed: [llength $boxes] $kind, nets routed again there: $count"
}

# The start cells' names and places, for the record and the wires.
proc route_with_windows {name} {
  global eco_dir eco_window_rounds
  set violations [route_and_check $name]
  set report $eco_dir/check_drc_$name.rpt
  for {set round 1} {$violations > 0 && $round <= $eco_window_rounds} {incr round} {
    global_route -start_incremental
    free_windows $report
    set violations [route_and_check ${name}_window_$round]
    set report $eco_dir/check_drc_${name}_window_$round.rpt
  }
  require_clean $name $violations
}

# The ports' nets keep their wires as fixed wires while the router works,
# since it moves routed wires to make way, and dont_touch does not stop it.
proc fix_port_wires {type} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      $net setWireType $type
      incr count
    }
  }
  puts "port nets with $type wires: $count"
}

# The top was routed against release 1.1's abstract of the slice, whose
# obstructions cover each routing layer only up to a margin round the edge
# (and M6 only up to the SRAMs' row), so the top's wires may run there. New
# wires must therefore stay under that abstract's largest obstruction of
# each layer: routing obstructions cover the rest of the block, except round
# the shapes that still lie there once the changed nets have lost their
# wires (start wires, the ports' pins and the supplies), which the abstract
# lists as small obstructions of their own. An
# ECO without them laid wires in the bottom strip on M6 and shorted the
# top's nets there.
proc abstract_layer_boxes {lef} {
  global dbu
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside 0
  set layer ""
  set largest [dict create]
  foreach line $lines {
    set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
    if {[lindex $words 0] eq "OBS"} {
      set inside 1
    } elseif {$inside && [lindex $words 0] eq "END"} {
      set inside 0
    } elseif {$inside && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$inside && [lindex $words 0] eq "RECT"} {
      if {[llength $words] != 6 || [lindex $words end] ne ";"} {
        error "$lef: cannot read '$line'"
      }
      lassign [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set area [expr {wide($x1 - $x0) * ($y1 - $y0)}]
      if {![dict exists $largest $layer] || $area > [lindex [dict get $largest $layer] 0]} {
        dict set largest $layer [list $area $x0 $y0 $x1 $y1]
      }
    }
  }
  if {[dict size $largest] == 0} {
    error "$lef has no obstruction"
  }
  return $largest
}

# The parts of a box left free, along one axis, by the intervals taken.
proc free_intervals {low high taken} {
  set free {}
  set at $low
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval from to
    if {$from > $at} {
      lappend free [list $at [expr {min($from, $high)}]]
    }
    set at [expr {max($at, $to)}]
    if {$at >= $high} {
      break
    }
  }
  if {$at < $high} {
    lappend free [list $at $high]
  }
  return $free
}

proc abstract_obstructions {lef} {
  global block dbu eco_abstract_layers eco_obstruction_margin
  set tech [[ord::get_db] getTech]
  set margin [expr {int($eco_obstruction_margin * $dbu)}]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] dx0 dy0 dx1 dy1
  set largest [abstract_layer_boxes $lef]
  # Every shape of the block on each layer, start wires, pins and supplies.
  set shapes [dict create]
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $walker begin [$net getWire]
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            dict lappend shapes [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set obstructions {}
  foreach name $eco_abstract_layers {
    if {![dict exists $largest $name]} {
      error "$lef has no obstruction on $name"
    }
    set layer [$tech findLayer $name]
    lassign [dict get $largest $name] area ox0 oy0 ox1 oy1
    # The strips outside the largest obstruction: below and above it across
    # the die, beside it at its height. Each is cut round the shapes in it.
    foreach region [list [list $dx0 $dy0 $dx1 $oy0 x] [list $dx0 $oy1 $dx1 $dy1 x] \
                          [list $dx0 $oy0 $ox0 $oy1 y] [list $ox1 $oy0 $dx1 $oy1 y]] {
      lassign $region rx0 ry0 rx1 ry1 axis
      if {$rx1 <= $rx0 || $ry1 <= $ry0} {
        continue
      }
      # The shapes in the region, widened by the margin, as intervals along
      # the strip (a) and across it (b).
      set boxes {}
      if {[dict exists $shapes $name]} {
        foreach box [dict get $shapes $name] {
          lassign $box x0 y0 x1 y1
          if {$x1 + $margin > $rx0 && $x0 - $margin < $rx1 && $y1 + $margin > $ry0 && $y0 - $margin < $ry1} {
            set along [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
            set across [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]]
            if {$axis eq "y"} {
              lassign [list $across $along] along across
            }
            lappend boxes [list $along $across]
          }
        }
      }
      if {$axis eq "x"} {
        lassign [list $rx0 $rx1 $ry0 $ry1] a0 a1 b0 b1
      } else {
        lassign [list $ry0 $ry1 $rx0 $rx1] a0 a1 b0 b1
      }
      # The strip is blocked across its whole width between the shapes, and
      # beside each run of shapes everywhere but on the shapes themselves.
      set pieces {}
      set free [free_intervals $a0 $a1 [lmap box $boxes {lindex $box 0}]]
      foreach interval $free {
        lappend pieces [list {*}$interval $b0 $b1]
      }
      foreach run [free_intervals $a0 $a1 [lmap interval $free {lindex $interval}]] {
        lassign $run low high
        set edges [list $low $high]
        foreach box $boxes {
          foreach edge [lindex $box 0] {
            if {$edge > $low && $edge < $high} {
              lappend edges $edge
            }
          }
        }
        set edges [lsort -integer -unique $edges]
        foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
          set across {}
          foreach box $boxes {
            lassign [lindex $box 0] f t
            if {$t > $from && $f < $to} {
              lappend across [lindex $box 1]
            }
          }
          foreach interval [free_intervals $b0 $b1 $across] {
            lappend pieces [list $from $to {*}$interval]
          }
        }
      }
      foreach piece $pieces {
        lassign $piece f t u v
        if {$axis eq "x"} {
          lappend obstructions [odb::dbObstruction_create $block $layer $f $u $t $v]
        } else {
          lappend obstructions [odb::dbObstruction_create $block $layer $u $f $v $t]
        }
      }
    }
  }
  puts "routing obstructions outside the start abstract's: [llength $obstructions]"
  return $obstructions
}

set start_cells $cells_before
set rerouted [dict create]
fix_port_wires FIXED
destroy_changed_wires
set abstract_obstructions {}
route_with_windows route

# TIMING ON EXTRACTED WIRES

# Slew and load are counted with scan_en free, as sign-off counts them.
proc violations {} {
  unset_case_analysis [get_ports scan_en]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  return [list setup [sta::worst_slack -max] hold [sta::worst_slack -min] slew $slew capacitance $capacitance]
}

proc extract_here {} {
  global kit eco_dir level
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $eco_dir/$level.spef
  read_spef $eco_dir/$level.spef
}

# A round repairs only new cells and the nets into them, as before routing.
for {set round 1} {$round <= 3} {incr round} {
  extract_here
  set found [violations]
  puts "after route, round $round: $found"
  dict with found {
    set failing [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $slew > 0 || $capacitance > 0}]
  }
  if {!$failing} {
    break
  }
  global_route -start_incremental
  # Start cells are locked through the repairs too: a buffer that the
  # resizer inserts is legalized at once, and would push a placed neighbour.
  set touchable {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touchable $inst
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
      }
    }
  }
  repair_scan_enable_slew "" $eco_slew_margin
  set port_nets [hold_port_nets]
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold $eco_hold_margin
  release_port_nets $port_nets
  foreach inst $touchable {
    $inst setDoNotTouch 0
  }
  set port_blockages [port_wire_blockages]
  detailed_placement
  remove_blockages $port_blockages
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  destroy_changed_wires
  route_with_windows repair_$round
}

# CHECKS

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
check_macros $macro_halo
check_scan_enable_tree
set bare [bare_ports]
if {[llength $bare] > 0} {
  error "ports without a buffer: [lmap bterm $bare {$bterm getName}]"
}

# RECORD

set final_cells [cell_state]
set added {}
set removed_cells {}
set moved {}
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[dict get $start_cells $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $start_cells {
  if {![dict exists $final_cells $name]} {
    lappend removed_cells $name
  }
}
set channel [open $eco_dir/eco_changes.txt w]
puts $channel "# cells added [llength $added], removed [llength $removed_cells], moved or resized [llength $moved], nets routed again [dict size $rerouted]"
foreach name [lsort $added] {
  puts $channel "added $name"
}
foreach name [lsort $removed_cells] {
  puts $channel "removed $name"
}
foreach name [lsort $moved] {
  puts $channel "changed $name"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "rerouted $name"
}
close $channel
puts "cells added [llength $added], removed [llength $removed_cells], moved or resized [llength $moved], nets routed again [dict size $rerouted]"

# FINAL DATABASE

foreach obstruction $abstract_obstructions {
  odb::dbObstruction_destroy $obstruction
}
fix_port_wires ROUTED
save_stage final
write_verilog $eco_dir/$level.v
write_verilog -remove_cells $filler_cells $eco_dir/${level}_logic.v
extract_here
puts "final: [violations]"
report_timing_summary $eco_dir
report_vt_share
