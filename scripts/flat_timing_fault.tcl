# Slice 2's registers are clocked 200 ps late, as from a tree slower than the
# top allows for. Ideal clocks take the latency at the register pins, and
# propagated ones take it on the first cells behind the slice's clock pins.
set late 200
set clock_pins [get_pins u_slice2/*/CLK]
if {[llength $clock_pins] == 0} {
  error "no clock pins in u_slice2"
}
set_clock_latency $late $clock_pins
foreach port {core_clk scan_clk} {
  foreach load [get_pins -of_objects [get_nets u_slice2/$port] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set_assigned_delay -cell -from $load -to $output $late
    }
  }
}
puts "fault: u_slice2 clocked $late ps late at [llength $clock_pins] registers"
