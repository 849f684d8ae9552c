#!/usr/bin/env python3
"""Hold cells of a saved top stage by endpoint group and cause, and the check of their area and
leakage against release 1.2's.

usage: hold_cells.py --def DEF --spef SPEF --tile-views DIR --sdc SDC --margin PS --out DIR [--reference ...]
       hold_cells.py --reports DIR --margin PS --out DIR [--reference ...]
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("FF", "SS", "TT")
TIMED = ("FF", "SS")
PATH_FIELDS = ("chain_end", "endpoint", "end_master", "end_pin", "startpoint", "start_master", "slack", "required",
               "arrival", "capture", "launch", "hold", "hold_delay", "hold_count", "shared_gates")
GROUP_ORDER = ("SRAM", "tile", "register", "clock gate", "output", "other")


class Fault(Exception):
    pass


def run_session(layout, corner, args, report):
    report.unlink(missing_ok=True)
    env = dict(os.environ, HOLD_DEF=str(args.def_path), HOLD_SPEF=str(args.spef), HOLD_TILE_VIEWS=str(args.tile_views),
               HOLD_TILE_TIMING_VIEWS=str(args.tile_timing_views or args.tile_views), HOLD_SDC=str(args.sdc),
               HOLD_CORNER=corner, HOLD_REPORT=str(report))
    log = report.with_suffix(".log")
    with open(log, "w") as channel:
        try:
            result = subprocess.run(layout + ["flow/scripts/hold_cells.tcl"], env=env, stdout=channel,
                                    stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Fault(f"the {corner} session timed out, see {log}")
    if result.returncode or not report.exists():
        reason = report.read_text().strip().replace("\t", " ") if report.exists() else ""
        raise Fault(f"the {corner} session ended with {result.returncode}, see {log}" + (f": {reason}" if reason else ""))


def read_report(path, corner):
    """Cells, paths by chain end and the header of one session's report"""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Fault(f"cannot read the {corner} report: {error}")
    header, cells, paths, unpathed, end = {}, {}, {}, set(), None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        words = line.split("\t")
        kind = words[0]
        if kind == "fail":
            raise Fault(f"the {corner} session failed: {' '.join(words[1:])}")
        if end is not None:
            raise Fault(f"{path}:{number}: a line after the end line")
        if kind in ("corner", "def", "spef", "sdc", "tile_views") and len(words) == 2:
            header[kind] = words[1]
        elif kind == "cell" and len(words) == 6:
            name, master, area, leakage, ends = words[1:]
            try:
                cells[name] = {"master": master, "area": float(area),
                               "leakage": None if leakage == "-" else float(leakage), "ends": ends.split()}
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed cell line: {line}")
            if not cells[name]["ends"]:
                raise Fault(f"{path}:{number}: hold cell {name} drives no pin")
        elif kind == "path" and len(words) == len(PATH_FIELDS) + 1:
            record = dict(zip(PATH_FIELDS, words[1:]))
            try:
                for field in ("slack", "required", "arrival", "capture", "launch", "hold", "hold_delay"):
                    record[field] = float(record[field])
                record["hold_count"] = int(record["hold_count"])
            except ValueError:
                raise Fault(f"{path}:{number}: unparsed path line: {line}")
            record["shared_gates"] = [] if record["shared_gates"] == "-" else record["shared_gates"].split(",")
            paths[record["chain_end"]] = record
        elif kind == "nopath" and len(words) == 2:
            unpathed.add(words[1])
        elif kind == "end" and len(words) == 3 and words[1].isdigit() and words[2].isdigit():
            end = (int(words[1]), int(words[2]))
        else:
            raise Fault(f"{path}:{number}: unparsed line: {line[:120]}")
    if end is None:
        raise Fault(f"{path}: no end line, the report is cut short")
    if header.get("corner") != corner:
        raise Fault(f"{path}: no header line for corner {corner}")
    if end != (len(cells), len(paths)):
        raise Fault(f"{path}: the end line counts {end[0]} cells and {end[1]} paths, {len(cells)} and {len(paths)} read")
    if corner == "TT" and any(cell["leakage"] is None for cell in cells.values()):
        raise Fault(f"{path}: a cell without leakage in the TT report")
    if corner in TIMED:
        ends = {pin for cell in cells.values() for pin in cell["ends"]}
        missing = ends - set(paths) - unpathed
        if missing:
            raise Fault(f"{path}: no path section for {len(missing)} chain ends, first {sorted(missing)[0]}")
        if ends and not paths:
            raise Fault(f"{path}: no path section")
    return header, cells, paths, unpathed


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def group_of(path):
    master, pin = path["end_master"], path["end_pin"]
    if master == "port":
        return f"output {bus(pin)}"
    if master.startswith("fakeregfile"):
        return f"SRAM {bus(pin)}"
    if master == "tfu_tile":
        return f"tile {bus(pin)}"
    if re.match(r"(DFF|SDF)", master):
        return f"register {pin}"
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "other"


