#!/usr/bin/env python3
"""Copy of a GDS with its library and structure time stamps fixed at zero"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fixed_time_gds.py SOURCE COPY")
    source, copy = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)

    # Write without the time of the build, which would change the bytes of every rebuild
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(copy, options)
    print(f"gds: wrote {copy} from {source} with fixed time stamps")


if __name__ == "__main__":
    main()
