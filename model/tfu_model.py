#!/usr/bin/env python3
"""Bit-exact reference model of the texel conversion stage."""
import argparse
import functools
import sys
from collections import deque
from dataclasses import dataclass
from decimal import Decimal, getcontext
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import srgb_coeffs  # noqa: E402

# Sizes
TEXELS = 16
DESCRIPTORS = 32
OUT_BUFFER_DEPTH = 2
PIPELINE_DEPTH = 9

# Format codes
(FMT_R8_UNORM, FMT_RG8_UNORM, FMT_RGBA8_UNORM, FMT_RGBA8_SNORM, FMT_B5G6R5_UNORM,
 FMT_RGB5A1_UNORM, FMT_RGB10A2_UNORM, FMT_RG16_UNORM, FMT_RGBA16_SNORM, FMT_RGBA16_FLOAT,
 FMT_R32_FLOAT, FMT_RG32_FLOAT, FMT_RGB9E5_FLOAT, FMT_RG11B10_FLOAT) = range(14)

# FP16 constants
HALF_ZERO = 0x0000
HALF_ONE = 0x3C00
HALF_NEG_ONE = 0xBC00
HALF_INF = 0x7C00
HALF_QUIET = 0x0200

# Swizzle selects
SWZ_R, SWZ_G, SWZ_B, SWZ_A, SWZ_ZERO, SWZ_ONE = range(6)
SWIZZLE_IDENTITY = SWZ_R | SWZ_G << 3 | SWZ_B << 6 | SWZ_A << 9


@dataclass(frozen=True)
class Format:
    code: int
    name: str
    bits: int
    kind: str
    channels: tuple


# Channel fields are (lsb, width) for R, G, B and A, or None where the format lacks one
FORMATS = {
    0: Format(0, "R8_UNORM", 8, "unorm", ((0, 8), None, None, None)),
    1: Format(1, "RG8_UNORM", 16, "unorm", ((0, 8), (8, 8), None, None)),
    2: Format(2, "RGBA8_UNORM", 32, "unorm", ((0, 8), (8, 8), (16, 8), (24, 8))),
    3: Format(3, "RGBA8_SNORM", 32, "snorm", ((0, 8), (8, 8), (16, 8), (24, 8))),
    4: Format(4, "B5G6R5_UNORM", 16, "unorm", ((11, 5), (5, 6), (0, 5), None)),
    5: Format(5, "RGB5A1_UNORM", 16, "unorm", ((0, 5), (5, 5), (10, 5), (15, 1))),
    6: Format(6, "RGB10A2_UNORM", 32, "unorm", ((0, 10), (10, 10), (20, 10), (30, 2))),
    7: Format(7, "RG16_UNORM", 32, "unorm", ((0, 16), (16, 16), None, None)),
    8: Format(8, "RGBA16_SNORM", 64, "snorm", ((0, 16), (16, 16), (32, 16), (48, 16))),
    9: Format(9, "RGBA16_FLOAT", 64, "half", ((0, 16), (16, 16), (32, 16), (48, 16))),
    10: Format(10, "R32_FLOAT", 32, "float", ((0, 32), None, None, None)),
    11: Format(11, "RG32_FLOAT", 64, "float", ((0, 32), (32, 32), None, None)),
    12: Format(12, "RGB9E5_FLOAT", 32, "shared", ((0, 9), (9, 9), (18, 9), None)),
    13: Format(13, "RG11B10_FLOAT", 32, "small", ((0, 11), (11, 11), (22, 10), None)),
    14: Format(14, "RESERVED14", 8, "reserved", (None, None, None, None)),
    15: Format(15, "RESERVED15", 8, "reserved", (None, None, None, None)),
}

SRGB_FORMATS = frozenset(code for code, fmt in FORMATS.items() if fmt.kind == "unorm")
MISSING = (HALF_ZERO, HALF_ZERO, HALF_ZERO, HALF_ONE)


class ModelError(Exception):
    """Stimulus that breaks a rule of the interface."""


