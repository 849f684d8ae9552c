#!/usr/bin/env python3
"""Compare a level's timing model with its netlists, arc by arc, from the pin tables of model_check.tcl."""

import argparse
import math
import re
import sys

BOUND_PS = 5.0
BOUND_SHARE = 0.02
LONG_ARC_PS = 250.0
WORST_SHOWN = 20
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# Shift mode times the scan chains alone, so only the scan ports' arcs are
# compared there
SCAN_PORT = re.compile(r"^scan_(in|out|en)(\[\d+\])?$")


class SessionError(Exception):
    pass


def read_session(path):
    meta = {}
    inputs = []
    pins = {}
    clocks = {}
    columns = None
    ended = False
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise SessionError(f"{path} does not read: {error.strerror}")
    for line in lines:
        if line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            if key == "end":
                ended = True
            elif key == "input":
                inputs.append(value)
            else:
                meta[key] = value
            continue
        fields = line.split("\t")
        if fields[0] == "kind":
            columns = fields
        elif fields[0] == "pin":
            pins[fields[1]] = dict(zip(columns, fields))
        elif fields[0] == "clock":
            names = ["kind", "name", "driver", "driver_early", "driver_late", "driver_slew",
                     "early", "late", "slew", "capacitance"]
            clocks[fields[1]] = dict(zip(names, fields))
    if "fail" in meta:
        raise SessionError(f"{path}: the session failed, {meta['fail']}")
    if not ended:
        raise SessionError(f"{path} has no end line, so its session did not finish")
    for key in ("session", "view", "corner", "mode", "period"):
        if key not in meta:
            raise SessionError(f"{path} gives no {key}")
    if meta["corner"] not in CORNERS or meta["mode"] not in MODES:
        raise SessionError(f"{path} is at an unknown corner or mode, {meta['corner']} {meta['mode']}")
    return {"path": path, "meta": meta, "inputs": inputs, "pins": pins, "clocks": clocks}


def number(text):
    return float(text) if text not in ("", "-") else math.nan


def worst(row, delay):
    """Slack of the pin's worst edge, with that edge's arrival and required time."""
    edges = []
    for edge in ("rise", "fall"):
        edges.append((number(row[f"slack_{delay}_{edge}"]), number(row[f"arrival_{delay}_{edge}"]),
                      number(row[f"required_{delay}_{edge}"])))
    return min(edges, key=lambda values: values[0] if math.isfinite(values[0]) else math.inf)


def bound(value):
    if abs(value) > LONG_ARC_PS:
        return BOUND_SHARE * abs(value)
    return BOUND_PS


def clock_of(name, clocks):
    """The clock row of the block that holds the pin."""
    block = name.rpartition("/")[0]
    for clock_name, clock in clocks.items():
        if clock_name.rpartition("/")[0] == block:
            return clock
    return None


def compare(model, netlist, problems):
    """Arcs of one corner and mode: (class, pin, error, value, bound, model slack, netlist slack)."""
    corner = f"{model['meta']['corner']} {model['meta']['mode']}"
    scan_only = model["meta"]["mode"] == "shift"
    period = float(model["meta"]["period"])
    setup_margin = float(model["meta"].get("setup_uncertainty", 0))
    hold_margin = float(model["meta"].get("hold_uncertainty", 0))
    arcs = []
    untimed = []

    names = set(model["pins"]) | set(netlist["pins"])
    clock_pins = set(model["clocks"]) | set(netlist["clocks"])
    for name in sorted(names - clock_pins):
        if scan_only and not SCAN_PORT.match(name.rpartition("/")[2]):
            continue
        if name not in model["pins"] or name not in netlist["pins"]:
            view = "model" if name not in model["pins"] else "netlist"
            problems.append(f"{name} is missing from the {view} at {corner}")
            continue
        model_row = model["pins"][name]
        netlist_row = netlist["pins"][name]
        clock = clock_of(name, model["clocks"])
        if clock is None:
            problems.append(f"{name} has no clock row in the model at {corner}")
            continue
        early = number(clock["early"])
        late = number(clock["late"])
        if model_row["direction"] == "input":
            checks = (("setup", "max"), ("hold", "min"))
        else:
            checks = (("clock to output max", "max"), ("clock to output min", "min"))
        for label, delay in checks:
            slack, arrival, required = worst(model_row, delay)
            reference, _, _ = worst(netlist_row, delay)
            timed = [math.isfinite(slack), math.isfinite(reference)]
            if not any(timed):
                if scan_only and not name.rpartition("/")[2].startswith("scan_en"):
                    problems.append(f"{label} {corner} of scan port {name} is timed in neither view")
                untimed.append(name)
                continue
            if not all(timed):
                view = "model" if timed[1] else "netlist"
                problems.append(f"{label} {corner} of {name} is timed in the {view} alone")
                continue
            if label == "setup":
                value = early + period - required - setup_margin
            elif label == "hold":
                value = required - late - hold_margin
            elif delay == "max":
                value = arrival - late
            else:
                value = arrival - early
            arcs.append((f"{label} {corner}", name, slack - reference, value, bound(value), slack, reference))

    # The clock at the driver of each block's clock net, where the model's
    # pin capacitance loads the tree. A level alone has its clock port for
    # driver, and no tree outside.
    for name in sorted(clock_pins):
        if name not in model["clocks"] or name not in netlist["clocks"]:
            view = "model" if name not in model["clocks"] else "netlist"
            problems.append(f"clock pin {name} is missing from the {view} at {corner}")
            continue
        if model["clocks"][name]["driver"] == name.rpartition("/")[2]:
            continue
        for edge in ("early", "late"):
            own = number(model["clocks"][name][f"driver_{edge}"])
            reference = number(netlist["clocks"][name][f"driver_{edge}"])
            arcs.append((f"clock {edge} {corner}", name, own - reference, own, BOUND_PS, own, reference))
    return arcs, untimed


