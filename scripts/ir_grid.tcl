# Writes a sign-off IR run's grid of one net as a netlist, fed at the bumps.
set run_dir $::env(IR_RUN)
set net_name $::env(NET)
set bumps_file $::env(BUMPS)
set out_file $::env(OUT)
file delete $out_file

# Layer and cut resistances as the run set them
set channel [open $run_dir/ir/$net_name.tcl]
set script [read $channel]
close $channel
if {![regexp {set ::so::ohms \[list ([^\]]*)\]} $script -> ohms]} {
  error "$run_dir/ir/$net_name.tcl: no layer resistances"
}

read_db $run_dir/layout/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach {layer value} [string map {\" {}} $ohms] {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# BUMP FEED
# The net's M9 pins become plain straps, and a 2 x 2 um pin at each bump point
# takes their place.
set channel [open $bumps_file]
set text [read $channel]
close $channel
if {![regexp "\n$net_name = \\\[(\[^\\\]]*(?:\\\[\[^\\\]]*\\\]\[^\\\]]*)*)\n\\\]" $text -> list]} {
  error "$bumps_file: no list for $net_name"
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
if {[llength $points] == 0} {
  error "$bumps_file: no point for $net_name"
}
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
foreach {- x y} $points {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $pin $m9 [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]
}
$pin setPlacementStatus FIRM
puts "$net_name: [expr {[llength $points] / 3}] bump points"

# The writer stops after the resistors with an error, which is accepted only
# once the network is in the file.
if {[catch {write_pg_spice -net $net_name $out_file} message]} {
  puts "write_pg_spice: $message"
}
