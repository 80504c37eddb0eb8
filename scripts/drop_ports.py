#!/usr/bin/env python3
# ==========================================================================
# drop_ports.py -- turn output ports of a netlist into wires
# ==========================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"drop_ports: {message}")


def drop_ports(text, module, ports):
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        fail(f"module {module} not found")

    # port list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{module} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    port_list = ",\n    ".join(kept)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    # declarations
    body_start = header.start(1) + len(port_list)
    body_end = text.find("\nendmodule", body_start)
    if body_end < 0:
        fail(f"module {module} has no end")
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"{module}: port {port} is not declared once as an output")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a netlist into wires.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = drop_ports(text, args.top, args.port)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
