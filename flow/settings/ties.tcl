# Tie cell settings

# Loads of one tie cell: at most the library's default fanout limit, within a half-perimeter
# of this many um, so that each pin lies within about 30 um of its tie cell. The output
# transistor of a tie cell is about as wide as that of sg13g2_buf_1 (1.155 um pMOS in
# sg13g2_tiehi and 0.88 um nMOS in sg13g2_tielo, against 1.12 and 0.74 um), and buf_1 reaches
# the 1.0 ns slew limit at about 160 fF at the slow corner. Eight reset pins of 5.2 fF and the
# wire of a 60 um cluster (under 150 um, 26 fF) come to 68 fF, and eight of the macros' 7.7 fF
# test address pins to 88 fF, which buf_1 drives with 0.44 and 0.56 ns of slew. Tie cells have
# no timing arcs, so the timer holds them to neither limit.
set ties(fanout) 8
set ties(span) 60.0
