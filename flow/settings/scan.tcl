# Scan settings

# Scan twin of each flip-flop that synthesis may use
set scan(twins) {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Chains: 0 to 14 on clk, chain 15 on ring_clk
set scan(core_chains) 15
set scan(ring_chain)  15

# Height of the serpentine strips that order the flops of a chain, in um
set scan(strip) 40.0

# First placement, only to find the flops' places for stitching
set scan(density) 0.60

# Buffer trees of the scan enable, reset and macro mask nets: the kit's fanout limit and a
# mid-size buffer
set scan(tree_fanout) 8
set scan(tree_buffer) sg13g2_buf_4

# Buffers above the leaves of those trees
set scan(tree_trunk_buffer) sg13g2_buf_16

# Largest half-perimeter of the pins that one tree buffer drives, in um. Wire resistance, not
# the buffer, sets the slew at the far end of a long tree net: at 2 ohm and 0.17 fF a um the
# wire alone adds about 0.9 RC, 0.6 ns over 1,400 um at the slow corner, and the trunk nets of
# 1,900 um and more that fanned out eight ways reached 1.5 ns. At 500 um no tree net passes
# 0.4 ns on placement estimates, which leaves room for routing detours and for the macros'
# own limits.
set scan(tree_span) 500.0

# Macro mask pins, which get a tree wherever one net drives several of them
set scan(mask_pins) A_BM*
