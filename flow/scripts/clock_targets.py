#!/usr/bin/env python3
"""Clock targets of the top level: flat clock arrivals of the closed pair and the layout's balance reports

With --pending and --name, a target that fails and whose item NAME:ID has a row with a reason in the pending
list is reported OPEN instead of FAIL; a row whose item passes, a row without a reason or a row that names no
target fails the check, as the sign-off command treats its own rows. NAME is the project's own, since the
sign-off command takes a row that names one of its configurations for one of its checks.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLAT_ROWS = ("top's own registers", "tiles' registers", "all registers", "registers off the SRAM gates",
             "registers on the SRAM gates", "SRAM clock pins")
BALANCE_GROUPS = ("registers", "tfu_tile clk", "fakeregfile_128x64 rclk", "fakeregfile_128x64 wclk")
CORNERS = ("SS", "TT", "FF")


class InputError(Exception):
    pass


def report_lines(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}") from None
    return [line for line in text.splitlines() if not line.startswith("#")]


def flat_latencies(path, corner):
    """Latency rows of one flat session's report: count, min, mean, max and skew by row"""
    lines = report_lines(path)
    title = f"flat timing of tfu at {corner} in func mode"
    if not lines or lines[0] != title:
        raise InputError(f"{path} does not begin with '{title}'")
    rows = {}
    pattern = re.compile(r"(%s)\s+(\d+)((?:\s+-?\d+\.\d+){4})$" % "|".join(re.escape(row) for row in FLAT_ROWS))
    for line in lines:
        match = pattern.match(line)
        if match:
            count = int(match.group(2))
            low, mean, high, skew = (float(value) for value in match.group(3).split())
            rows[match.group(1)] = {"count": count, "min": low, "mean": mean, "max": high, "skew": skew}
    missing = [row for row in FLAT_ROWS if row not in rows]
    if missing:
        raise InputError(f"{path} has no latency figures for {', '.join(missing)}")
    return rows


