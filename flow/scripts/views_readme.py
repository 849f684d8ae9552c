#!/usr/bin/env python3
"""README of the hand-off views"""
import argparse
import subprocess
import sys
from pathlib import Path

LEVELS = ("tfu", "tfu_tile")
KINDS = (
    (".gds", "layout, the level's streamed GDS"),
    (".lef", "abstract"),
    (".v", "netlist"),
    ("_ss.lib", "timing model at SS (0.63 V, 100 C)"),
    ("_tt.lib", "timing model at TT (0.70 V, 25 C)"),
    ("_ff.lib", "timing model at FF (0.77 V, 0 C)"),
    ("_ss.spef", "parasitics for SS"),
    ("_tt.spef", "parasitics for TT"),
    ("_ff.spef", "parasitics for FF"),
    ("_func.sdc", "functional constraints, 943 ps"),
    ("_shift.sdc", "scan shift constraints, 10 ns"),
    ("_vt.rpt", "cells of the level's own logic by Vt class, with their leakage at TT"),
)


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "an unknown commit"
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if changed else "")


def notes(paths):
    """Rows of the SRAM path slack by corner, and the ports whose arcs reach an SRAM"""
    rows = []
    ports = set()
    for path in paths:
        fields = {}
        for line in Path(path).read_text().splitlines():
            key, _, rest = line.partition(" ")
            fields[key] = rest.split()
        rows.append([fields["corner"][0]] + [
            fields[key][0] if fields.get(key) else "none"
            for key in ("setup_from", "setup_to", "hold_from", "hold_to")])
        ports.update(fields["ports"][1:])
    return rows, sorted(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--check", required=True, type=Path)
    parser.add_argument("--notes", required=True, nargs="+")
    args = parser.parse_args()

    verdict = [line for line in args.check.read_text().splitlines() if line.startswith("PASS views")]
    if not verdict:
        sys.exit(f"no PASS line in {args.check}")
    rows, ports = notes(args.notes)

    out = [
        "Hand-off views of tfu and tfu_tile",
        "",
        f"Written by make views from the {args.stage} databases at commit {commit()}.",
        f"Check: {verdict[0]}.",
        "",
        "Files",
        "",
    ]
    for level in LEVELS:
        for suffix, kind in KINDS:
            name = f"{level}/{level}{suffix}"
            size = (args.views / name).stat().st_size
            out.append(f"  {name:<24} {size:>11,} bytes  {kind}")
        out.append("")

    out += [
        "Each timing model was written in a layout session of its own, with",
        "that corner's cell libraries alone and the level's extracted",
        "parasitics, from the functional constraints without their",
        "set_driving_cell lines, so that no arc counts the clock port's driver.",
        "The arcs count from the clock port and hold the clock tree's insertion",
        "delay. The top's models were written with the tile's models above and",
        "the SRAM's own view loaded.",
        "",
        "The abstract tfu_tile.lef is the one that the tile's views rule writes",
        "(make tile-views), which the top was laid out against. tfu.lef is",
        "written the same way from the top's database: every layer that the",
        "top uses is covered over the whole die, except a window around each",
        "signal pin on M5 and M6. The M9 supply straps are pins under that",
        "cover.",
        "",
        "Each Vt report counts the level's standard cells by threshold voltage",
        "in the closed database (6_final) and, once recovery has run, the",
        "recovered one (7_recovery), with their leakage at TT from the recovery",
        "stage's timing. The top's report counts its own cells only, and each",
        "tile and SRAM once under macros.",
        "",
        "The kit has one set of extraction rules, so the three SPEF files of a",
        "level are the same extraction, kept under each corner's name, and",
        "only the cell libraries differ between corners.",
        "",
        "Each mode's SDC is the level's own constraints as timed at SS, with",
        "every port budget taken from a register at the mean clock arrival",
        "(-reference_pin). It times the netlist with its SPEF, in ps and fF as",
        "the cell libraries. The models need no SDC beyond the chip's clock.",
        "",
        "Estimates that rest on the SRAM's typical-only view",
        "",
        "The staging SRAM (fakeregfile_128x64) has a typical Liberty view only.",
        "It serves at SS, TT and FF alike, with its cell delays derated by 10%",
        "(late 1.10, early 0.90). These figures rest on it and are estimates:",
        "",
        "  - the slack of the top's paths that start or end at an SRAM, at every",
        "    corner and in the sign-off reports too (below, from the sessions",
        "    that wrote tfu_*.lib)",
        "  - the tile's lane_word input budget of 630 ps, which counts 240 ps of",
        "    SRAM clock to output at SS",
        "  - the top's power and static drop, which count each SRAM at its",
        "    typical view's power plus 2.0 mW.",
        "",
    ]
    if ports:
        out += ["The arcs of these ports in tfu_*.lib reach an SRAM without a",
                "register between, and are estimates too.", "", "  " + " ".join(ports), ""]
    else:
        out += ["No port's path reaches an SRAM without a register between, so no",
                "arc of tfu_*.lib rests on its view. The arcs hold only while the",
                "paths below meet.", ""]
    out.append("  corner  setup_from_sram  setup_to_sram  hold_from_sram  hold_to_sram  (slack, ps)")
    for row in rows:
        out.append(f"  {row[0]:<7} {row[1]:>16} {row[2]:>14} {row[3]:>15} {row[4]:>13}")
    out += ["", "The tile holds no SRAM, and its views do not rest on this view."]
    print("\n".join(out))


if __name__ == "__main__":
    main()
