# FUNCTIONAL ECO

# The new cells are spread at this share of each bin's free area, so that a
# bin that the start already fills to 55% ends near 70% and keeps tracks for
# the new wires. At 0.6 of the free area, as in the base flow, the bins
# beside the sweep reached 80% and the router stopped at 6,207 violations.
set eco_place_density 0.3

# A site of padding on each side of a new cell keeps pins apart in the bins
# where the new muxes gather.
set eco_padding 1

# Where the router leaves violations among the old wires, the nets with a
# wire in each 5 um bin with a marker, or 2 um round it, are routed again, in
# up to five rounds. With three rounds, and every net whose box crossed a
# window freed, an ECO went 24 violations down in its second round and
# 1,094 up in its third, which freed 2,471 nets for 8 bins.
set eco_window_bin 5.0
set eco_window_margin 2.0
set eco_window_rounds 5

# A route that stops with violations because its count no longer falls can
# go on from its own wires: each round makes up to five calls, while the
# count falls, before any window is freed. With one call, the third window
# round of an ECO with the ports' wires held still left 855 violations; with
# five, the first route went 1,689, 301, 112, 89 and 53.
set eco_route_calls 5


# The new flops' leaves take about 16 of them each, so that a leaf spans
# about as much as the tree builder's leaves of 24 start flops, which sit
# packed among other cells, and at most as many sinks as the tree builder
# gave a leaf.
set eco_leaf_size 16
set eco_leaf_sinks 24

# The ECO's timer read hold at FF 5.1 ps where sign-off read -2.6 ps on the
# port paths whose wires the window routing laid again (release 1.3's
# record), so the ECO repairs hold to 10 ps, above the base flow's 5.
set eco_hold_margin 10

# New cells stay off the ports' fixed wires on the pin layers (M1 and M2,
# and the vias from them), with 81 nm, a site and a half, on each side: an
# ECO that placed new flops under them left end-of-line markers between the
# flop and the fixed wire that the router could not clear.
set eco_blockage_layers {M1 M2}
set eco_blockage_extension 0.081

# With at most 400 markers left, each marker's box widened by 1 um is a
# window: on 24 markers the bins' windows freed 2,298 nets, the markers'
# 559. With 5 um bins for 112 markers, five rounds went 765, 588, 658 and
# 590 and never below; with the markers' own windows for 53, one round
# routed clean.
set eco_marker_limit 400
set eco_marker_margin 1.0

# The ECO's router runs on 7 threads, beside another job's 8 on this
# machine's 15 cores; pinned, so that the ECO repeats.
set route_thread_count 7

# New wires stay under release 1.1's abstract on the layers that it covers
# only in part; the shapes that already lie outside it keep 0.1 um round
# them free of the obstructions.
set eco_abstract_layers {M3 M4 M5 M6}
set eco_obstruction_margin 0.1
