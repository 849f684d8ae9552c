#!/usr/bin/env python3
"""Figures of both levels for the README's table, in one report"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def session(layout, level, stage, corner, out):
    """One layout-tool session on a level's database at one corner"""
    build = Path(os.environ.get("BUILD", "build"))
    folder = build / level["design"]
    libs = [lib.replace("$corner", corner.lower()) for lib in level["libs"]]
    figures = out / f"{level['design']}_{stage}_{corner.lower()}.txt"
    figures.unlink(missing_ok=True)
    env = dict(os.environ, FIGURES_DB=str(folder / f"{stage}.odb"),
               FIGURES_SPEF=str(folder / f"{stage}.rcx.spef"), FIGURES_SDC=level["sdc"],
               FIGURES_CORNER=corner, FIGURES_LIBS=" ".join(libs), FIGURES_OUT=str(figures))
    log = figures.with_suffix(".log")
    with open(log, "w") as channel:
        result = subprocess.run(layout + ["flow/scripts/level_figures.tcl"], env=env,
                                stdout=channel, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode or not figures.exists():
        return None, f"the session on {folder / stage}.odb at {corner} ended with {result.returncode}, see {log}"
    return dict(line.split(None, 1) for line in figures.read_text().splitlines()), None


def vt_shares(path):
    result = subprocess.run(["tclsh", "flow/scripts/vt_report.tcl", "-limit", "0.32", path],
                            capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines()[1:] if line.strip()]
    if result.returncode or not rows:
        message = (result.stderr.strip() or "no output").splitlines()[-1]
        return rows[0][-3:] if rows else None, f"Vt report on {path}: {message}"
    return rows[0][-3:], None


def flat_clock(path):
    """Clock latency rows of a flat timing report"""
    if not path.exists():
        return None, "-"
    rows = {}
    netlist = "-"
    for line in path.read_text().splitlines():
        if line.startswith("top netlist "):
            netlist = line.split()[-1]
        match = re.match(r"(top's own|tiles'|all) registers\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows[match.group(1)] = match.groups()[1:]
    return rows, netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-stage", default="6_final")
    parser.add_argument("--top-stage", default="6_final")
    parser.add_argument("--tile-vt", help="file for the tile's Vt shares in place of its netlist")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing reports")
    parser.add_argument("--out", type=Path, default=Path(os.environ.get("BUILD", "build")) / "checks/figures")
    args = parser.parse_args()

    layout = shlex.split(os.environ.get("LAYOUT", ""))
    if not layout:
        sys.exit("FAIL no layout tool: LAYOUT is empty")
    build = Path(os.environ.get("BUILD", "build"))
    flat = args.flat or build / "checks/flat_timing"
    args.out.mkdir(parents=True, exist_ok=True)
    constraints = os.environ.get("CONSTRAINTS", "constraints")
    sram_lib = f"{os.environ['PLATFORM_DIR']}/lib/NLDM/fakeregfile_128x64.lib"
    levels = [
        {"design": "tfu_tile", "stage": args.tile_stage, "sdc": f"{constraints}/tfu_tile_func.sdc",
         "libs": [], "vt": args.tile_vt},
        {"design": "tfu", "stage": args.top_stage, "sdc": f"{constraints}/tfu_func.sdc",
         "libs": [sram_lib, str(build / "tfu_tile/views/tfu_tile_$corner.lib")], "vt": None},
    ]

    faults = []
    columns = []
    for level in levels:
        column = {"database": f"{level['design']}/{level['stage']}"}
        for corner in CORNERS:
            figures, fault = session(layout, level, level["stage"], corner, args.out)
            if fault:
                faults.append(fault)
                continue
            column.update({key: value for key, value in figures.items() if not key.startswith(("latency", "skew", "clocked"))})
            if "clocked" in figures:
                column[f"insertion {corner}"] = "/".join(figures[key] for key in
                                                         ("latency_min_ps", "latency_mean_ps", "latency_max_ps"))
                column[f"skew {corner}"] = figures["skew_ps"]
            else:
                faults.append(f"{level['design']}: no clocked flip-flop at {corner}")
        vt_file = level["vt"] or str(build / level["design"] / f"{level['stage']}.v")
        shares, fault = vt_shares(vt_file)
        if shares:
            column["RVT/LVT/SLVT %"] = "/".join(shares)
        if fault:
            faults.append(fault)
        columns.append(column)

    # The tiles' registers at the top, from the flat sessions
    top = columns[1]
    flat_netlist = "-"
    for corner in CORNERS:
        rows, flat_netlist = flat_clock(flat / f"{corner.lower()}_func.txt")
        if not rows or "all" not in rows:
            faults.append(f"no flat timing report at {corner} in {flat}")
            continue
        for group, label in (("tiles'", "tiles' registers"), ("all", "all registers")):
            count, low, mean, high, skew = rows[group]
            top[f"flat insertion {corner}, {label}"] = f"{low}/{mean}/{high}"
            top[f"flat skew {corner}, {label}"] = skew

    labels = {"database": "database", "wires": "wires", "cells": "cells", "logic": "logic cells",
              "flops": "flip-flops", "clock_gates": "clock gates", "macros": "macros",
              "physical": "fill, decap and tap cells", "utilization": "utilization",
              "RVT/LVT/SLVT %": "RVT/LVT/SLVT %"}
    for column in columns:
        if "utilization" in column:
            column["utilization"] = f"{100 * float(column['utilization']):.1f}%"
    names = list(labels)
    names += [f"{kind} {corner}" for corner in CORNERS for kind in ("insertion", "skew")]
    names += [key for key in top if key.startswith("flat")]
    lines = ["Level figures. Insertion is min/mean/max clock latency at the level's own",
             "flip-flops in ps, midway between early and late arrival. The flat rows",
             f"come from the flat sessions on {flat_netlist}.", ""]
    lines.append(f"{'figure':<40} {'tfu_tile':>22} {'tfu':>22}")
    for name in names:
        label = labels.get(name, name)
        lines.append(f"{label:<40} {columns[0].get(name, '-'):>22} {columns[1].get(name, '-'):>22}")
    lines.append("")
    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("FAIL level figures incomplete or over a limit" if faults else "PASS level figures")
    text = "\n".join(lines) + "\n"
    (args.out / "figures.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
