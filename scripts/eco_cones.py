#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, as a Tcl patch."""
import argparse
import fnmatch
import re
import sys
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import CELL_OUTPUTS, NetlistError, read_netlists  # noqa: E402

SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
TIE_CELLS = {"0": "TIELOx1_ASAP7_75t_R", "1": "TIEHIx1_ASAP7_75t_R"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True,
                        help="register instance name or pattern whose D cone is copied")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        module = read_netlists([args.netlist])[args.top]
    except (NetlistError, KeyError) as error:
        print(f"FAIL {args.netlist}: {error}")
        return 1
    if module.assigns:
        print(f"FAIL {args.netlist}: {len(module.assigns)} assign statements, which the patch cannot follow")
        return 1

    # DRIVERS AND LOADS
    drivers = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin in CELL_OUTPUTS:
                for bit in bits:
                    drivers[bit] = (instance, pin)
    inputs = set()
    for port, (direction, _, _) in module.ports.items():
        if direction == "input":
            inputs.update(module.port_bits(port))

    def sequential(instance):
        return instance.cell.startswith(SEQUENTIAL)

    registers = [instance for instance in module.instances if sequential(instance)
                 and any(fnmatch.fnmatchcase(plain(instance.name), pattern) for pattern in args.register)]
    missing = [pattern for pattern in args.register
               if not any(fnmatch.fnmatchcase(plain(instance.name), pattern) for instance in registers)]
    if missing:
        print(f"FAIL no register matches {', '.join(missing)}")
        return 1
    register_names = {plain(instance.name) for instance in registers}

    # CONES
    gates = {}
    boundary = {}
    constants = set()
    stack = [instance.pins["D"][0] for instance in registers]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in ("0", "1"):
            constants.add(bit)
            continue
        if bit == "x":
            print("FAIL a cone reads an undriven constant x")
            return 1
        if bit in inputs:
            boundary[bit] = ("port", bit, "")
            continue
        if bit not in drivers:
            print(f"FAIL net {bit} has no driver")
            return 1
        instance, pin = drivers[bit]
        if sequential(instance):
            boundary[bit] = ("register", plain(instance.name), pin)
            continue
        # Cells that the RTL instantiates by name (clock muxes, reset
        # bypasses) stand in the layout under the same name.
        if not re.fullmatch(r"_\d+_", plain(instance.name)):
            boundary[bit] = ("cell", plain(instance.name), pin)
            continue
        gates[plain(instance.name)] = instance
        for input_pin, bits in instance.pins.items():
            if input_pin not in CELL_OUTPUTS:
                stack.extend(bits)

    # CLOCK PEERS
    # Registers of the netlist on the same clock net as each copied one
    peers = {}
    for instance in registers:
        clock = instance.pins["CLK"][0]
        peers[plain(instance.name)] = sorted(
            plain(other.name) for other in module.instances
            if sequential(other) and other is not instance and other.pins.get("CLK", [None])[0] == clock
            and plain(other.name) not in register_names)

    # PATCH
    with open(args.out, "w") as out:
        out.write("set eco_registers {\n")
        for instance in registers:
            name = plain(instance.name)
            out.write(f"  {{{tcl_word(name)} {instance.cell} {tcl_word(instance.pins['D'][0])} "
                      f"{tcl_word(instance.pins['QN'][0] if 'QN' in instance.pins else '')} "
                      f"{{{' '.join(tcl_word(peer) for peer in peers[name])}}}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name in sorted(gates):
            instance = gates[name]
            pins = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(instance.pins.items()) if bits)
            out.write(f"  {{{tcl_word(name)} {instance.cell} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for bit in sorted(boundary):
            kind, name, pin = boundary[bit]
            out.write(f"  {{{tcl_word(bit)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\n")
        out.write("set eco_constants {" + " ".join(f"{{{bit} {TIE_CELLS[bit]}}}" for bit in sorted(constants)) + "}\n")

    cells = Counter(instance.cell for instance in gates.values())
    print(f"registers {len(registers)}: {' '.join(sorted(register_names))}")
    print(f"cone gates {len(gates)}, tie cells {len(constants)}, boundary nets {len(boundary)}")
    for cell, count in sorted(cells.items()):
        print(f"  {count:4d} {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