def clock_figures(model, netlist):
    rows = []
    for name in sorted(set(model["clocks"]) & set(netlist["clocks"])):
        own = model["clocks"][name]
        reference = netlist["clocks"][name]
        rows.append((name, own["driver"], number(own["driver_late"]), number(reference["driver_late"]),
                     number(own["driver_slew"]), number(reference["driver_slew"]), number(own["late"]),
                     number(reference["late"]), number(own["capacitance"]), number(reference["capacitance"])))
    return rows


def signed(value, digits=1):
    return f"{value:+.{digits}f}"


def share(error, value):
    if value == 0 or math.isnan(value):
        return "-"
    return f"{100.0 * error / abs(value):+.1f}%"


def table_report(name, paths, lines, arc_lines):
    """Lines of one table and whether it passed."""
    problems = []
    sessions = []
    for path in paths:
        try:
            sessions.append(read_session(path))
        except SessionError as error:
            problems.append(str(error))
    by_corner = {}
    for session in sessions:
        key = (MODES.index(session["meta"]["mode"]), CORNERS.index(session["meta"]["corner"]))
        views = by_corner.setdefault(key, {})
        if session["meta"]["view"] in views:
            problems.append(f"{session['path']} repeats the {session['meta']['view']} at "
                            f"{session['meta']['corner']} in {session['meta']['mode']} mode")
        views[session["meta"]["view"]] = session

    lines.append(name)
    lines.append("")
    inputs = sorted(set(item for session in sessions for item in session["inputs"]))
    for item in inputs:
        lines.append(f"  read {item}")
    for session in sessions:
        meta = session["meta"]
        lines.append(f"  {meta['view']:<8s} {meta['corner']} {meta['mode']:<5s}  {session['path']}  "
                     f"worst setup {float(meta['worst_setup']):.1f} ps, hold {float(meta['worst_hold']):.1f} ps")
    lines.append("")

    arcs = []
    untimed = {}
    figures = []
    titles = {key: f"{CORNERS[key[1]]} {MODES[key[0]]}" for key in by_corner}
    for key in sorted(by_corner):
        views = by_corner[key]
        if set(views) != {"model", "netlist"}:
            problems.append(f"{titles[key]} has no {'model' if 'model' not in views else 'netlist'} session")
            continue
        corner_arcs, untimed[titles[key]] = compare(views["model"], views["netlist"], problems)
        arcs += corner_arcs
        figures += [(titles[key],) + row for row in clock_figures(views["model"], views["netlist"])]
    if not by_corner:
        problems.append("no session to compare")

    classes = []
    for arc in arcs:
        if arc[0] not in classes:
            classes.append(arc[0])
    labels = ["setup", "hold", "clock to output max", "clock to output min"]
    if any(clock["driver"] != name.rpartition("/")[2] for session in sessions
           for name, clock in session["clocks"].items()):
        labels += ["clock early", "clock late"]
    expected = [f"{label} {titles[key]}" for key in sorted(by_corner) for label in labels]
    lines.append(f"  {'class':<32s} {'arcs':>5s} {'worst_ps':>9s} {'worst':>7s} {'bound_ps':>8s}  "
                 f"{'result':<6s} pin")
    failed = 0
    for label in expected + [label for label in classes if label not in expected]:
        members = [arc for arc in arcs if arc[0] == label]
        if not members:
            problems.append(f"no arc of class {label}")
            lines.append(f"  {label:<32s} {0:>5d} {'-':>9s} {'-':>7s} {'-':>8s}  FAIL")
            continue
        past = [arc for arc in members if abs(arc[2]) > arc[4]]
        failed += len(past)
        top = max(members, key=lambda arc: abs(arc[2]) / arc[4])
        lines.append(f"  {label:<32s} {len(members):>5d} {signed(top[2]):>9s} {share(top[2], top[3]):>7s} "
                     f"{top[4]:>8.1f}  {'FAIL' if past else 'PASS':<6s} {top[1]}"
                     + (f"  ({len(past)} past the bound)" if past else ""))
    for corner, names in untimed.items():
        if names:
            pins = sorted(set(name.rpartition("/")[2] for name in names))
            lines.append(f"  {len(names)} checks at {corner} are timed in neither view, on pins {', '.join(pins)}")
    lines.append("")

    lines.append(f"  {WORST_SHOWN} worst arcs, by disagreement over bound")
    lines.append(f"  {'class':<32s} {'pin':<38s} {'model_ps':>9s} {'netlist_ps':>10s} {'error_ps':>9s} "
                 f"{'value_ps':>9s} {'bound_ps':>8s}  result")
    for arc in sorted(arcs, key=lambda arc: -abs(arc[2]) / arc[4])[:WORST_SHOWN]:
        lines.append(f"  {arc[0]:<32s} {arc[1]:<38s} {arc[5]:>9.1f} {arc[6]:>10.1f} {signed(arc[2]):>9s} "
                     f"{arc[3]:>9.1f} {arc[4]:>8.1f}  {'FAIL' if abs(arc[2]) > arc[4] else 'PASS'}")
    lines.append("")

    if figures:
        lines.append("  Clock input: late arrival and slew at the driver of the clock net, late arrival at the net's")
        lines.append("  first cells in the block (in the model, at the model's pin) and the net's capacitance. The")
        lines.append("  wire outside the block is the same in both views, so the capacitances differ by the model")
        lines.append("  pin's capacitance less the block's own clock wire and pins.")
        lines.append(f"  {'corner':<10s} {'pin':<22s} {'driver':<28s} {'late_model':>10s} {'late_netlist':>12s} "
                     f"{'slew_model':>10s} {'slew_netlist':>12s} {'load_model':>10s} {'load_netlist':>12s} "
                     f"{'model_fF':>9s} {'netlist_fF':>10s}")
        for row in figures:
            lines.append(f"  {row[0]:<10s} {row[1]:<22s} {row[2]:<28s} {row[3]:>10.1f} {row[4]:>12.1f} "
                         f"{row[5]:>10.1f} {row[6]:>12.1f} {row[7]:>10.1f} {row[8]:>12.1f} {row[9]:>9.3f} "
                         f"{row[10]:>10.3f}")
        lines.append("")

    for problem in problems:
        lines.append(f"  FAIL {problem}")
    verdict = "FAIL" if failed or problems else "PASS"
    lines.append(f"  {verdict} {name}: {failed} of {len(arcs)} arcs past their bound"
                 + (f", {len(problems)} faults" if problems else ""))
    lines.append("")

    for arc in sorted(arcs, key=lambda arc: (arc[0], arc[1])):
        arc_lines.append(f"{'FAIL' if abs(arc[2]) > arc[4] else 'PASS'}  {arc[0]:<32s} {arc[1]:<38s} "
                         f"{signed(arc[2], 2):>9s} {arc[3]:>9.1f} {arc[4]:>6.1f}  {arc[5]:.2f} {arc[6]:.2f}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--title", required=True)
    parser.add_argument("--table", nargs="+", action="append", required=True, metavar=("NAME", "TSV"),
                        help="a table's name and its sessions' pin tables, model and netlist at each corner and mode")
    parser.add_argument("--report", required=True)
    parser.add_argument("--arcs", required=True, help="every arc with its result")
    arguments = parser.parse_args()

    lines = [f"Model check: {arguments.title}",
             f"Bound: every arc within {BOUND_PS:g} ps, or {100 * BOUND_SHARE:g}% of its value where it is longer "
             f"than {LONG_ARC_PS:g} ps.",
             "Error is the model's slack less the netlist's, so a positive error is an optimistic model.", ""]
    arc_lines = []
    passed = True
    for table in arguments.table:
        if len(table) < 2:
            parser.error(f"table {table[0]} names no pin table")
        passed &= table_report(table[0], table[1:], lines, arc_lines)
    lines.append(f"{'PASS' if passed else 'FAIL'} model check: {arguments.title}")

    with open(arguments.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(arguments.arcs, "w") as channel:
        channel.write("\n".join(arc_lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
