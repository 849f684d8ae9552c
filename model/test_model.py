#!/usr/bin/env python3
"""Self-checks of the reference model."""
import bisect
import functools
import random
import re
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import srgb_coeffs  # noqa: E402
import tfu_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTS = []
SRGB_BOUND = 0.723


def test(function):
    TESTS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Independent references

def numpy_half(value):
    return int(np.array([value], dtype=np.float64).astype(np.float16).view(np.uint16)[0])


@np.errstate(over="ignore")
def widen(bits):
    return int(np.array([bits], dtype=np.uint16).view(np.float16).astype(np.float32).view(np.uint32)[0])


@functools.cache
def half_values():
    """Exact values of the FP16 numbers 0.0 to 1.0, indexed by their bits."""
    return [model.half_to_fraction(bits) for bits in range(model.HALF_ONE + 1)]


def nearest_half(target):
    values = half_values()
    position = bisect.bisect_left(values, target)
    candidates = range(max(position - 1, 0), min(position + 1, len(values)))
    return min(candidates, key=lambda bits: abs(values[bits] - target))


def check_unorm8(convert):
    """Codes whose conversion differs from the nearest FP16 to n / 255."""
    return [code for code in range(256) if convert(code) != nearest_half(Fraction(code, 255))]


def texel(fmt, raw, swizzle=model.SWIZZLE_IDENTITY, srgb=0):
    return model.convert_texel(model.descriptor(fmt, swizzle, srgb), raw)


def channel(value, index):
    return (value >> (16 * index)) & 0xFFFF


# Worked examples

@test
def rg16_code_one_is_nearest_subnormal():
    # 1/65535 lies just above 2^-16, so the nearest FP16 is subnormal 256 * 2^-24.
    result = channel(texel(model.FMT_RG16_UNORM, 1), 0)
    expect(result == 0x0100, f"RG16 code 1 gave {result:04x}")
    expect(result == nearest_half(Fraction(1, 65535)), "not the nearest FP16")


@test
def snorm_lowest_is_minus_one():
    expect(channel(texel(model.FMT_RGBA8_SNORM, 0x80), 0) == 0xBC00, "RGBA8 SNORM 0x80")
    expect(channel(texel(model.FMT_RGBA16_SNORM, 0x8000), 0) == 0xBC00, "RGBA16 SNORM 0x8000")
    expect(channel(texel(model.FMT_RGBA8_SNORM, 0x81), 0) == 0xBC00, "RGBA8 SNORM -max")
    expect(channel(texel(model.FMT_RGBA8_SNORM, 0x00), 0) == 0x0000, "SNORM zero is +0")


@test
def unorm_max_is_one():
    for fmt, spec in model.FORMATS.items():
        if spec.kind != "unorm":
            continue
        result = texel(fmt, (1 << spec.bits) - 1)
        for index, place in enumerate(spec.channels):
            expected = model.HALF_ONE if place is not None or index == 3 else model.HALF_ZERO
            expect(channel(result, index) == expected, f"{spec.name} channel {index}")


@test
def missing_channels_and_reserved_formats():
    expect(texel(model.FMT_R8_UNORM, 0xFF) == 0x3C00_0000_0000_3C00, "R8 missing channels")
    expect(texel(model.FMT_RG32_FLOAT, 0) == 0x3C00_0000_0000_0000, "RG32 missing channels")
    for fmt in (14, 15):
        for swizzle in (model.SWIZZLE_IDENTITY, model.swizzle_of(5, 5, 5, 5)):
            expect(texel(fmt, 0xFF, swizzle, 1) == 0, f"reserved format {fmt}")


@test
def swizzle_selects():
    raw = 0x4400_4200_4000_3C00
    result = texel(model.FMT_RGBA16_FLOAT, raw, model.swizzle_of(3, 4, 5, 6))
    expect(result == 0x0000_3C00_0000_4400, f"selects 3 4 5 6 gave {result:016x}")
    result = texel(model.FMT_RGBA16_FLOAT, raw, model.swizzle_of(7, 2, 1, 0))
    expect(result == 0x3C00_4000_4200_0000, f"selects 7 2 1 0 gave {result:016x}")
    expect(model.convert_texel(0, 0x80) == 0x3804_3804_3804_3804, "reset descriptor")


