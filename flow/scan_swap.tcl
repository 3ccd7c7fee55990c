source flow/common.tcl
open_stage floorplan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SWAP

# The scan flop has extra pins, so each flop is rebuilt under its own name
# with its nets moved across.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] || [regexp {^SDF} $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    lappend kept $inst
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Only the reset synchronizers' flops, which have an asynchronous reset, may
# stay off the chains.
set unscanned {}
foreach inst $kept {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFASRHQN} $master_name]} {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if {[llength $unscanned] > 0} {
  error "flops without a scan twin: [join [lrange $unscanned 0 9] {, }]"
}
puts "scan swap: $swapped flops swapped, [llength $kept] asynchronous reset flops left unscanned"

global_connect
check_supplies
save_stage scan
