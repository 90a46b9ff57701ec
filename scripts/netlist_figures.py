#!/usr/bin/env python3
"""Cell, SLVT and clock gating figures of a flat ASAP7 netlist, checked against the specification's targets.

usage: netlist_figures.py NETLIST [--check]
"""
import collections
import re
import sys

SLVT_MOST = 25.0
GATED_LEAST = 90.0

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def instances(text):
    if ");" not in text:
        return
    body = text[text.index(");") + 2:]
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        yield master, name, dict(PIN.findall(pins))


def main():
    args = sys.argv[1:]
    check = "--check" in args
    paths = [arg for arg in args if arg != "--check"]
    if len(paths) != 1:
        sys.exit(__doc__.strip())
    cells = list(instances(open(paths[0]).read()))
    if not cells:
        sys.exit(f"netlist_figures.py: no cell instances in {paths[0]}")

    driver = {}
    for master, name, pins in cells:
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "Q", "QN"):
                driver[net] = (master, pins)

    def gated(net):
        # through clock buffers and inverters back to a clock gate or a port
        for _ in range(64):
            if net not in driver:
                return False
            master, pins = driver[net]
            if GATE.match(master):
                return True
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return False
            net = pins.get("A", "")
        return False

    standard = [(master, pins) for master, _, pins in cells if master.endswith(("_L", "_R", "_SL"))
                and not PHYSICAL.match(master)]
    counts = collections.Counter()
    for master, pins in standard:
        counts["cells"] += 1
        counts["logic_cells"] += not (BUFFER.match(master) or TIE.match(master))
        counts["slvt"] += master.endswith("_SL")
        if FLOP.match(master):
            counts["flops"] += 1
            counts["gated_flops"] += gated(pins.get("CLK", ""))
        counts["clock_gates"] += bool(GATE.match(master))
    counts["macros"] = sum(1 for master, _, _ in cells if master.startswith("fakeram"))

    slvt = 100.0 * counts["slvt"] / counts["cells"]
    gated_share = 100.0 * counts["gated_flops"] / max(counts["flops"], 1)
    for key in ("cells", "logic_cells", "flops", "clock_gates", "macros"):
        print(f"{key} {counts[key]}")
    print(f"slvt_pct {slvt:.2f}")
    print(f"gated_flops_pct {gated_share:.2f}")

    if check:
        misses = []
        if slvt > SLVT_MOST:
            misses.append(f"SLVT is {slvt:.2f}% of cells, over {SLVT_MOST:g}%")
        if gated_share < GATED_LEAST:
            misses.append(f"{gated_share:.2f}% of flops are behind clock gates, under {GATED_LEAST:g}%")
        for miss in misses:
            print(f"MISS {miss}")
        print("TARGETS " + ("MISSED" if misses else "MET"))
        sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