@test
def float_narrowing_edges():
    cases = {
        0x477FF000: 0x7C00, 0xC77FF000: 0xFC00, gen_cases.f32(65519.99): 0x7BFF,
        0x7F800000: 0x7C00, 0x7FA00000: 0x7F00, 0xFF800001: 0xFE00, 0x7FC12345: 0x7E09,
        0x33000000: 0x0000, 0xB3000000: 0x8000, gen_cases.f32(3 * 2**-25): 0x0002,
        gen_cases.f32(2**-14 - 2**-25): 0x0400, 0x80000001: 0x8000,
    }
    for bits, expected in cases.items():
        result = model.float_to_half(bits)
        expect(result == expected, f"{bits:08x} gave {result:04x}, expected {expected:04x}")


@test
def float_narrowing_matches_numpy():
    rng = np.random.default_rng(7)
    raws = rng.integers(0, 1 << 32, 50000, dtype=np.uint64).astype(np.uint32)
    with np.errstate(over="ignore"):
        halves = raws.view(np.float32).astype(np.float16).view(np.uint16)
    for raw, half in zip(raws.tolist(), halves.tolist()):
        result = model.float_to_half(raw)
        if model.is_half_nan(result):
            expect(model.is_half_nan(half), f"{raw:08x} NaN class")
            continue
        expect(result == half, f"{raw:08x} gave {result:04x}, numpy {half:04x}")


@test
def small_floats_and_shared_exponent():
    expect(texel(model.FMT_RG11B10_FLOAT, 0x7C0 | 0x7C1 << 11 | 0x3E0 << 22) == 0x3C00_7C00_7C10_7C00,
           "RG11B10 inf and NaN")
    for exponent in range(32):
        for mantissa in range(512):
            result = model.shared_exponent_to_half(mantissa, exponent)
            expected = numpy_half(mantissa * 2.0 ** (exponent - 24))
            expect(result == expected, f"RGB9E5 {mantissa} at {exponent}")


@test
def srgb_end_points_and_threshold():
    expect(model.srgb_to_linear(0x3C00) == 0x3C00, "1.0")
    expect(model.srgb_to_linear(0x0000) == 0x0000, "0.0")
    limit = srgb_coeffs.LINEAR_LIMIT
    below = max(bits for bits in range(0x3C00) if model.half_to_fraction(bits) * 2**24 <= limit)
    for bits in (below, below + 1):
        exact = float(model.srgb_exact(bits))
        got = float(model.half_to_fraction(model.srgb_to_linear(bits)))
        expect(abs(got - exact) <= exact * 2**-10, f"threshold input {bits:04x}")


@test
def srgb_monotonic():
    results = [model.srgb_to_linear(bits) for bits in range(model.HALF_ONE + 1)]
    for bits in range(1, len(results)):
        expect(results[bits] >= results[bits - 1], f"decreases at {bits:04x}")


# Conversions against independent references

@test
def half_passthrough_round_trip():
    for bits in range(1 << 16):
        for index in range(4):
            result = channel(texel(model.FMT_RGBA16_FLOAT, bits << (16 * index)), index)
            expect(result == bits, f"{bits:04x} in channel {index} gave {result:04x}")


@test
def float_round_trip_quiets_nans():
    for bits in range(1 << 16):
        result = model.float_to_half(widen(bits))
        expected = bits | model.HALF_QUIET if model.is_half_nan(bits) else bits
        expect(result == expected, f"{bits:04x} gave {result:04x}")


@test
def unorm8_is_nearest():
    failures = check_unorm8(lambda code: model.unorm_to_half(code, 8))
    expect(not failures, f"codes {failures[:8]}")


@test
def unorm_and_snorm_match_numpy():
    for width in (1, 2, 5, 6, 8, 10, 16):
        for code in range(1 << width):
            expected = numpy_half(code / ((1 << width) - 1))
            expect(model.unorm_to_half(code, width) == expected, f"UNORM{width} {code}")
    for width in (8, 16):
        for code in range(1 << width):
            signed = code - (1 << width) if code >> (width - 1) else code
            expected = numpy_half(max(signed / ((1 << (width - 1)) - 1), -1.0))
            expect(model.snorm_to_half(code, width) == expected, f"SNORM{width} {code}")


