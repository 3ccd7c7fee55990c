# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# The functional mode, BIST included, runs with test_mode and scan_en low,
# which selects core_clk at the clock mux and the D pin of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common_derates.sdc]
source [file join [file dirname [info script]] common_ports.sdc]

# PORTS
set port_clock core_clk
set port_budget 350
source [file join [file dirname [info script]] cqm_slice_ports.sdc]
