#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from netlist import CELL_OUTPUTS, NetlistError, read_netlists
from sim_models import write_cell_models

CONSTANTS = {"0", "1", "x"}


class ChainError(Exception):
    pass


class Connectivity:
    """Loads of every net of one module, with nets joined by assignments."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if left not in CONSTANTS and right not in CONSTANTS:
                    self.parent[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.nets = {}
        self.buffered = {}
        for instance in module.instances:
            if instance.cell not in modules and buffer_kind(instance.cell) == "buffer":
                source, out = self.pin_net(instance, "A"), self.pin_net(instance, "Y")
                if source is not None and out is not None:
                    self.buffered[out] = source
            for pin, bits in instance.pins.items():
                if self.is_output(instance, pin, modules):
                    continue
                if instance.cell in modules:
                    port_bits = modules[instance.cell].port_bits(pin)
                    if len(port_bits) != len(bits):
                        raise ChainError(f"{instance.name}.{pin} connects {len(bits)} bits to {len(port_bits)}")
                    pairs = zip(port_bits, bits)
                else:
                    pairs = [(pin, bit) for bit in bits]
                for port_bit, bit in pairs:
                    if bit not in CONSTANTS:
                        self.loads[self.find(bit)].append((instance, port_bit))
            self.nets[instance.name] = instance.pins
        self.outputs = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "output":
                for bit in module.port_bits(port):
                    self.outputs[self.find(bit)] = bit

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    @staticmethod
    def is_output(instance, pin, modules):
        if instance.cell in modules:
            return modules[instance.cell].ports[pin][0] == "output"
        return pin in CELL_OUTPUTS

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] in CONSTANTS:
            return None
        return self.find(bits[0])

    def unbuffered(self, net):
        seen = set()
        while net in self.buffered and net not in seen:
            seen.add(net)
            net = self.buffered[net]
        return net

    def tied_to_data(self, instance):
        """A scan input left on its own data input, perhaps behind buffers
        that hold repair added, is no link of a chain."""
        scan_net = self.pin_net(instance, "SI")
        data_net = self.pin_net(instance, "D")
        return scan_net is not None and data_net is not None and \
            self.unbuffered(scan_net) == self.unbuffered(data_net)


def buffer_kind(cell):
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    return None


class Tracer:
    def __init__(self, modules, scan_input, scan_output):
        self.modules = modules
        self.scan_input = scan_input
        self.scan_output = scan_output
        self.connectivity = {}
        self.partitions = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def next_links(self, module_name, net):
        """Chain elements reached from a net through buffers and inverters."""
        connectivity = self.of(module_name)
        found = []
        tied = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            # Functional outputs may hang on a chain net; only a scan output ends it
            port = connectivity.outputs.get(current)
            if port is not None and port.split("[")[0] == self.scan_output:
                found.append(("port", port, inversions))
            for instance, pin in connectivity.loads.get(current, []):
                cell = instance.cell
                if cell in self.modules:
                    if pin == self.scan_input:
                        found.append(("partition", instance, inversions))
                elif cell.startswith("SDF") and pin == "SI":
                    if connectivity.tied_to_data(instance):
                        tied.append(("flop", instance, inversions))
                    else:
                        found.append(("flop", instance, inversions))
                elif re.match(r"D[LH]Lx", cell) and pin == "D":
                    found.append(("latch", instance, inversions))
                elif buffer_kind(cell) and pin == "A":
                    out = connectivity.pin_net(instance, "Y")
                    if out is not None:
                        pending.append((out, inversions + (buffer_kind(cell) == "inverter")))
        # A flop whose data input is the chain net itself (the cfg_clk divider
        # after the phase sample) looks tied, yet shifts like any link. It is
        # taken only where the chain goes on nowhere else.
        return found or tied

    def trace(self, module_name, start_net, prefix=""):
        """Follows one chain from a net to an output port: returns the flops
        in shift order, the lockup latches, the inversions and the port."""
        connectivity = self.of(module_name)
        flops = []
        latches = []
        inversions = 0
        net = connectivity.find(start_net)
        visited = set()
        while True:
            links = self.next_links(module_name, net)
            if not links:
                raise ChainError(f"{prefix}{net} reaches no scan input, lockup latch or scan output "
                                 f"after {len(flops)} flops")
            if len(links) > 1:
                names = ", ".join(link[1] if link[0] == "port" else prefix + link[1].name for link in links)
                raise ChainError(f"{prefix}{net} forks to {names}")
            kind, item, inverted = links[0]
            inversions += inverted
            if kind == "port":
                return flops, latches, inversions, item
            if item.name in visited:
                raise ChainError(f"chain loops at {prefix}{item.name}")
            visited.add(item.name)
            if kind == "flop":
                flops.append(prefix + item.name)
                inversions += 1
                net = connectivity.pin_net(item, "QN")
            elif kind == "latch":
                latches.append(prefix + item.name)
                net = connectivity.pin_net(item, "Q")
            else:
                inner = self.partition(item.cell)
                flops += [f"{prefix}{item.name}/{name}" for name in inner[0]]
                latches += [f"{prefix}{item.name}/{name}" for name in inner[1]]
                inversions += inner[2]
                net = connectivity.pin_net(item, self.scan_output)
            if net is None:
                raise ChainError(f"the output of {prefix}{item.name} is not connected")

    def partition(self, cell):
        if cell not in self.partitions:
            module = self.modules[cell]
            if self.scan_input not in module.ports or self.scan_output not in module.ports:
                raise ChainError(f"partition {cell} has no {self.scan_input} or {self.scan_output}")
            flops, latches, inversions, end = self.trace(cell, module.port_bits(self.scan_input)[0], f"{cell}:")
            if end != module.port_bits(self.scan_output)[0]:
                raise ChainError(f"the chain of {cell} ends at {end}")
            self.partitions[cell] = ([name.split(":", 1)[1] for name in flops],
                                     [name.split(":", 1)[1] for name in latches], inversions)
        return self.partitions[cell]


def scan_flops(tracer, module_name, prefix=""):
    """Scan flops under a module, through its partitions: those whose scan
    input is stitched, and those left with it tied to their own data input."""
    connectivity = tracer.of(module_name)
    stitched = set()
    tied = set()
    for instance in tracer.modules[module_name].instances:
        if instance.cell in tracer.modules:
            inner = scan_flops(tracer, instance.cell, f"{prefix}{instance.name}/")
            stitched |= inner[0]
            tied |= inner[1]
        elif instance.cell.startswith("SDF"):
            if connectivity.tied_to_data(instance):
                tied.add(prefix + instance.name)
            else:
                stitched.add(prefix + instance.name)
    return stitched, tied


def write_harness(path, module, chains, patterns, cycles, args):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        if direction == "output":
            lines.append(f"  logic{width} {port};")
        elif port == args.scan_clock:
            lines.append(f"  logic{width} {port} = 1'b0;")
        elif port in (args.scan_enable, args.test_mode):
            lines.append(f"  logic{width} {port} = '1;")
        elif re.search(r"rst_n|resetn", port):
            lines.append(f"  logic{width} {port} = '1;")
        else:
            lines.append(f"  logic{width} {port} = '0;")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    for index, (chain_input, _) in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits};")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index, (chain_input, _) in enumerate(chains):
        lines.append(f"      {chain_input} = PATTERN_{index}[cycle];")
    lines.append(f"      #2.5 {args.scan_clock} = 1'b1;")
    outputs = ", ".join(chain_output for _, chain_output in chains)
    lines.append(f"      #1.25 $display(\"SHIFT %0d %b\", cycle, {{{outputs}}});")
    lines.append(f"      #1.25 {args.scan_clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $display(\"SHIFT_DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--sim-command", default=os.environ.get("SIM_HARNESS"),
                        help="simulator command with {files} (an argument file) and {top}")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlists", nargs="+", required=True, help="the top's netlist and its partitions'")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-clock", default="scan_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--extra-cycles", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    def stop(problems):
        for problem in problems:
            print(f"ERROR: {problem}")
        print(f"FAIL ({len(problems)} problem(s))")
        sys.exit(1)

    if not args.sim_command or "{files}" not in args.sim_command or "{top}" not in args.sim_command:
        stop(["no simulator command with {files} and {top} given (--sim-command or SIM_HARNESS)"])
    missing = [name for name in args.netlists + args.models if not Path(name).is_file()]
    if missing:
        stop(["cannot read " + ", ".join(missing)])

    # CHAIN ORDER FROM THE NETLIST
    try:
        modules = read_netlists(args.netlists)
    except (NetlistError, ValueError) as error:
        stop([str(error)])
    if args.top not in modules:
        stop([f"no module {args.top} in the netlists"])
    top = modules[args.top]
    for port in (args.scan_in, args.scan_out, args.scan_clock, args.scan_enable, args.test_mode):
        if port not in top.ports:
            stop([f"{args.top} has no port {port}"])
    inputs = top.port_bits(args.scan_in)[::-1]
    outputs = top.port_bits(args.scan_out)[::-1]
    if len(inputs) != len(outputs):
        stop([f"{len(inputs)} scan inputs against {len(outputs)} scan outputs"])

    tracer = Tracer(modules, args.scan_in, args.scan_out)
    chains = []
    problems = []
    print(f"{'chain':<14} {'flops':>6} {'latches':>7} {'inversions':>10}  end")
    for chain_input, chain_output in zip(inputs, outputs):
        try:
            flops, latches, inversions, end = tracer.trace(args.top, chain_input)
        except ChainError as error:
            problems.append(f"chain from {chain_input}: {error}")
            continue
        print(f"{chain_input:<14} {len(flops):6d} {len(latches):7d} {inversions:10d}  {end}")
        if end != chain_output:
            problems.append(f"chain from {chain_input} ends at {end}, not {chain_output}")
            continue
        if not flops:
            problems.append(f"chain from {chain_input} holds no flop")
            continue
        chains.append((chain_input, chain_output, flops, inversions))
    stitched, tied = scan_flops(tracer, args.top)
    on_chains = {flop for _, _, flops, _ in chains for flop in flops}
    print(f"scan flops: {len(on_chains)} on the chains, {len(stitched)} stitched, {len(tied)} with the scan input "
          f"tied to D, of which {len(tied & on_chains)} shift on a chain all the same")
    if not problems and stitched - on_chains:
        problems.append(f"{len(stitched - on_chains)} stitched scan flops lie on no chain, "
                        f"such as {sorted(stitched - on_chains)[0]}")
    if problems:
        stop(problems)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "chains.txt", "w") as out:
        for chain_input, chain_output, flops, inversions in chains:
            out.write(f"{chain_input} -> {chain_output}: {len(flops)} flops, {inversions} inversions\n")
            out.writelines(f"  {flop}\n" for flop in flops)

    # SHIFT SIMULATION
    # Shift mode: every flop takes SI, every clock gate is open and scan_clk
    # reaches every register. Each chain gets its own random pattern, and the
    # pattern must come out after exactly as many shifts as the chain has
    # flops, inverted once for each flop and inverter on the way.
    longest = max(len(flops) for _, _, flops, _ in chains)
    cycles = longest + args.extra_cycles
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    harness = work / "scan_shift_tb.sv"
    write_harness(harness, top, [(chain_input, chain_output) for chain_input, chain_output, _, _ in chains],
                  patterns, cycles, args)
    cells = work / "cell_models.v"
    write_cell_models(args.cell_models, cells)
    file_list = work / "scan_shift_tb.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in
                                   [cells] + args.netlists + args.models + [harness]) + "\n")
    command = args.sim_command.format(files=shlex.quote(str(file_list)), top="scan_shift_tb")
    log = work / "scan_shift_tb.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        stop([f"the shift run took more than {args.timeout} s (log {log})"])
    lines = log.read_text(errors="replace").splitlines()
    samples = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            samples[int(words[1])] = words[2]
    if status != 0 or "SHIFT_DONE" not in lines or len(samples) != cycles:
        stop([f"the shift run did not finish (exit {status}, {len(samples)} of {cycles} cycles, log {log})"])

    failures = []
    print(f"{'chain':<14} {'length':>6} {'compared':>8} {'wrong':>6}  first wrong shift")
    for index, (chain_input, _, flops, inversions) in enumerate(chains):
        length = len(flops)
        wrong = []
        for cycle in range(length - 1, cycles):
            seen = samples[cycle][index]
            expected = str(patterns[index][cycle - length + 1] ^ (inversions % 2))
            if seen != expected:
                wrong.append(cycle)
        compared = cycles - length + 1
        print(f"{chain_input:<14} {length:6d} {compared:8d} {len(wrong):6d}  {wrong[0] if wrong else '-'}")
        if wrong:
            failures.append(chain_input)
    if failures:
        print(f"FAIL ({len(failures)} chain(s) shifted wrong data)")
        sys.exit(1)
    print(f"PASS ({len(chains)} chains, {sum(len(flops) for _, _, flops, _ in chains)} flops)")


if __name__ == "__main__":
    main()
