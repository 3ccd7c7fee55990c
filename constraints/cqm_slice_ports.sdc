# Slice port budgets, derived from the top's timing at SS.
#
# Every slice input leaves a top register, and every output ends at one. The
# longest route is about 200 um of top wiring, from the farthest slice to the
# crossbar at the die centre or to the west strip. Buffered ASAP7 wire at SS
# costs about 40 ps per 100 um (LVT BUFx12f every 100 um gives 30 ps before
# wire resistance), and a DFFHQNx2 takes 75 to 110 ps from clock to output.
#
#   functional mode, core_clk 1000 ps          inputs   outputs
#   top register clock to output                   90         -
#   up to 200 um of buffered wire                  80        80
#   top logic at the far end (crossbar select)      -       100
#   top register setup                              -        20
#   skew between the two levels' registers         30        30
#   margin for detours and repeater fanout        150       120
#   outside the slice                             350       350
#
# The slice keeps 620 ps from an input pin to its first register and from its
# clock to a registered output pin, after 30 ps of uncertainty.
#
# In shift, scan_clk_b rises 2500 ps after scan_clk_a, so a path between a top
# register on one clock and a slice on the other gets half a period. With the
# top wiring that comes to about 2800 ps outside the slice, taken as 3000 ps in
# both directions for every port, which leaves the slice 2000 ps.
#
# The hold side counts the outside delay as 0 from the mean clock arrival.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# INPUTS
set inputs [get_ports {
  rst_n
  ev_valid ev_ring ev_queue ev_cookie ev_record
  db_valid db_ring db_cons db_arm
  cfg_req cfg_write cfg_addr cfg_wdata
  wr_pop irq_pop
  tick quiesce bist_start
  test_mode scan_en scan_in
}]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# OUTPUTS
set outputs [get_ports {
  ev_credit db_ready
  cfg_ack cfg_rdata
  wr_valid wr_addr wr_data wr_func
  irq_valid irq_func irq_vec_off irq_tag
  produced irq_count
  idle init_busy bist_busy bist_fail
  scan_out
}]
set_output_delay {*}$outside -max $port_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# CROSSBAR HANDSHAKE
# The crossbar decides each pop from the slices' wr_valid flops in the same
# cycle, to move one entry a cycle per slice through a 2-entry output stage.
# wr_valid must therefore leave the slice straight from its flop, within
# 150 ps of the clock, and wr_pop may arrive 450 ps after it. That leaves the
# top 300 ps for two strip wires and the match, and the slice 520 ps to pop.
if {$port_clock eq "core_clk"} {
  set_output_delay {*}$outside -max 850 [get_ports wr_valid]
  set_input_delay {*}$outside -max 450 [get_ports wr_pop]
}
