# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# MODE
# The functional mode, BIST included, runs with test_mode and scan_en low,
# which selects core_clk and apb_clk at the clock muxes and the D pin of every
# scan flop. The test controller holds both shift clocks low meanwhile.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_clk_a scan_clk_b}]

source [file join [file dirname [info script]] common_derates.sdc]
source [file join [file dirname [info script]] common_ports.sdc]
source /opt/signoff/sdc.tcl

# ENGINE AND DOORBELL PORTS
set core [at_mean_arrival core_clk]
set engine_inputs [get_ports {rx_cmpl_valid rx_cmpl_record tx_cmpl_valid tx_cmpl_record db_valid db_ring db_cons db_arm}]
set engine_outputs [get_ports {rx_cmpl_ready tx_cmpl_ready db_ready}]
set_input_delay {*}$core -max 450 $engine_inputs
set_input_delay {*}$core -min 0 $engine_inputs
set_output_delay {*}$core -max 450 $engine_outputs
set_output_delay {*}$core -min 0 $engine_outputs

# WRITE REQUEST PORTS
set write_inputs [get_ports {wr0_ready wr1_ready}]
set write_outputs [get_ports {wr0_valid wr0_addr wr0_data wr0_func wr1_valid wr1_addr wr1_data wr1_func}]
set_input_delay {*}$core -max 500 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 500 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# INTERRUPT PORT
set_input_delay {*}$core -max 400 [get_ports irq_ready]
set_input_delay {*}$core -min 0 [get_ports irq_ready]
set_output_delay {*}$core -max 400 [get_ports {irq_valid irq_func irq_vector}]
set_output_delay {*}$core -min 0 [get_ports {irq_valid irq_func irq_vector}]

# APB PORTS
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# Both resets assert asynchronously and release through their synchronizers,
# their only loads in this mode. A release close to a clock edge only costs a
# cycle, so removal is not checked, and each wire is bounded by one period of
# the domain it resets.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# APB BRIDGE CROSSINGS
# A request enters core_clk through the bridge's synchronizers while its
# address and data are held, so one core_clk period bounds every such path
# and hold does not apply.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and read data return the same way, within one apb_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# SCAN PORTS
# With scan_en low the scan ports carry no function. They take the engine
# ports' budget so that every path through them stays timed.
set_input_delay {*}$core -max 450 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 450 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
