# CLOCKS
# The top and slices 0 and 2 shift on scan_clk_a, slices 1 and 3 on scan_clk_b,
# half a period later, so that fewer flops switch on each edge.
create_clock -name scan_clk_a -period 5000 -waveform {0 2500} [get_ports scan_clk_a]
create_clock -name scan_clk_b -period 5000 -waveform {2500 5000} [get_ports scan_clk_b]
set_clock_uncertainty -setup 30 [get_clocks {scan_clk_a scan_clk_b}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk_a scan_clk_b}]

# MODE
# Shift runs with test_mode and scan_en high, which selects the shift clocks at
# the clock muxes and the SI pin of every scan flop. The functional clocks are
# stopped low for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports {core_clk apb_clk}]

source [file join [file dirname [info script]] common_derates.sdc]
source [file join [file dirname [info script]] common_ports.sdc]
source /opt/signoff/sdc.tcl

# SCAN CHAINS
# The top's own chains come first, then those of each slice in slice order.
# Each chain is timed against the clock it shifts on.
set top_chains 31
set slice_chains 19
set chains_a {}
set chains_b {}
for {set chain 0} {$chain < $top_chains + 4 * $slice_chains} {incr chain} {
  if {$chain >= $top_chains && ($chain - $top_chains) / $slice_chains % 2 == 1} {
    lappend chains_b $chain
  } else {
    lappend chains_a $chain
  }
}
foreach {clock chains} [list scan_clk_a $chains_a scan_clk_b $chains_b] {
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap chain $chains { string cat scan_in \[ $chain \] }]]
  set scan_outputs [get_ports [lmap chain $chains { string cat scan_out \[ $chain \] }]]
  set_input_delay {*}$outside -max 2000 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 2000 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
}

# TEST CONTROL AND FUNCTIONAL PORTS
# Every other port is timed against scan_clk_a, the clock of the top's own
# flops, with the same 2000 ps as the scan pins.
set shift [at_mean_arrival scan_clk_a]
set inputs [get_ports {
  test_mode scan_en
  rx_cmpl_valid rx_cmpl_record tx_cmpl_valid tx_cmpl_record
  db_valid db_ring db_cons db_arm
  wr0_ready wr1_ready irq_ready
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
}]
set outputs [get_ports {
  rx_cmpl_ready tx_cmpl_ready db_ready
  wr0_valid wr0_addr wr0_data wr0_func
  wr1_valid wr1_addr wr1_data wr1_func
  irq_valid irq_func irq_vector
  apb_prdata apb_pready apb_pslverr
}]
set_input_delay {*}$shift -max 2000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 2000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# RESETS
# In shift the resets bypass their synchronizers and reach the flops of their
# domain directly. The test controller holds them still while shifting, so
# hold is not checked, and their wires get the 3000 ps that the test pins'
# 2000 ps outside budget leaves of the period.
set_max_delay 3000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
