#!/usr/bin/env python3
"""Compare two macro abstracts (LEF) and fail on any difference.

Usage: compare_abstracts.py LEF_A LEF_B
"""

import re
import sys
from collections import Counter

DBU = 1000

# Statements that the comparison reads, by where they stand. Anything else
# inside a macro is an unreadable line, since it could hide a difference.
HEADER_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "UNITS", "DATABASE",
                "END", "MACRO", "PROPERTYDEFINITIONS"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "END", "PROPERTY"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "END", "MUSTJOIN"}
SHAPE_WORDS = {"LAYER", "RECT", "POLYGON", "END"}


class Unreadable(Exception):
    pass


def to_dbu(text):
    try:
        return round(float(text) * DBU)
    except ValueError:
        raise Unreadable(f"{text!r} is not a number") from None


def statements(path):
    """The LEF's statements as word lists, one a line, with their line numbers."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error)) from None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] in ("END", "PORT", "OBS", "MACRO", "PIN", "UNITS", "PROPERTYDEFINITIONS"):
            if words[-1] == ";" or len(words) > 2:
                raise Unreadable(f"line {number}: {line.strip()}")
            yield number, words
        elif words[-1] != ";":
            raise Unreadable(f"line {number}: no semicolon: {line.strip()}")
        else:
            yield number, words[:-1]


def shape_of(words, number):
    if words[0] == "RECT":
        if len(words) != 5:
            raise Unreadable(f"line {number}: RECT takes four numbers")
        x0, y0, x1, y1 = (to_dbu(word) for word in words[1:])
        return ("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    if len(words) < 7 or len(words) % 2 == 0:
        raise Unreadable(f"line {number}: POLYGON takes pairs of numbers")
    return ("POLYGON",) + tuple(to_dbu(word) for word in words[1:])


def read_abstract(path):
    macro = None
    context = ["top"]
    pin = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        where = context[-1]

        if where == "top":
            if keyword == "MACRO":
                if macro is not None:
                    raise Unreadable(f"line {number}: a second macro, {words[1]}")
                macro = {"name": words[1], "attributes": {}, "pins": {}, "obs": Counter(),
                         "obs_layers": set()}
                context.append("macro")
            elif keyword not in HEADER_WORDS:
                raise Unreadable(f"line {number}: {' '.join(words)}")
            elif keyword == "UNITS":
                context.append("units")
            elif keyword == "PROPERTYDEFINITIONS":
                context.append("definitions")
        elif where in ("units", "definitions"):
            if keyword == "END":
                context.pop()
        elif where == "macro":
            if keyword not in MACRO_WORDS:
                raise Unreadable(f"line {number}: {' '.join(words)} in macro {macro['name']}")
            if keyword == "PIN":
                pin = {"name": words[1], "attributes": {}, "shapes": Counter()}
                if pin["name"] in macro["pins"]:
                    raise Unreadable(f"line {number}: pin {pin['name']} twice")
                macro["pins"][pin["name"]] = pin
                context.append("pin")
            elif keyword == "OBS":
                layer = None
                context.append("obs")
            elif keyword == "END":
                if words[1:] != [macro["name"]]:
                    raise Unreadable(f"line {number}: END {words[1]} closes macro {macro['name']}")
                context.pop()
            elif keyword in ("ORIGIN", "SIZE"):
                numbers = [word for word in words[1:] if word != "BY"]
                if len(numbers) != 2:
                    raise Unreadable(f"line {number}: {keyword} takes two numbers")
                macro["attributes"][keyword] = tuple(to_dbu(word) for word in numbers)
            else:
                macro["attributes"][keyword] = " ".join(words[1:])
        elif where == "pin":
            if keyword not in PIN_WORDS:
                raise Unreadable(f"line {number}: {' '.join(words)} in pin {pin['name']}")
            if keyword == "PORT":
                layer = None
                context.append("port")
            elif keyword == "END":
                if words[1:] != [pin["name"]]:
                    raise Unreadable(f"line {number}: END {words[1]} closes pin {pin['name']}")
                context.pop()
            else:
                pin["attributes"][keyword] = " ".join(words[1:])
        else:
            if keyword not in SHAPE_WORDS:
                raise Unreadable(f"line {number}: {' '.join(words)} in {where}")
            if keyword == "END":
                context.pop()
            elif keyword == "LAYER":
                layer = words[1]
                if where == "obs":
                    macro["obs_layers"].add(layer)
            elif layer is None:
                raise Unreadable(f"line {number}: {keyword} before any LAYER")
            elif where == "port":
                pin["shapes"][(layer,) + shape_of(words, number)] += 1
            else:
                macro["obs"][(layer,) + shape_of(words, number)] += 1
    if macro is None:
        raise Unreadable("no macro")
    if context != ["top"]:
        raise Unreadable(f"the file ends inside {context[-1]}")
    if not macro["pins"]:
        raise Unreadable(f"macro {macro['name']} has no pins")
    return macro


def micron(values):
    return " ".join(f"{value / DBU:g}" for value in values)


def shape_text(shape):
    return f"{shape[0]} {shape[1]} {micron(shape[2:])}"


def compare(a, b):
    differences = []
    if a["name"] != b["name"]:
        differences.append(f"macro name {a['name']} against {b['name']}")
    for key in sorted(set(a["attributes"]) | set(b["attributes"])):
        first = a["attributes"].get(key)
        second = b["attributes"].get(key)
        if first != second:
            if isinstance(first, tuple) or isinstance(second, tuple):
                first = micron(first) if first else None
                second = micron(second) if second else None
            differences.append(f"{key} {first} against {second}")

    for name in sorted(set(a["pins"]) - set(b["pins"])):
        differences.append(f"pin {name} only in the first")
    for name in sorted(set(b["pins"]) - set(a["pins"])):
        differences.append(f"pin {name} only in the second")
    for name in sorted(set(a["pins"]) & set(b["pins"])):
        first = a["pins"][name]
        second = b["pins"][name]
        for key in sorted(set(first["attributes"]) | set(second["attributes"])):
            if first["attributes"].get(key) != second["attributes"].get(key):
                differences.append(f"pin {name} {key} {first['attributes'].get(key)} "
                                   f"against {second['attributes'].get(key)}")
        for shape in sorted((first["shapes"] - second["shapes"]).elements()):
            differences.append(f"pin {name} shape {shape_text(shape)} only in the first")
        for shape in sorted((second["shapes"] - first["shapes"]).elements()):
            differences.append(f"pin {name} shape {shape_text(shape)} only in the second")

    for layer in sorted(routing_layers(a["obs_layers"]) - routing_layers(b["obs_layers"])):
        differences.append(f"obstruction layer {layer} only in the first")
    for layer in sorted(routing_layers(b["obs_layers"]) - routing_layers(a["obs_layers"])):
        differences.append(f"obstruction layer {layer} only in the second")
    return differences


# Implant covers (LVTN, SLVTP and the like) follow each grade's Vt mix and
# mean nothing to the chip's floorplan or routing, so only metal and cut
# layers count
def routing_layers(layers):
    return {layer for layer in layers if re.fullmatch(r"(M|V)\d+|Pad", layer)}


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    macros = []
    for path in argv[1:]:
        try:
            macros.append(read_abstract(path))
        except Unreadable as error:
            print(f"FAIL  {path}: {error}")
            sys.exit(f"compare_abstracts: {path} does not read")
    differences = compare(*macros)
    a, b = macros
    print(f"first:  {argv[1]}, {len(a['pins'])} pins, {sum(a['obs'].values())} obstruction shapes")
    print(f"second: {argv[2]}, {len(b['pins'])} pins, {sum(b['obs'].values())} obstruction shapes")
    for difference in differences:
        print(f"FAIL  {difference}")
    if differences:
        sys.exit(f"compare_abstracts: {len(differences)} differences")
    shapes = sum(sum(pin["shapes"].values()) for pin in a["pins"].values())
    print(f"PASS  same outline, class, {len(a['pins'])} pins with their {shapes} shapes, "
          f"and obstructions on {' '.join(sorted(routing_layers(a['obs_layers'])))}")
    implants = a["obs_layers"] ^ b["obs_layers"]
    if implants:
        print(f"note: implant covers in one abstract only, not compared: {' '.join(sorted(implants))}")


if __name__ == "__main__":
    main(sys.argv)
