#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    with open(source) as file:
        text = file.read()

    # Take the ports off the module header
    header = re.search(r"\bmodule\s+(\S+)\s*\(([^;]*?)\)\s*;", text)
    if header is None:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports.difference(names)
    if missing:
        sys.exit(f"drop_ports: {source} has no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    text = (text[:header.start()] + f"module {header.group(1)} (" + ",\n    ".join(kept) + ");"
            + text[header.end():])

    # Keep each dropped output as a wire, since cells and assigns still drive it
    for port in sorted(ports):
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"drop_ports: {port} is declared {count} times as an output in {source}")
        print(f"drop_ports: {port} is now a wire")

    with open(copy, "w") as file:
        file.write(text)
    print(f"drop_ports: wrote {copy} with {len(kept)} of {len(names)} ports")


if __name__ == "__main__":
    main()
