#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


# LIBERTY
def read_liberty(files):
    """Pins, directions, functions and storage of every cell in the files."""
    cells = {}
    for name in files:
        opener = gzip.open if name.endswith(".gz") else open
        with opener(name, "rt", errors="replace") as text:
            stack = []
            cell = pin = None
            for line in text:
                found = GROUP.match(line)
                if found:
                    kind, argument = found.group(1), found.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, {"pins": {}, "storage": None, "gate": {}})
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        pin = cell["pins"].setdefault(argument, {})
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell["storage"] = {"kind": kind, "names": [part.strip() for part in argument.split(",")]}
                    elif cell is not None and kind == "statetable" and len(stack) == 3:
                        cell["storage"] = cell["storage"] or {"kind": "statetable", "names": ["IQ"]}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if "}" in line:
                    for _ in range(line.count("}") - line.count("{")):
                        if stack:
                            stack.pop()
                    if len(stack) < 3:
                        pin = None
                    if len(stack) < 2:
                        cell = None
                    continue
                found = ATTRIBUTE.match(line)
                if not found or cell is None:
                    continue
                key, value = found.group(1), found.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gate"]["style"] = value
                elif len(stack) == 3 and pin is not None and stack[-1] == "pin":
                    if key in ("direction", "function", "state_function"):
                        pin[key] = value
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        cell["gate"][key] = argument_of(pin, cell)
                elif len(stack) == 3 and cell["storage"] and stack[-1] in ("ff", "latch"):
                    cell["storage"][key] = value
    return cells


def argument_of(pin, cell):
    return next(name for name, data in cell["pins"].items() if data is pin)


def expression(text):
    """A Liberty function as a Verilog expression."""
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(text):
    text = text.strip()
    return ("negedge " + text[1:].strip("() ")) if text.startswith("!") else ("posedge " + text.strip("() "))


def is_buffer(cell):
    """A buffer or inverter: one input and one output that follows it."""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if cell["storage"] or len(inputs) != 1 or len(outputs) != 1:
        return False
    return outputs[0].get("function", "").replace(" ", "").strip("()") in (inputs[0], "!" + inputs[0])


