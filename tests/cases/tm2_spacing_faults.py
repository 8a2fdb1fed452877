"""TopMetal2 spacing faults."""

import sys

import klayout.db as db

gds_file, expect_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_spacing_faults")
metal = layout.layer(134, 0)


def line(x0, y0, x1, y1):
    top.shapes(metal).insert(db.DBox(x0, y0, x1, y1))


# Draw a 10 um strap with a 2 um line 3 um above it for 100 um, which breaks the rule
line(0, 0, 200, 10)
line(20, 13, 120, 15)

# Draw a 2 um line 3 um below the strap for only 40 um, which the rule allows
line(20, -5, 60, -3)

# Draw a 6 um line exactly 5 um from a 2 um line over 100 um, which the rule allows
line(0, 100, 200, 106)
line(0, 111, 200, 113)

# Draw two lines exactly 5 um wide, 3 um apart over 100 um, which the rule allows
line(0, 200, 200, 205)
line(0, 208, 200, 213)

layout.write(gds_file)
with open(expect_file, "w") as expect:
    expect.write("tm2: FAIL 3.00 um between\n")
    expect.write("tm2: 1 places closer than 5.0 um\n")
print(f"tm2 faults: wrote {gds_file}")
