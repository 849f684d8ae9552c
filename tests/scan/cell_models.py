#!/usr/bin/env python3
"""Run-time copy of the kit's cell models in every flavour the netlists use."""
import argparse
import os
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path, help="Verilog file to write")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("PLATFORM_DIR")
                                     or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")))
    args = parser.parse_args()

    folder = args.platform / "verilog" / "stdcell"
    parts = []
    for name in KIT_FILES:
        path = folder / name
        if not path.is_file():
            sys.exit(f"FAIL no cell models at {path}")
        text = path.read_text()
        for flavour in FLAVOURS:
            parts.append(f"// {name}, flavour {flavour}\n")
            parts.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(parts))


if __name__ == "__main__":
    main()
