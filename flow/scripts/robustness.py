#!/usr/bin/env python3
"""Layouts of the top with one settings change each, against the release layout"""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
STAGES = ("6_final", "7_recovery")
MACROS = "tfu_tile fakeregfile_128x64"
HOLD_NAME = re.compile(r"(^|[/.])hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d")
TIMING = ("the layout tool's check sessions of each saved stage in the leakage recovery (flow/recovery.mk), "
          "on sign-off's extraction, worst of SS, TT and FF in functional and shift mode")


class Missing(Exception):
    pass


def digest(path):
    if not path.is_file():
        raise Missing(f"no placed database {path}")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def read_figures(folder, stage):
    """Every corner's figures of a stage, as one dictionary"""
    figures = {}
    for corner in CORNERS:
        path = folder / "reports" / f"{stage}.{corner}.figures"
        if not path.is_file():
            raise Missing(f"no figures {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            try:
                name, value = words
                figures[name] = float(value)
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed line '{line}'") from None
        for side in ("setup", "hold"):
            for mode in ("func", "shift"):
                if f"{side}_{mode}_{corner}_ps" not in figures:
                    raise Missing(f"no {side}_{mode}_{corner}_ps in {path}")
    return figures


def worst(figures, side):
    return min(value for name, value in figures.items() if name.startswith(side + "_") and name.endswith("_ps"))


def vt_shares(path):
    """Logic cells and their RVT, LVT and SLVT shares in percent, from the Vt report"""
    if not path.is_file():
        raise Missing(f"no database {path}")
    result = subprocess.run(["tclsh", "flow/scripts/vt_report.tcl", "-limit", "1.0", "-macros", MACROS, str(path)],
                            capture_output=True, text=True, timeout=600)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith(path.name + " ")]
    if result.returncode or len(rows) != 1 or len(rows[0]) != 10:
        raise Missing(f"the Vt report of {path} ended with {result.returncode}: {result.stderr.strip()}")
    return int(rows[0][1]), tuple(float(share) for share in rows[0][7:10])


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                areas[master] = float(words[1]) * float(words[3])
                master = None
    if not areas:
        raise Missing("no cell sizes in the LEF files given")
    return areas


def hold_cells(path, areas):
    """Count and area of the hold repair's buffers and the delay cells"""
    count, area, declared, read = 0, 0.0, None, 0
    with open(path) as channel:
        for line in channel:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            read += 1
            name, master = match.groups()
            if HOLD_NAME.search(name) or DELAY_MASTER.match(master):
                if master not in areas:
                    raise Missing(f"no size of {master} ({name} in {path})")
                count += 1
                area += areas[master]
    if declared is None or declared != read:
        raise Missing(f"{path}: COMPONENTS declares {declared} cells, {read} read")
    return count, area


def settings_value(files, name):
    script = "".join(f"source {{{file}}}\n" for file in files) + f"puts ${name}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode or not result.stdout.strip():
        raise Missing(f"no {name} from {' '.join(files)}: {result.stderr.strip()}")
    return result.stdout.strip()


def measure(folder, settings, areas):
    """A layout's figures, with None and a reason for each one that can't be read"""
    figures, missing = {}, []

    def take(names, function, *args):
        try:
            values = function(*args)
            values = values if len(names) > 1 else (values,)
        except (Missing, OSError, subprocess.TimeoutExpired) as error:
            missing.append(str(error))
            values = (None,) * len(names)
        figures.update(zip(names, values))

    if settings:
        take(["place_density"], settings_value, settings, "place_density")
    take(["digest"], digest, folder / "3_place.def")
    for stage in STAGES:
        take([stage], read_figures, folder, stage)
        if figures[stage] is not None:
            figures[f"setup_{stage}"] = worst(figures[stage], "setup")
            figures[f"hold_{stage}"] = worst(figures[stage], "hold")
    take(["cells", "vt_6_final"], vt_shares, folder / "6_final.def")
    figures["slvt"] = figures["vt_6_final"][2] if figures["vt_6_final"] else None
    take(["hold_count", "hold_area"], hold_cells, folder / "6_final.def", areas)
    take(["cells_7_recovery", "vt_7_recovery"], vt_shares, folder / "7_recovery.def")
    for stage in STAGES:
        leakage = (figures[stage] or {}).get("leakage_TT_uw")
        if figures[stage] is not None and leakage is None:
            missing.append(f"no leakage_TT_uw in {folder / 'reports' / f'{stage}.TT.figures'}")
        figures[f"leakage_{stage}"] = leakage
    return figures, missing


def judge(name, figures, missing, release, bounds):
    failures = [f"{name}: {reason}" for reason in missing]
    for stage in STAGES:
        for side in ("setup", "hold"):
            slack = figures.get(f"{side}_{stage}")
            if slack is not None and slack < 0:
                failures.append(f"{name}: {side} slack {slack:+.1f} ps in {stage}")
    if release is None:
        return failures
    if figures["digest"] is not None and figures["digest"] == release["digest"]:
        failures.append(f"{name}: the placed database has the release layout's digest {figures['digest'][:16]}, "
                        "so the change did not reach placement")
    if figures["slvt"] is not None and release["slvt"] is not None:
        points = figures["slvt"] - release["slvt"]
        if abs(points) > bounds.slvt_points:
            failures.append(f"{name}: SLVT {figures['slvt']:.1f}% of the own logic cells in 6_final, "
                            f"{points:+.1f} points from the release layout's {release['slvt']:.1f}%, "
                            f"bound {bounds.slvt_points:g}")
    ours, theirs = figures["leakage_7_recovery"], release["leakage_7_recovery"]
    if theirs is not None and theirs <= 0:
        failures.append(f"{name}: the release layout's own-cell leakage is {theirs} uW, nothing to compare with")
    elif ours is not None and theirs is not None:
        change = 100.0 * (ours / theirs - 1)
        if abs(change) > bounds.leakage_percent:
            failures.append(f"{name}: own-cell leakage at TT {ours:.2f} uW in 7_recovery, {change:+.1f}% from "
                            f"the release layout's {theirs:.2f} uW, bound {bounds.leakage_percent:g}%")
    return failures


