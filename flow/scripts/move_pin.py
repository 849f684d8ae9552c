#!/usr/bin/env python3
"""Copy of a flat gate-level netlist with one wrong connection, as a case that an equivalence proof must fail

Usage: move_pin.py NETLIST CELL PIN OUT

The first instance of a cell whose name starts with CELL gets on its pin PIN the net that the next such
instance has on that pin (for example a scan flip-flop's D pin moved to its neighbour's data net). The script
fails if fewer than two such instances have distinct nets on PIN.
"""
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    netlist, cell, pin, out = sys.argv[1:]
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*(%s\w*)\s+(\S+)\s*\((.*?)\);" % re.escape(cell), re.M | re.S)
    connection = re.compile(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin))
    found = []
    for match in instance.finditer(text):
        pins = connection.search(match.group(3))
        if pins:
            found.append((match, pins))
        if len(found) == 2 and found[0][1].group(1) != found[1][1].group(1):
            break
        if len(found) == 2:
            found.pop()
    if len(found) < 2:
        print(f"move_pin: {netlist}: no two {cell} instances with distinct nets on {pin}", file=sys.stderr)
        return 1
    (first, first_pin), (second, second_pin) = found
    start = first.start(3) + first_pin.start(1)
    end = first.start(3) + first_pin.end(1)
    Path(out).write_text(text[:start] + second_pin.group(1) + text[end:])
    print(f"move_pin: {first.group(2)}/{pin} moved from {first_pin.group(1)} to {second_pin.group(1)}, "
          f"the net of {second.group(2)}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
