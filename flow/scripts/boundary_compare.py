#!/usr/bin/env python3
"""Tile alone against the tile flat in the top, from the boundary sessions"""
import argparse
import sys
from pathlib import Path

CHECKS = ("setup", "hold")


def read_session(path):
    """Header lines and rows of a session's list, or None if it did not finish"""
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        return None
    header = [line[2:] for line in lines if line.startswith("# ")]
    rows = [line.split("\t") for line in lines[:-1] if not line.startswith("#")]
    return header, rows


def joined(labels):
    return labels[0] if len(labels) == 1 else ", ".join(labels[:-1]) + " and " + labels[-1]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def compare(folder, corner, mode, count, faults):
    """Differences of one session pair: {(check, kind): [(difference, copy, endpoint, alone, flat)]}"""
    name = f"{corner.lower()}_{mode}"
    alone = read_session(folder / f"alone_{name}.tsv")
    flat = read_session(folder / f"flat_{name}.tsv")
    for side, result in (("alone", alone), ("flat", flat)):
        if result is None:
            faults.append(f"the {side} session at {corner} in {mode} mode did not finish, see {folder}/{side}_{name}.log")
    if alone is None or flat is None:
        return None, None, None

    listed = {}
    for check, kind, endpoint, origin, slack, *_ in alone[1]:
        listed.setdefault((check, kind), {})[endpoint] = float(slack)
    for check in CHECKS:
        for kind in ("register", "port"):
            found = len(listed.get((check, kind), {}))
            if found < count:
                faults.append(f"{found} {kind}-fed {check} endpoints at {corner} in {mode} mode, expected {count}")

    timed = {}
    copies = set()
    for check, kind, copy, endpoint, start, slack, *_ in flat[1]:
        timed[(check, kind, copy, endpoint)] = slack
        copies.add(copy)
    if len(copies) != 8:
        faults.append(f"{len(copies)} copies of the tile in the flat session at {corner} in {mode} mode, expected 8")

    differences = {}
    tied = {}
    for (check, kind), endpoints in listed.items():
        rows = differences.setdefault((check, kind), [])
        for endpoint, alone_slack in endpoints.items():
            for copy in sorted(copies):
                slack = timed.get((check, kind, copy, endpoint), "missing")
                if kind == "port" and slack == "constant":
                    tied[(check, kind)] = tied.get((check, kind), 0) + 1
                    continue
                flat_slack = number(slack)
                if flat_slack is None:
                    faults.append(f"{check} path to {copy}/{endpoint} at {corner} in {mode} mode is {slack} flat")
                    continue
                rows.append((flat_slack - alone_slack, copy, endpoint, alone_slack, flat_slack))
    return differences, tied, (alone[0], flat[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the sessions' lists")
    parser.add_argument("--sessions", nargs="+", required=True, help="CORNER:MODE pairs")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--bound", type=float, default=3.0, help="ps")
    parser.add_argument("--report", type=Path, required=True)
    arguments = parser.parse_args()

    faults = []
    results = []
    headers = None
    for session in arguments.sessions:
        corner, mode = session.split(":")
        differences, tied, *rest = compare(arguments.folder, corner, mode, arguments.count, faults)
        if differences is not None:
            results.append((corner, mode, differences, tied))
            headers = headers or rest[0]

    lines = ["boundary timing of tfu_tile, alone against flat in tfu"]
    if headers:
        alone, flat = headers
        lines += [f"alone: {entry}" for entry in alone[1:3]]
        lines += [f"flat: {entry}" for entry in flat[1:5]]
    lines += [f"bound {arguments.bound:.1f} ps on the {arguments.count} worst register-to-register endpoints "
              "of each check, in every copy", "difference = flat slack - alone slack", ""]

    lines.append("register to register")
    lines.append(f"{'corner':6} {'mode':5} {'check':5} {'paths':>5} {'over_1ps':>8} {'worst_ps':>8} "
                 f"{'alone_ps':>9} {'flat_ps':>9} {'verdict':7}  copy, endpoint")
    for corner, mode, differences, tied in results:
        for check in CHECKS:
            rows = differences.get((check, "register"), [])
            if not rows:
                continue
            worst = max(rows, key=lambda row: abs(row[0]))
            over = sum(1 for row in rows if abs(row[0]) > 1.0)
            verdict = "PASS" if abs(worst[0]) <= arguments.bound else "FAIL"
            lines.append(f"{corner:6} {mode:5} {check:5} {len(rows):5d} {over:8d} {worst[0]:+8.2f} "
                         f"{worst[3]:9.2f} {worst[4]:9.2f} {verdict:7}  {worst[1]}, {worst[2]}")
            if verdict == "FAIL":
                faults.append(f"{check} at {corner} in {mode} mode differs by {worst[0]:+.2f} ps at "
                              f"{worst[1]}/{worst[2]}, bound {arguments.bound:.1f} ps")

    # Port-fed endpoints get no bound, because alone they count from the
    # SDC's port budgets and flat from the top's own paths
    lines += ["", "port-fed endpoints, no bound, worst = lowest difference"]
    lines.append(f"{'corner':6} {'mode':5} {'check':5} {'paths':>5} {'tied':>5} {'worst_ps':>8} {'mean_ps':>8}  "
                 "copy, endpoint")
    means = []
    for corner, mode, differences, tied in results:
        for check in CHECKS:
            rows = differences.get((check, "port"), [])
            if not rows:
                continue
            worst = min(rows)
            mean = sum(row[0] for row in rows) / len(rows)
            means.append((f"{check} at {corner} in {mode} mode", mean))
            lines.append(f"{corner:6} {mode:5} {check:5} {len(rows):5d} {tied.get((check, 'port'), 0):5d} "
                         f"{worst[0]:+8.1f} {mean:+8.1f}  {worst[1]}, {worst[2]}")
    late = [label for label, mean in means if mean < 0 and label.startswith("setup")]
    early = [label for label, mean in means if mean < 0 and label.startswith("hold")]
    if means and not late and not early:
        lines.append("Flat slack is higher on average in every row, so the port budgets cover the top's paths on average.")
    if late:
        lines.append(f"Flat slack is lower on average for {joined(late)}, where the top's paths arrive later "
                     "than the port budgets allow.")
    if early:
        lines.append(f"Flat slack is lower on average for {joined(early)}, where the top's paths arrive earlier "
                     "than the hold budgets assume.")
    if any(sum(entry[3].values()) for entry in results):
        lines.append("Tied endpoints are fed by a tile input that the top ties off, so they have no path flat.")

    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    sessions = ", ".join(arguments.sessions)
    lines.append(f"FAIL boundary timing ({sessions})" if faults else
                 f"PASS boundary timing, alone and flat within {arguments.bound:.1f} ps ({sessions})")
    text = "\n".join(lines) + "\n"
    arguments.report.write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
