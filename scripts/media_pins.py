#!/usr/bin/env python3
"""Media port pins of the routed block: the table for the controller team, and the order check."""
import argparse
import hashlib
import re
import statistics
import sys
import textwrap

PORTS = [f"mp{port}_" for port in range(4)]
LAYERS = ("M4", "M6")


def read_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_def_pins(path):
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS"):
                inside = True
                text = ""
            elif line.startswith("END PINS"):
                break
            elif inside:
                text += line
                if line.rstrip().endswith(";"):
                    statements.append(text)
                    text = ""
    if units is None or die is None or not inside:
        sys.exit(f"{path}: no units, die area or pin section")

    pins = {}
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not shape or not place:
            pins[name] = None
            continue
        if place.group(4) != "N":
            sys.exit(f"{path}: pin {name} has orientation {place.group(4)}, which this script does not turn")
        x, y = int(place.group(2)), int(place.group(3))
        box = [int(shape.group(index)) for index in range(2, 6)]
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "layer": shape.group(1),
            "box": (x + box[0], y + box[1], x + box[2], y + box[3]),
            "x": x / units,
            "y": y / units,
        }
    return units, die, pins


def read_clocks(path):
    """Clock pins named by each pin's timing groups in the block's timing model."""
    with open(path) as handle:
        text = handle.read()
    clocks = {}
    for block in re.split(r'\n\s*pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        clocks[name] = set(re.findall(r'related_pin\s*:\s*"([^"]+)"', block))
    return clocks


def east_pins(die, pins):
    return {name: pin for name, pin in pins.items() if pin and pin["box"][2] == die[2]}


def check(arguments):
    order = read_order(arguments.order)
    _, die, pins = read_def_pins(arguments.def_file)
    failures = []

    missing = [name for name in order if pins.get(name) is None]
    off_edge = [name for name in order if pins.get(name) and pins[name]["box"][2] != die[2]]
    layers = [name for name in order if pins.get(name) and pins[name]["layer"] not in LAYERS]
    listed = set(order)
    strays = sorted(name for name in east_pins(die, pins) if name not in listed)
    if missing:
        failures.append(f"media-pins: {len(missing)} listed pins missing or unplaced, first {missing[:3]}")
    if off_edge:
        failures.append(f"media-pin-edge: {len(off_edge)} pins off the east edge, first {off_edge[:3]}")
    if layers:
        failures.append(f"media-pin-layers: {len(layers)} pins on other layers than {' and '.join(LAYERS)}, "
                        f"first {layers[:3]}")
    if strays:
        failures.append(f"media-pin-strays: {len(strays)} pins on the east edge that the order file does not list, "
                        f"first {strays[:3]}")

    placed = [name for name in order if pins.get(name) and pins[name]["box"][2] == die[2]]
    by_position = sorted(placed, key=lambda name: -pins[name]["y"])
    disordered = []
    for index in range(1, len(placed)):
        if pins[placed[index]]["y"] >= pins[placed[index - 1]]["y"]:
            disordered.append(f"{placed[index]} at {pins[placed[index]]['y']:.3f} after "
                              f"{placed[index - 1]} at {pins[placed[index - 1]]['y']:.3f}")
    if disordered or by_position != placed:
        failures.append(f"media-pin-order: the order of {arguments.order} breaks at {len(disordered)} "
                        f"{'place' if len(disordered) == 1 else 'places'}, "
                        f"first {disordered[:2]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"MEDIA PINS FAIL: {len(failures)} of 5 items")
        return 1
    print(f"PASS media-pins: {len(order)} pins on the east edge on {' and '.join(LAYERS)}, "
          f"north to south in the order of {arguments.order}")
    print("MEDIA PINS PASS")
    return 0


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text, indent=""):
    return textwrap.fill(text, width=100, subsequent_indent=indent, break_on_hyphens=False) + "\n\n"


def group_name(pin, prefix):
    return re.sub(r"\[\d+\]$", "", pin[len(prefix):])