# FP16 rounding

def half_from_fraction(value, negative=False):
    """Round an exact rational to FP16 bits by RNE. A zero result keeps the sign given."""
    sign = 0x8000 if (value < 0 or negative) else 0
    magnitude = abs(Fraction(value))
    if magnitude == 0:
        return sign

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, -14)

    # Rounding a Fraction takes halves to even
    significand = round(magnitude / Fraction(2) ** (exponent - 10))
    if significand == 2048:
        significand = 1024
        exponent += 1
    if exponent > 15:
        return sign | HALF_INF
    if significand < 1024:
        return sign | significand
    return sign | (exponent + 15) << 10 | (significand - 1024)


def half_to_fraction(bits):
    """Exact value of a finite FP16 number."""
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 31:
        raise ValueError(f"not finite: {bits:04x}")
    if exponent == 0:
        value = Fraction(mantissa, 1 << 24)
    else:
        value = Fraction(1024 + mantissa, 1 << 25) * Fraction(2) ** exponent
    return -value if bits & 0x8000 else value


def is_half_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x3FF) != 0


# Channel conversions

def unorm_to_half(code, width):
    return half_from_fraction(Fraction(code, (1 << width) - 1))


def snorm_to_half(code, width):
    if code >= 1 << (width - 1):
        code -= 1 << width
    if code == -(1 << (width - 1)):
        return HALF_NEG_ONE
    return half_from_fraction(Fraction(code, (1 << (width - 1)) - 1))


