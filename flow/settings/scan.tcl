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

# Buffer trees of the scan enable and reset nets: the kit's fanout limit and a mid-size buffer
set scan(tree_fanout) 8
set scan(tree_buffer) sg13g2_buf_4

# Buffers above the leaves of those trees, whose nets span a large part of the die
set scan(tree_trunk_buffer) sg13g2_buf_16