@test
def srgb_error_within_bound():
    error, worst = model.srgb_error()
    expect(round(error, 3) <= SRGB_BOUND, f"{error:.4f} ULP at {worst:04x}")


@test
def srgb_table_matches_document():
    text = (ROOT / "doc" / "srgb_segments.rst").read_text()
    rows = re.findall(r"\* - (\d+)\n\s+- \S+ to \S+\n\s+- (\d+)\n\s+- (\d+)\n\s+- (\d+)", text)
    expect(len(rows) == 31, f"{len(rows)} segments in the document")
    table = model.srgb_table()
    for segment, a, b, c in rows:
        expect(table[int(segment)] == (int(a), int(b), int(c)), f"segment {segment}")


@test
def check_catches_a_wrong_conversion():
    def corrupted(code):
        result = model.unorm_to_half(code, 8)
        return result ^ 1 if code == 77 else result

    expect(check_unorm8(corrupted) == [77], "the UNORM8 check missed a flipped bit at code 77")


@test
def cases_are_current():
    expect(gen_cases.main(["--check"]) == 0, "tests/cases differ from model/gen_cases.py")


# Texel extraction

@test
def extraction_ignores_low_offset_bits():
    line = model.line_from_bytes(range(64))
    expect(model.extract_texel(line, model.FMT_RGBA16_FLOAT, 13) == 0x0F0E0D0C0B0A0908, "64-bit at 13")
    expect(model.extract_texel(line, model.FMT_RGBA8_UNORM, 0x2B) == 0x2B2A2928, "32-bit at 43")
    expect(model.extract_texel(line, model.FMT_RG8_UNORM, 0x3F) == 0x3F3E, "16-bit at 63")
    expect(model.extract_texel(line, model.FMT_R8_UNORM, 0x21) == 0x21, "8-bit at 33")
    expect(model.texel_location(model.FMT_RG32_FLOAT, 0x2F) == (5, 0), "SRAM of offset 47")


# Passes

def fields(places):
    return [model.TexelField(line, offset, 0) for line, offset in places]