def float_to_half(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        if mantissa == 0:
            return sign << 15 | HALF_INF
        return sign << 15 | HALF_INF | HALF_QUIET | (mantissa >> 13) & 0x1FF
    if exponent == 0:
        value = Fraction(mantissa, 1 << 149)
    else:
        value = Fraction((1 << 23) + mantissa) * Fraction(2) ** (exponent - 150)
    return half_from_fraction(-value if sign else value, negative=bool(sign))


def float11_to_half(bits):
    return (bits & 0x7FF) << 4


def float10_to_half(bits):
    return (bits & 0x3FF) << 5


def shared_exponent_to_half(mantissa, exponent):
    return half_from_fraction(Fraction(mantissa) * Fraction(2) ** (exponent - 24))


# sRGB linearization

@functools.cache
def srgb_table():
    return tuple(srgb_coeffs.table())


def srgb_fixed(bits):
    """Y of the sRGB procedure, 28 fraction bits, for an FP16 input in [0, 1)."""
    if not 0 <= bits < HALF_ONE:
        raise ValueError(f"sRGB input out of range: {bits:04x}")
    exponent = bits >> 10
    mantissa = bits & 0x3FF
    x = mantissa if exponent == 0 else (1024 + mantissa) << (exponent - 1)

    if x <= srgb_coeffs.LINEAR_LIMIT:
        return (x * srgb_coeffs.LINEAR_SCALE) >> 16

    segment = (x >> 19) & 0x1F
    offset = (x >> 9) & 0x3FF
    a, b, c = srgb_table()[segment]
    return a + ((offset * (b + ((c * offset) >> 10))) >> 10)


def srgb_to_linear(bits):
    if bits == HALF_ONE:
        return HALF_ONE
    return half_from_fraction(Fraction(srgb_fixed(bits), 1 << 28))


def srgb_exact(bits, precision=50):
    """Exact sRGB transfer function of an FP16 input, as a Decimal."""
    getcontext().prec = precision
    value = half_to_fraction(bits)
    x = Decimal(value.numerator) / Decimal(value.denominator)
    if x <= Decimal("0.04045"):
        return x / Decimal("12.92")
    return ((x + Decimal("0.055")) / Decimal("1.055")) ** Decimal("2.4")


def half_ulp(value):
    """FP16 unit in the last place at a non-negative value."""
    exponent = -14
    while exponent < 15 and Decimal(2) ** (exponent + 1) <= value:
        exponent += 1
    return Decimal(2) ** (exponent - 10)


def srgb_error():
    """Largest error of the sRGB procedure over FP16 inputs in [0, 1], in ULPs of the exact result."""
    worst = Decimal(0)
    worst_input = 0
    for bits in range(HALF_ONE + 1):
        exact = srgb_exact(bits)
        got = half_to_fraction(srgb_to_linear(bits))
        error = abs(Decimal(got.numerator) / Decimal(got.denominator) - exact) / half_ulp(exact)
        if error > worst:
            worst = error
            worst_input = bits
    return float(worst), worst_input


# Texel conversion

def descriptor(fmt, swizzle=SWIZZLE_IDENTITY, srgb=0):
    return (srgb & 1) << 16 | (swizzle & 0xFFF) << 4 | (fmt & 0xF)


def swizzle_of(r, g, b, a):
    return r | g << 3 | b << 6 | a << 9


def unpack_channels(fmt, raw):
    """The four channels R, G, B and A of a raw texel, converted to FP16."""
    spec = FORMATS[fmt]
    raw &= (1 << spec.bits) - 1

    if spec.kind == "shared":
        exponent = (raw >> 27) & 0x1F
        values = [shared_exponent_to_half((raw >> lsb) & 0x1FF, exponent)
                  for lsb, _ in spec.channels[:3]]
        return values + [HALF_ONE]

    channels = []
    for index, place in enumerate(spec.channels):
        if place is None:
            channels.append(MISSING[index])
            continue
        lsb, width = place
        code = (raw >> lsb) & ((1 << width) - 1)
        if spec.kind == "unorm":
            channels.append(unorm_to_half(code, width))
        elif spec.kind == "snorm":
            channels.append(snorm_to_half(code, width))
        elif spec.kind == "half":
            channels.append(code)
        elif spec.kind == "float":
            channels.append(float_to_half(code))
        elif width == 11:
            channels.append(float11_to_half(code))
        else:
            channels.append(float10_to_half(code))
    return channels


def convert_texel(desc, raw):
    """64-bit output texel {A, B, G, R} of a raw texel under a 17-bit descriptor."""
    fmt = desc & 0xF
    swizzle = (desc >> 4) & 0xFFF
    srgb = (desc >> 16) & 1
    if FORMATS[fmt].kind == "reserved":
        return 0

    channels = unpack_channels(fmt, raw)
    if srgb and fmt in SRGB_FORMATS:
        channels[:3] = [srgb_to_linear(value) for value in channels[:3]]

    constants = {SWZ_ZERO: HALF_ZERO, SWZ_ONE: HALF_ONE, 6: HALF_ZERO, 7: HALF_ZERO}
    result = 0
    for position in range(4):
        select = (swizzle >> (3 * position)) & 7
        value = channels[select] if select < 4 else constants[select]
        result |= value << (16 * position)
    return result


# Staged lines and texel extraction

def texel_bytes(fmt):
    return FORMATS[fmt].bits // 8


def texel_location(fmt, offset):
    """SRAM and starting byte in its word of a texel at a byte offset."""
    aligned = offset & ~(texel_bytes(fmt) - 1) & 0x3F
    return aligned >> 3, aligned & 7


def extract_texel(line, fmt, offset):
    """Raw texel of a 512-bit staged line, right-aligned at bit 0."""
    sram, start = texel_location(fmt, offset)
    word = (line >> (64 * sram)) & ((1 << 64) - 1)
    return (word >> (8 * start)) & ((1 << FORMATS[fmt].bits) - 1)


def line_from_bytes(data):
    return int.from_bytes(bytes(data), "little")


# Requests and passes

@dataclass(frozen=True)
class TexelField:
    line: int
    offset: int
    desc_index: int

    @property
    def sram(self):
        return (self.offset >> 3) & 7

    def pack(self):
        return self.line & 0x7F | (self.offset & 0x3F) << 7 | (self.desc_index & 0x1F) << 13


def pack_request(fields):
    data = 0
    for index, texel in enumerate(fields):
        data |= texel.pack() << (18 * index)
    return data


def unpack_request(data):
    fields = []
    for index in range(TEXELS):
        bits = (data >> (18 * index)) & 0x3FFFF
        fields.append(TexelField(bits & 0x7F, (bits >> 7) & 0x3F, (bits >> 13) & 0x1F))
    return fields


def pack_config(index, desc):
    return (index & 0x1F) | (desc & 0x1FFFF) << 5


def lane_of(texel, lanes_per_tile=2):
    return (texel // 2) * lanes_per_tile + (texel % 2) % lanes_per_tile


def form_passes(fields, lanes_per_tile=2):
    """Greedy passes in texel index order. Each item of fields has .line and .sram."""
    if lanes_per_tile not in (1, 2):
        raise ValueError("LANES_PER_TILE is 1 or 2")
    unserved = list(range(len(fields)))
    passes = []
    while unserved:
        lanes = set()
        lines = {}
        chosen = []
        for texel in unserved:
            lane = lane_of(texel, lanes_per_tile)
            sram = fields[texel].sram
            if lane in lanes:
                continue
            if lines.get(sram, fields[texel].line) != fields[texel].line:
                continue
            chosen.append(texel)
            lanes.add(lane)
            lines[sram] = fields[texel].line
        passes.append(chosen)
        unserved = [texel for texel in unserved if texel not in chosen]
    return passes


def pass_count(fields, lanes_per_tile=2):
    return len(form_passes(fields, lanes_per_tile))


# Transaction-level model at the ports

@dataclass
class Cycle:
    """Port inputs sampled at one edge. The ready fields, when given, are the block's own outputs
    as observed, and decide acceptance in place of the model's prediction."""
    rst_n: int = 1
    fill_valid: int = 0
    fill_line: int = 0
    fill_data: int = 0
    req_valid: int = 0
    req_config: int = 0
    req_data: int = 0
    tex_ready: int = 1
    req_ready: int | None = None
    fill_ready: int | None = None


@dataclass
class Beat:
    request: int
    accepted: int
    fields: list
    passes: int
    data: int = 0
    defined: int = 0
    first_pass: int | None = None
    last_pass: int | None = None
    taken: int | None = None
    discarded: bool = False


@dataclass
class Packet:
    accepted: int
    config: bool
    data: int
    slots: int
    issued: int = 0
    beat: Beat | None = None
    lines: dict | None = None


@dataclass
class Prediction:
    beats: list
    req_ready: list
    fill_ready: list
    tex_valid: list
    backpressure: bool


def _assemble(beat, table, lines):
    beat.data = 0
    beat.defined = 0
    for index, texel in enumerate(beat.fields):
        line = lines.get(texel.line)
        if line is None:
            continue
        desc = table[texel.desc_index]
        raw = extract_texel(line, desc & 0xF, texel.offset)
        beat.data |= convert_texel(desc, raw) << (64 * index)
        beat.defined |= 1 << index


class Block:
    """Edge-by-edge model of the block at its ports.

    Beat timing is exact while tex_ready stays high. With tex_ready low the
    order and content of the beats still hold, and the edges follow the model's
    reading of the hold rule.
    """

    def __init__(self, lanes_per_tile=2):
        self.lanes_per_tile = lanes_per_tile
        self.edge = 0
        self.beats = []
        self.fills = []
        self.history = ([], [], [])
        self.backpressure = False
        self.in_reset = None
        self.low_edges = 0
        self.release = None
        self._clear()

    def _clear(self):
        self.req_ready = 0
        self.fill_ready = 0
        self.queue = deque()
        self.pipeline = []
        self.output = deque()
        self.table = [0] * DESCRIPTORS
        self.lines = {}

    @property
    def tex_valid(self):
        return int(bool(self.output))

    @property
    def tex_data(self):
        return self.output[0].data if self.output else None

    def step(self, cycle):
        edge = self.edge
        self.edge += 1
        for record, value in zip(self.history, (self.req_ready, self.fill_ready, self.tex_valid)):
            record.append(value)
        if edge == 0 and cycle.rst_n:
            raise ModelError("the first edge must sample rst_n low")

        # Reset
        if not cycle.rst_n:
            if not self.in_reset:
                for beat in self.beats:
                    if beat.taken is None:
                        beat.discarded = True
                self._clear()
                self.low_edges = 0
            self.in_reset = True
            self.low_edges += 1
            return
        if self.in_reset:
            if self.low_edges < 2:
                raise ModelError(f"rst_n low for {self.low_edges} cycle before edge {edge}, two needed")
            self.in_reset = False
            self.release = edge
            return

        # Beat taken
        hold = len(self.output) == OUT_BUFFER_DEPTH
        if not cycle.tex_ready:
            self.backpressure = True
        if self.output and cycle.tex_ready:
            self.output.popleft().taken = edge

        # Pipeline advance and issue
        if not hold:
            self._advance(edge)

        # Transfers
        fill_ready = self.fill_ready if cycle.fill_ready is None else cycle.fill_ready
        if fill_ready and cycle.fill_valid:
            line = cycle.fill_line & 0x7F
            self.lines[line] = cycle.fill_data & ((1 << 512) - 1)
            self.fills.append((edge, line))
        req_ready = self.req_ready if cycle.req_ready is None else cycle.req_ready
        if req_ready and cycle.req_valid:
            self._accept(edge, cycle)

        # Ready registers
        if edge > self.release:
            self.req_ready = int(len(self.queue) <= 1)
            self.fill_ready = 1

    def _advance(self, edge):
        remaining = []
        for beat, position in self.pipeline:
            if position == PIPELINE_DEPTH:
                self.output.append(beat)
            else:
                remaining.append((beat, position + 1))
        self.pipeline = remaining

        if not self.queue or self.queue[0].accepted >= edge:
            return
        head = self.queue[0]
        if head.config:
            self.table[head.data & 0x1F] = (head.data >> 5) & 0x1FFFF
            self.queue.popleft()
            return
        if head.issued == 0:
            head.beat.first_pass = edge
            _assemble(head.beat, self.table, head.lines)
        head.issued += 1
        if head.issued == head.slots:
            head.beat.last_pass = edge
            self.pipeline.append((head.beat, 1))
            self.queue.popleft()

    def _accept(self, edge, cycle):
        data = cycle.req_data & ((1 << 288) - 1)
        if cycle.req_config:
            self.queue.append(Packet(edge, True, data, 1))
            return
        fields = unpack_request(data)
        beat = Beat(len(self.beats), edge, fields, pass_count(fields, self.lanes_per_tile))
        self.beats.append(beat)
        self.queue.append(Packet(edge, False, data, beat.passes, beat=beat, lines=dict(self.lines)))

    def finish(self):
        """Apply the refill rule and return the prediction."""
        for beat in self.beats:
            end = beat.taken if beat.taken is not None else self.edge
            refilled = {line for edge, line in self.fills if beat.accepted < edge < end}
            for index, texel in enumerate(beat.fields):
                if texel.line in refilled:
                    beat.defined &= ~(1 << index)
                    beat.data &= ~(((1 << 64) - 1) << (64 * index))
        return Prediction(self.beats, *self.history, self.backpressure)


def simulate(cycles, lanes_per_tile=2):
    """Predict every request's beat from a list of port inputs, one Cycle for each edge."""
    block = Block(lanes_per_tile)
    for cycle in cycles:
        block.step(cycle)
    return block.finish()


def reset_cycles(count=2):
    return [Cycle(rst_n=0) for _ in range(count)]


# Replay of a testbench log

LOG_FIELDS = ("rst_n", "fill_valid", "fill_line", "fill_data", "req_valid", "req_config",
              "req_data", "tex_ready", "req_ready", "fill_ready", "tex_valid", "tex_data")


def read_log_lines(lines, name="log"):
    """One record a line of the LOG_FIELDS in hex, as sampled at one edge."""
    records = []
    for number, text in enumerate(lines, 1):
        text = text.split("//")[0].strip()
        if not text:
            continue
        try:
            values = [int(word, 16) for word in text.split()]
        except ValueError as error:
            raise ModelError(f"{name}:{number}: {error}") from None
        if len(values) != len(LOG_FIELDS):
            raise ModelError(f"{name}:{number}: {len(values)} fields, {len(LOG_FIELDS)} expected")
        records.append(dict(zip(LOG_FIELDS, values)))
    if not records:
        raise ModelError(f"{name}: no records")
    return records


def read_log(path):
    return read_log_lines(Path(path).read_text().splitlines(), str(path))


def replay(records, lanes_per_tile=2, limit=20):
    """Check a log of the block's ports against the model. Returns a list of mismatches.

    Acceptance follows the ready outputs in the log, so that order and content
    are checked under backpressure too. Output timing and ready timing are
    checked only when tex_ready never fell.
    """
    inputs = [Cycle(**{name: record[name] for name in LOG_FIELDS[:10]}) for record in records]
    prediction = simulate(inputs, lanes_per_tile)
    smooth = not prediction.backpressure
    errors = []

    in_reset = True
    observed = []
    for edge, record in enumerate(records):
        if not record["rst_n"]:
            in_reset = True
            continue
        if in_reset:
            in_reset = False
            continue
        if smooth:
            for name, values in (("req_ready", prediction.req_ready), ("tex_valid", prediction.tex_valid)):
                if record[name] != values[edge]:
                    errors.append(f"edge {edge}: {name} {record[name]}, model {values[edge]}")
        if record["fill_ready"] != prediction.fill_ready[edge]:
            errors.append(f"edge {edge}: fill_ready {record['fill_ready']}")
        if record["tex_valid"] and record["tex_ready"]:
            observed.append((edge, record["tex_data"]))

    expected = [beat for beat in prediction.beats if not beat.discarded]
    if len(observed) != len(expected):
        errors.append(f"{len(observed)} beats taken, model {len(expected)}")
    for (edge, data), beat in zip(observed, expected):
        mask = sum(((1 << 64) - 1) << (64 * index) for index in range(TEXELS) if beat.defined >> index & 1)
        if (data ^ beat.data) & mask:
            bad = [index for index in range(TEXELS) if ((data ^ beat.data) & mask) >> (64 * index) & (2**64 - 1)]
            errors.append(f"edge {edge}: request {beat.request} (accepted at {beat.accepted}) texels {bad}")
        if smooth and edge != beat.taken:
            errors.append(f"edge {edge}: request {beat.request} taken, model {beat.taken}")
    return errors[:limit] if limit else errors


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--srgb-error", action="store_true",
                        help="print the largest error of the sRGB procedure in ULPs")
    parser.add_argument("--convert", nargs=2, metavar=("DESC", "RAW"),
                        help="convert one raw texel (hex) under a descriptor (hex)")
    parser.add_argument("--replay", metavar="LOG", help="check a testbench log of the ports")
    parser.add_argument("--lanes-per-tile", type=int, default=2, choices=(1, 2))
    args = parser.parse_args(argv)

    if args.srgb_error:
        error, worst = srgb_error()
        print(f"sRGB error {error:.4f} ULP, worst at input {worst:04x}")
    if args.convert:
        desc, raw = (int(value, 16) for value in args.convert)
        print(f"{convert_texel(desc, raw):016x}")
    if args.replay:
        try:
            errors = replay(read_log(args.replay), args.lanes_per_tile)
        except (OSError, ModelError) as error:
            print(f"replay FAILED: {error}")
            return 1
        for error in errors:
            print(error)
        print(f"replay {'FAILED' if errors else 'passed'}: {args.replay}")
        return 1 if errors else 0
    if not (args.srgb_error or args.convert):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
