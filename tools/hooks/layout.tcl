# Repair would otherwise buffer every net into or over a hardened block, and
# every long net, against crosstalk that no limit of ours asks about. At the
# top that added 27,574 buffers at global route and overflowed the strips.
set_signoff_parts -noise_cures 0

# Hold repair otherwise pads every end past the margin, those that already
# meet it too. At the top's ECO stage, with a 5 ps margin, that took 2,610
# buffers where 19 ends missed; with this option it took 20.
set hold_repair_options {-hold_missed_only}
