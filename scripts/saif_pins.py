#!/usr/bin/env python3
"""Turn the simulator's net activity of a flat netlist into activity on every cell pin.

usage: saif_pins.py NETLIST SAIF_IN SAIF_OUT

The simulator writes one SAIF entry for each net of the top module, while the timer's
read_saif matches entries to pins of instances and so finds only the ports in such a file.
Each cell pin here takes the activity of the net on it, and the ports keep their own.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ENTRY = re.compile(r"^\((\S+) (\(T0 .*\))\)$")
BRACKET = re.compile(r"([\[\]])")


def saif_name(name):
    # the timer's reader takes brackets escaped but no other escape, so dots and dollars stay bare
    return BRACKET.sub(r"\\\1", name)


def pin_bits(pin, connection):
    # a bus pin of a macro is joined to a concatenation, most significant bit first
    if not connection.startswith("{"):
        return [(pin, connection)]
    nets = [net.strip() for net in connection.strip("{}").split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_nets(path):
    # entries of the top module's own NET block, which comes before its cells
    lines = open(path).read().splitlines()
    header = []
    nets = {}
    depth = 0
    inside = False
    for line in lines:
        if not inside:
            header.append(line)
            if line.startswith("(INSTANCE"):
                depth += 1
            if line == "(NET":
                inside = True
            continue
        if line == ")":
            break
        match = ENTRY.match(line)
        if match:
            nets[match.group(1).replace("\\", "")] = match.group(2)
    return header[:-1], depth, nets


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    header, depth, nets = read_nets(sys.argv[2])
    if not nets:
        sys.exit(f"saif_pins.py: no net activity in {sys.argv[2]}")
    text = open(sys.argv[1]).read()
    body = text[text.index(");") + 2:]
    aliases = dict((plain_name(target), plain_name(source))
                   for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M))
    cells = 0
    pins = 0
    missing = 0
    with open(sys.argv[3], "w") as output:
        output.write("\n".join(header) + "\n(NET\n")
        for name, activity in nets.items():
            output.write(f"({saif_name(name)} {activity})\n")
        output.write(")\n")
        for master, instance, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            entries = []
            bits = [bit for pin, connection in PIN.findall(connections) for bit in pin_bits(pin, connection)]
            for pin, net in bits:
                net = plain_name(net)
                activity = nets.get(net) or nets.get(aliases.get(net, ""))
                if activity is None:
                    missing += bool(net)
                    continue
                entries.append(f"({pin} {activity})")
            if entries:
                cells += 1
                pins += len(entries)
                output.write(f"(INSTANCE {saif_name(plain_name(instance))}\n(NET\n")
                output.write("\n".join(entries) + "\n)\n)\n")
        output.write(")\n" * depth + ")\n")
    print(f"{len(nets)} nets, {pins} pins of {cells} cells, {missing} pins on nets without activity")


if __name__ == "__main__":
    main()
