#!/usr/bin/env python3
"""Print a structural netlist with some output ports of one module made plain wires."""

import re
import sys


def remove_ports(text, module, ports):
    header = re.compile(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {module} not found")

    # port list
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{module} has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    start = match.start()
    body_start = match.end()
    body_end = text.index("endmodule", body_start)

    # declarations inside this module only
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"{module}: expected one output declaration of {port}, found {count}")

    return text[:start] + f"module {module}({kept});" + body + text[body_end:]


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST MODULE PORT...")
    path, module, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(path) as netlist:
        text = netlist.read()
    sys.stdout.write(remove_ports(text, module, ports))


if __name__ == "__main__":
    main()