def cell_model(name, cell):
    ports = [pin for pin, data in cell["pins"].items() if data.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {cell['pins'][pin]['direction']} {pin};")
    storage = cell["storage"]
    if storage and storage["kind"] == "ff":
        state, inverse = storage["names"]
        lines += [f"  reg {state}_r;", f"  wire {state}, {inverse};"]
        sensitivity = [edge(storage["clocked_on"])]
        branches = []
        override = f"{state}_r"
        if "clear" in storage:
            sensitivity.append(edge(storage["clear"]))
            branches.append((expression(storage["clear"]), "1'b0"))
        if "preset" in storage:
            sensitivity.append(edge(storage["preset"]))
            branches.append((expression(storage["preset"]), "1'b1"))
        body = "".join(f"if ({condition}) {state}_r <= {value}; else " for condition, value in branches)
        lines.append(f"  always @({' or '.join(sensitivity)}) {body}{state}_r <= {expression(storage['next_state'])};")
        # Clear and preset act on the level, so a reset held from time 0 is seen before any edge.
        for condition, value in reversed(branches):
            override = f"({condition}) ? {value} : {override}"
        lines += [f"  assign {state} = {override};", f"  assign {inverse} = ~{state};"]
    elif storage and storage["kind"] == "latch":
        state, inverse = storage["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always_latch if ({expression(storage['enable'])}) {state} = {expression(storage['data_in'])};"]
    elif storage and cell["gate"].get("style", "").startswith("latch_posedge"):
        gate = cell["gate"]
        enables = [gate[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in gate]
        lines += ["  reg IQ;", f"  always_latch if (~{gate['clock_gate_clock_pin']}) IQ = {' | '.join(enables)};"]
    elif storage:
        raise ValueError(f"no model for the storage of {name}")
    for pin in ports:
        data = cell["pins"][pin]
        function = data.get("function") or data.get("state_function")
        if data["direction"] == "output" and function:
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return lines


def command_models(args):
    cells = read_liberty(args.liberty)
    lines = ["`timescale 1ns/1ps"]
    for name in sorted(cells):
        lines += cell_model(name, cells[name])
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(cells)} cell models from {len(args.liberty)} Liberty files in {args.out}")


# SIMULATOR FILES
def command_bench(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    if bench["top"] != args.bench_top:
        sys.exit(f"ERROR: the bench's top is {bench['top']}, not {args.bench_top}")
    names = []
    for pattern in args.sources + [args.netlist] + bench["files"]:
        found = sorted(glob.glob(pattern)) if any(mark in pattern for mark in "*?[") else [pattern]
        names += [name for name in found if name not in names]
    missing = [name for name in names + [args.models] if not Path(name).is_file()]
    if missing:
        sys.exit("ERROR: cannot read " + ", ".join(missing))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    files = [str(Path(args.models).resolve())] + [str(Path(name).resolve()) for name in names]
    lines = files + [f"-I{Path(folder).resolve()}" for folder in bench.get("inc", [])]
    (work / "bench.f").write_text("\n".join(lines) + "\n")

    # The cells' insides stay out of the trace. Switching off a file that holds
    # a parent would take every instance below it out too, and a tracing_off
    # comment in a source carries over into the files after it.
    config = ["`verilator_config", f'tracing_off -file "{files[0]}"']
    (work / "trace.vlt").write_text("\n".join(config) + "\n")
    print(f"{bench['top']} on {args.netlist}, {len(files)} files, argument file {work / 'bench.f'}")


def command_judge(args):
    log = Path(args.log)
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    problems = []
    if not lines:
        problems.append(f"no simulator log {log}")
    if args.status != 0:
        problems.append(f"the simulation exited with {args.status}")
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if verdict != ["BENCH PASS"]:
        problems.append("the bench did not end with BENCH PASS: " + (" | ".join(verdict) or "no verdict"))
    if not any(line.startswith("SAIF ") for line in lines):
        problems.append("the run wrote no SAIF")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems:
        for line in lines[-10:]:
            print(f"  {line}")
        sys.exit(1)
    print("workload run: BENCH PASS")


# ACTIVITY
def saif_tokens(text):
    for found in re.finditer(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+', text):
        yield found.group(0)


def unescape(name):
    return name.replace("\\", "")


def command_activity(args):
    header, nets = read_saif_scoped(args.saif, args.scope)
    if "DURATION" not in header or "TIMESCALE" not in header:
        sys.exit(f"ERROR: {args.saif} has no DURATION or TIMESCALE")
    scale = parse_timescale(header["TIMESCALE"])
    duration_ns = int(header["DURATION"]) * scale
    if duration_ns <= 0 or not nets:
        sys.exit(f"ERROR: no nets of {args.scope} in {args.saif}, or an empty run")
    with open(args.out, "w") as out:
        for name, counts in sorted(nets.items()):
            high = counts.get("T1", 0)
            known = high + counts.get("T0", 0)
            duty = high / known if known else 0.0
            out.write(f"{name}\t{counts.get('TC', 0) / duration_ns:.6g}\t{duty:.6g}\n")
    print(f"{len(nets)} nets of {args.scope} over {duration_ns / 1000:.3f} us, activity in {args.out}")


def parse_timescale(text):
    found = re.match(r"(\d+)\s*(fs|ps|ns|us)", text)
    if not found:
        sys.exit(f"ERROR: cannot read the SAIF time scale {text}")
    return int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]


def read_saif_scoped(file, scope):
    """Nets under one instance of a SAIF, named as in the netlist."""
    opener = gzip.open if file.endswith(".gz") else open
    with opener(file, "rt", errors="replace") as data:
        text = data.read()
    header = {}
    for key in ("DURATION", "TIMESCALE"):
        found = re.search(rf"\({key}\s+([^)]*)\)", text)
        if found:
            header[key] = found.group(1).strip()
    wanted = scope.split(".")
    path = []
    nets = {}
    depth = 0
    instance_depths = []
    in_net = None
    tokens = list(saif_tokens(text))
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
            word = tokens[index + 1] if index + 1 < len(tokens) else ""
            if word == "INSTANCE":
                path.append(unescape(tokens[index + 2].strip('"')))
                instance_depths.append(depth)
                index += 3
                continue
            if word == "NET":
                in_net = depth
                index += 2
                continue
            if in_net is not None and depth == in_net + 1 and word not in ("T0", "T1", "TX", "TZ", "TC", "IG"):
                name = unescape(word)
                counts = {}
                cursor = index + 2
                while cursor < len(tokens) and tokens[cursor] == "(":
                    close = tokens.index(")", cursor)
                    if close - cursor == 3:
                        counts[tokens[cursor + 1]] = int(tokens[cursor + 2])
                    cursor = close + 1
                inner = below(path, wanted)
                if inner is not None:
                    nets[".".join(inner + [name])] = counts
                depth -= 1
                index = cursor + 1
                continue
        elif token == ")":
            if instance_depths and instance_depths[-1] == depth:
                instance_depths.pop()
                path.pop()
            if in_net == depth:
                in_net = None
            depth -= 1
        index += 1
    return header, nets


def below(path, scope):
    """The part of an instance path under the scope, or None. The SAIF may
    repeat the top's name above the bench, so the scope can start anywhere."""
    for start in range(len(path) - len(scope) + 1):
        if path[start:start + len(scope)] == scope:
            return path[start + len(scope):]
    return None


# REPORT
def read_netlist(file):
    """Instances of a flat netlist: name, cell and net of each pin."""
    text = Path(file).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    instances = {}
    for found in re.finditer(r"(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", found.group(3)):
            pins[pin.group(1)] = unescape(pin.group(2).strip())
        instances[unescape(found.group(2))] = (found.group(1), pins)
    return instances


def clock_network(instances, cells, clock_ports):
    """Cells that the clock ports reach through combinational cells and clock
    gates, up to the registers: name to role (gate, buffer, other)."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(cell, {}).get("pins", {}).get(pin, {}).get("direction") == "input":
                loads.setdefault(net, []).append((name, pin))
    roles = {}
    frontier = list(clock_ports)
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            cell_name, pins = instances[name]
            cell = cells[cell_name]
            gate = cell["gate"]
            if gate:
                if pin != gate.get("clock_gate_clock_pin"):
                    continue
                roles[name] = "gate"
            elif cell["storage"]:
                continue
            else:
                roles[name] = "buffer" if is_buffer(cell) else "other"
            for out_pin, out_net in pins.items():
                if cell["pins"].get(out_pin, {}).get("direction") == "output" and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    return roles


def module_of(instance, split):
    parts = re.split(r"[./]", instance)
    if len(parts) == 1:
        return "(lane level)"
    depth = 2 if parts[0] in split and len(parts) > 2 else 1
    return ".".join(parts[:depth])


def command_report(args):
    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    roles = clock_network(instances, cells, args.clock_ports)
    # The instance report keeps the netlist's escapes, which JSON does not allow.
    power = json.loads(Path(args.power).read_text().replace("\\", "\\\\"))
    entries = power if isinstance(power, list) else power.get("instances", power.get("Instances", []))
    groups = {}
    unknown = 0
    for entry in entries:
        name = unescape(entry.get("name") or entry.get("instance"))
        values = [float(entry.get(key, 0.0)) for key in ("internal", "switching", "leakage")]
        data = cells.get(instances.get(name, (None, {}))[0])
        if data is None:
            # Taps and fill are left out of the netlist and draw nothing.
            unknown += any(values)
            continue
        role = roles.get(name)
        if data["gate"]:
            group = "clock gates (ICG)"
        elif data["storage"]:
            group = "flops " + module_of(name, args.split)
        elif role == "buffer":
            group = "clock tree buffers and inverters"
        elif role == "other":
            group = "clock muxes and logic"
        elif is_buffer(data):
            group = "data buffers and inverters"
        else:
            group = "other combinational"
        total = groups.setdefault(group, [0, 0.0, 0.0, 0.0])
        total[0] += 1
        for index, value in enumerate(values):
            total[index + 1] += value
    if unknown:
        sys.exit(f"ERROR: {unknown} instances of the power report are not in {args.netlist} or the Liberty files")

    lines = annotation_lines(args.annotation)
    order = sorted(groups, key=lambda group: (not group.startswith("flops"), group))
    flops = [group for group in order if group.startswith("flops")]
    width = max(len(group) for group in order) + 2
    table = [f"Power of {args.design} from the workload run, TT libraries, {args.parasitics}", ""]
    table += lines + [""]
    heading = f"{'group':<{width}}{'cells':>7}{'internal mW':>13}{'switching mW':>14}{'leakage mW':>12}{'total mW':>10}"
    table += [heading, "-" * len(heading)]

    def row(label, total):
        count, internal, switching, leakage = total
        return (f"{label:<{width}}{count:>7}{internal * 1e3:>13.3f}{switching * 1e3:>14.3f}"
                f"{leakage * 1e3:>12.4f}{(internal + switching + leakage) * 1e3:>10.3f}")

    for group in order:
        table.append(row(group, groups[group]))
        if group == flops[-1]:
            table.append(row("  all flops", [sum(groups[name][index] for name in flops) for index in range(4)]))
    grand = [sum(values[index] for values in groups.values()) for index in range(4)]
    table += ["-" * len(heading), row("total", grand)]
    Path(args.out).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"report: {args.out}")


def annotation_lines(file):
    lines = Path(file).read_text().splitlines() if Path(file).is_file() else []
    return [line for line in lines if line.startswith(("nets ", "annotated ", "window "))]


def main():
    parser = argparse.ArgumentParser(description="Power of a placed or final lane database from the workload run.")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="simulation models of the cells from their Liberty files")
    models.add_argument("--liberty", nargs="+", required=True)
    models.add_argument("--out", required=True)

    bench = commands.add_parser("bench", help="the simulator's argument file with the netlist under the bench")
    bench.add_argument("--design", required=True)
    bench.add_argument("--bench-top", required=True)
    bench.add_argument("--sources", nargs="*", default=[])
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--models", required=True)
    bench.add_argument("--work", required=True)

    judge = commands.add_parser("judge", help="the simulation's exit status and verdict")
    judge.add_argument("--log", required=True)
    judge.add_argument("--status", type=int, required=True)

    activity = commands.add_parser("activity", help="toggle rate and duty of each net from the SAIF")
    activity.add_argument("--saif", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--out", required=True)

    report = commands.add_parser("report", help="power by group from the instance report")
    report.add_argument("--design", required=True)
    report.add_argument("--liberty", nargs="+", required=True)
    report.add_argument("--netlist", required=True)
    report.add_argument("--power", required=True)
    report.add_argument("--annotation", required=True)
    report.add_argument("--clock-ports", nargs="+", required=True)
    report.add_argument("--split", nargs="*", default=[])
    report.add_argument("--parasitics", required=True)
    report.add_argument("--out", required=True)

    args = parser.parse_args()
    {"models": command_models, "bench": command_bench, "judge": command_judge,
     "activity": command_activity, "report": command_report}[args.command](args)


if __name__ == "__main__":
    main()
