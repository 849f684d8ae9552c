#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut at a flip-flop's SI"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from chains import Level, trace  # noqa: E402
from netlist import model_directions, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--case", type=Path, required=True,
                        help="file with the chain's scan_out bit and the flip-flop's place from scan_in")
    parser.add_argument("--models", action="append", default=[])
    args = parser.parse_args()

    words = [line.split() for line in args.case.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    scan_out, place = words[0][0], int(words[0][1])

    outputs = {}
    for path in args.models:
        outputs.update(model_directions(path))
    modules = read_netlist(args.netlist)
    level = Level(modules[args.top], modules, outputs)
    flops = trace(level, scan_out, {})[3]
    flop = flops[len(flops) - place]

    text = Path(args.netlist).read_text()
    escaped = re.escape("\\" + flop + " ") if not re.fullmatch(r"\w+", flop) else re.escape(flop) + r"\s"
    start = re.search(r"\s" + escaped + r"\s*\(", text)
    end = text.index(");", start.end())
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start.start():end])
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:start.start()] + cell + text[end:])
    print(f"{scan_out} cut at {flop}, flip-flop {place} of {len(flops)}: SI tied low")


if __name__ == "__main__":
    main()
