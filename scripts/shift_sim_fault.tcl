# CHAIN AT scan_in[5]
set chain_file build/$level/gpl/$level.chains
set cells {}
set channel [open $chain_file]
set inside 0
while {[gets $channel line] >= 0} {
  if {[regexp {^chain \d+ scan_in\[(\d+)\]} $line -> index]} {
    set inside [expr {$index == 5}]
  } elseif {$inside && [regexp {^  (\S+)$} $line -> cell]} {
    lappend cells $cell
  }
}
close $channel
if {[llength $cells] < 101} {
  error "$chain_file: no chain of 101 or more flops at scan_in\[5\]"
}

# BYPASS
# The 100th flop is left out: the next flop's SI moves to the QN net of the
# flop before it, which shortens the chain by one and flips its polarity.
set before [$block findInst [lindex $cells 98]]
set after [$block findInst [lindex $cells 100]]
set scan_input [$after findITerm SI]
$scan_input disconnect
$scan_input connect [[$before findITerm QN] getNet]
puts "fault: [lindex $cells 99] bypassed on the chain at scan_in\[5\]"
