#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict, deque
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


SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def identifier(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def bit_reference(bit):
    """A net bit as Verilog writes it: bus bits keep their index, escaped
    names get their backslash back."""
    match = re.match(r"(.+)\[(\d+)\]$", bit)
    if match and SIMPLE_NAME.match(match.group(1)):
        return f"{match.group(1)}[{match.group(2)}]"
    return identifier(bit)


def is_combinational(cell):
    return not re.match(r"(SDF|DFF|DH|DL|ICG|fakeram)", cell)


def follow_input(tracer, top_name, bit, depth=4):
    """From a top input bit, the partition pin that it enters through buffers
    alone, and the nearest scan flop whose D it reaches through at most depth
    logic cells (buffers are not counted). Each is (instance path, name) or
    None."""
    start = (top_name, (), tracer.of(top_name).find(bit))
    pending = deque([(start, 0)])
    seen = {start}
    partition_pin = None
    while pending:
        (module_name, path, net), cost = pending.popleft()
        connectivity = tracer.of(module_name)
        steps = []
        for instance, pin in connectivity.loads.get(net, []):
            if instance.cell in tracer.modules:
                inner = path + (instance.name,)
                if partition_pin is None and cost == 0:
                    partition_pin = (inner, pin)
                steps.append(((instance.cell, inner, tracer.of(instance.cell).find(pin)), cost))
            elif instance.cell.startswith("SDF") and pin == "D":
                return partition_pin, (path, instance.name)
            elif is_combinational(instance.cell):
                weight = 0 if buffer_kind(instance.cell) else 1
                for out_pin in CELL_OUTPUTS & instance.pins.keys():
                    out = connectivity.pin_net(instance, out_pin)
                    if out is not None and cost + weight <= depth:
                        steps.append(((module_name, path, out), cost + weight))
        for state, step_cost in steps:
            if state not in seen:
                seen.add(state)
                if step_cost == cost:
                    pending.appendleft((state, step_cost))
                else:
                    pending.append((state, step_cost))
    return partition_pin, None


def scoped(path, name):
    return ".".join(["dut"] + [identifier(part) for part in path] + [name])


def write_harness(path, module, chains, patterns, cycles, clock, held, random_ports, watches, seed):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    connections = []
    for port in module.order:
        direction, msb, lsb = module.ports[port]
        width = "" if msb is None else f" [{msb}:{lsb}]"
        initial = f" = {held[port]}" if port in held else ""
        lines.append(f"  logic{width} {port}{initial};")
        connections.append(f".{port}({port})")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines.append("")
    for index, (chain_input, _) in enumerate(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{index} = {cycles}'b{bits};")
    lines.append("")

    # RANDOM FUNCTIONAL INPUTS
    lines.append("  task automatic draw;")
    for port in random_ports:
        _, msb, lsb = module.ports[port]
        words = 1 if msb is None else (abs(msb - lsb) + 32) // 32
        lines.append(f"    {port} = {{{', '.join(['$urandom'] * words)}}};")
    lines.append("  endtask")
    lines.append("")

    # TOGGLE COUNTS
    # Each watched input is sampled just before every rising edge: at the top
    # port, at the partition pin it enters and at the data input of the
    # nearest scan flop, with that flop's scan input beside it.
    for index in range(len(watches)):
        for kind in ("port", "pin", "data"):
            lines.append(f"  logic {kind}_last_{index};")
            lines.append(f"  int {kind}_toggles_{index} = -1;")
        lines.append(f"  int differs_{index} = -1;")
    lines.append("  task automatic sample(input int cycle);")
    for index, watch in enumerate(watches):
        probes = {"port": bit_reference(watch["bit"])}
        if watch["pin"]:
            probes["pin"] = scoped(watch["pin"][0], bit_reference(watch["pin"][1]))
        if watch["flop"]:
            flop_path, flop = watch["flop"]
            probes["data"] = scoped(flop_path + (flop,), "D")
            scan = scoped(flop_path + (flop,), "SI")
            lines.append(f"    if (cycle == 0) differs_{index} = 0;")
            lines.append(f"    else if (({probes['data']} ^ {scan}) === 1'b1) differs_{index}++;")
        for kind, probe in probes.items():
            lines.append(f"    if (cycle == 0) {kind}_toggles_{index} = 0;")
            lines.append(f"    else if (({probe} ^ {kind}_last_{index}) === 1'b1) {kind}_toggles_{index}++;")
            lines.append(f"    {kind}_last_{index} = {probe};")
    lines.append("  endtask")
    lines.append("")

    # SHIFT
    # Functional inputs take fresh values in both phases of scan_clk, the low
    # one while the lockup latches are open.
    lines.append("  initial begin")
    lines.append(f"    process::self().srandom({seed});")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for index, (chain_input, _) in enumerate(chains):
        lines.append(f"      {chain_input} = PATTERN_{index}[cycle];")
    lines.append("      #1.25 draw();")
    lines.append("      #1.0 sample(cycle);")
    lines.append(f"      #0.25 {clock} = 1'b1;")
    lines.append("      #0.5 draw();")
    outputs = ", ".join(chain_output for _, chain_output in chains)
    lines.append(f"      #0.75 $display(\"SHIFT %0d %b\", cycle, {{{outputs}}});")
    lines.append(f"      #1.25 {clock} = 1'b0;")
    lines.append("    end")
    for index in range(len(watches)):
        lines.append(f"    $display(\"WATCH {index} %0d %0d %0d %0d\", port_toggles_{index}, pin_toggles_{index}, "
                     f"data_toggles_{index}, differs_{index});")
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
    parser.add_argument("--extra-cycles", type=int, default=512,
                        help="shifts beyond the longest chain, each carrying one more compared bit through every flop")
    parser.add_argument("--watch", nargs="*", default=None,
                        help="functional input bits whose toggles are counted (default: the lowest bit of each)")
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

    # FUNCTIONAL INPUTS
    # Only the shift controls are held: test_mode and scan_en at 1, scan_clk as
    # the shift clock and scan_in with the patterns. Every other input takes
    # random values throughout the shift, the resets and the functional clocks
    # included. test_mode holds every clock mux on scan_clk and passes each
    # reset pin straight through the reset synchronizers, and no scan flop,
    # lockup latch or clock gate has a reset pin, so in shift a clock or reset
    # pin, like any data pin, can reach a chain only through a fault.
    held = {args.scan_clock: "1'b0", args.scan_enable: "'1", args.test_mode: "'1"}
    random_ports = [port for port in top.order
                    if top.ports[port][0] == "input" and port not in held and port != args.scan_in]
    other = [port for port in top.order if top.ports[port][0] not in ("input", "output")]
    if other:
        stop([f"{args.top} has ports that are neither input nor output: {', '.join(other)}"])
    if not random_ports:
        stop([f"{args.top} has no functional input to toggle"])
    random_bits = sum(len(top.port_bits(port)) for port in random_ports)
    print(f"held in shift: {args.test_mode} 1, {args.scan_enable} 1, {args.scan_clock} the shift clock, "
          f"{args.scan_in} shifts the patterns")
    print(f"random in shift: {len(random_ports)} input ports, {random_bits} bits, a fresh value in each phase")

    lowest_bits = [port if top.ports[port][1] is None else f"{port}[{min(top.ports[port][1:])}]"
                   for port in random_ports]
    watch_bits = args.watch if args.watch is not None else lowest_bits
    watches = []
    for bit in watch_bits:
        port = bit.split("[")[0]
        if port not in random_ports or bit not in top.port_bits(port):
            stop([f"{bit} is no bit of a functional input of {args.top}"])
        pin, flop = follow_input(tracer, args.top, bit)
        watches.append({"bit": bit, "pin": pin, "flop": flop})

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
                  patterns, cycles, args.scan_clock, held, random_ports, watches, args.seed)
    cells = work / "cell_models.v"
    write_cell_models(args.cell_models, cells)
    file_list = work / "scan_shift_tb.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in
                                   [cells] + args.netlists + args.models + [harness]) + "\n")
    command = args.sim_command.format(files=shlex.quote(str(file_list)), top="scan_shift_tb")
    log = work / "scan_shift_tb.log"
    started = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        stop([f"the shift run took more than {args.timeout} s (log {log})"])
    elapsed = time.monotonic() - started
    lines = log.read_text(errors="replace").splitlines()
    samples = {}
    counts = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "SHIFT":
            samples[int(words[1])] = words[2]
        elif len(words) == 6 and words[0] == "WATCH":
            counts[int(words[1])] = [int(word) for word in words[2:]]
    if status != 0 or "SHIFT_DONE" not in lines or len(samples) != cycles or len(counts) != len(watches):
        stop([f"the shift run did not finish (exit {status}, {len(samples)} of {cycles} cycles, "
              f"{len(counts)} of {len(watches)} toggle counts, log {log})"])
    print(f"shift: {cycles} cycles of {args.scan_clock}, simulation {elapsed:.1f} s")

    # TOGGLES REACHED
    # Counted at the sample before each rising edge. A watched input that never
    # toggles where it was followed would make the run prove nothing for it.
    problems = []
    print(f"{'input':<18} {'port':>6} {'pin':>6} {'D':>6} {'D != SI':>7}  partition pin, scan flop")
    for index, watch in enumerate(watches):
        port_toggles, pin_toggles, data_toggles, differs = counts[index]
        pin = "/".join(watch["pin"][0]) + "/" + watch["pin"][1] if watch["pin"] else "-"
        flop = "/".join(watch["flop"][0] + (watch["flop"][1],)) if watch["flop"] else "-"
        figures = [str(value) if value >= 0 else "-" for value in (port_toggles, pin_toggles, data_toggles, differs)]
        print(f"{watch['bit']:<18} {figures[0]:>6} {figures[1]:>6} {figures[2]:>6} {figures[3]:>7}  {pin}, {flop}")
        for name, value in (("the port", port_toggles), ("the partition pin", pin_toggles), ("the flop's D", data_toggles)):
            if value == 0:
                problems.append(f"{watch['bit']} never toggled at {name}")
    if problems:
        stop(problems)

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
