# INPUTS
set chain_file build/$level/gpl/$level.chains
set table_out $::env(CHAINS_OUT)
set slice_table ""
if {[info exists ::env(SLICE_CHAINS)]} {
  set slice_table $::env(SLICE_CHAINS)
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc is_inverter {master_name} {
  return [regexp {^(INV|CKINV)} $master_name]
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# CHAIN DEFINITIONS

set defined {}
set channel [open $chain_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\S+) (\d+)$} $line -> number in_index out_index clock length]} {
    if {$in_index != $out_index} {
      error "$chain_file:$line_number: chain $number pairs scan_in\[$in_index\] with scan_out\[$out_index\]"
    }
    set current $in_index
    dict set defined $current [dict create clock $clock length $length cells {}]
  } elseif {[regexp {^  (\S+)$} $line -> cell] && [info exists current]} {
    dict with defined $current {
      lappend cells $cell
    }
  } else {
    error "$chain_file:$line_number: cannot parse '$line'"
  }
}
close $channel

# Chains of the slice, keyed by its scan_in index.
set slice_chains {}
if {$slice_table ne ""} {
  set channel [open $slice_table]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^chain (\d+) (\S+) (\d+) (\d+)$} $line -> index clock length inversions]} {
      error "$slice_table: cannot parse '$line'"
    }
    dict set slice_chains $index [list $length $inversions]
  }
  close $channel
}

# SHIFT CLOCKS

# Input ports behind a clock pin, through buffers, muxes and the clock pin of
# a clock gate.
proc clock_sources {net} {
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
      lappend ports {*}[clock_sources [$input getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set clock_memo $key $ports
  return $ports
}
set clock_memo [dict create]

proc shift_clock {iterm} {
  global scan_clock_ports
  set found {}
  foreach port [clock_sources [$iterm getNet]] {
    if {$port in $scan_clock_ports} {
      lappend found $port
    }
  }
  if {[llength $found] != 1} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] shifts on {$found}"
  }
  return [lindex $found 0]
}

# TRACE

# The next chain element behind a net, through buffers and inverters: a scan
# flop's SI, a slice's scan_in pin or a scan_out port. Returns the element
# and the inverters passed.
proc next_element {net} {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
          lappend found [list flop $inst $inversions]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend found [list block [list $inst $index] $inversions]
        } elseif {[is_buffer [$master getName]]} {
          set output [[cell_output $inst] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + [is_inverter [$master getName]]}]]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] chain elements"
  }
  return [lindex $found 0]
}

set traced {}
set flops_on_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }
  set cells {}
  set length 0
  set inversions 0
  set clock ""
  while {1} {
    lassign [next_element $net] kind element passed
    incr inversions $passed
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$index\]"} {
        error "scan_in\[$index\] comes out at $element"
      }
      break
    } elseif {$kind eq "flop"} {
      lappend cells [$element getName]
      incr length
      incr inversions
      set flop_clock [shift_clock [$element findITerm CLK]]
      if {$clock eq ""} {
        set clock $flop_clock
      } elseif {$flop_clock ne $clock} {
        error "chain at scan_in\[$index\] mixes $clock and $flop_clock"
      }
      set net [[$element findITerm QN] getNet]
    } else {
      lassign $element inst pin_index
      if {![dict exists $slice_chains $pin_index]} {
        error "[$inst getName] has no chain at scan_in\[$pin_index\] in $slice_table"
      }
      lassign [dict get $slice_chains $pin_index] slice_length slice_inversions
      incr length $slice_length
      incr inversions $slice_inversions
      set clock [shift_clock [$inst findITerm scan_clk]]
      set net [[$inst findITerm "scan_out\[$pin_index\]"] getNet]
      lappend cells "[$inst getName]:$pin_index"
    }
    if {$net eq "NULL"} {
      error "chain at scan_in\[$index\] ends in an open net after $length flops"
    }
    if {$length > 10000} {
      error "chain at scan_in\[$index\] does not end"
    }
  }
  dict set traced $index [dict create clock $clock length $length inversions $inversions cells $cells]
}

# COMPARE

# Every own chain must hold exactly the cells of its definition, in order.
set errors {}
dict for {index chain} $defined {
  if {![dict exists $traced $index]} {
    lappend errors "chain at scan_in\[$index\] is defined but not traced"
    continue
  }
  set found [dict get $traced $index]
  if {[dict get $found cells] ne [dict get $chain cells]} {
    lappend errors "chain at scan_in\[$index\] differs from its definition"
  }
  if {[dict get $chain length] != [llength [dict get $chain cells]]} {
    lappend errors "chain at scan_in\[$index\] lists [llength [dict get $chain cells]] cells for length [dict get $chain length]"
  }
  if {[dict get $found clock] ne [dict get $chain clock]} {
    lappend errors "chain at scan_in\[$index\] shifts on [dict get $found clock], defined [dict get $chain clock]"
  }
  incr flops_on_chains [dict get $chain length]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != $flops_on_chains} {
  lappend errors "$scan_flops scan flops, $flops_on_chains on the defined chains"
}
dict for {index chain} $traced {
  if {![dict exists $defined $index] && ![string match *:* [lindex [dict get $chain cells] 0]]} {
    lappend errors "chain at scan_in\[$index\] is traced but not defined"
  }
}
if {[llength $errors] > 0} {
  error "chain trace: [join $errors {; }]"
}

# TABLE

set channel [open $table_out w]
puts $channel "# chain SCAN_INDEX SHIFT_CLOCK LENGTH INVERSIONS, traced in build/$level/$stage/$level.def"
foreach index [lsort -integer [dict keys $traced]] {
  set chain [dict get $traced $index]
  puts $channel "chain $index [dict get $chain clock] [dict get $chain length] [dict get $chain inversions]"
}
close $channel
puts "chain trace: [dict size $traced] chains, $flops_on_chains own scan flops, table in $table_out"
