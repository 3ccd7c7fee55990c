# FUNCTIONAL ECO

# The new cells are spread at this share of each bin's free area, so that a
# bin that the start already fills to 55% ends near 70% and keeps tracks for
# the new wires. At 0.6 of the free area, as in the base flow, the bins
# beside the sweep reached 80% and the router stopped at 6,207 violations.
set eco_place_density 0.3

# A site of padding on each side of a new cell keeps pins apart in the bins
# where the new muxes gather.
set eco_padding 1

# Where the router leaves violations among the old wires, the nets crossing
# each 5 um bin with a marker, and 2 um round it, are routed again, in up to
# three rounds.
set eco_window_bin 5.0
set eco_window_margin 2.0
set eco_window_rounds 3

# A route that stops with violations because its count no longer falls can
# go on from its own wires: each round makes up to three calls, while the
# count falls, before any window is freed. With one call, the third window
# round of an ECO with the ports' wires held still left 855 violations.
set eco_route_calls 3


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
