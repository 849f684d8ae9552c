#!/usr/bin/env python3
"""Open a LEF abstract's cover around each pin.

Usage: abstract_pins.py RAW_LEF PINS_TSV OUT_LEF
       abstract_pins.py --cover-own RAW_LEF PINS_TSV OUT_LEF
       abstract_pins.py --check LEF PINS_TSV
"""

import sys
from collections import defaultdict

DBU = 1000


def to_dbu(text):
    return round(float(text) * DBU)


def to_micron(value):
    return f"{value / DBU:g}"


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def intersect(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(rect, cut):
    """Pieces of rect outside cut, as up to four rectangles."""
    if not overlaps(rect, cut):
        return [rect]
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = intersect(rect, cut)
    pieces = []
    if y0 < cy0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if x0 < cx0:
        pieces.append((x0, cy0, cx0, cy1))
    if cx1 < x1:
        pieces.append((cx1, cy0, x1, cy1))
    return pieces


def read_pins(path):
    windows = defaultdict(list)
    keepouts = defaultdict(list)
    caps = defaultdict(list)
    shapes = []
    vias = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("window", "keepout", "cap", "shape", "via"):
                sys.exit(f"{path}:{number}: unreadable line")
            kind, name, layer = fields[:3]
            rect = tuple(int(value) for value in fields[3:])
            if kind == "window":
                windows[layer].append((name, rect))
            elif kind == "keepout":
                keepouts[layer].append((name, rect))
            elif kind == "cap":
                caps[layer].append(rect)
            elif kind == "via":
                vias.append((name, layer, rect))
            else:
                shapes.append((name, layer, rect))
    if not windows:
        sys.exit(f"{path}: no pin windows")
    return windows, keepouts, caps, shapes, vias, bridges(shapes, vias)


def touches(a, b):
    """Rectangles that overlap or share an edge."""
    return a[0] <= b[2] and a[2] >= b[0] and a[1] <= b[3] and a[3] >= b[1]


def bridges(shapes, vias):
    """Each part of a via's metal that joins two wire pieces of its net on
    the same layer across a gap that the wires leave between them. The
    rest of a via's metal is handled by rewrite."""
    wires = defaultdict(list)
    for net, layer, rect in shapes:
        wires[net, layer].append(rect)
    found = []
    for net, layer, rect in vias:
        for piece in subtract_all([rect], wires[net, layer]):
            if sum(touches(piece, wire) for wire in wires[net, layer]) >= 2:
                found.append((net, layer, piece))
    return found


def subtract_all(rects, cuts):
    for cut in cuts:
        pieces = []
        for rect in rects:
            pieces.extend(subtract(rect, cut))
        rects = pieces
    return rects


def parse_rect(line):
    words = line.split()
    if len(words) != 6 or words[0] != "RECT" or words[5] != ";":
        raise ValueError(line)
    return tuple(to_dbu(word) for word in words[1:5])


def obstructions(lines, path):
    """Obstruction rectangles by layer, with the line range of the OBS block."""
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract_pins: {path} has no OBS block")
    stop = next((index for index in range(start, len(lines)) if lines[index].strip() == "END"), None)
    if stop is None:
        sys.exit(f"abstract_pins: the OBS block of {path} has no END")
    by_layer = defaultdict(list)
    layer = None
    for line in lines[start + 1:stop]:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
        else:
            by_layer[layer].append(parse_rect(line))
    return start, stop, by_layer


def pin_shapes(lines):
    rects = defaultdict(list)
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif words[:1] == ["OBS"]:
            break
        elif words[:1] == ["LAYER"] and pin is not None:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin is not None and layer is not None:
            rects[pin, layer].append(parse_rect(line))
    return rects


def check(lef, keepouts, shapes=(), vias=()):
    """No obstruction inside a pin's keep-out, but for the pin's own net's
    metal, wires and via metal, which is covered where the pin is its placed
    shape alone."""
    lines = open(lef).read().splitlines()
    _, _, by_layer = obstructions(lines, lef)
    own = defaultdict(list)
    for net, layer, rect in list(shapes) + list(vias):
        own[net, layer].append(rect)
    count = sum(len(pins) for pins in keepouts.values())
    if not count:
        sys.exit("abstract_pins: no pin keep-outs to check")
    blocked = 0
    for layer, pins in keepouts.items():
        for name, keepout in pins:
            for rect in by_layer.get(layer, []):
                if overlaps(rect, keepout) and not any(overlaps(rect, metal) for metal in own[name, layer]):
                    print(f"FAIL  obstruction {[to_micron(v) for v in rect]} on {layer} "
                          f"inside the keep-out of pin {name}")
                    blocked += 1
    if blocked:
        sys.exit(f"abstract_pins: {blocked} obstructions inside pin keep-outs")
    print(f"abstract_pins: {count} pin keep-outs clear of obstructions")


def rewrite(raw, windows, keepouts, caps, shapes, vias, joins, out, cover_own=False):
    lines = open(raw).read().splitlines()
    start, stop, by_layer = obstructions(lines, raw)

    # Metal in the windows: a pin net's own joins its pin, any other stays
    # covered exactly, and none may lie in another net's keep-out. With
    # cover_own the pin net's own metal stays covered too, outside the pin,
    # so that every pin is its placed shape alone and every layout of the
    # same floorplan gives the same pins.
    own_windows = defaultdict(list)
    for layer, pins in windows.items():
        for name, window in pins:
            own_windows[name, layer].append(window)
    pin_layers = defaultdict(set)
    pin = None
    for line in lines[:start]:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif words[:1] == ["LAYER"] and pin is not None:
            pin_layers[pin].add(words[1])
    pin_rects = pin_shapes(lines[:start])

    # The pin's own net on another layer (a via landing, a wire's jog) stays
    # covered, so that every pin keeps the shape of its own layer alone, on
    # which the top aligns the tile's pins with its tracks
    port_shapes = defaultdict(list)
    covered = defaultdict(list)
    foreign = 0
    for net, layer, rect in shapes:
        if layer not in pin_layers[net]:
            for window in own_windows.get((net, layer), []):
                if overlaps(rect, window):
                    covered[layer].append(intersect(rect, window))
        for name, keepout in keepouts.get(layer, []):
            if net != name and overlaps(rect, keepout):
                print(f"FAIL  {net} has metal inside the keep-out of pin {name} "
                      f"on {layer} at {[to_micron(v) for v in rect]}")
                foreign += 1
        own = own_windows.get((net, layer), []) if layer in pin_layers[net] and not cover_own else []
        for window in own:
            if overlaps(rect, window):
                port_shapes[net].append((layer, intersect(rect, window)))
        for name, window in windows.get(layer, []):
            if overlaps(rect, window):
                kept_open = pin_rects.get((net, layer), []) if cover_own else own
                covered[layer].extend(subtract_all([intersect(rect, window)], kept_open))

    if foreign:
        sys.exit(f"abstract_pins: {foreign} shapes of other nets inside pin keep-outs")

    # Via metal that joins two pieces of a pin's own wire on the pin's layer
    # joins the pin too, so that the pin has no gap where the metal has none
    if not cover_own:
        for net, layer, rect in joins:
            if layer in pin_layers[net]:
                for window in own_windows.get((net, layer), []):
                    if overlaps(rect, window):
                        port_shapes[net].append((layer, intersect(rect, window)))

    # Any other via metal in a window: where it touches its own pin's metal
    # on the pin's layer it joins the pin, and elsewhere it stays covered.
    # The windows clear the writer's cover, so a via landing that reached
    # past its wire's end was in no shape at all, and the top's router ended
    # another net's wire 39 nm from it, under M5's 40 nm (layout 26 of
    # runs/clock_plan.rst); covered next to the pin instead, it put the
    # top's wires into the pins inside the end-of-line keep-out of an
    # obstruction (layout 27).
    for net, layer, rect in vias:
        for name, window in windows.get(layer, []):
            if not overlaps(rect, window):
                continue
            piece = intersect(rect, window)
            if cover_own:
                covered[layer].extend(subtract_all([piece], pin_rects.get((net, layer), [])))
                continue
            pin_metal = [shape for shape_layer, shape in port_shapes.get(net, []) if shape_layer == layer]
            extra = subtract_all([piece], pin_metal)
            if name == net and layer in pin_layers[net] and any(touches(part, metal) for part in extra
                                                                 for metal in pin_metal):
                port_shapes[net].extend((layer, part) for part in extra)
            else:
                covered[layer].extend(extra)

    # Obstructions less the windows
    kept = 0
    obs = ["  OBS"]
    for layer, rects in by_layer.items():
        cleared = [window for _, window in windows.get(layer, [])]
        rects = subtract_all(rects, cleared)
        rects.extend(covered.get(layer, []))
        rects.extend(subtract_all(caps.get(layer, []), cleared))
        obs.append(f"    LAYER {layer} ;")
        for rect in rects:
            obs.append("     RECT  " + " ".join(to_micron(v) for v in rect) + " ;")
            kept += 1
    obs.append("  END")

    # Pin net metal inside a window joins the pin
    body = []
    pin = None
    for line in lines[:start]:
        words = line.split()
        indent = line[:len(line) - len(line.lstrip())]
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        if words == ["END"] and port_shapes.get(pin):
            for layer in sorted({layer for layer, _ in port_shapes[pin]}):
                body.append(f"{indent}  LAYER {layer} ;")
                for shape_layer, rect in port_shapes[pin]:
                    if shape_layer == layer:
                        body.append(f"{indent}    RECT  " + " ".join(to_micron(v) for v in rect) + " ;")
            port_shapes[pin] = []
        body.append(line)
        if words[:1] == ["LAYER"] and pin in port_shapes:
            for layer, rect in port_shapes[pin]:
                if layer == words[1]:
                    body.append(f"{indent}  RECT  " + " ".join(to_micron(v) for v in rect) + " ;")
            port_shapes[pin] = [shape for shape in port_shapes[pin] if shape[0] != words[1]]
    missing = sorted(name for name, left in port_shapes.items() if left)
    if missing:
        sys.exit(f"abstract_pins: no PORT layer for the metal of {missing[:5]}")

    with open(out, "w") as lef:
        lef.write("\n".join(body + obs + lines[stop + 1:]) + "\n")
    count = sum(len(pins) for pins in windows.values())
    print(f"abstract_pins: {count} pin windows cleared, {kept} obstruction rectangles written")


def main(argv):
    if len(argv) == 4 and argv[1] == "--check":
        _, keepouts, _, shapes, vias, _ = read_pins(argv[3])
        check(argv[2], keepouts, shapes, vias)
    elif len(argv) == 4:
        windows, keepouts, caps, shapes, vias, joins = read_pins(argv[2])
        rewrite(argv[1], windows, keepouts, caps, shapes, vias, joins, argv[3])
    elif len(argv) == 5 and argv[1] == "--cover-own":
        windows, keepouts, caps, shapes, vias, joins = read_pins(argv[3])
        rewrite(argv[2], windows, keepouts, caps, shapes, vias, joins, argv[4], cover_own=True)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