def balance_means(path):
    """Mean clock arrival by corner and group of a balance report"""
    lines = report_lines(path)
    if not lines or lines[0].split() != ["corner", "group", "pins", "mean_ps", "spread_ps"]:
        raise InputError(f"{path} has no balance table heading")
    means = {}
    for line in lines[1:]:
        match = re.match(r"(SS|FF)\s+(.+?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$", line)
        if not match:
            raise InputError(f"{path}: unread line '{line}'")
        means[(match.group(1), match.group(2))] = float(match.group(4))
    missing = [f"{corner} {group}" for corner in ("SS", "FF") for group in BALANCE_GROUPS
               if (corner, group) not in means]
    if missing:
        raise InputError(f"{path} has no row for {', '.join(missing)}")
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True, type=Path, help="folder of the closed pair's flat reports")
    parser.add_argument("--tt", required=True, type=Path, help="flat report of a TT session in func mode")
    parser.add_argument("--tree-balance", required=True, type=Path, help="balance report of the tree stage")
    parser.add_argument("--routed-balance", required=True, type=Path, help="balance report of the routed database")
    parser.add_argument("--mean-agreement-ps", type=float, required=True)
    parser.add_argument("--skew-limit-ps", type=float, required=True)
    parser.add_argument("--sram-window-ps", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--gated-window-ps", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="window of the registers on the SRAM gates; the SRAM pins' window if not given")
    parser.add_argument("--balance-agreement-ps", type=float, required=True)
    parser.add_argument("--insertion-ps", type=float, nargs=3, required=True, metavar=CORNERS)
    parser.add_argument("--insertion-tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--pending", type=Path, help="pending list (signoff/pending)")
    parser.add_argument("--name", help="configuration name whose rows of the pending list apply")
    args = parser.parse_args()

    sources = {"SS": args.flat / "ss_func.txt", "FF": args.flat / "ff_func.txt", "TT": args.tt}
    lines = ["clock targets of tfu"]
    lines += [f"flat timing at {corner}: {sources[corner]}" for corner in CORNERS]
    lines += [f"tree stage's balance: {args.tree_balance}", f"routed database's balance: {args.routed_balance}", ""]
    results = []
    judged = set()

    try:
        pending = pending_rows(args.pending, args.name)
        flat = {corner: flat_latencies(sources[corner], corner) for corner in CORNERS}
        tree = balance_means(args.tree_balance)
        routed = balance_means(args.routed_balance)
    except InputError as error:
        lines.append(f"FAIL clock targets: {error}")
        write(args.out, lines)
        return 1
    if pending:
        lines.insert(-1, f"pending rows of {args.name}: {args.pending}")

    def judge(item, name, figure, bound, passed):
        judged.add(item)
        verdict = "PASS" if passed else "FAIL"
        if item in pending:
            verdict = "FAIL (pending row, but met)" if passed else "OPEN"
        results.append(verdict)
        lines.append(f"{name:60} {figure:>16} {bound:>16}  {verdict}")

    lines.append(f"{'target':60} {'figure_ps':>16} {'bound_ps':>16}  verdict")

    # Reference register
    for corner in ("SS", "FF"):
        own = flat[corner]["top's own registers"]["mean"]
        every = flat[corner]["all registers"]["mean"]
        difference = every - own
        judge(f"mean_{corner.lower()}", f"mean of all registers against the top's own, {corner}", f"{difference:+.1f}",
              f"within {args.mean_agreement_ps:.1f}", abs(difference) <= args.mean_agreement_ps)

    # Skew
    skew = flat["SS"]["registers off the SRAM gates"]["skew"]
    judge("skew_ss", "skew of the registers off the SRAM gates, SS", f"{skew:.1f}", f"at most {args.skew_limit_ps:.1f}",
          skew <= args.skew_limit_ps)

    # SRAM clock window
    own = flat["SS"]["top's own registers"]["mean"]
    for row in ("SRAM clock pins", "registers on the SRAM gates"):
        low, high = args.sram_window_ps
        if row == "registers on the SRAM gates" and args.gated_window_ps:
            low, high = args.gated_window_ps
        earliest = flat["SS"][row]["min"] - own
        latest = flat["SS"][row]["max"] - own
        item = "sram_pins_ss" if row == "SRAM clock pins" else "sram_gated_ss"
        judge(item, f"{row} against the top's own mean, SS", f"{earliest:+.1f} to {latest:+.1f}",
              f"{low:+.1f} to {high:+.1f}", low <= earliest and latest <= high)

    # Tree stage against the routed database
    for corner in ("SS", "FF"):
        for group in BALANCE_GROUPS:
            change = routed[(corner, group)] - tree[(corner, group)]
            item = f"routed_{re.sub(r'[^a-z0-9]+', '_', group.lower())}_{corner.lower()}"
            judge(item, f"routed against tree mean, {group}, {corner}", f"{change:+.1f}",
                  f"within {args.balance_agreement_ps:.1f}", abs(change) <= args.balance_agreement_ps)

    # Insertion delay
    for corner, release in zip(CORNERS, args.insertion_ps):
        insertion = flat[corner]["top's own registers"]["mean"]
        judge(f"insertion_{corner.lower()}", f"insertion at {corner} against {release:.1f} ps",
              f"{insertion:.1f} ({insertion - release:+.1f})",
              f"within {args.insertion_tolerance_ps:.1f}", abs(insertion - release) <= args.insertion_tolerance_ps)

    for item in sorted(set(pending) - judged):
        results.append("FAIL")
        lines.append(f"FAIL pending row {args.name}:{item} names no clock target")
    failed = sum(1 for verdict in results if verdict.startswith("FAIL"))
    opened = results.count("OPEN")
    if failed:
        lines.append(f"FAIL clock targets: {failed} of {len(results)} failed")
    elif opened:
        lines.append(f"OPEN clock targets: {results.count('PASS')} of {len(results)} met, "
                     f"{opened} open on the pending list")
    else:
        lines.append(f"PASS clock targets: {len(results)} of {len(results)} met")
    write(args.out, lines)
    return 1 if failed else 0


def pending_rows(path, name):
    """Items of NAME:ITEM rows of the pending list, each with its reason"""
    if path is None:
        return {}
    if not name:
        raise InputError("--pending needs --name")
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":")
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]):
            continue
        if not reason.strip():
            raise InputError(f"{path}:{number}: row {key} has no reason")
        rows[":".join(parts[1:])] = reason.strip()
    return rows


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
