#!/usr/bin/env python3
"""Chain lengths and inversions of a flat ASAP7 netlist, as a package for the shift bench.

usage: scan_chains.py NETLIST PACKAGE_OUT
"""
import collections
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    loads = collections.defaultdict(list)
    flops = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(pins))
        if SCAN_FLOP.match(master):
            flops[name] = pins.get("QN", "")
            loads[pins.get("SI", "")].append(("SI", name, pins.get("QN", "")))
        elif BUFFER.match(master) or INVERTER.match(master):
            output = pins.get("Y", "")
            loads[pins.get("A", "")].append(("INV" if INVERTER.match(master) else "BUF", name, output))
    ports = {}
    for target, source in ASSIGN.findall(body):
        if target.startswith("scan_out["):
            ports.setdefault(source, []).append(target)
        else:
            loads[source].append(("BUF", "assign " + target, target))
    return loads, flops, ports


def next_stage(net, loads, ports):
    # the one scan input or scan output reached through buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for port in ports.get(net, []):
            found.append(("port", port, inversions))
        for kind, name, output in loads.get(net, []):
            if kind == "SI":
                found.append(("flop", name, inversions))
            else:
                pending.append((output, inversions + (kind == "INV")))
    return found


def trace(loads, flops, ports, index):
    net = f"scan_in[{index}]"
    target = f"scan_out[{index}]"
    chain = []
    inversions = 0
    visited = set()
    while True:
        found = next_stage(net, loads, ports)
        if len(found) != 1:
            places = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            raise ValueError(f"chain {index}: after {len(chain)} flops, net {net} reaches {places}")
        kind, name, extra = found[0]
        inversions += extra
        if kind == "port":
            if name != target:
                raise ValueError(f"chain {index}: ends at {name}, not {target}")
            return chain, inversions
        if name in visited:
            raise ValueError(f"chain {index}: loops back to {name}")
        visited.add(name)
        chain.append(name)
        inversions += 1
        net = flops[name]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    loads, flops, ports = read_netlist(sys.argv[1])
    chains = []
    failures = []
    for index in range(CHAINS):
        try:
            chains.append(trace(loads, flops, ports, index))
        except ValueError as error:
            failures.append(str(error))
            chains.append(([], 0))
    chained = set(name for chain, _ in chains for name in chain)
    for index, (chain, inversions) in enumerate(chains):
        if chain:
            print(f"chain {index:2d}: {len(chain):5d} flops, {inversions} inversions, "
                  f"first {chain[0]}, last {chain[-1]}")
    print(f"scan flops: {len(flops)}, on chains: {len(chained)}")
    if len(chained) != len(flops):
        failures.append(f"{len(flops) - len(chained)} scan flops are on no chain")
    for failure in failures:
        print(f"TRACE FAIL {failure}")
    with open(sys.argv[2], "w") as package:
        package.write("// chain lengths and inversions traced from the netlist by scripts/scan_chains.py\n")
        package.write("package scan_chains_pkg;\n")
        lengths = ", ".join(str(len(chain)) for chain, _ in chains)
        inverted = ", ".join(str(inversions % 2) for _, inversions in chains)
        package.write(f"  localparam int CHAINS = {CHAINS};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        package.write("endpackage\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
