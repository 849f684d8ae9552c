#!/usr/bin/env python3
"""Power and leakage of each recovered level against its closed level, from
the sign-off command's whole runs of one grade.

usage: recovery_bounds.py --level NAME=CLOSED_REPORT,RECOVERED_REPORT ... --out REPORT
"""

import argparse
import json
import sys
from pathlib import Path

FIGURES = ("power_mw", "leakage_power_mw")


def figures(path):
    report = json.loads(Path(path).read_text())
    values = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(values.get(name), (int, float))]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return report.get("verdict"), {name: float(values[name]) for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=CLOSED,RECOVERED")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = [f"{'level':12} {'figure':18} {'closed':>12} {'recovered':>12}  verdict"]
    faults = []
    for item in args.level:
        name, paths = item.split("=", 1)
        closed_path, recovered_path = paths.split(",")
        closed_verdict, closed = figures(closed_path)
        recovered_verdict, recovered = figures(recovered_path)
        for figure in FIGURES:
            verdict = "PASS" if recovered[figure] <= closed[figure] else "FAIL"
            lines.append(f"{name:12} {figure:18} {closed[figure]:12.6f} {recovered[figure]:12.6f}  {verdict}")
            if verdict == "FAIL":
                faults.append(f"{name} {figure} {recovered[figure]:.6f} recovered over {closed[figure]:.6f} closed")
        lines.append(f"{name:12} {'verdicts':18} {str(closed_verdict):>12} {str(recovered_verdict):>12}")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("FAIL recovery bounds" if faults else "PASS recovery bounds: no recovered level above its closed level")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL recovery bounds: {error}")
        sys.exit(1)
