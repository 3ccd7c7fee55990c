# Writes a sign-off IR run's grid of one net as a netlist, fed at the bumps.
set run_dir $::env(IR_RUN)
set net_name $::env(NET)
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
foreach {layer value} [string map {\" {}} $ohms] {
  [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# BUMP FEED
# The net's M9 pins become plain straps, and the run's own source boxes take
# their place. The boxes are copied from the run rather than drawn around the
# bump points, because the run shifts a box that would overhang a strap's end
# back onto the strap, and a box left overhanging changes the M9 mesh of the
# whole net.
if {![regexp {set ::so::sources \[list ([^\n]*)\]\n} $script -> sources]} {
  error "$run_dir/ir/$net_name.tcl: no source boxes"
}
set boxes [regexp -all -inline {\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]} $sources]
if {[llength $boxes] == 0 || [llength $boxes] / 6 != [regexp -all {\[list "[^"]*" \[list} $sources]} {
  error "$run_dir/ir/$net_name.tcl: cannot read the source boxes"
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
foreach {- layer x0 y0 x1 y1} $boxes {
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
$pin setPlacementStatus FIRM
puts "$net_name: [expr {[llength $boxes] / 6}] source boxes"

# The writer stops after the resistors with an error, which is accepted only
# once the network is in the file.
if {[catch {write_pg_spice -net $net_name $out_file} message]} {
  puts "write_pg_spice: $message"
}
