#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist with some output ports of its top turned into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    module = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")

    header, body = module.group(1), module.group(2)
    for port in arguments.port:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            print(f"remove_ports: {arguments.top} has no port {port}", file=sys.stderr)
            continue
        header = ", ".join(name for name in names if name != port)
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            sys.exit(f"remove_ports: {port} of {arguments.top} is not declared as an output")
        declared = re.search(r"\bwire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body)
        body = declaration.sub(lambda found: "" if declared else "wire" + found.group(1) + port + ";", body, count=1)

    start, end = module.span(1)
    tail_start, tail_end = module.span(2)
    sys.stdout.write(text[:start] + header + text[end:tail_start] + body + text[tail_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