@test
def pass_counts():
    spread = fields([(3, 4 * index) for index in range(16)])
    expect(model.pass_count(spread) == 1, "one line over eight SRAMs")
    own_lines = fields([(10 + index // 2, 8 * (index // 2)) for index in range(16)])
    expect(model.pass_count(own_lines) == 1, "each SRAM its own line")
    one_sram = fields([(index, 16) for index in range(16)])
    expect(model.form_passes(one_sram) == [[index] for index in range(16)], "one SRAM, 16 lines")
    quad64 = fields([(index // 8, 8 * (index % 8)) for index in range(16)])
    expect(model.pass_count(quad64) == 2, "64-bit quad")


@test
def pass_counts_one_lane_a_tile():
    spread = fields([(3, 4 * index) for index in range(16)])
    expect(model.form_passes(spread, 1) == [list(range(0, 16, 2)), list(range(1, 16, 2))], "lane rule")
    same_word = fields([(3, 0)] * 16)
    expect(model.pass_count(same_word, 1) == 2, "one word, one lane a tile")
    expect(model.pass_count(same_word, 2) == 1, "one word, two lanes a tile")


@test
def pass_rule_properties():
    rng = random.Random(5)
    for _ in range(3000):
        request = fields([(rng.randrange(4), rng.randrange(64)) for _ in range(16)])
        for lanes_per_tile in (1, 2):
            passes = model.form_passes(request, lanes_per_tile)
            served = sorted(texel for chosen in passes for texel in chosen)
            expect(served == list(range(16)), "every texel served once")
            for chosen in passes:
                lanes = [model.lane_of(texel, lanes_per_tile) for texel in chosen]
                expect(len(lanes) == len(set(lanes)), "one texel a lane")
                for sram in range(8):
                    lines = {request[texel].line for texel in chosen if request[texel].sram == sram}
                    expect(len(lines) <= 1, "one line an SRAM")
        distinct = max(len({texel.line for texel in request if texel.sram == sram}) for sram in range(8))
        expect(model.pass_count(request) == distinct, "passes equal the most lines in one SRAM")


# Transactions

def fill(line, data):
    return model.Cycle(fill_valid=1, fill_line=line, fill_data=data)


def request(places, desc_index=0):
    data = model.pack_request([model.TexelField(line, offset, desc_index) for line, offset in places])
    return model.Cycle(req_valid=1, req_data=data)


def config(index, desc):
    return model.Cycle(req_valid=1, req_config=1, req_data=model.pack_config(index, desc))


def run(body, tail=40, **options):
    cycles = model.reset_cycles(2) + [model.Cycle(), model.Cycle()] + body + [model.Cycle()] * tail
    return model.simulate(cycles, **options)


ONE_PASS = [(1, 4 * index) for index in range(16)]
TWO_PASS = [(1 + index // 8, 8 * (index % 8)) for index in range(16)]
FOUR_PASS = [(1 + index % 4, 0) for index in range(16)]


def staged(count=8):
    rng = random.Random(count)
    return [fill(line, rng.getrandbits(512)) for line in range(1, count + 1)]


@test
def reset_release_timing():
    prediction = run([])
    release = 2
    expect(prediction.req_ready[release + 1] == 0, "ready before H + 1")
    expect(prediction.req_ready[release + 2] == 1, "ready after H + 1")
    expect(prediction.fill_ready[release + 2] == 1, "fill ready after H + 1")
    try:
        model.simulate([model.Cycle(rst_n=0), model.Cycle()])
    except model.ModelError:
        return
    raise AssertionError("a one-cycle reset was accepted")


@test
def lone_request_latency():
    for places, passes in ((ONE_PASS, 1), (TWO_PASS, 2), (FOUR_PASS, 4)):
        prediction = run(staged() + [request(places)])
        beat = prediction.beats[0]
        expect(beat.passes == passes, f"{beat.passes} passes")
        expect(beat.taken - beat.accepted == 10 + passes, f"latency {beat.taken - beat.accepted}")


def stream(places, count):
    body = staged() + [request(places) for _ in range(3 * count)]
    prediction = run(body)
    return prediction, prediction.beats[1:count + 1]


@test
def steady_stream_latency():
    prediction, beats = stream(ONE_PASS, 12)
    expect(all(beat.taken - beat.accepted == 11 for beat in beats), "one-pass latency")
    expect([b.accepted for b in beats] == list(range(beats[0].accepted, beats[0].accepted + 12)),
           "one-pass requests accepted at every edge")
    prediction, beats = stream(TWO_PASS, 12)
    expect(all(beat.taken - beat.accepted == 13 for beat in beats), "two-pass latency")


@test
def request_behind_four_passes():
    prediction = run(staged() + [request(FOUR_PASS), request(ONE_PASS)])
    first, second = prediction.beats
    expect(second.first_pass == first.last_pass + 1, "waits for the last pass ahead")
    expect(second.taken - second.accepted == 14, f"latency {second.taken - second.accepted}")


@test
def configuration_order():
    unorm = model.descriptor(model.FMT_RGBA8_UNORM)
    snorm = model.descriptor(model.FMT_RGBA8_SNORM)
    body = staged() + [config(3, unorm), model.Cycle(), model.Cycle()]
    body += [request(ONE_PASS, 3), config(3, snorm), request(ONE_PASS, 3)]
    prediction = run(body)
    before, after = prediction.beats
    expect(before.data != after.data, "new descriptor not used")
    line = body[0].fill_data
    raw = model.extract_texel(line, model.FMT_RGBA8_UNORM, 4)
    expect((before.data >> 64) & (2**64 - 1) == model.convert_texel(unorm, raw), "old descriptor")
    expect((after.data >> 64) & (2**64 - 1) == model.convert_texel(snorm, raw), "queued behind")


@test
def fills_meeting_requests():
    body = staged() + [model.Cycle(fill_valid=1, fill_line=1, fill_data=2**512 - 1,
                                   req_valid=1, req_data=request(ONE_PASS).req_data)]
    prediction = run(body)
    expect(prediction.beats[0].data == 0x3C00_3C00_3C00_3C00 * sum(1 << 64 * i for i in range(16)),
           "same-edge fill not seen")
    body = staged() + [request(ONE_PASS), model.Cycle(), fill(1, 0)]
    beat = run(body).beats[0]
    expect(beat.defined == 0, f"refill after acceptance left {beat.defined:04x} defined")


def drive(packets, tex_ready):
    """Offer each packet until it is accepted, with tex_ready drawn for every cycle."""
    block = model.Block()
    for cycle in model.reset_cycles(2) + [model.Cycle()] * 2:
        block.step(cycle)
    pending = list(packets)
    while pending or block.output or block.pipeline or block.queue:
        cycle = pending[0] if pending else model.Cycle()
        ready = block.req_ready if cycle.req_valid else 1
        block.step(model.Cycle(**{**vars(cycle), "tex_ready": tex_ready()}))
        if pending and (ready or not cycle.req_valid):
            pending.pop(0)
        expect(block.edge < 5000, "the run does not drain")
    return block.finish()


@test
def backpressure_keeps_order_and_content():
    rng = random.Random(11)
    packets = staged()
    for _ in range(40):
        places = rng.choice((ONE_PASS, TWO_PASS, FOUR_PASS))
        packets.append(request(places, rng.randrange(2)))
        if rng.random() < 0.2:
            packets.append(config(rng.randrange(2), rng.getrandbits(17)))
    smooth = drive(packets, lambda: 1)
    stalled = drive(packets, lambda: rng.random() < 0.5)
    expect(not smooth.backpressure and stalled.backpressure, "backpressure flag")
    expect(len(smooth.beats) == len(stalled.beats) == 40, "beat count")
    taken = [beat.taken for beat in stalled.beats]
    expect(None not in taken and taken == sorted(taken), "beats out of order or left over")
    for smooth_beat, beat in zip(smooth.beats, stalled.beats):
        expect(smooth_beat.data == beat.data, f"request {beat.request} content")
        expect(beat.defined == 0xFFFF, f"request {beat.request} undefined texels")


@test
def reset_discards_work_in_flight():
    body = staged() + [request(ONE_PASS), request(ONE_PASS)] + [model.Cycle()] * 4
    body += model.reset_cycles(2) + [model.Cycle()] * 2 + [request(ONE_PASS)]
    prediction = run(body)
    expect([beat.discarded for beat in prediction.beats] == [True, True, False], "discarded")
    expect(prediction.beats[2].defined == 0, "staged lines survive reset")


def port_log(packets, tex_ready):
    """Log lines of a run of the model itself, as a testbench would write them."""
    block = model.Block()
    lines = []
    pending = model.reset_cycles(2) + [model.Cycle()] * 2 + list(packets)
    while pending or block.output or block.pipeline or block.queue:
        cycle = pending[0] if pending else model.Cycle()
        cycle = model.Cycle(**{**vars(cycle), "tex_ready": tex_ready()})
        ready = block.req_ready if cycle.req_valid else 1
        values = {**vars(cycle), "req_ready": block.req_ready, "fill_ready": block.fill_ready,
                  "tex_valid": block.tex_valid, "tex_data": block.tex_data or 0}
        lines.append(" ".join(f"{int(values[name]):x}" for name in model.LOG_FIELDS))
        block.step(cycle)
        if pending and (ready or not cycle.req_valid or not cycle.rst_n):
            pending.pop(0)
    return lines


@test
def replay_agrees_with_the_model_and_catches_a_wrong_texel():
    rng = random.Random(3)
    packets = staged() + [config(1, model.descriptor(model.FMT_RG32_FLOAT))]
    packets += [request(rng.choice((ONE_PASS, TWO_PASS)), rng.randrange(2)) for _ in range(12)]
    for tex_ready in (lambda: 1, lambda: rng.random() < 0.6):
        lines = port_log(packets, tex_ready)
        errors = model.replay(model.read_log_lines(lines))
        expect(not errors, f"clean log: {errors[:2]}")

        taken = [index for index, line in enumerate(lines) if line.split()[7] == "1" == line.split()[10]]
        words = lines[taken[3]].split()
        words[-1] = f"{int(words[-1], 16) ^ 1 << 200:x}"
        lines[taken[3]] = " ".join(words)
        errors = model.replay(model.read_log_lines(lines))
        expect(len(errors) == 1 and "texels [3]" in errors[0], f"corrupted log: {errors}")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception as error:  # a crash counts as a failure
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
            continue
        passed += 1
        print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
