"""TopMetal2 wide-line spacing."""

import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

gds_file = sys.argv[1]
print(f"tm2: reading {gds_file}", flush=True)

# Read only the TopMetal2 drawing layer
options = db.LoadLayoutOptions()
options.layer_map.map(db.LayerInfo(*TOP_METAL2), 0)
options.create_other_layers = False
layout = db.Layout()
layout.read(gds_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"tm2: expected one top cell, found {len(tops)}")
top = tops[0]
layer = layout.find_layer(db.LayerInfo(*TOP_METAL2))
if layer is None:
    sys.exit(f"tm2: no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]} in {gds_file}")

dbu = layout.dbu
metal = db.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    sys.exit(f"tm2: no TopMetal2 shapes in {gds_file}")

# Keep the parts wider than the limit: an opening by half the width removes a line of exactly
# that width, so only wider ones remain
half = round(WIDE / 2 / dbu)
wide = metal.sized(-half).sized(half)
print(f"tm2: {metal.count()} TopMetal2 polygons, {wide.count()} with parts wider than {WIDE:.1f} um", flush=True)

# Measure every line against the wide parts, where they run side by side for more than the run
pairs = metal.separation_check(wide, round(SPACE / dbu), metrics=db.Metrics.Projection,
                               min_projection=round(RUN / dbu) + 1)
count = 0
for pair in pairs.each():
    first, second = pair.first, pair.second
    run = min(first.length(), second.length()) * dbu
    print(f"tm2: FAIL {pair.distance() * dbu:.2f} um between "
          f"({first.p1.x * dbu:.2f} {first.p1.y * dbu:.2f})-({first.p2.x * dbu:.2f} {first.p2.y * dbu:.2f}) and "
          f"({second.p1.x * dbu:.2f} {second.p1.y * dbu:.2f})-({second.p2.x * dbu:.2f} {second.p2.y * dbu:.2f}), "
          f"run {run:.1f} um", flush=True)
    count += 1

print(f"tm2: {count} places closer than {SPACE:.1f} um beside a line wider than {WIDE:.1f} um "
      f"over more than {RUN:.0f} um")
if count:
    print("tm2: FAIL")
    sys.exit(1)
print("tm2: PASS")
