# Settings of the exercise and do-not-revert ECO

# Threads of the ECO session
set eco(threads) 8

# Lanes that take the change: every lane
set eco(lanes) {0 1 2 3 4 5 6 7}

# Rounds that move the change's inner gates to the centre of their nets before legalization
set eco(settle_rounds) 40

# Passes of settling and legalizing the inner gates, and the weight that draws each gate to the
# place that the last legalization gave it
set eco(place_passes) 3
set eco(anchor_weight) 1.0

# Setup margin that repair of the changed paths aims at on estimated wires, in ns
set eco(setup_margin) 0.2

# Hold margin of the changed paths, in ns. The SRAM data pins need it, as the flow's own repair
# found for Release 1.1.
set eco(hold_margin) 0.1

# Slew and capacitance margin of repair on the changed nets, in percent. Repair estimates the
# wires, and sign-off's extraction at the slow corner read up to 6% more slew than the limit
# without a margin.
set eco(slew_margin) 20

# Passes of the detailed router over the changed nets, each repairing what the one before left
set eco(route_passes) 3

# A start net is taken to be detoured, and is routed again, where its wire grew by this share and
# by this length in database units (1000 a micrometre)
set eco(detour_share) 0.3
set eco(detour_dbu) 60000

# Rounds of sizing up, where they stand, the gates of earlier releases' paths that still miss,
# and the least wire length (database units) that such a gate must drive
set eco(size_rounds) 3
set eco(size_wire_dbu) 100000

# Fanout limit of the Liberty, which a register's tap must leave room for
set eco(max_fanout) 8

# Slew, in ns on the flow's extraction, above which a start gate whose net the change's wires
# slowed is sized up where it stands: the limit is 1.0 ns, and sign-off's extraction read up to
# 3% more than the flow's on these nets. At an SRAM pin the limit is 0.595 ns at the slow corner.
set eco(start_slew) 0.9
set eco(macro_slew) 0.5

# Buffer that splits a start net whose driver has no room to grow
set eco(split_buffer) sg13g2_buf_2

# Trunk nets narrowed by the router are routed again, in at most this many rounds. A narrow piece
# of a trunk counts farther than this reach, in um, from every pin of its net: pin access may
# narrow a trunk within 2 um of a cell pin and about 3.9 um of a macro pin.
set eco(trunk_rounds) 3
set eco(trunk_reach) 4.0

# Rounds of repair on the extracted layout, each followed by routing and extraction, while a
# changed path misses
set eco(rounds) 4
