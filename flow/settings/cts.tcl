# Clock tree settings

# Cells of the tree
set cts(root_buffer) sg13g2_buf_16
set cts(buffers)     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Cells above the leaves and at the leaves. A 4x buffer on a long branch left a 0.47 ns slew
# and a 0.46 ns stage, since every level above the leaves spans a channel or more. With 16x
# buffers there and 8x leaves the tree took 7.0 of the 12.1 mW of the idle run, 16% of full load.
set cts(tree_buffer) sg13g2_buf_8
set cts(leaf_buffer) sg13g2_buf_4

# Leaf buffers of each macro's capture flops, and the capture roots above them, which carry
# the macro's clock pin and the capture leaves together
set cts(capture_buffer) sg13g2_buf_8
set cts(capture_parent) sg13g2_buf_16

# Leaf clusters: the kit's fanout limit of 8, within 60 um
set cts(cluster_size)     8
set cts(cluster_diameter) 60.0

# Longest wire between two cells of the tree, in um
set cts(buffer_distance) 1000.0

# Trunks: root, gates and every net above the leaves, at twice the minimum width and spacing
set cts(trunk_layers) Metal4-Metal5
set cts(trunk_width)  0.40
set cts(trunk_space)  0.40

# Targets at the slow corner, in ns
set cts(max_insertion) 3.0
set cts(max_skew)      0.6
set cts(max_slew)      0.4

# Skew the tree is built to, in ns. The late derate of 1.134 on clock cells and the
# wires' spread at the slow corner widen it, so it is set below the 0.6 ns target.
set cts(build_skew) 0.25

# Leaves clocked more than this ahead of the median register get delay buffers of about
# the step each, in ns
set cts(early_margin) 0.25
set cts(delay_buffer) sg13g2_buf_2
set cts(delay_step)   0.12

# Skew limit that the tree is evened out to after the build, in ns
set cts(even_skew) 0.35

# Hold margin of repair, in ns; the SRAM address and data pins need it
set cts(hold_margin) 0.1

# Setup margin of repair, in ns. On Release 2.0's netlist the repair without a margin ended
# above its own start and was taken back whole, which left -1.19 ns to the repair at global
# route, whose cells then crowded the clock buffers' pins and left trunk stubs.
set cts(setup_margin) 0.05
