# CLOCKS
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift runs with test_mode and scan_en high, which selects scan_clk at the
# clock mux and the SI pin of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common_derates.sdc]
source [file join [file dirname [info script]] common_ports.sdc]

# PORTS
set port_clock scan_clk
set port_budget 3000
source [file join [file dirname [info script]] cqm_slice_ports.sdc]

# RESET FEED-THROUGH
# rst_n gates the valid and ready outputs directly. In shift a slice on
# scan_clk_b sits between top registers on scan_clk_a, so each of its budgets
# counts from a half period and together they leave nothing for a path
# straight through. The top times these paths with the whole period.
set_false_path -from [get_ports rst_n] -to [all_outputs]
