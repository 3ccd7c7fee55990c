set ::env(LEVEL) braintree_cqm
source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set netlist_dir $::env(NETLIST_DIR)
set results_file $::env(RESULTS)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# INPUTS
# The slice's timing view is not read: the slice is linked from its own
# netlist, one copy an instance.
set sdc_file constraints/braintree_cqm_$mode.sdc
set netlists [list $netlist_dir/cqm_slice.v $netlist_dir/braintree_cqm.v]
set parasitics [list $netlist_dir/braintree_cqm.spef $netlist_dir/cqm_slice.spef]
foreach path [list $sdc_file {*}$netlists {*}$parasitics] {
  require_file $path
}

set timing_corners [list $corner]
set sram_libs {}
foreach sram {fakeram7_2048x39 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  lappend sram_libs $kit/lib/NLDM/$sram.lib
}
set macro_libs [dict create $corner $sram_libs]
read_timing_views

foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier braintree_cqm
foreach slice $slices {
  if {[get_cells -quiet $slice] eq ""} {
    error "no instance $slice in the top netlist"
  }
}

# CONSTRAINTS
# Clocks are ideal before the tree and propagated from it on, as in the flow.
set ::clock_tree_built [expr {$stage ni {floorplan scan global_place gpl place}}]
read_constraints $sdc_file

# PARASITICS
# The boundary nets get entries from both files, which are added up.
suppress_message STA 3280
read_spef [lindex $parasitics 0]
foreach slice $slices {
  read_spef -path $slice [lindex $parasitics 1]
}

# Drivers left without parasitics must be ties or drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match {*unannotated*} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne "" && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "cannot find unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] driven nets have no parasitics, first [lindex $missing 0]"
}

# PLANTED FAULT
if {[info exists ::env(FAULT)]} {
  source $::env(FAULT)
}

# PATH SETS
# Paths across a slice boundary pass one of its pins: an input pin on the
# way in from the top, an output pin on the way out.
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  lappend slice_inputs {*}[get_pins $slice/* -filter "direction == input"]
  lappend slice_outputs {*}[get_pins $slice/* -filter "direction == output"]
}

proc path_name {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Worst slack with its path, total and count of failing endpoints, and, where
# asked, the count of endpoints checked.
proc measure {side count args} {
  set worst_ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $worst_ends] == 0} {
    return [list none 0.0 0 0 -]
  }
  set worst_end [lindex $worst_ends 0]
  foreach end $worst_ends {
    if {[get_property $end slack] < [get_property $worst_end slack]} {
      set worst_end $end
    }
  }
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $side {*}$args -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set checked -
  if {$count} {
    set checked [llength [find_timing_paths -path_delay $side {*}$args \
      -group_path_count 1000000 -endpoint_path_count 1]]
  }
  return [list [format %.1f [get_property $worst_end slack]] [format %.1f $total] \
    $failing $checked [path_name $worst_end]]
}

# REPORTS
set results [open $results_file w]
proc result {item side values} {
  global results mode corner
  lassign $values worst total failing checked path
  puts $results "$mode $corner $item $side $worst $total $failing $checked $path"
}

set sides [expr {$corner eq "fast" ? {min} : {max min}}]
foreach side $sides {
  set label [dict get {max setup min hold} $side]
  result all $label [measure $side 0]
  result top_to_slice $label [measure $side 1 -through $slice_inputs]
  result slice_to_top $label [measure $side 1 -through $slice_outputs]
  if {$mode eq "shift"} {
    result a_to_b $label [measure $side 1 -from [get_clocks scan_clk_a] -to [get_clocks scan_clk_b]]
    result b_to_a $label [measure $side 1 -from [get_clocks scan_clk_b] -to [get_clocks scan_clk_a]]
  }
}
close $results

report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -through $slice_inputs -digits 1
report_checks -path_delay min -through $slice_outputs -digits 1
if {$corner ne "fast"} {
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -digits 1
}
puts "flat timing $mode $corner: results in $results_file"
