# Power grid settings, widths and pitches in um

# Standard-cell rails
set grid(rail_width) 0.44

# TopMetal1 stripes, vertical
set grid(tm1_width)  4.0
set grid(tm1_pitch)  75.6
set grid(tm1_offset) 20.0

# Depth of the strip along a macro's pin edge that holds its VDD! pins, and the least room
# between an added TopMetal1 stripe and the next one, in um
set grid(vdd_strip)      38.825
set grid(tm1_clearance)  5.0

# TopMetal2 straps, horizontal, which are the block's supply pins.
# They stay at 5 um or less, so the wide-line spacing rule of TopMetal2 never applies.
set grid(tm2_width)  5.0
set grid(tm2_pitch)  60.48
set grid(tm2_offset) 15.0

# Bumps assumed above the block for the drop analysis: an area array of this pitch, VDD and VSS
# in a checkerboard, the outer bumps at least this far inside the die
set grid(bump_pitch) 200.0
set grid(bump_edge)  100.0