def launch_of(path):
    master = path["start_master"]
    if master == "port":
        return "input port"
    if master.startswith("fakeregfile"):
        return "SRAM"
    if master == "tfu_tile":
        return "tile"
    if re.match(r"(DFF|SDF)", master):
        return "register"
    return "other"


def terms(path):
    """The hold requirement's terms in ps, with the hold cells' own delay taken out of the data path"""
    offset = path["capture"] - path["launch"]
    uncertainty = path["required"] - path["capture"] - path["hold"]
    data = path["arrival"] - path["launch"] - path["hold_delay"]
    return {"hold": path["hold"], "offset": offset, "uncertainty": uncertainty, "data": data,
            "hold_delay": path["hold_delay"], "slack": path["slack"],
            "bare_slack": path["slack"] - path["hold_delay"]}


def hold_term_name(path):
    master = path["end_master"]
    if master.startswith("fakeregfile"):
        return "SRAM hold time"
    if master == "tfu_tile":
        return "tile input budget"
    if master == "port":
        return "output delay"
    if master.startswith("ICG"):
        return "clock gate hold time"
    return "register hold time"


def cause_of(path, values, margin):
    if values["bare_slack"] >= margin:
        return "no need"
    if values["bare_slack"] >= 0:
        return "repair margin"
    if path["shared_gates"]:
        return "same gated clock"
    candidates = [(values["hold"], hold_term_name(path)), (values["offset"], "clock offset"),
                  (values["uncertainty"], "clock uncertainty")]
    return max(candidates)[1]


