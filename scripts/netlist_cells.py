#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import re
import sys
from pathlib import Path

SUFFIXES = ("R", "L", "SL")
MODEL_GLOBS = ("asap7sc7p5t_*_RVT_*.v",)


def fail(text):
    print(f"netlist-cells: {text}", file=sys.stderr)
    sys.exit(1)


# Give flops and latches a clock-to-output delay
# The cells are zero-delay, so a flop deep in the clock tree could take its
# neighbour's new value in the same time step. Clock gates keep no delay,
# because their output is a clock.
def delay_outputs(body, delay):
    if not re.search(r"\baltos_(dff|latch)", body) or re.search(r"\boutput\s+GCLK\b", body):
        return body, 0
    outputs = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
    names = [name.strip() for group in outputs for name in group.split(",")]
    count = 0
    for name in names:
        pattern = re.compile(rf"^(\s*)buf\s*\(\s*{re.escape(name)}\s*,", re.M)
        body, found = pattern.subn(rf"\1buf #({delay}) ({name},", body)
        count += found
    return body, count


# Tie the delayed_ copies of the pins to the pins and drop the timing
# Only the timing checks drive those nets, so without the checks they float.
def tie_delayed(body):
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M)
    declared = re.findall(r"^\s*wire\s+([^;]*\bdelayed_[^;]*);", body, re.M)
    inputs = re.findall(r"^\s*input\s+([^;]+);", body, re.M)
    pins = {name.strip() for group in inputs for name in group.split(",")}
    names = [name.strip() for group in declared for name in group.split(",")
             if name.strip().startswith("delayed_") and name.strip()[len("delayed_"):] in pins]
    ties = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in names)
    return re.sub(r"^(\s*//\s*Function\b.*)$", lambda match: ties + match.group(1), body, count=1, flags=re.M), len(names)


def main():
    parser = argparse.ArgumentParser(description="write run-time copies of the cell models")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--delay", default="0.02", help="clock-to-output delay of flops and latches, in the models' unit (ns)")
    args = parser.parse_args()

    # Find the kit's models
    kit = Path(args.kit)
    sources = sorted({path for glob in MODEL_GLOBS for path in kit.glob(glob)})
    if not sources:
        fail(f"no cell models in {kit}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Write one copy of each file per threshold voltage, since the kit models RVT only
    written = []
    delayed = 0
    tied = 0
    modules = 0
    for source in sources:
        text = source.read_text()
        pieces = re.split(r"(^module\s.*?^endmodule\b)", text, flags=re.S | re.M)
        for suffix in SUFFIXES:
            parts = []
            for piece in pieces:
                if piece.startswith("module"):
                    piece, count = tie_delayed(piece)
                    tied += count
                    piece, count = delay_outputs(piece, args.delay)
                    delayed += count
                    piece = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", piece)
                    modules += 1
                parts.append(piece)
            target = out / source.name.replace("_RVT_", f"_{suffix}VT_")
            target.write_text("".join(parts))
            written.append(target)

    if delayed == 0 or tied == 0:
        fail(f"the models in {kit} do not have the expected form ({delayed} outputs delayed, {tied} pins tied)")
    (out / "cells.f").write_text("".join(f"-v {path.resolve()}\n" for path in written))
    print(f"netlist-cells: {modules} cell models in {len(written)} files under {out}, "
          f"{delayed // len(SUFFIXES)} sequential outputs delayed by {args.delay} ns")


if __name__ == "__main__":
    main()
