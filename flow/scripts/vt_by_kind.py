#!/usr/bin/env python3
"""Logic cells of a laid-out level by kind and threshold voltage.

Sorts the cells as flow/scripts/cell_kinds.py does (kept from synthesis, or
added by layout, by the names that the layout flow gives them) and counts
RVT, LVT and SLVT in each kind, to show where a level's SLVT went.
A report, not a check: it fails only when it cannot read its inputs.

Usage: vt_by_kind.py --design NAME --synth 1_synth.v --placed 3_place.def DATABASE.def
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import cell_kinds as ck

VTS = ("R", "L", "SL")


def kind_of(name, master, synth, placed):
    """The kind of one logic cell, or None for a physical cell or a macro."""
    if any(re.fullmatch(pattern, master) for _, pattern in ck.PHYSICAL_KINDS):
        return None
    if not master.endswith(tuple(f"_ASAP7_75t_{vt}" for vt in VTS)):
        return None
    if name in synth:
        was = ck.base_and_vt(synth[name])[0]
        now = ck.base_and_vt(master)[0]
        if re.fullmatch(ck.FLOP_MASTER, was) and re.fullmatch(ck.SCAN_MASTER, now):
            return "synthesized, scan flip-flops"
        if re.fullmatch(ck.FLOP_MASTER, was) or re.fullmatch(ck.SCAN_MASTER, was):
            return "synthesized, flip-flops"
        return "synthesized, logic"
    if re.fullmatch(ck.TIE_MASTER, master):
        return "tie cells"
    for kind, pattern in ck.ADDED_KINDS:
        if re.fullmatch(pattern, name):
            if kind == "repair_timing buffers" and name.startswith("rebuffer") and name in placed:
                return "repair_design buffers of placement"
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("database")
    args = parser.parse_args()

    synth = ck.synthesized_cells(args.synth, args.design)
    placed = ck.def_cells(args.placed)
    cells = ck.def_cells(args.database)

    counts = defaultdict(Counter)
    for name, master in cells.items():
        kind = kind_of(name, master, synth, placed)
        if kind is not None:
            counts[kind][ck.base_and_vt(master)[1]] += 1
    if not counts:
        ck.fail(f"{args.database} has no logic cells")

    total = Counter()
    for kind in counts:
        total.update(counts[kind])
    slvt = total["SL"]
    print(f"{args.design}: logic cells of {args.database} by kind and Vt")
    print(f"{'kind':44} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'of SLVT':>8}")
    for kind in sorted(counts, key=lambda k: (-counts[k]["SL"], k)):
        row = counts[kind]
        share = 100.0 * row["SL"] / slvt if slvt else 0.0
        print(f"{kind:44} {sum(row.values()):7d} {row['R']:7d} {row['L']:7d} {row['SL']:7d} {share:7.1f}%")
    print(f"{'all':44} {sum(total.values()):7d} {total['R']:7d} {total['L']:7d} {total['SL']:7d}")


if __name__ == "__main__":
    sys.exit(main())
