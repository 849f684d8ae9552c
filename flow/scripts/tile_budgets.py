#!/usr/bin/env python3
"""Tile port budgets: the boundary cells flat in each copy of the macro against the tile alone."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path


def parse_sdc(path, faults):
    text = path.read_text().replace("\\\n", " ")
    clock = {}
    groups = {}
    delays = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        if line.startswith("create_clock"):
            found = re.search(r"-period\s+([\d.]+)", line)
            if found:
                clock["period"] = float(found.group(1))
        found = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s", line)
        if found:
            clock[found.group(1)] = float(found.group(2))
        found = re.match(r"set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]$", line)
        if found:
            groups[found.group(1)] = found.group(2).strip("{}").split()
        if not re.match(r"set_(input|output)_delay\b", line):
            continue
        found = re.match(r"set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?[\d.]+)\s+"
                         r"(\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]|\$(\w+))$", line)
        if not found:
            faults.append(f"unparsed line {where}: {line}")
            continue
        direction, side, value, _, ports, variable = found.groups()
        if variable:
            if variable not in groups:
                faults.append(f"{where}: ${variable} is no set of ports")
                continue
            patterns = groups[variable]
        else:
            patterns = ports.strip("{}").split()
        delays.append({"direction": "in" if direction == "input" else "out", "side": side,
                       "value": float(value), "patterns": patterns, "where": where})
    for key in ("period", "setup", "hold"):
        if key not in clock:
            faults.append(f"{path}: no clock {key} found")
    return clock, delays


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def budgets_of(name, direction, delays, faults, sdc):
    found = {}
    for side in ("max", "min"):
        entries = [entry for entry in delays
                   if entry["direction"] == direction and entry["side"] == side and matches(name, entry["patterns"])]
        if len(entries) != 1:
            faults.append(f"{sdc}: {len(entries)} {side} {direction}put delays on {name}, expected 1")
            return None
        found[side] = entries[0]
    return found


def check_configs(configs, ports, clock_ports, delays, sdc, faults):
    lines = []
    for config in configs:
        path = Path(config)
        if not path.exists():
            faults.append(f"no sign-off configuration {config}")
            continue
        data = tomllib.loads(path.read_text())
        include = data.get("include")
        if include:
            limits = tomllib.loads(Path(include).read_text()) if Path(include).exists() else None
            if limits is None:
                faults.append(f"{config}: no included file {include}")
            elif limits.get("timing", {}).get("port"):
                faults.append(f"{include} holds port budgets, which belong to the project's configurations")
        entries = [entry for entry in data.get("timing", {}).get("port", []) if "func" in entry.get("modes", [])]
        differ = {}
        for name, direction in sorted(ports.items()):
            if name in clock_ports:
                continue
            key = "input_ns" if direction == "in" else "output_ns"
            entry = next((entry for entry in entries
                          if fnmatch.fnmatchcase(name, entry["name"]) and key in entry), None)
            budget = budgets_of(name, direction, delays, [], sdc)
            if entry is None or budget is None:
                faults.append(f"{config}: no func {key} for {name}")
                continue
            # Sign-off's rule: the constraints' maximum at least the
            # table's, their minimum at most the table's
            low, high = (1000.0 * value for value in entry[key])
            if budget["max"]["value"] < high - 0.01 or budget["min"]["value"] > low + 0.01:
                text = (f"{config}: \"{entry['name']}\" {key} [{low:g}, {high:g}] ps, {sdc} has "
                        f"[{budget['min']['value']:g}, {budget['max']['value']:g}]")
                differ.setdefault(text, []).append(name)
        for text, names in differ.items():
            faults.append(f"{text} for {len(names)} ports ({names[0]} first)")
        count = sum(len(names) for names in differ.values())
        lines.append(f"{config}: {len(ports) - len(clock_ports)} ports against {sdc}, {count} outside the table")
    return lines


def read_table(label, path, faults):
    if not path.exists():
        faults.append(f"no table {path} ({label})")
        return None
    header = {"means": {}}
    rows = []
    columns = None
    ended = False
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            found = re.match(r"# period ([\d.]+)$", line)
            if found:
                header["period"] = float(found.group(1))
            found = re.match(r"# mean (\S+) (-?[\d.]+)", line)
            if found:
                header["means"][found.group(1)] = float(found.group(2))
            found = re.match(r"# (constraints|top netlist|tile netlist|tile budgets) (.*)", line)
            if found:
                header[found.group(1)] = found.group(2)
            continue
        if line == "end":
            ended = True
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            continue
        if len(fields) != len(columns):
            faults.append(f"{path}: unparsed row {line}")
            continue
        row = dict(zip(columns, fields))
        for key in ("late_ps", "early_ps"):
            try:
                row[key] = None if row[key] == "-" else float(row[key])
            except ValueError:
                faults.append(f"{path}: unparsed figure {row[key]} in {line}")
                row[key] = None
        rows.append(row)
    if not ended:
        faults.append(f"{path}: no end line, the session did not finish")
    if "period" not in header or not header["means"]:
        faults.append(f"{path}: header without the period or the means")
    return {"label": label, "path": path, "header": header, "rows": rows}


def excess(flat, alone, direction):
    """Max side: how far flat is worse than alone; min side: how far flat is better."""
    late = early = None
    if flat["late_ps"] is not None and alone["late_ps"] is not None:
        late = (flat["late_ps"] - alone["late_ps"] if direction == "in"
                else alone["late_ps"] - flat["late_ps"])
    if flat["early_ps"] is not None and alone["early_ps"] is not None:
        early = (flat["early_ps"] - alone["early_ps"] if direction == "in"
                 else alone["early_ps"] - flat["early_ps"])
    return late, early


def step_up(value, step=5.0):
    return step * math.ceil(value / step - 1e-9)


def step_down(value, step=5.0):
    return step * math.floor(value / step + 1e-9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", default=[], required=True,
                        metavar="STAGE:CORNER=FLAT,ALONE")
    parser.add_argument("--tile-sdc", type=Path, required=True)
    parser.add_argument("--config", action="append", default=[])
    parser.add_argument("--skip-configs", action="store_true")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()
    faults = []
    margin = arguments.margin
    sdc = arguments.tile_sdc

    if sdc.exists():
        clock, delays = parse_sdc(sdc, faults)
    else:
        clock, delays = {}, []
        faults.append(f"no tile constraints {sdc}")

    pairs = []
    for entry in arguments.pair:
        label, _, paths = entry.partition("=")
        flat_path, _, alone_path = paths.partition(",")
        flat = read_table(label, Path(flat_path), faults)
        alone = read_table(label, Path(alone_path), faults)
        if flat and alone:
            pairs.append((label, flat, alone))

    ports = {}
    clock_ports = set()
    for label, flat, alone in pairs:
        used = alone["header"].get("constraints")
        if used != str(sdc):
            faults.append(f"{alone['path']}: timed alone with {used}, not with {sdc}")
        elif sdc.exists() and sdc.stat().st_mtime > alone["path"].stat().st_mtime:
            faults.append(f"{alone['path']}: {sdc} changed after the tile was timed alone")
        if not alone["header"].get("tile budgets", "").startswith("alone "):
            faults.append(f"{alone['path']}: not a table of the tile alone")
        for row in alone["rows"]:
            ports[row["port"]] = row["direction"]
            if row["note"] == "clock":
                clock_ports.add(row["port"])

    lines = ["tile port budgets, boundary cells flat in each copy against the tile alone",
             f"tile constraints {sdc}, period {clock.get('period', 0):g} ps, margin M = {margin:g} ps"]
    for label, flat, alone in pairs:
        lines.append(f"{label}: flat {flat['path']} ({flat['header'].get('top netlist', '?')}, "
                     f"{flat['header'].get('constraints', '?')}), alone {alone['path']} "
                     f"({alone['header'].get('tile netlist', '?')})")
    if arguments.skip_configs:
        lines.append("sign-off configurations not compared")
    elif not arguments.config:
        faults.append("no sign-off configuration of the tile to compare with")
    elif delays and ports:
        lines += check_configs(arguments.config, ports, clock_ports, delays, sdc, faults)
    lines.append("")

    # Budget groups in the order of the constraints
    group_of = {}
    for name, direction in sorted(ports.items()):
        if name in clock_ports:
            continue
        budget = budgets_of(name, direction, delays, faults, sdc) if delays else None
        if budget is not None:
            group_of[name] = (" ".join(budget["max"]["patterns"]), budget)
    order = {" ".join(entry["patterns"]): index for index, entry in enumerate(delays)}
    group_names = sorted({group for group, _ in group_of.values()}, key=lambda group: order.get(group, 0))

    lines.append("input: arrival at the first cells' outputs; output: required time at the last cells' inputs")
    lines.append("ps; max side: flat later than alone (input) or flat required earlier (output), "
                 "left = -(worst + M); min side: flat earlier margin, left = worst - M")
    head = (f"{'run':14} {'group':<34} {'dir':3} {'rows':>4} {'untimed':>7} {'max worst':>9} {'left':>7} "
            f"{'min worst':>9} {'left':>7} {'verdict':7}  worst copy and pin")
    worst_late = {}
    worst_early = {}
    for label, flat, alone in pairs:
        lines.append(label)
        lines.append(head)
        period = flat["header"].get("period")
        if clock and period is not None and abs(period - clock["period"]) > 0.001:
            faults.append(f"{flat['path']}: period {period:g} ps, the tile's is {clock['period']:g} ps")
        alone_rows = {(row["port"], row["pin"]): row for row in alone["rows"]}
        copies = sorted({row["copy"] for row in flat["rows"]})
        if len(copies) != 8:
            faults.append(f"{flat['path']}: {len(copies)} copies, expected 8")
        flat_keys = {(row["copy"], row["port"], row["pin"]) for row in flat["rows"]}
        whole = {(row["copy"], row["port"]) for row in flat["rows"] if row["pin"] == "-"}
        for copy in copies:
            for key in alone_rows:
                if (copy, *key) not in flat_keys and (copy, key[0]) not in whole:
                    faults.append(f"{label}: {copy}/{key[0]} at {key[1]} timed alone, missing flat")
        for group in group_names:
            members = [row for row in flat["rows"] if row["port"] in group_of and group_of[row["port"]][0] == group]
            if not members:
                faults.append(f"{label}: no pin of group {group} flat")
                continue
            late = []
            early = []
            untimed = {}
            for row in members:
                if row["pin"] == "-":
                    untimed.setdefault(f"flat {row['note']}", []).append(row)
                    continue
                other = alone_rows.get((row["port"], row["pin"]))
                if other is None:
                    faults.append(f"{label}: {row['copy']}/{row['port']} at {row['pin']} has no row alone")
                    continue
                value_late, value_early = excess(row, other, row["direction"])
                if value_late is not None:
                    late.append((value_late, row))
                if value_early is not None:
                    early.append((value_early, row))
                for side, flat_value, alone_value in (("max", row["late_ps"], other["late_ps"]),
                                                      ("min", row["early_ps"], other["early_ps"])):
                    if flat_value is None:
                        reason = row["note"] if row["note"] != "-" else "no timed path"
                        untimed.setdefault(f"flat {side} {reason}", []).append(row)
                    elif alone_value is None:
                        faults.append(f"{label}: {row['copy']}/{row['port']} at {row['pin']} is timed flat ({side}) "
                                      f"but not alone ({other['note']}), so the tile's sign-off misses it")
            verdict = "PASS"
            cells = []
            where = []
            budget = group_of[members[0]["port"]][1]
            if late:
                worst, row = max(late, key=lambda item: item[0])
                left = -(worst + margin)
                cells += [f"{worst:+9.1f}", f"{left:+7.1f}"]
                where.append(f"{row['copy']}/{row['pin']}")
                previous = worst_late.get(group)
                if previous is None or worst > previous[0]:
                    worst_late[group] = (worst, label, row)
                if left < 0:
                    verdict = "FAIL"
                    faults.append(f"{label}: {row['copy']}/{row['port']} at {row['pin']} is {worst:+.1f} ps against "
                                  f"the tile alone, {-left:.1f} ps short of M = {margin:g} ps on the "
                                  f"{budget['max']['direction']}put budget of {budget['max']['value']:g} ps "
                                  f"({budget['max']['where']})")
            else:
                cells += [f"{'-':>9}", f"{'-':>7}"]
            if early:
                worst, row = min(early, key=lambda item: item[0])
                left = worst - margin
                cells += [f"{worst:+9.1f}", f"{left:+7.1f}"]
                where.append(f"{row['copy']}/{row['pin']}")
                previous = worst_early.get(group)
                if previous is None or worst < previous[0]:
                    worst_early[group] = (worst, label, row)
                if left < 0:
                    verdict = "FAIL"
                    faults.append(f"{label}: {row['copy']}/{row['port']} at {row['pin']} is {worst:+.1f} ps against "
                                  f"the tile alone, {-left:.1f} ps short of M = {margin:g} ps on the "
                                  f"{budget['min']['direction']}put minimum of {budget['min']['value']:g} ps "
                                  f"({budget['min']['where']})")
            else:
                cells += [f"{'-':>9}", f"{'-':>7}"]
            count = sum(len(rows) for rows in untimed.values())
            lines.append(f"{label:14} {group:<34} {members[0]['direction']:3} {len(members):4d} {count:7d} "
                         f"{' '.join(cells)} {verdict:7}  {', '.join(where)}")
            for reason, rows in sorted(untimed.items()):
                names = sorted({f"{row['copy']}/{row['port']}" for row in rows})
                lines.append(f"{'':14}   untimed, {reason}: {len(rows)} rows ({names[0]}"
                             + (f" to {names[-1]})" if len(names) > 1 else ")"))
        lines.append("")

    # Smallest budgets that pass with M, from the worst difference of all runs
    lines.append("budgets that pass with M (max rounded up, min rounded down to 5 ps)")
    lines.append(f"{'group':<34} {'now max':>7} {'new max':>7} {'now min':>7} {'new min':>7}  set by")
    for group in group_names:
        budget = next(budget for name, (other, budget) in group_of.items() if other == group)
        high, low = budget["max"]["value"], budget["min"]["value"]
        new_high = new_low = "-"
        sources = []
        if group in worst_late:
            worst, label, row = worst_late[group]
            new_high = f"{step_up(high + worst + margin):g}"
            sources.append(f"max {label} {row['copy']}/{row['pin']}")
        if group in worst_early:
            worst, label, row = worst_early[group]
            new_low = f"{step_down(low + worst - margin):g}"
            sources.append(f"min {label} {row['copy']}/{row['pin']}")
        lines.append(f"{group:<34} {high:7g} {new_high:>7} {low:7g} {new_low:>7}  {', '.join(sources)}")
    lines.append("")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"FAIL tile port budgets ({len(faults)} faults)" if faults else
                 f"PASS tile port budgets, every boundary pin of the eight copies within the tile alone by M = {margin:g} ps")
    text = "\n".join(lines) + "\n"
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
