# Repair would otherwise buffer every net into or over a hardened block, and
# every long net, against crosstalk that no limit of ours asks about. At the
# top that added 27,574 buffers at global route and overflowed the strips.
set_signoff_parts -noise_cures 0
