#!/usr/bin/env python3
# Planted faults in a LEF abstract

import sys
from decimal import Decimal

# The east pin moves one Metal3 track (0.42 um) north, the west pin goes to Metal2, and the
# outline grows by one Metal2 pitch (0.48 um) in x.
MOVED_PIN = "fab_rd_addr[0]"
TRACK_Y = Decimal("0.42")
LAYER_PIN = "fr_rx_data[0]"
LAYER_FROM, LAYER_TO = "Metal3", "Metal2"
WIDTH_STEP = Decimal("0.48")


def main():
    good, bad = sys.argv[1:3]
    lines = open(good).read().split("\n")
    planted = set()
    pin = None

    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

        # Widen the outline
        elif words[0] == "SIZE" and "size" not in planted:
            width = Decimal(words[1]) + WIDTH_STEP
            lines[index] = line.replace(words[1], str(width), 1)
            print(f"lef_faults: SIZE {words[1]} BY {words[3]} made {width} BY {words[3]}")
            planted.add("size")

        # Move one pin along its edge
        elif pin == MOVED_PIN and words[0] == "RECT" and "moved" not in planted:
            x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
            moved = f"{x0} {y0 + TRACK_Y} {x1} {y1 + TRACK_Y}"
            lines[index] = line[: line.index("RECT")] + f"RECT  {moved} ;"
            print(f"lef_faults: {pin} moved from {' '.join(words[1:5])} to {moved}")
            planted.add("moved")

        # Put another pin on the other layer
        elif pin == LAYER_PIN and words[:2] == ["LAYER", LAYER_FROM] and "layer" not in planted:
            lines[index] = line.replace(LAYER_FROM, LAYER_TO)
            print(f"lef_faults: {pin} moved from {LAYER_FROM} to {LAYER_TO}")
            planted.add("layer")

    missing = {"size", "moved", "layer"} - planted
    if missing:
        print(f"lef_faults: FAIL could not plant {', '.join(sorted(missing))} in {good}")
        return 1
    with open(bad, "w") as file:
        file.write("\n".join(lines))
    print(f"lef_faults: wrote {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