def cell(value, form, missing="missing"):
    return missing if value is None else format(value, form)


def rows_of(names, layouts, release):
    """Table rows: a label and one text per layout"""
    rows = []
    if all("place_density" in layouts[name] for name in names):
        rows.append(("place_density", [layouts[name]["place_density"] or "missing" for name in names]))
    rows.append(("placed DEF sha256", [cell(layouts[name]["digest"], "", "missing")[:12] for name in names]))
    for stage in STAGES:
        for side in ("setup", "hold"):
            rows.append((f"worst {side}, {stage} (ps)",
                         [cell(layouts[name].get(f"{side}_{stage}"), "+.1f") for name in names]))
    rows.append(("own logic cells, 6_final", [cell(layouts[name]["cells"], ",d") for name in names]))
    for stage in STAGES:
        rows.append((f"RVT / LVT / SLVT, {stage} (%)",
                     [" / ".join(f"{share:.1f}" for share in layouts[name][f"vt_{stage}"])
                      if layouts[name][f"vt_{stage}"] else "missing" for name in names]))
    rows.append(("hold cells, 6_final", [cell(layouts[name]["hold_count"], ",d") for name in names]))
    rows.append(("hold cell area, 6_final (um2)", [cell(layouts[name]["hold_area"], ",.1f") for name in names]))
    for stage in STAGES:
        rows.append((f"own leakage at TT, {stage} (uW)",
                     [cell(layouts[name][f"leakage_{stage}"], ".2f") for name in names]))
    changes = []
    for name in names:
        ours, theirs = layouts[name]["leakage_7_recovery"], release["leakage_7_recovery"]
        changes.append("-" if name == names[0] else
                       f"{100.0 * (ours / theirs - 1):+.1f}%" if ours is not None and theirs else "missing")
    rows.append(("leakage against the release, 7_recovery", changes))
    return rows


def text_table(names, rows):
    width = max(len(label) for label, _ in rows)
    column = max([len(name) for name in names] + [len(text) for _, texts in rows for text in texts])
    lines = [f"{'figure':{width}}  " + "  ".join(f"{name:>{column}}" for name in names)]
    for label, texts in rows:
        lines.append(f"{label:{width}}  " + "  ".join(f"{text:>{column}}" for text in texts))
    return lines


def rst_table(title, names, rows, source):
    lines = [f".. Written by flow/scripts/robustness.py from {source}", "",
             f".. list-table:: {title}", "   :header-rows: 1", "", "   * - figure"]
    lines += [f"     - {name}" for name in names]
    for label, texts in rows:
        lines.append(f"   * - {label}")
        lines += [f"     - {text}" for text in texts]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=FOLDER",
                        help="a top layout's build folder, the release layout first")
    parser.add_argument("--settings", action="append", default=[], metavar="NAME=FILES",
                        help="the settings files a layout was made with, for its place_density")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files, for the hold cells' area")
    parser.add_argument("--title", default="Robustness of the top's layout")
    parser.add_argument("--slvt-points", type=float, default=5.0)
    parser.add_argument("--leakage-percent", type=float, default=30.0)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    layouts, reasons, names, folders = {}, {}, [], []
    settings = {name: files.split() for name, files in (item.split("=", 1) for item in args.settings)}
    areas = cell_areas(args.lef)
    for item in args.layout:
        name, folder = item.split("=", 1)
        names.append(name)
        folders.append(folder)
        layouts[name], reasons[name] = measure(Path(folder), settings.get(name), areas)
    if len(names) < 2:
        raise Missing("no variant to judge")

    release = layouts[names[0]]
    failures = judge(names[0], release, reasons[names[0]], None, args)
    verdicts = []
    for name in names[1:]:
        found = judge(name, layouts[name], reasons[name], release, args)
        failures += found
        verdicts.append(f"{'FAIL' if found else 'PASS'} {name}")

    rows = rows_of(names, layouts, release)
    rows.append(("verdict", ["release"] + [verdict.split()[0] for verdict in verdicts]))
    source = ", ".join(f"{name}={folder}" for name, folder in zip(names, folders))
    lines = [args.title, "", *(f"{name:14} {folder}" for name, folder in zip(names, folders)), "",
             f"Timing: {TIMING}.",
             f"Bounds against {names[0]}: setup and hold at least 0 ps in both stages, SLVT within "
             f"{args.slvt_points:g} points, own-cell leakage within {args.leakage_percent:g}%, "
             "and a placed DEF of another digest.", ""]
    lines += text_table(names, rows) + [""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines += verdicts
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} robustness: {len(names) - 1} variants against {names[0]}, {len(failures)} failures")
    report = "\n".join(lines) + "\n"

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "report.txt").write_text(report)
    (args.out / "robustness.rst").write_text("\n".join(rst_table(args.title, names, rows, source)) + "\n")
    print(report, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL robustness: {error}")
        sys.exit(1)
