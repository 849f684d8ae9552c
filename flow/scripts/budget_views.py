#!/usr/bin/env python3
"""Budget view of the tile: its timing view with every port held to its budget

The top is laid out against these views, so that its layout keeps each
tile port inside the tile's budgets with the margin M of the budget check
(doc/plan.rst, "Tile port budgets"). Each arc of the tile's view at a port
moves by the tile's own slack at that port (flow/scripts/port_slacks.tcl,
the tile alone on its sign-off constraints) plus M and a layout extra E:

- input, setup check: later by setup slack + M + E, so the top's data must
  arrive M + E before the input budget;
- input, hold check: later by hold slack + M + E, so its data may change
  only M + E after the minimum input budget;
- output, clock to output, at SS and TT: later by (setup slack + M + E) /
  late derate, so the top's path from the pin must fit in the output
  budget less M + E;
- output, clock to output, at FF: earlier by (hold slack + M + E) / early
  derate, so the top's hold holds with the output as early as its minimum
  budget allows, less M + E.

A port without a timed path keeps its arcs. The written file names this
generator and its inputs. Sign-off, the flat checks and the hand-off views
read the tile's own views, never these.
"""
import argparse
import re
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("port\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        port, direction, setup, hold = fields
        if direction not in ("in", "out"):
            sys.exit(f"FAIL unparsed direction in {path}: {line!r}")
        slacks[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if not slacks:
        sys.exit(f"FAIL no port in {path}")
    return slacks


PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?(\w+)"?\s*;')
TABLE = re.compile(r'^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


def shift_values(text, offset):
    def replace(match):
        return f"{float(match.group(0)) + offset:.6g}"
    head, _, rest = text.partition("values")
    return head + "values" + re.sub(r'"[^"]*"', lambda q: NUMBER.sub(replace, q.group(0)), rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, type=Path, help="the tile's timing view at the corner")
    parser.add_argument("--slacks", required=True, type=Path, help="port slacks at the corner")
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--margin", required=True, type=float, help="M in ps")
    parser.add_argument("--extra", required=True, type=float, help="E in ps")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    slacks = read_slacks(args.slacks)
    lines = args.lib.read_text().splitlines()
    out = []
    pin = None
    timing_type = None
    in_timing = False
    table_offset = None
    moved = {}
    for line in lines:
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            in_timing = False
        if TIMING.match(line):
            in_timing = True
            timing_type = None
        match = TYPE.match(line)
        if match and in_timing:
            timing_type = match.group(1)
        match = TABLE.match(line)
        if match and in_timing and pin in slacks:
            table_offset = None
            direction, setup, hold = slacks[pin]
            kind = match.group(1)
            extra = args.margin + args.extra
            if direction == "in" and kind.endswith("constraint"):
                if timing_type == "setup_rising" and setup is not None:
                    table_offset = setup + extra
                elif timing_type == "hold_rising" and hold is not None:
                    table_offset = hold + extra
                elif timing_type not in ("setup_rising", "hold_rising"):
                    sys.exit(f"FAIL {args.lib}: pin {pin} has a {timing_type} check, which this script does not move")
            elif direction == "out" and kind.startswith("cell_"):
                if timing_type not in ("rising_edge",):
                    sys.exit(f"FAIL {args.lib}: pin {pin} has a {timing_type} arc, which this script does not move")
                if args.corner == "FF" and hold is not None:
                    table_offset = -(hold + extra) / args.early_derate
                elif args.corner != "FF" and setup is not None:
                    table_offset = (setup + extra) / args.late_derate
            if table_offset is not None:
                moved.setdefault(pin, set()).add((timing_type, kind, round(table_offset, 3)))
        if table_offset is not None and "values" in line:
            line = shift_values(line, table_offset)
        elif table_offset is not None and '"' in line and not TABLE.match(line) and "index_" not in line:
            line = re.sub(r'"[^"]*"', lambda q: NUMBER.sub(lambda n: f"{float(n.group(0)) + table_offset:.6g}", q.group(0)), line)
        if table_offset is not None and line.rstrip().endswith(");") and ("values" in line or line.strip().startswith('"')):
            table_offset = None
        out.append(line)

    timed = [port for port, (_, setup, hold) in slacks.items() if setup is not None or hold is not None]
    missing = [port for port in timed if port not in moved]
    if missing:
        sys.exit(f"FAIL {args.lib}: {len(missing)} timed ports have no arc to move, first {missing[:5]}")

    header = (f"/* Budget view of the tile at {args.corner}, generated by flow/scripts/budget_views.py\n"
              f"   from {args.lib} and {args.slacks}, M = {args.margin:g} ps, E = {args.extra:g} ps.\n"
              f"   For the top's layout only. */")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + "\n" + "\n".join(out) + "\n")
    tables = sum(len(kinds) for kinds in moved.values())
    print(f"budget view {args.out}: {len(moved)} ports moved ({tables} tables), {len(slacks) - len(timed)} untimed kept")


if __name__ == "__main__":
    main()
