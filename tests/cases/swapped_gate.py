#!/usr/bin/env python3
"""Netlist with one gate swapped"""

import re
import sys

# Swap the first two-input NAND for a NOR, which has the same pins and differs
# whenever exactly one input is high
FROM_CELL = "sg13g2_nand2_1"
TO_CELL = "sg13g2_nor2_1"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swapped_gate.py NETLIST BAD_NETLIST")
    source, bad = sys.argv[1], sys.argv[2]
    with open(source) as file:
        text = file.read()

    # Find the first instance of the cell
    match = re.search(r"^(\s*)" + FROM_CELL + r"(\s+)(\S+)", text, re.M)
    if match is None:
        sys.exit(f"swapped_gate: no {FROM_CELL} in {source}")

    # Write the copy with that instance alone swapped
    text = text[:match.start()] + match.group(1) + TO_CELL + match.group(2) + match.group(3) + text[match.end():]
    with open(bad, "w") as file:
        file.write(text)
    print(f"swapped_gate: {match.group(3)} is now {TO_CELL} instead of {FROM_CELL} in {bad}")


if __name__ == "__main__":
    main()
