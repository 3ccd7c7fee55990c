set thread_count 4
set route_thread_count 8                 ;# detailed route only

# VIEWS

# The routed slice's abstract and timing models, one a corner.
set slice_views build/cqm_slice/views
set macro_lefs [list \
  $kit/lef/fakeram7_2048x39.lef \
  $kit/lef/fakeram7_256x32.lef \
  $slice_views/cqm_slice.lef]
set sram_libs [list \
  $kit/lib/NLDM/fakeram7_2048x39.lib \
  $kit/lib/NLDM/fakeram7_256x32.lib]
set macro_libs [dict create]
foreach corner {slow typical fast} {
  dict set macro_libs $corner [list {*}$sram_libs $slice_views/cqm_slice_$corner.lib]
}

# FLOORPLAN

set core_margin_x 0.432
set core_margin_y 0.270
set outline_grid_x 0.432
set ingress_height 30.0                  ;# engine buses under the slice row
set egress_height 34.0                   ;# write buses and crossbar over it
set west_strip 22.0                      ;# APB, registers, vector base, interrupt merge
set slice_channel 10.0
set map_channel 10.0
set macro_halo 2.0
set macro_grid_y 0.048

# Slices land on a grid that keeps their sites, M3 to M5 tracks and rows in
# step with the top's.
set slice_grid_x 1.728
set slice_grid_y 4.320

# Macro pins face the logic: the map RAMs' towards the slices, the vector
# base RAM's towards the west strip.
set macro_orientations {
  *map_rx*   MY
  *map_tx*   R0
  *vec_base* R0
  *slice*    R0
}
set max_channel 12.0

set slice_master cqm_slice
set map_master fakeram7_2048x39
set vector_master fakeram7_256x32

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS

# Name, edge, span along the edge (fractions from its start) and ports.
set pin_groups {
  receive  bottom 0.12 0.40 {rx_cmpl_*}
  doorbell bottom 0.45 0.55 {db_*}
  transmit bottom 0.60 0.88 {tx_cmpl_*}
  write    top    0.333 0.667 {wr0_* wr1_*}
  interrupt left  0.70 0.90 {irq_*}
  apb      left   0.40 0.70 {apb_p*}
  clocks   left   0.30 0.40 {core_clk core_rst_n apb_clk apb_rst_n}
  test     left   0.05 0.30 {scan_* test_mode}
}
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_length 0.12                      ;# as the slice's

# POWER

set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 10.8
set bump_pitch 50.0                      ;# VDD and VSS bumps each
# Mesh straps of each net every 6.25 um, 2 um wide (the layers' widest) and
# 1.125 um apart (the rule asks 1.0), under bumps every 50 um: the pitch must
# divide the bump pitch so that every bump lands on a strap of its net. With
# straps every 25 um the sign-off IR run, fed at the bumps, read 2.78% on VDD
# and 2.81% on VSS against the top's 2.0%, over a third of it in M8 and M9.
# M8 and M9 carry power only.
set mesh_width 2.0
set mesh_pitch 6.25

# ROUTING

set signal_layers M2-M7
set clock_layers M4-M7

# SCAN

set scan_chains 31
set scan_chain_min 291
set scan_chain_max 320
set scan_port_offset 0                   ;# own chains on scan_in[30:0], slices above
set scan_pin_edge left
set scan_clock_ports {scan_clk_a scan_clk_b}
set scan_clock_port scan_clk_a
# Every first stage of a synchronizer here is named stage1: the APB bridge's
# u_request and u_core_status, and the reset synchronizers. The sign-off
# crossings check found a chain ending on u_request's under the slice's
# pattern (*sync*stage1*).
set sync_first_stage {*stage1*}
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT

set place_density 0.60

# PORT BUFFERS

set port_buffer BUFx4f_ASAP7_75t_R
set unbuffered_ports {core_clk apb_clk scan_clk_a scan_clk_b scan_en test_mode}    ;# clocks and mode pins

# CLOCK TREE

set clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30                    ;# ps
# With 10 ps margins the first routed top missed setup at SS by 10 ps. Hold
# is repaired last on extracted wires at the ECO stage, so the margin before
# routing stays small (25 ps took half again as many hold buffers as 0).
set setup_margin 30                      ;# ps
set hold_margin 5                        ;# ps

# ROUTING ADJUSTMENTS

# At the stock 0.25 the first route overflowed by 37,000 tracks, all of it on
# the horizontal layers of the ingress and egress strips, while M3, M5 and M7
# stayed under 20% full. The bus wires there run straight on their tracks, and
# the router closes the strips with no capacity held back.
set route_adjustments {M2-M7 0.0}

# FILL

# Each threshold flavour has its own, for the implant next to it.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# ECO

# Sign-off's extraction read the top's setup 4.5 ps worse than ours.
set eco_setup_margin 10                  ;# ps
set eco_hold_margin 5                    ;# ps
set eco_slew_margin 10                   ;# percent, the scan_en tree released

# SHIFT CLOCK BALANCE

# The slices on clock A shift with the top's registers: each one's scan_clk
# pin gets the offset that its core_clk pin has in the functional mode (pin,
# twin, shift clock, core clock). Slices 1 and 3, alone on clock B, need none.
set shift_clock_pins {
  u_slice0/scan_clk u_slice0/core_clk scan_clk_a core_clk
  u_slice2/scan_clk u_slice2/core_clk scan_clk_a core_clk
}
set shift_balance_tolerance 10.0         ;# ps

# HAND-OFF

# The stage that "final" means for the project's own checks: the ECO stage's database, which sign-off reads.
set signoff_stage eco
