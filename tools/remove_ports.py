#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into inner wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py TOP NETLIST COPY PORT..")
    top, source, target, *ports = sys.argv[1:]
    text = open(source).read()
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports.py: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_start, body_end = header.end(), text.index("endmodule", header.end())
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"remove_ports.py: {port} is not declared as an output of {top}")
    with open(target, "w") as out:
        out.write(text[:header.start()] + f"module {top}({kept});" + body + text[body_end:])


if __name__ == "__main__":
    main()
