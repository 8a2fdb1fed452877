# Settings of the manual-switch ECO

# Threads of the ECO session
set eco(threads) 8

# Lanes that take the change: every lane
set eco(lanes) {0 1 2 3 4 5 6 7}

# Setup margin that repair of the changed paths aims at on estimated wires, in ns
set eco(setup_margin) 0.2

# Hold margin of the changed paths, in ns. The SRAM data pins need it, as the flow's own repair
# found for Release 1.1.
set eco(hold_margin) 0.1

# Slew and capacitance margin of repair on the changed nets, in percent. Repair estimates the
# wires, and sign-off's extraction at the slow corner read up to 6% more slew than the limit
# without a margin.
set eco(slew_margin) 20

# Rounds of repair on the extracted layout, each followed by routing and extraction, while a
# changed path misses
set eco(rounds) 4
