#!/usr/bin/env python3
"""Leakage and threshold-voltage targets of a speed grade, from the checks' reports and sign-off's whole runs"""
import argparse
import json
import re
import sys
from pathlib import Path

# Figure: source option and what it is
FIGURES = {
    "top_slvt_closed_pct": ("vt", "SLVT share of the closed top's own logic cells (6_final), %"),
    "tile_own_leakage_uw": ("leakage", "leakage at TT of the recovered tile's own cells, uW"),
    "top_own_leakage_uw": ("leakage", "leakage at TT of the recovered top's own cells, uW"),
    "macro_own_leakage_uw": ("leakage", "leakage at TT of the macro's own cells, uW"),
    "macro_leakage_uw": ("signoff", "leakage at TT of the whole recovered macro, sign-off, uW"),
}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None


def report_lines(path):
    return [line for line in read_text(path).splitlines() if not line.startswith("#")]


def vt_figures(path):
    """SLVT share of the 6_final row of a Vt report"""
    lines = report_lines(path)
    heading = next((line.split() for line in lines if line.startswith("database ")), None)
    if not heading or "SLVT%" not in heading:
        raise InputError(f"{path} has no Vt table heading")
    column = heading.index("SLVT%")
    for line in lines:
        words = line.split()
        if words and words[0] in ("6_final", "6_final.def"):
            if len(words) != len(heading):
                raise InputError(f"{path}: unread 6_final row '{line}'")
            return {"top_slvt_closed_pct": float(words[column])}
    raise InputError(f"{path} has no 6_final row")


def leakage_figures(path, row):
    """Own-cell leakage of one build's row in the macro leakage report of the recovered databases"""
    lines = report_lines(path)
    if not lines or not lines[0].startswith("Leakage at TT of the 7_recovery databases"):
        raise InputError(f"{path} is not a leakage report of the 7_recovery databases")
    if not any(re.match(r"build\s+tile own\s+8 tiles\s+top own\s+macro own\b", line) for line in lines):
        raise InputError(f"{path} has no leakage table heading")
    for line in lines:
        words = line.split()
        if words and words[0] == row:
            try:
                tile, _, top, macro = (float(word) for word in words[1:5])
            except ValueError:
                raise InputError(f"{path}: unread row '{line}'") from None
            return {"tile_own_leakage_uw": tile, "top_own_leakage_uw": top, "macro_own_leakage_uw": macro}
    raise InputError(f"{path} has no row for {row}")


def signoff_figures(path):
    """Whole-level leakage of a sign-off report, in uW"""
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON: {error}") from None
    value = report.get("figures", {}).get("leakage_power_mw") if isinstance(report, dict) else None
    if not isinstance(value, (int, float)):
        raise InputError(f"{path} has no figure leakage_power_mw")
    return {"macro_leakage_uw": float(value) * 1e3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vt", type=Path, help="Vt report of the top with a 6_final row")
    parser.add_argument("--leakage", type=Path, help="report of macro_leakage.py on the 7_recovery databases")
    parser.add_argument("--leakage-row", default="current", help="the build's row in that report")
    parser.add_argument("--signoff", type=Path, help="report.json of sign-off's whole run of the recovered top")
    parser.add_argument("--max", action="append", default=[], metavar="FIGURE=BOUND", help=f"one of {', '.join(FIGURES)}")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    lines = ["grade targets of tfu"]
    bounds = []
    try:
        for item in args.max:
            name, _, bound = item.partition("=")
            if name not in FIGURES:
                raise InputError(f"no figure {name}")
            try:
                bounds.append((name, float(bound)))
            except ValueError:
                raise InputError(f"bound '{bound}' of {name} is not a number") from None
        if not bounds:
            raise InputError("no target given")

        sources = {"vt": args.vt, "leakage": args.leakage, "signoff": args.signoff}
        needed = sorted({FIGURES[name][0] for name, _ in bounds})
        for source in needed:
            if sources[source] is None:
                raise InputError(f"--{source} is needed for {', '.join(n for n, _ in bounds if FIGURES[n][0] == source)}")
            lines.append(f"{source}: {sources[source]}")
        figures = {}
        if "vt" in needed:
            figures.update(vt_figures(args.vt))
        if "leakage" in needed:
            figures.update(leakage_figures(args.leakage, args.leakage_row))
        if "signoff" in needed:
            figures.update(signoff_figures(args.signoff))
    except InputError as error:
        lines.append(f"FAIL grade targets: {error}")
        write(args.out, lines)
        return 1

    lines += ["", f"{'figure':58} {'value':>10} {'at most':>10}  verdict"]
    failed = 0
    for name, bound in bounds:
        value = figures[name]
        passed = value <= bound
        failed += not passed
        lines.append(f"{FIGURES[name][1]:58} {value:10.2f} {bound:10.2f}  {'PASS' if passed else 'FAIL'}")
    lines.append(f"FAIL grade targets: {failed} of {len(bounds)} failed" if failed
                 else f"PASS grade targets: {len(bounds)} of {len(bounds)} met")
    write(args.out, lines)
    return 1 if failed else 0


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
