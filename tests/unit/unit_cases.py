#!/usr/bin/env python3
"""Write the lane harness's sweep of channel codes, expected results from the reference model.

Usage: unit_cases.py OUTPUT. Each line is {descriptor[16:0], raw[63:0], expected[63:0]},
the layout of tests/cases/formats.hex.
"""
import functools
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import tfu_model as model  # noqa: E402

# The sweep repeats channel codes many times, so remember each conversion
for name in ("unorm_to_half", "snorm_to_half", "float_to_half", "shared_exponent_to_half", "srgb_to_linear"):
    setattr(model, name, functools.cache(getattr(model, name)))

IDENTITY = model.SWIZZLE_IDENTITY


def fields(*parts):
    """Pack (value, width) pairs from bit 0 up."""
    raw = 0
    position = 0
    for value, width in parts:
        raw |= (value & ((1 << width) - 1)) << position
        position += width
    return raw


def single_codes(rng):
    mantissas = [0, 1, 0x1000, 0xFFF, 0x1001, 0x2000, 0x3000, 0x1FFF, 0x2FFF, 0x400000, 0x200000,
                 0x7FFFFF, 0x7FE000, 0x7FF000, 0x7FEFFF, 0x7FF001]
    mantissas += [rng.getrandbits(23) for _ in range(16)]
    for exponent in range(256):
        for mantissa in mantissas:
            yield rng.getrandbits(1) << 31 | exponent << 23 | mantissa


def sweep(rng):
    for code in range(256):
        yield model.FMT_R8_UNORM, code, code & 1
        yield model.FMT_RG8_UNORM, fields((code, 8), (255 - code, 8)), code >> 7
        yield model.FMT_RGBA8_UNORM, fields((code, 8), (code ^ 0x5A, 8), (255 - code, 8), (code * 37, 8)), code & 1
        yield model.FMT_RGBA8_SNORM, fields((code, 8), (code ^ 0x80, 8), (255 - code, 8), (code * 37, 8)), 0
    for code in range(1 << 16):
        yield model.FMT_B5G6R5_UNORM, code, rng.getrandbits(1)
        yield model.FMT_RGB5A1_UNORM, code, rng.getrandbits(1)
        yield model.FMT_RG16_UNORM, fields((code, 16), (code ^ 0xA5A5, 16)), 0
        yield model.FMT_RG16_UNORM, fields((code ^ 0x5A5A, 16), (code, 16)), 1
        yield model.FMT_RGBA16_SNORM, fields((code, 16), (code ^ 0x8000, 16), (~code, 16), (code + 1, 16)), 0
        yield model.FMT_RGBA16_FLOAT, fields((code, 16), (~code, 16), (code ^ 0x7C00, 16), (code * 5, 16)), 0
    for code in range(1 << 10):
        for srgb in (0, 1):
            yield model.FMT_RGB10A2_UNORM, fields((code, 10), (code * 7, 10), (1023 - code, 10), (code, 2)), srgb
    for code in range(1 << 11):
        yield model.FMT_RG11B10_FLOAT, fields((code, 11), (code * 3, 11), (code, 10)), 0
    for exponent in range(32):
        for mantissa in range(512):
            yield model.FMT_RGB9E5_FLOAT, fields((mantissa, 9), (511 - mantissa, 9), (mantissa ^ 0x1AA, 9), (exponent, 5)), 0
    for code in single_codes(rng):
        yield model.FMT_R32_FLOAT, code, 0
        yield model.FMT_RG32_FLOAT, fields((code, 32), (rng.getrandbits(32), 32)), 0
        yield model.FMT_RG32_FLOAT, fields((rng.getrandbits(32), 32), (code, 32)), 0
    for fmt in (14, 15):
        for _ in range(64):
            yield fmt, rng.getrandbits(8), rng.getrandbits(1)


def main():
    rng = random.Random(20261220)
    lines = []
    for count, (fmt, raw, srgb) in enumerate(sweep(rng)):
        swizzle = IDENTITY if count % 5 else rng.getrandbits(12)
        desc = model.descriptor(fmt, swizzle, srgb)
        raw &= (1 << model.FORMATS[fmt].bits) - 1
        expected = model.convert_texel(desc, raw)
        lines.append(f"{desc:05x}_{raw:016x}_{expected:016x}")
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cases in {sys.argv[1]}")


if __name__ == "__main__":
    main()
