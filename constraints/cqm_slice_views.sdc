# The constraints that the slice's timing views are written from.
#
# The top times the slice through these views in both of its modes, so they
# carry the arcs of both: core_clk and scan_clk are defined together, and
# test_mode and scan_en are left free, which lets each clock through the clock
# mux and each flop's D and SI pins be timed. The two clocks never run at once
# (test_mode selects one at the mux), so no path is timed between them. The
# port budgets are the functional ones; a view's arcs do not depend on them.
#
# The views are written without the ports' driving cells, which would
# otherwise count into every arc (see flow/views.tcl).

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk scan_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk scan_clk}]
set_clock_groups -physically_exclusive -group core_clk -group scan_clk

source [file join [file dirname [info script]] common_derates.sdc]
source [file join [file dirname [info script]] common_ports.sdc]

# PORTS
set port_clock core_clk
set port_budget 350
source [file join [file dirname [info script]] cqm_slice_ports.sdc]
