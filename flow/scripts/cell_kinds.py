#!/usr/bin/env python3
"""Cells of a laid-out level by kind, against its synthesized netlist.

Usage: cell_kinds.py --design NAME --synth 1_synth.v --placed 3_place.def DATABASE.def
       cell_kinds.py --table HEADING=REPORT ...
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Added cells by the names that the layout flow gives them, in the order
# tried. Buffers named rebuffer come from two steps, so they are split by
# the placed database further down. The final stage's repair on the routed
# wires names its buffers wire<N>, and the top's ECO for pins over their
# limits on the routed wires (flow/top/final.tcl) limit_buffer<N>.
ADDED_KINDS = [
    ("port buffers", r"(input|output)\d+"),
    ("repair_design buffers", r"(load_slew|max_length|fanout|max_cap)\d+"),
    ("repair_design buffers on routed wires", r"wire\d+"),
    ("limit buffers on routed wires", r"limit_buffer\d+"),
    ("repair_timing buffers", r"(rebuffer|split|clone)\d+"),
    ("repair_timing rebuilt logic", r"remap\d+"),
    ("hold buffers", r"hold\d+"),
    ("clock tree buffers", r"(clkbuf|clkload|delaybuf)_.*|tile_clock_delay_\d+"),
]
PHYSICAL_KINDS = [
    ("fill", r"FILLER.*"),
    ("decap", r"DECAP.*"),
    ("tap", r"TAPCELL.*"),
]
TIE_MASTER = r"TIE(HI|LO).*"
# Delay cells count as hold buffers under any name, synthesized ones too
DELAY_MASTER = r"HB.*_ASAP7_75t_.*"
FLOP_MASTER = r"DFF.*"
SCAN_MASTER = r"SDF.*"

ROWS = [
    "synthesized, kept as synthesized",
    "synthesized, kept in another Vt",
    "synthesized, kept resized",
    "synthesized, kept as scan flip-flops",
    "port buffers",
    "repair_design buffers",
    "repair_design buffers of placement",
    "repair_design buffers on routed wires",
    "limit buffers on routed wires",
    "repair_timing buffers",
    "repair_timing rebuilt logic",
    "hold buffers",
    "clock tree buffers",
    "tie cells",
    "other",
]


def fail(message):
    sys.exit(f"cell_kinds: {message}")


def base_and_vt(master):
    match = re.fullmatch(r"(.+)_ASAP7_75t_(L|R|SL|SRAM)", master)
    return (match.group(1), match.group(2)) if match else (master, "")


def synthesized_cells(path, design):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if modules != [design]:
        fail(f"{path} holds modules {modules}, expected {design} alone")
    cells = {}
    for number, statement in enumerate(text.split(";")):
        words = statement.split()
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)\s*", statement, flags=re.S)
        if not match:
            fail(f"{path}: statement {number} is no instance: {' '.join(words)[:80]}")
        name = match.group(2).lstrip("\\")
        if name in cells:
            fail(f"{path}: instance {name} twice")
        cells[name] = match.group(1)
    if not cells:
        fail(f"{path} has no instances")
    return cells


def def_cells(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        fail(f"{path} has no COMPONENTS section")
    declared = int(lines[start].split()[1])
    cells = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        words = line.split()
        if words[:1] == ["-"]:
            if len(words) < 3:
                fail(f"{path}: unreadable component line: {line.strip()}")
            cells[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    else:
        fail(f"{path}: COMPONENTS has no END")
    if len(cells) != declared:
        fail(f"{path}: COMPONENTS declares {declared} cells, {len(cells)} read")
    return cells


def classify(synth, placed, cells):
    counts = Counter()
    physical = Counter()
    macros = Counter()
    delays = Counter()
    others = []

    for name, master in sorted(cells.items()):
        for kind, pattern in PHYSICAL_KINDS:
            if re.fullmatch(pattern, master):
                physical[kind] += 1
                break
        else:
            if re.fullmatch(DELAY_MASTER, master):
                counts["hold buffers"] += 1
                delays["synthesized" if name in synth else "added"] += 1
                continue
            if name in synth:
                if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                    macros[master] += 1
                    continue
                was, was_vt = base_and_vt(synth[name])
                now, now_vt = base_and_vt(master)
                if re.fullmatch(FLOP_MASTER, was) and re.fullmatch(SCAN_MASTER, now):
                    counts["synthesized, kept as scan flip-flops"] += 1
                elif was != now:
                    counts["synthesized, kept resized"] += 1
                elif was_vt != now_vt:
                    counts["synthesized, kept in another Vt"] += 1
                else:
                    counts["synthesized, kept as synthesized"] += 1
                continue
            if re.fullmatch(TIE_MASTER, master):
                counts["tie cells"] += 1
                continue
            for kind, pattern in ADDED_KINDS:
                if re.fullmatch(pattern, name):
                    if kind == "repair_timing buffers" and name.startswith("rebuffer") and name in placed:
                        kind = "repair_design buffers of placement"
                    counts[kind] += 1
                    break
            else:
                counts["other"] += 1
                others.append((name, master))

    removed = Counter()
    for name, master in synth.items():
        if name not in cells:
            removed[base_and_vt(master)[0]] += 1
    return counts, physical, macros, delays, others, removed


TABLE_ROWS = [
    ("synthesized", "synthesized"),
    ("synthesized, removed by layout", "removed by layout"),
    ("synthesized, kept resized", "kept, resized"),
    ("synthesized, kept in another Vt", "kept, Vt changed only"),
    ("synthesized, kept as scan flip-flops", "kept, swapped to scan flip-flops"),
    ("port buffers", "port buffers"),
    ("repair_design buffers of placement", "repair_design buffers, timing-driven placement"),
    ("repair_design buffers", "repair_design buffers, repair stages"),
    ("repair_design buffers on routed wires", "repair_design buffers, routed wires"),
    ("limit buffers on routed wires", "limit ECO buffers, routed wires"),
    ("repair_timing buffers", "repair_timing buffers"),
    ("repair_timing rebuilt logic", "repair_timing rebuilt logic"),
    ("hold buffers", "hold buffers"),
    ("clock tree buffers", "clock tree buffers"),
    ("tie cells", "tie cells"),
    ("other", "other"),
    ("added by layout", "added by layout"),
    ("placed, without fill, decap and tap", "placed without fill, decap and tap cells"),
]


def table(columns):
    """An RST list-table of several reports, one column each."""
    figures = []
    for column in columns:
        heading, _, path = column.partition("=")
        if not path:
            fail(f"--table takes HEADING=REPORT, not {column}")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        values = {}
        for line in lines:
            match = re.fullmatch(r"(\S.*?)\s{2,}(\d+)", line)
            if match:
                values[match.group(1)] = int(match.group(2))
        missing = [row for row, _ in TABLE_ROWS if row not in values]
        if missing:
            fail(f"{path} has no row {missing[0]!r}")
        figures.append((heading, values))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - cells")
    for heading, _ in figures:
        print(f"     - {heading}")
    for row, label in TABLE_ROWS:
        print(f"   * - {label}")
        for _, values in figures:
            print(f"     - {values[row]:,}")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--table":
        table(sys.argv[2:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--placed", required=True,
                        help="the placed database, which tells the placer's buffers from repair_timing's")
    parser.add_argument("database")
    args = parser.parse_args()

    synth = synthesized_cells(args.synth, args.design)
    placed = def_cells(args.placed)
    cells = def_cells(args.database)
    counts, physical, macros, delays, others, removed = classify(synth, placed, cells)

    synth_macros = Counter(master for master in synth.values()
                           if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")))
    synth_logic = len(synth) - sum(synth_macros.values())
    logic = sum(counts.values())
    kept = sum(counts[row] for row in ROWS if row.startswith("synthesized")) + delays["synthesized"]
    added = logic - kept
    if kept + sum(removed.values()) != synth_logic + sum(synth_macros.values()) - sum(macros.values()):
        fail("kept and removed cells do not add up to the synthesized netlist")
    if logic + sum(physical.values()) + sum(macros.values()) != len(cells):
        fail("the kinds do not add up to the database's cells")

    print(f"{args.design}: cells of {args.database} by kind, against {args.synth}")
    print(f"placement's buffers are those named rebuffer already in {args.placed}")
    print()
    print(f"{'kind':<40} {'cells':>8}")
    print(f"{'synthesized':<40} {synth_logic:>8}")
    print(f"{'synthesized, removed by layout':<40} {sum(removed.values()):>8}")
    for row in ROWS:
        print(f"{row:<40} {counts[row]:>8}")
    print(f"{'hold buffers, delay cells (HB*)':<40} {sum(delays.values()):>8}")
    print(f"{'added by layout':<40} {added:>8}")
    print(f"{'placed, without fill, decap and tap':<40} {logic:>8}")
    for kind, _ in PHYSICAL_KINDS:
        print(f"{kind:<40} {physical[kind]:>8}")
    for master, count in sorted(macros.items()):
        print(f"{'macro ' + master:<40} {count:>8}")
    print()
    print("removed synthesized cells by master: " +
          (", ".join(f"{master} {count}" for master, count in removed.most_common()) or "none"))
    print(f"other cells: {len(others)}")
    by_prefix = defaultdict(list)
    for name, master in others:
        by_prefix[re.sub(r"\d+$", "", name)].append(f"{name} ({master})")
    for prefix, names in sorted(by_prefix.items()):
        print(f"  {prefix}: {len(names)}: {' '.join(names)}")
    if others:
        sys.stdout.flush()
        fail(f"{args.database}: added cells of no known kind: {len(others)}")


if __name__ == "__main__":
    main()
