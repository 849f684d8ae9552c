#!/usr/bin/env python3
"""Short excerpt of whole sign-off runs for the run records: verdict, worst paths and a few figures

Usage: signoff_excerpt.py TITLE REPORT.json..

Each report is the sign-off command's report.json of one run. A missing report, a report without a verdict or
without its slack items fails the script.
"""
import json
import sys

PATHS = ("setup/func/SS", "hold/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/FF")
FIGURES = ("power_mw", "leakage_power_mw", "ir_drop_pct", "router_violations", "drc_violations", "placed_cells",
           "die_area_um2")


def excerpt(path):
    with open(path) as file:
        report = json.load(file)
    lines = [f"{report['name']}: SIGNOFF {report['verdict']}" + (" (release bars)" if report.get("release") else "")]
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    for name in PATHS:
        if name not in items:
            raise KeyError(f"{path}: no slack item {name}")
        lines.append(f"  {name:16} {items[name]['status']:5} {items[name]['text']}")
    figures = report["figures"]
    lines.append("  " + ", ".join(f"{name}={figures[name]:.6g}" for name in FIGURES if name in figures))
    for name, check in report["checks"].items():
        if check.get("status") not in ("pass", "n/a", "na"):
            lines.append(f"  {name}: {check.get('status')}")
    return lines


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    out = [sys.argv[1], "Written by flow/scripts/signoff_excerpt.py from each run's report.json.", ""]
    try:
        for path in sys.argv[2:]:
            out += excerpt(path) + [""]
    except (OSError, KeyError, ValueError) as error:
        print(f"signoff_excerpt: {error}", file=sys.stderr)
        return 1
    print("\n".join(out).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
