#!/usr/bin/env python3
"""Write the kit's ASAP7 cell models once for each threshold flavour, as a run-time copy.

usage: kit_cell_models.py STDCELL_DIR OUTPUT

The kit ships its behavioural models for RVT (_R) only. The netlists also use LVT (_L) and
SLVT (_SL) cells, whose function is the same, so every module is written under all three
names. Primitives that several files define are written once.
"""
import pathlib
import re
import sys

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end(module|primitive)\b", re.S | re.M)
FLAVOURS = ("_R", "_L", "_SL")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    sources = sorted(pathlib.Path(sys.argv[1]).glob("asap7sc7p5t_*.v"))
    if not sources:
        sys.exit(f"kit_cell_models.py: no asap7sc7p5t_*.v in {sys.argv[1]}")
    primitives = {}
    modules = {}
    for source in sources:
        text = source.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, match.group(0))
    with open(sys.argv[2], "w") as output:
        output.write(f"// written by scripts/kit_cell_models.py from {len(sources)} kit model files\n")
        output.write("`timescale 1ns / 1ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for name, text in modules.items():
            stem = name[:-len("_R")]
            for flavour in FLAVOURS:
                output.write(text.replace(name, stem + flavour, 1) + "\n\n")
    print(f"{len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
