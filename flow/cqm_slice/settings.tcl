set thread_count 4

# VIEWS

set macro_lefs [list \
  $kit/lef/fakeram_256x64.lef \
  $kit/lef/fakeregfile_128x64.lef]
set macro_libs [list \
  $kit/lib/NLDM/fakeram_256x64.lib \
  $kit/lib/NLDM/fakeregfile_128x64.lib]

# FLOORPLAN

set target_utilization 0.53
set core_rows 474                        ;# 127.98 um, the height of the slice row
set core_margin_x 0.432
set core_margin_y 0.270
set outline_grid_x 0.432                 ;# sites, M3 to M5 pitches
set macro_halo 2.0
set macro_grid_y 0.048                   ;# macro pins land on M4 tracks

# Ring context in the middle of the east stack, the two state banks above and below it.
set macro_stack {fakeregfile_128x64 fakeram_256x64 fakeregfile_128x64}

# Pins on the west edge at R0 face the logic.
set macro_orientations {* R0}
set max_channel 12.0

# North third of the slice, kept free of M6 for the top's buses.
set reserved_layer M6
set reserved_fraction [expr {1.0 / 3.0}]

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS

set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}

# Name, edge, span along the edge (fractions from its start) and ports.
set pin_groups {
  control  bottom 0.00 0.30 {cfg_* tick quiesce idle init_busy bist_* rst_n}
  test     bottom 0.00 0.30 {scan_* test_mode}
  clock    bottom 0.45 0.55 {core_clk}
  events   bottom 0.30 1.00 {ev_* db_*}
  requests top    0.00 1.00 {wr_* irq_* produced* irq_count*}
}

# POWER

set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32

# ROUTING

set signal_layers M2-M6
set clock_layers M4-M6

# SCAN

set scan_chains 19
set scan_chain_min 291
set scan_chain_max 320
set scan_port_offset 0                   ;# first chain on scan_in[0] and scan_out[0]
set scan_pin_edge bottom
set scan_clock_ports {scan_clk}
set scan_clock_port scan_clk
set sync_first_stage {*sync*stage1*}
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 24

# PLACEMENT

set place_density 0.60
