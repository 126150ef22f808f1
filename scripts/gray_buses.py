#!/usr/bin/env python3
import argparse
import hashlib
import re
import tomllib
from collections import defaultdict
from pathlib import Path

from flat_run import (RunError, add_design_arguments, annotation_problems, caveat, check_inputs, finish,
                      mode_files, run_tool, tagged)

LEVELS = ("partition", "top")


def base_name(name):
    """Register or flop name without its cell suffix and bit index."""
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def synchronized_sources(entries):
    """Names that the sign-off configurations list as crossing through
    synchronizers, by level: LEVEL=FILE entries."""
    sources = {}
    for entry in entries:
        level, _, file = entry.partition("=")
        if not level or not file:
            raise RunError(f"crossings '{entry}' is not LEVEL=FILE")
        try:
            config = tomllib.loads(Path(file).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise RunError(f"cannot read the crossings of {file}: {error}")
        names = sources.setdefault(level, [])
        for crossing in config.get("crossing", []):
            if crossing.get("scheme") != "synchroniser":
                continue
            found = crossing.get("from", [])
            names += [found] if isinstance(found, str) else found
    return sources


def measure(args, level, corner, design_files, sources):
    """One session of the layout tool on one level and corner; returns the
    lines it printed."""
    lines = run_tool(args, "gray_buses.tcl", f"gray_buses.{level}.{corner}.log", {
        **design_files, "FLAT_CORNER": corner, "GRAY_LEVEL": level,
        "FLAT_PROPAGATED": 0 if args.ideal_clocks else 1,
        "GRAY_FIRST_STAGES": args.first_stages, "GRAY_LAUNCH": args.launch,
        "GRAY_SOURCES": " ".join(sorted(set(sources[args.partition] + sources.get(args.top, [])))) or "none"})
    return lines


def bus_results(args, level, corner, lines, sources, problems, failures, census):
    label = f"{level} {corner}"
    problems += annotation_problems(args, lines, label)
    if not tagged(lines, "GRAY_DONE"):
        problems.append(f"{label}: the run ended without its report")
        return []
    problems += [f"{label}: {' '.join(words)}" for words in tagged(lines, "GRAY_PROBLEM")]
    prefix = [""]
    if level == "top":
        instances = tagged(lines, "GRAY_INSTANCES")
        if not instances:
            problems.append(f"{label}: the run named no instance of {args.partition}")
            return []
        prefix = [f"{instance}/" for instance in instances[0]]

    # Expected sources: the partition's under each instance, and the top's own
    expected = [p + name for p in prefix for name in sources[args.partition]]
    if level == "top":
        expected += sources.get(args.top, [])

    registers = defaultdict(list)
    for words in tagged(lines, "GRAY_REGISTER"):
        registers[base_name(words[0])].append(words[0])
    measured = defaultdict(list)
    for first_stage, launch, delay, arrival, launch_clock, capture_clock in tagged(lines, "GRAY_BIT"):
        measured[launch].append((first_stage, float(delay), float(arrival), launch_clock, capture_clock))
    if not tagged(lines, "GRAY_BIT"):
        problems.append(f"{label}: no synchronizer first stage named {args.first_stages} was measured")

    # A register of several bits that reaches first stages must be a listed
    # crossing, and a register named like a Gray code must be one of the buses.
    launch_bits = defaultdict(set)
    for launch in measured:
        launch_bits[base_name(launch)].add(launch)
    for name, bits in sorted(launch_bits.items()):
        if len(bits) > 1 and name not in expected:
            problems.append(f"{label}: {name} crosses {len(bits)} bits through synchronizers "
                            "and is not a listed crossing")
    for name in sorted(registers):
        if name not in expected:
            problems.append(f"{label}: {name} is named like a Gray code or a crossing and is not "
                            "listed at this level")

    stages = tagged(lines, "GRAY_STAGES")
    census[(level, corner)] = {
        "sources": len(expected), "single": sum(len(registers.get(name, [])) == 1 for name in expected),
        "buses": sum(len(registers.get(name, [])) > 1 for name in expected),
        "stages": int(stages[0][0]) if stages else 0, "own": len(sources.get(args.top, [])),
    }
    buses = []
    for name in expected:
        bits = sorted(registers.get(name, []))
        if not bits:
            failures.append(f"{label} {name}: no register of this name, the bus is not measured")
            buses.append({"name": name, "bits": 0})
            continue
        if len(bits) == 1:
            continue
        rows = []
        for bit in bits:
            if bit not in measured:
                failures.append(f"{label} {name}: bit {bit} reaches no synchronizer first stage")
            rows += measured.get(bit, [])
        if not rows:
            buses.append({"name": name, "bits": len(bits)})
            continue
        delays = [row[1] for row in rows]
        arrivals = [row[2] for row in rows]
        bus = {
            "name": name, "bits": len(bits),
            "first_stage": " ".join(sorted({base_name(row[0]) for row in rows})),
            "from": " ".join(sorted({row[3] for row in rows})), "to": " ".join(sorted({row[4] for row in rows})),
            "delay": max(delays), "delay_min": min(delays), "spread": max(arrivals) - min(arrivals),
            "complete": all(bit in measured for bit in bits),
        }
        for first_stage, delay, *_ in rows:
            if delay >= args.delay_limit:
                failures.append(f"{label} {first_stage}: delay {delay:.1f} ps, limit {args.delay_limit:.1f} ps")
        if bus["spread"] >= args.spread_limit:
            failures.append(f"{label} {name}: spread {bus['spread']:.1f} ps, limit {args.spread_limit:.1f} ps")
        if len(bus["from"].split()) != 1 or len(bus["to"].split()) != 1:
            problems.append(f"{label} {name}: bits launched or captured on several clocks")
        buses.append(bus)
    return buses


def digest(file):
    sha = hashlib.sha256()
    with open(file, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_report(args, results, census, failures, problems):
    level_names = {"partition": f"``{args.partition}`` alone", "top": f"``{args.top}``, partitions in place"}
    state = {"clean": "source tree clean", "modified": "source tree with uncommitted changes"}.get(
        args.tree, "state of the source tree not recorded")
    lines = [
        "Gray buses",
        "==========",
        "",
        f"Written by ``scripts/gray_buses.py`` from the routed databases of commit ``{args.commit}``",
        f"({state}).",
        "",
        "Every register of several bits that crosses between clocks through two-flop",
        "synchronizers is a Gray pointer, one bit changing per step. Each bus is",
        "measured twice, in the partition's own database with its clocks at its pins",
        "and in the top with the partitions' netlists and parasitics under each",
        "instance. Delay is the worst path from the launching register's clock pin",
        "to the D pin of the first synchronizer stage. Spread is the difference",
        "between the latest and the earliest arrival of the bits at their first",
        f"stages, launch clock insertion included. The limits are {args.delay_limit:g} ps of",
        f"delay and {args.spread_limit:g} ps of spread, and a bus passes below both.",
        "",
    ]
    partition = census.get(("partition", args.corners[0]))
    top = census.get(("top", args.corners[0]))
    if partition and top:
        missing = partition["sources"] - partition["buses"] - partition["single"]
        lines += [
            f"The buses are the registers of several bits among the {partition['sources']} that the sign-off",
            f"configuration of ``{args.partition}`` lists as crossing through synchronizers:",
            f"{partition['buses']} buses, {partition['single']} single bits and {missing} not found in the netlist.",
            f"Each of the partition's {partition['stages']} first stages is traced back to the register",
            "that feeds it, so that any other register of several bits crossing there is",
            "found too.",
        ]
        if top["own"]:
            lines.append(f"``{args.top}`` lists {top['own']} synchroniser crossings of its own, measured with")
            lines.append(f"those of its {args.partition} instances ({top['stages']} first stages in all).")
        else:
            lines.append(f"``{args.top}`` lists no synchroniser crossing of its own, so its buses are those")
            lines.append(f"of its {args.partition} instances ({top['stages']} first stages in all).")
        lines.append("")
    for level in LEVELS:
        table = {}
        for corner in args.corners:
            for bus in results.get((level, corner), []):
                table.setdefault(bus["name"], {"bus": bus})[corner] = bus
        title = f"{level_names[level]}"
        lines += [title, "-" * len(title), ""]
        if not table:
            lines += ["No bus was measured.", ""]
            continue
        header = ["bus", "bits", "from", "to", "first stage"]
        for corner in args.corners:
            header += [f"delay {corner.upper()}", f"spread {corner.upper()}"]
        header.append("result")
        lines += [".. list-table::", "   :header-rows: 1", ""]
        rows = [header]
        for name, entry in table.items():
            bus = next((entry[corner] for corner in args.corners if "delay" in entry.get(corner, {})), entry["bus"])
            found = "delay" in bus
            row = [f"``{name}``", str(bus["bits"]) if bus["bits"] else "none found",
                   bus["from"] if found else "", bus["to"] if found else "",
                   f"``{bus['first_stage']}``" if found else "none measured"]
            passed = True
            for corner in args.corners:
                measured = entry.get(corner, {})
                if "delay" not in measured:
                    row += ["not measured", "not measured"]
                    passed = False
                    continue
                row += [f"{measured['delay']:.1f}", f"{measured['spread']:.1f}"]
                passed &= measured["delay"] < args.delay_limit and measured["spread"] < args.spread_limit
                passed &= measured["complete"]
            row.append("pass" if passed else "FAIL")
            rows.append(row)
        for row in rows:
            lines.append(f"   * - {row[0]}")
            lines += [f"     - {cell}".rstrip() for cell in row[1:]]
        lines.append("")
    lines += ["Inputs", "------", "", ".. list-table::", "   :header-rows: 1", "", "   * - file", "     - sha256"]
    for file in [args.partition_netlist, args.partition_spef, args.top_netlist, args.top_spef]:
        if file and Path(file).is_file():
            lines += [f"   * - ``{file}``", f"     - ``{digest(file)}``"]
    lines.append("")
    lines += ["Result", "------", ""]
    if failures or problems:
        lines.append(f"FAIL, {len(failures)} limit or bus missed and {len(problems)} problem(s):")
        lines.append("")
        lines += [f"- {line}" for line in failures + problems]
    else:
        count = len(results.get(("top", args.corners[0]), []))
        lines.append(f"PASS. Every bus was found and measured at every corner, {count} of them in the top.")
    Path(args.rst).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Delay and bit-to-bit spread of every Gray bus into its synchronizers.")
    add_design_arguments(parser)
    parser.add_argument("--mode", required=True, metavar="NAME=SDC", help="the top's functional constraints")
    parser.add_argument("--crossings", action="append", required=True, metavar="LEVEL=TOML",
                        help="sign-off configuration whose synchroniser crossings name the buses of LEVEL")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--first-stages", default="*_sync.meta*", help="pattern of synchronizer first stages")
    parser.add_argument("--launch", default="*gray*", help="pattern of the registers that launch Gray codes")
    parser.add_argument("--delay-limit", type=float, required=True, help="ps, launch clock pin to first-stage D")
    parser.add_argument("--spread-limit", type=float, required=True, help="ps, arrival spread of a bus")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="before the clock tree: launch insertion counts as zero")
    parser.add_argument("--rst", help="report to write")
    parser.add_argument("--commit", default="unknown", help="commit of the databases, for the report")
    parser.add_argument("--tree", default="unknown", help="clean, or not, for the report")
    args = parser.parse_args()

    problems = []
    failures = []
    results = {}
    census = {}
    try:
        (mode, sdc), = mode_files([args.mode]).items()
        partition_sdc = mode_files(args.partition_mode).get(mode)
        if not partition_sdc:
            raise RunError(f"the partition's constraints of mode {mode} are not given")
        sources = synchronized_sources(args.crossings)
        if args.partition not in sources:
            raise RunError(f"no crossings are given for {args.partition}")
        check_inputs(args, [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef,
                            sdc, partition_sdc] + args.macro_lib)
        design_files = {"FLAT_MODE": mode, "FLAT_SDC": sdc, "FLAT_PARTITION_SDC": partition_sdc}
        for corner in args.corners:
            for level in LEVELS:
                lines = measure(args, level, corner, design_files, sources)
                results[(level, corner)] = bus_results(args, level, corner, lines, sources, problems, failures,
                                                       census)
    except RunError as error:
        problems.append(str(error))

    print("parasitics: " + (f"{args.top_spef} and {args.partition_spef}" if args.top_spef
                            else "none, wires not timed"))
    print("clocks: " + ("ideal (no clock tree yet), spread counts no launch insertion" if args.ideal_clocks
                        else "propagated, spread counts each bit's launch insertion"))
    print(f"{'level':<9} {'corner':<6} {'bus':<46} {'bits':>4} {'from':<8} {'to':<8} "
          f"{'delay min':>9} {'delay max':>9} {'spread':>7}")
    for (level, corner), buses in results.items():
        for bus in buses:
            if "delay" not in bus:
                print(f"{level:<9} {corner:<6} {bus['name']:<46} {bus['bits']:4d} not measured")
                continue
            print(f"{level:<9} {corner:<6} {bus['name']:<46} {bus['bits']:4d} {bus['from']:<8} {bus['to']:<8} "
                  f"{bus['delay_min']:9.1f} {bus['delay']:9.1f} {bus['spread']:7.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if args.rst:
        write_report(args, results, census, failures, problems)
        print(f"report: {args.rst}")
    finish(failures, problems, caveat(args, args.ideal_clocks))


if __name__ == "__main__":
    main()
