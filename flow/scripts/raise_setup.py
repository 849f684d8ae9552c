#!/usr/bin/env python3
"""Copy a Liberty file with the setup tables of one pin raised by a time in ps."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("a group is not closed")


def shift(match, delta):
    value = float(match.group(0)) + delta
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True, help="pin name as the Liberty gives it, such as lane_word[64]")
    parser.add_argument("--ps", type=float, required=True, help="time to add to every setup value")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    unit = re.search(r'time_unit\s*:\s*"?\s*(\d+(?:\.\d*)?)\s*(ps|ns)\s*"?\s*;', text)
    if not unit:
        sys.exit(f"raise_setup: {arguments.source} gives no time_unit")
    unit_ps = float(unit.group(1)) * (1000.0 if unit.group(2) == "ns" else 1.0)
    delta = arguments.ps / unit_ps

    pin = re.search(r'\bpin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{', text)
    if not pin:
        sys.exit(f"raise_setup: no pin {arguments.pin} in {arguments.source}")
    body_start = pin.end() - 1
    body_end = group_end(text, body_start)
    body = text[body_start:body_end]

    pieces = []
    position = 0
    tables = 0
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        start = timing.end() - 1
        end = group_end(body, start)
        group = body[start:end]
        if not re.search(r"timing_type\s*:\s*\"?setup_rising\"?\s*;", group):
            continue
        raised, count = re.subn(r"values\s*\(([^)]*)\)",
                                lambda values: NUMBER.sub(lambda number: shift(number, delta), values.group(0)),
                                group)
        pieces += [body[position:start], raised]
        position = end
        tables += count
    pieces.append(body[position:])
    if not tables:
        sys.exit(f"raise_setup: pin {arguments.pin} has no setup_rising table")

    with open(arguments.target, "w") as channel:
        channel.write(text[:body_start] + "".join(pieces) + text[body_end:])
    print(f"raise_setup: {tables} setup tables of {arguments.pin} raised by {arguments.ps:g} ps "
          f"({delta:g} in the Liberty's unit of {unit.group(1)}{unit.group(2)})")


if __name__ == "__main__":
    main()
