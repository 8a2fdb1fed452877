#!/usr/bin/env python3
"""Netlist with one gate swapped"""

import re
import sys

# Swap the output buffer of fab_rd_valid for an inverter, so the port reads high
# under reset where the RTL holds it low: a difference at the first compared frame
PORT = "fab_rd_valid"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swapped_gate.py NETLIST BAD_NETLIST")
    source, bad = sys.argv[1], sys.argv[2]
    with open(source) as file:
        text = file.read()

    # Find the buffer that drives the port
    pattern = r"^(\s*)(sg13g2_(?:buf|dlygate\w+)_\d+)(\s+)(\S+)(\s*\(\.A\([^)]*\),\s*)\.X\(" + PORT + r"\)"
    match = re.search(pattern, text, re.M)
    if match is None:
        sys.exit(f"swapped_gate: no buffer drives {PORT} in {source}")

    # Write the copy with that instance alone turned into an inverter
    swapped = (match.group(1) + "sg13g2_inv_1" + match.group(3) + match.group(4)
               + match.group(5) + ".Y(" + PORT + ")")
    text = text[:match.start()] + swapped + text[match.end():]
    with open(bad, "w") as file:
        file.write(text)
    print(f"swapped_gate: {match.group(4)} drives {PORT} through sg13g2_inv_1 instead of {match.group(2)} in {bad}")


if __name__ == "__main__":
    main()