def group_key(group):
    for index, head in enumerate(GROUP_ORDER):
        if group.startswith(head):
            return (index, group)
    return (len(GROUP_ORDER), group)


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--tile-views", type=Path)
    parser.add_argument("--tile-timing-views", type=Path,
                        help="the tile's Liberty views, if not those beside its abstract")
    parser.add_argument("--sdc", type=Path)
    parser.add_argument("--reports", type=Path, help="read the sessions' reports in this folder instead of running them")
    parser.add_argument("--margin", type=float, required=True, help="the layout's hold margin, ps")
    parser.add_argument("--reference", metavar="AREA_UM2,LEAKAGE_UW,CELLS",
                        help="release 1.2's figures; the check fails above half of its area or of its leakage")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    summary = args.out / "summary.txt"
    summary.unlink(missing_ok=True)

    # Sessions
    if args.reports:
        reports = {corner: args.reports / f"{corner.lower()}.txt" for corner in CORNERS}
    else:
        missing = [name for name in ("def_path", "spef", "tile_views", "sdc") if getattr(args, name) is None]
        if missing:
            raise Fault(f"--{missing[0].replace('_path', '').replace('_', '-')} is needed without --reports")
        if not args.def_path.exists():
            raise Fault(f"no database {args.def_path}")
        layout = shlex.split(os.environ["LAYOUT"])
        sessions = args.out / "sessions"
        sessions.mkdir(exist_ok=True)
        reports = {corner: sessions / f"{corner.lower()}.txt" for corner in CORNERS}
        for corner in CORNERS:
            run_session(layout, corner, args, reports[corner])
    read = {corner: read_report(reports[corner], corner) for corner in CORNERS}
    header, cells = read["TT"][0], read["TT"][1]
    for corner in TIMED:
        other = read[corner][1]
        if set(other) != set(cells) or any(other[name]["ends"] != cells[name]["ends"] for name in cells):
            raise Fault(f"the {corner} and TT sessions found different hold cells")
        if read[corner][0]["def"] != header["def"]:
            raise Fault(f"the {corner} and TT sessions read different databases")

    # Each chain end's binding corner: the one with the least slack once the hold cells are taken out
    binding = {}
    least_slack = {}
    for end in {pin for cell in cells.values() for pin in cell["ends"]}:
        choices = []
        for corner in TIMED:
            path = read[corner][2].get(end)
            if path:
                choices.append((terms(path)["bare_slack"], corner, path))
        if choices:
            binding[end] = min(choices, key=lambda choice: (choice[0], choice[1]))
            least_slack[end] = min(choice[2]["slack"] for choice in choices)

    # Each cell by the chain end that binds hardest
    rows = []
    for name in sorted(cells, key=lambda name: (len(name), name)):
        cell = cells[name]
        row = {"name": name, "master": cell["master"], "area": cell["area"], "leakage": cell["leakage"],
               "kind": "delay cell" if cell["master"].startswith("HB") else "hold repair",
               "ends": len(cell["ends"]), "chain_end": cell["ends"][0], "endpoint": "-", "startpoint": "-",
               "group": "other", "cause": "no timed path", "launch": "-", "corner": "-", "values": None}
        timed = [binding[end] for end in cell["ends"] if end in binding]
        if timed:
            _, corner, path = min(timed, key=lambda choice: (choice[0], choice[2]["chain_end"]))
            values = dict(terms(path), least_slack=least_slack[path["chain_end"]])
            row.update(chain_end=path["chain_end"], endpoint=path["endpoint"], startpoint=path["startpoint"],
                       group=group_of(path), cause=cause_of(path, values, args.margin), launch=launch_of(path),
                       corner=corner, values=values)
        rows.append(row)

    with open(args.out / "hold_cells.tsv", "w") as channel:
        channel.write(f"# written by flow/scripts/hold_cells.py from {header['def']}\n")
        channel.write("\t".join(("cell", "master", "endpoint", "group", "cause", "launch", "startpoint", "chain_end",
                                 "corner", "slack_without_ps", "area_um2", "leakage_uw", "chain_ends")) + "\n")
        for row in rows:
            slack = f"{row['values']['bare_slack']:.2f}" if row["values"] else "-"
            channel.write("\t".join((row["name"], row["master"], row["endpoint"], row["group"], row["cause"],
                                     row["launch"], row["startpoint"], row["chain_end"], row["corner"], slack,
                                     f"{row['area']:.4f}", f"{row['leakage']:.9f}", str(row["ends"]))) + "\n")

    # Summary
    def totals(selected):
        return [len(selected), f"{sum(row['area'] for row in selected):.2f}",
                f"{sum(row['leakage'] for row in selected):.4f}"]

    def sorted_by(key, order):
        found = defaultdict(list)
        for row in rows:
            found[key(row)].append(row)
        return [(value, found[value]) for value in sorted(found, key=order)]

    by_group = sorted_by(lambda row: row["group"], group_key)
    by_cause = sorted_by(lambda row: row["cause"], lambda cause: (-sum(row["cause"] == cause for row in rows), cause))
    cause_rank = {cause: index for index, (cause, _) in enumerate(by_cause)}
    by_detail = sorted_by(lambda row: (row["group"], row["cause"], row["launch"]),
                          lambda key: (group_key(key[0]), cause_rank[key[1]], key[2]))
    total_area = sum(row["area"] for row in rows)
    total_leakage = sum(row["leakage"] for row in rows)

    lines = [f"hold cells of {header['def']}" + (f" ({args.label})" if args.label else ""),
             f"parasitics {header['spef']}", f"tile views {header['tile_views']}", f"constraints {header['sdc']}",
             f"timed at FF and SS with scan_en free, leakage at TT; hold margin {args.margin:g} ps",
             "each cell counts for the chain end and corner with the least slack without hold cells; its cause is",
             f"  no need: that slack is {args.margin:g} ps or more; repair margin: it is 0 to {args.margin:g} ps;",
             "  same gated clock: launch and capture clocks leave one clock gate;",
             "  else the largest positive term of the requirement (hold time, clock offset, uncertainty)", ""]
    lines.append("cells by kind")
    lines += table(["kind", "cells", "area_um2", "leakage_uw"],
                   [["hold repair (hold<N>)"] + totals([row for row in rows if row["kind"] == "hold repair"]),
                    ["delay cells (HB*)"] + totals([row for row in rows if row["kind"] == "delay cell"]),
                    ["total"] + totals(rows)])
    lines += ["", "cells by endpoint group"]
    lines += table(["group", "cells", "area_um2", "leakage_uw", "delay_cells"],
                   [[group] + totals(selected) + [sum(row["kind"] == "delay cell" for row in selected)]
                    for group, selected in by_group]
                   + [["total"] + totals(rows) + [sum(row["kind"] == "delay cell" for row in rows)]])
    lines += ["", "cells by cause"]
    lines += table(["cause", "cells", "area_um2", "leakage_uw"],
                   [[cause] + totals(selected) for cause, selected in by_cause] + [["total"] + totals(rows)])
    lines += ["", "cells by group, cause and launch"]
    lines += table(["group", "cause", "launch", "cells", "area_um2", "leakage_uw"],
                   [list(key) + totals(selected) for key, selected in by_detail])

    # Terms over each group's paths, one path per chain end that binds a cell
    lines += ["", "mean terms of each group's paths at their binding corner, ps: required = hold + offset + "
              "uncert_crpr, need = required - data; least_slack with the hold cells at either corner"]
    term_rows = []
    for group, selected in by_group:
        paths = {row["chain_end"]: (row["corner"], row["values"]) for row in selected if row["values"]}
        if not paths:
            continue
        mean = {key: sum(values[key] for _, values in paths.values()) / len(paths)
                for key in ("hold", "offset", "uncertainty", "data", "hold_delay", "bare_slack", "least_slack")}
        at_ff = sum(1 for corner, _ in paths.values() if corner == "FF")
        term_rows.append([group, len(paths), f"{at_ff}/{len(paths) - at_ff}", f"{mean['hold']:.1f}",
                          f"{mean['offset']:.1f}", f"{mean['uncertainty']:.1f}", f"{mean['data']:.1f}",
                          f"{-mean['bare_slack']:.1f}", f"{mean['hold_delay']:.1f}", f"{mean['least_slack']:.1f}"])
    lines += table(["group", "paths", "FF/SS", "hold", "offset", "uncert_crpr", "data", "need", "hold_cells",
                    "least_slack"],
                   term_rows)

    # Check against release 1.2
    failed = False
    if args.reference:
        try:
            area_ref, leakage_ref, count_ref = (float(value) for value in args.reference.split(","))
        except ValueError:
            raise Fault(f"--reference takes AREA_UM2,LEAKAGE_UW,CELLS, not {args.reference}")
        area_share = total_area / area_ref
        leakage_share = total_leakage / leakage_ref
        failed = area_share > 0.5 or leakage_share > 0.5
        lines += ["", f"{'FAIL' if failed else 'PASS'} hold cells: area {total_area:.4f} um2, {100 * area_share:.1f}% "
                  f"of release 1.2's {area_ref:.4f}; leakage at TT {total_leakage:.6f} uW, "
                  f"{100 * leakage_share:.1f}% of release 1.2's {leakage_ref:.6f}; {len(rows)} cells against "
                  f"{count_ref:.0f}; limit 50% of area and of leakage"]
    else:
        lines += ["", f"hold cells: {len(rows)}, area {total_area:.4f} um2, leakage at TT {total_leakage:.6f} uW"]

    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, KeyError) as error:
        print(f"FAIL hold cells: {error}")
        sys.exit(1)
