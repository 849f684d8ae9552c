#!/usr/bin/env python3
"""Leakage at TT of the macro's own cells, eight tiles and the top, for one or more builds"""
import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

TILES = 8


def own_leakage(layout, database, libs, out):
    """One layout-tool session on a saved database; own and macro leakage in uW"""
    out.unlink(missing_ok=True)
    env = dict(os.environ, LEAKAGE_DB=str(database), LEAKAGE_LIBS=" ".join(str(lib) for lib in libs),
               LEAKAGE_OUT=str(out))
    log = out.with_suffix(".log")
    with open(log, "w") as channel:
        result = subprocess.run(layout + ["flow/scripts/own_leakage.tcl"], env=env, stdout=channel,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not out.exists():
        raise RuntimeError(f"the session on {database} ended with {result.returncode}, see {log}")
    return {name: float(value) for name, value in (line.split() for line in out.read_text().splitlines())}


def signoff_leakage(report):
    """Whole-level leakage in uW from a sign-off report, or None"""
    try:
        figures = json.loads(Path(report).read_text()).get("figures", {})
    except (OSError, ValueError):
        return None
    value = figures.get("leakage_power_mw")
    return None if value is None else float(value) * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", action="append", required=True, metavar="NAME=FOLDER",
                        help="a build folder holding tfu_tile/ and tfu/, under a name for the table")
    parser.add_argument("--stage", default="7_recovery")
    parser.add_argument("--signoff", action="append", default=[], metavar="NAME=TILE_REPORT,TOP_REPORT",
                        help="the whole-level sign-off reports of a build, for their leakage figures")
    parser.add_argument("--limit-uw", type=float, help="fail when the first build's own cells leak more")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    layout = shlex.split(os.environ["LAYOUT"])
    platform = Path(os.environ["PLATFORM_DIR"])
    sram_lib = platform / "lib" / "NLDM" / "fakeregfile_128x64.lib"
    args.out.mkdir(parents=True, exist_ok=True)
    reports = dict(item.split("=", 1) for item in args.signoff)

    rows = []
    for item in args.build:
        name, folder = item.split("=", 1)
        folder = Path(folder)
        tile = own_leakage(layout, folder / "tfu_tile" / f"{args.stage}.odb", [],
                           args.out / f"{name}_tfu_tile.txt")
        tile_lib = folder / "tfu_tile" / "views_recovery" / "tfu_tile_tt.lib"
        if args.stage == "6_final":
            tile_lib = folder / "tfu_tile" / "views" / "tfu_tile_tt.lib"
        top = own_leakage(layout, folder / "tfu" / f"{args.stage}.odb", [sram_lib, tile_lib],
                          args.out / f"{name}_tfu.txt")
        row = {"name": name, "tile": tile["own_uw"], "top": top["own_uw"],
               "macro": TILES * tile["own_uw"] + top["own_uw"], "tile_signoff": None, "top_signoff": None}
        if name in reports:
            tile_report, top_report = reports[name].split(",")
            row["tile_signoff"] = signoff_leakage(tile_report)
            row["top_signoff"] = signoff_leakage(top_report)
            if row["tile_signoff"] is None or row["top_signoff"] is None:
                raise RuntimeError(f"no leakage figure in {reports[name]}")
        rows.append(row)

    def cell(value):
        return "-" if value is None else f"{value:.2f}"

    lines = [f"Leakage at TT of the {args.stage} databases, in uW. Own cells leave out the SRAMs and, at the top,",
             "the tiles; the macro's own cells are eight tiles and the top's own. Sign-off's figures are whole",
             "levels: the tile's includes every cell of the tile, the top's the SRAMs and the tiles' models.", "",
             f"{'build':14} {'tile own':>9} {'8 tiles':>9} {'top own':>9} {'macro own':>10} {'tile so':>9} {'top so':>10}"]
    for row in rows:
        lines.append(f"{row['name']:14} {row['tile']:9.2f} {TILES * row['tile']:9.2f} {row['top']:9.2f} "
                     f"{row['macro']:10.2f} {cell(row['tile_signoff']):>9} {cell(row['top_signoff']):>10}")
    verdict = "PASS"
    if args.limit_uw is not None:
        first = rows[0]
        if first["macro"] > args.limit_uw:
            verdict = "FAIL"
        lines += ["", f"{verdict} {first['name']}: macro own cells {first['macro']:.2f} uW, limit {args.limit_uw:.2f} uW"]
    if len(rows) > 1:
        later, earlier = rows[0], rows[1]
        lines.append(f"{later['name']} against {earlier['name']}: {later['macro'] - earlier['macro']:+.2f} uW "
                     f"({100 * (later['macro'] / earlier['macro'] - 1):+.1f}%)")
    report = "\n".join(lines) + "\n"
    (args.out / "report.txt").write_text(report)
    print(report, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"FAIL macro leakage: {error}")
        sys.exit(1)
