#!/usr/bin/env python3
"""Worst port and register paths of the recovery stage against sign-off's"""
import argparse
import sys
from pathlib import Path


def stage_paths(reports, label, corner):
    path = reports / f"{label}.{corner}.paths"
    found = {}
    for line in path.read_text().splitlines():
        side, mode, kind, slack, start, end = line.split()
        found[(side, mode, kind)] = (float(slack), start, end)
    return found


def signoff_paths(signoff, mode, corner):
    path = signoff / "timing" / mode / corner / "sta.tsv"
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) != 7:
            continue
        side = fields[2].split()[-1]
        end, start = fields[5], fields[6]
        kind = "port" if "/" not in start or "/" not in end else "register"
        slack = float(fields[4]) * 1e3
        if (side, mode, kind) not in found or slack < found[(side, mode, kind)][0]:
            found[(side, mode, kind)] = (slack, start, end)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="the level's reports folder")
    parser.add_argument("--label", required=True, help="the stage's figures label, e.g. 7_recovery")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's output folder")
    parser.add_argument("--corners", default="SS FF")
    args = parser.parse_args()

    faults = []
    print(f"{'check':6} {'mode':5} {'corner':6} {'class':8} {'stage_ps':>9} {'signoff_ps':>10} {'diff_ps':>8}  path in sign-off")
    for corner in args.corners.split():
        try:
            stage = stage_paths(args.reports, args.label, corner)
        except (OSError, ValueError) as error:
            faults.append(f"stage paths at {corner}: {error}")
            continue
        for key in sorted(stage):
            side, mode, kind = key
            try:
                signoff = signoff_paths(args.signoff, mode, corner)
            except OSError as error:
                faults.append(f"sign-off slacks of {mode} at {corner}: {error}")
                continue
            if key not in signoff:
                faults.append(f"sign-off has no {kind} {side} path in {mode} at {corner}")
                continue
            ours, theirs = stage[key][0], signoff[key][0]
            print(f"{side:6} {mode:5} {corner:6} {kind:8} {ours:9.1f} {theirs:10.1f} {ours - theirs:8.1f}"
                  f"  {signoff[key][1]} to {signoff[key][2]}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