def write_table(arguments):
    order = read_order(arguments.order)
    units, die, pins = read_def_pins(arguments.def_file)
    clocks = read_clocks(arguments.liberty)
    with open(arguments.def_file, "rb") as handle:
        digest = hashlib.sha256()
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    edge_x = die[2] / units
    depth = {layer: None for layer in LAYERS}

    ports = {}
    for prefix in PORTS:
        names = [name for name in order if name.startswith(prefix)]
        missing = [name for name in names if pins.get(name) is None]
        if missing:
            sys.exit(f"{arguments.def_file}: pins {missing[:3]} are missing or unplaced")
        ports[prefix] = sorted(names, key=lambda name: -pins[name]["y"])
        for name in names:
            box = pins[name]["box"]
            depth[pins[name]["layer"]] = (box[2] - box[0]) / units

    everything = [name for prefix in PORTS for name in ports[prefix]]
    steps = [pins[a]["y"] - pins[b]["y"] for a, b in zip(everything, everything[1:])]
    same_layer = {}
    for layer in LAYERS:
        column = [name for name in everything if pins[name]["layer"] == layer]
        same_layer[layer] = [pins[a]["y"] - pins[b]["y"] for a, b in zip(column, column[1:])]

    out = []
    out.append(paragraph(f".. Generated by scripts/media_pins.py (make media-pins) from {arguments.layout}. "
                         "Edit the generator or rerun it, not this file.", "   "))
    out.append("Media port pins\n===============\n\n")
    timed = set()
    for name in everything:
        timed |= clocks.get(name, set())
    text = ("The four media ports leave ``mrx_rx`` on its east edge, port 0 at the north and port 3 at the south. "
            "Within a port the pins keep the order of the floorplan's pin order file for the east edge, most "
            "significant bit first, and the pins alternate between M4 and M6.")
    if len(timed) == 1:
        text += f" Every pin is timed on ``{timed.pop()}``."
    out.append(paragraph(text))
    out.append(paragraph(
        f"The positions are those of {arguments.layout}, whose DEF has the SHA-256 digest "
        f"``{digest.hexdigest()[:16]}``. The clocks are those of the block's SS timing model from the same "
        "layout. A position is the centre of the pin's shape, in um from the block's lower left corner, "
        f"which is the origin of its LEF. Every shape touches the east edge at x = {edge_x:.3f} um and reaches "
        + " and ".join(f"{depth[layer]:.3f} um on {layer}" for layer in LAYERS if depth[layer] is not None)
        + " into the block."))

    out.append("Ports\n-----\n\n")
    rows = []
    for prefix in PORTS:
        names = ports[prefix]
        rows.append([f"``{prefix}``", len(names), f"``{names[0]}``", f"{pins[names[0]]['y']:.3f}",
                     f"``{names[-1]}``", f"{pins[names[-1]]['y']:.3f}"])
    out.append(table(["port", "pins", "northmost pin", "y (um)", "southmost pin", "y (um)"], rows))
    out.append("\n")

    out.append("Pitch and gaps\n--------------\n\n")
    out.append(paragraph(
        "The pins of the four ports are spread evenly over the edge and then set on the routing tracks of their "
        "layer, so the step from one pin to the next varies by a fraction of a track. Ports follow one another "
        "with no more space between them than between two pins of one port."))
    rows = [["any two neighbours", f"{min(steps):.3f}", f"{statistics.median(steps):.3f}", f"{max(steps):.3f}"]]
    for layer in LAYERS:
        if same_layer[layer]:
            rows.append([f"neighbours on {layer}", f"{min(same_layer[layer]):.3f}",
                         f"{statistics.median(same_layer[layer]):.3f}", f"{max(same_layer[layer]):.3f}"])
    out.append(table(["pitch (um)", "least", "median", "most"], rows))
    out.append("\n")
    rows = []
    for upper, lower in zip(PORTS, PORTS[1:]):
        last = ports[upper][-1]
        first = ports[lower][0]
        rows.append([f"``{upper}`` to ``{lower}``", f"``{last}``", f"``{first}``",
                     f"{pins[last]['y'] - pins[first]['y']:.3f}"])
    out.append(table(["gap", "last pin above", "first pin below", "centre to centre (um)"], rows))
    out.append("\n")

    out.append("Signal groups\n-------------\n\n")
    out.append(paragraph("Each cell gives the centres of a group's northmost and southmost pins, y in um."))
    groups = []
    for name in ports[PORTS[0]]:
        group = group_name(name, PORTS[0])
        if group not in groups:
            groups.append(group)
    rows = []
    for group in groups:
        members = {prefix: [name for name in ports[prefix] if group_name(name, prefix) == group] for prefix in PORTS}
        first = members[PORTS[0]][0]
        direction = pins[first]["direction"]
        related = set()
        for prefix in PORTS:
            for name in members[prefix]:
                related |= clocks.get(name, set())
        clock = ", ".join(f"``{clock}``" for clock in sorted(related)) or "none"
        cells = []
        for prefix in PORTS:
            ends = members[prefix]
            cells.append(f"{pins[ends[0]]['y']:.3f} to {pins[ends[-1]]['y']:.3f}")
        rows.append([f"``{group}``", direction, clock, len(members[PORTS[0]])] + cells)
    out.append(table(["signal", "dir", "clock", "bits"] + [f"``{prefix}``" for prefix in PORTS], rows))
    out.append("\n")

    for prefix in PORTS:
        title = f"Pins of ``{prefix}``"
        out.append(f"{title}\n{'-' * len(title)}\n\n")
        rows = [[index, f"``{name}``", pins[name]["layer"], f"{pins[name]['y']:.3f}"]
                for index, name in enumerate(ports[prefix], 1)]
        out.append(table(["#", "pin", "layer", "y (um)"], rows))
        out.append("\n")

    with open(arguments.out, "w") as handle:
        handle.write("".join(out).rstrip("\n") + "\n")
    print(f"{arguments.out}: {len(everything)} pins of {len(PORTS)} ports from {arguments.def_file}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--def", dest="def_file", required=True)
    checking.add_argument("--order", required=True)
    writing = commands.add_parser("table")
    writing.add_argument("--def", dest="def_file", required=True)
    writing.add_argument("--order", required=True)
    writing.add_argument("--liberty", required=True)
    writing.add_argument("--layout", required=True)
    writing.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "check":
        return check(arguments)
    return write_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
