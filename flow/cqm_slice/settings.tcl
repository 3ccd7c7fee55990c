set thread_count 4
set route_thread_count 8                 ;# detailed route only

# VIEWS

set macro_lefs [list \
  $kit/lef/fakeram_256x64.lef \
  $kit/lef/fakeregfile_128x64.lef]
# The SRAMs have a typical view only, which the SDC derates at every corner.
set sram_libs [list \
  $kit/lib/NLDM/fakeram_256x64.lib \
  $kit/lib/NLDM/fakeregfile_128x64.lib]
set macro_libs [dict create slow $sram_libs typical $sram_libs fast $sram_libs]

# FLOORPLAN

# The outline was set at RTL freeze from 53% of that RTL's cells and is fixed
# since. The timer ages and the top's mends fill it to 56.2% at the floorplan.
set die_width 63.504
set target_utilization 0.56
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

# A third of the slice's M6 tracks, along its north edge, kept free for the
# top's buses.
set reserved_layer M6
set reserved_share [expr {1.0 / 3.0}]
set m6_track_pitch 0.064
set m6_track_width 0.032
set m6_min_spacing 0.040

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS

set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
# A via from the level above must fit wholly inside a pin. The router's
# shortest M5 pins (0.084 um) took no VIA56 on any M6 track, so the top's vias
# stood out past the slice's edge beside the next pin. At 0.2 um they came too
# near the slice's own strap ends.
set pin_length 0.12

# Name, edge, span along the edge (fractions from its start) and ports.
set pin_groups {
  control  bottom 0.00 0.30 {cfg_* tick quiesce idle init_busy bist_* rst_n}
  test     bottom 0.00 0.30 {scan_* test_mode}
  clock    bottom 0.45 0.55 {core_clk}
  events   bottom 0.30 1.00 {ev_* db_*}
  requests top    0.00 1.00 {wr_* irq_* produced* irq_count*}
}

# POWER

# M5 straps every 2.16 um: at 4.32 the rails beside the SRAMs, fed from one
# side past the halo, dropped 0.53% (VDD) and 0.62% (VSS) in the sign-off IR
# run against the slice's 0.4%; at 2.16 the drop was 0.31%.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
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

# PORT BUFFERS

set port_buffer BUFx4f_ASAP7_75t_R
set unbuffered_ports {core_clk scan_clk scan_en test_mode}    ;# clocks and mode pins

# CLOCK TREE

set clock_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 24
set clock_max_skew 30                    ;# ps
set setup_margin 10                      ;# ps
# The slice signs off at its final stage, with no repair on extracted wires,
# so this margin must cover what routing moves. Sign-off read hold 4 to 8 ps
# under the global-route estimate, and a 10 ps margin left 2 ps at sign-off.
set hold_margin 13                       ;# ps

# ROUTING ADJUSTMENTS

# The slice's first route has no overflow at the stock 0.25.
set route_adjustments {M2-M6 0.25}

# FILL

# Each threshold flavour has its own, for the implant next to it.
set filler_cells {}
foreach flavour {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour
}

# ECO

set eco_setup_margin 10                  ;# ps, as the top's
set eco_hold_margin 5                    ;# ps
set eco_slew_margin 10                   ;# percent, the scan_en tree released

# HAND-OFF

# The stage that "final" means for the project's own checks: the final database, from which its views and GDS come.
set signoff_stage final
