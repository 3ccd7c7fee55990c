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


# The clock tree's leaves drive up to 24 sinks. At 27 the ungated tree of
# the sweep, which takes all 256 new flops, has 330 places free. A leaf that
# took 23 new flops reached 137 ps of slew at TT against 60.
set eco_leaf_sinks 27
