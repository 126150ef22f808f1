#!/usr/bin/env python3
import argparse
import fnmatch
from collections import defaultdict

from flat_run import RunError, add_design_arguments, annotation_problems, check_inputs, finish, run_tool, tagged


def spread(values):
    return max(values) - min(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew through the hierarchy, after the tree.")
    add_design_arguments(parser)
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--cfg-clock", default="cfg_clk")
    parser.add_argument("--rx-clocks", default="rx_clk*", help="pattern of the partitions' own clocks")
    parser.add_argument("--insertion-limit", type=float, required=True, help="core clock, ps")
    parser.add_argument("--skew-limit", type=float, required=True, help="core clock, ps")
    parser.add_argument("--cfg-insertion-limit", type=float, required=True, help="from the core clock port, ps")
    parser.add_argument("--rx-skew-limit", type=float, required=True, help="per partition, ps")
    parser.add_argument("--without-parasitics", action="store_true",
                        help="judge with pin loads alone, for small cases that have no parasitics")
    parser.add_argument("--max-net-sinks", type=int, default=200,
                        help="more register clock pins than this on one net means no tree is built")
    args = parser.parse_args()

    problems = []
    failures = []
    try:
        check_inputs(args, [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef,
                            args.sdc] + args.macro_lib)
    except RunError as error:
        problems.append(str(error))
        finish(failures, problems)
    if not args.top_spef and not args.without_parasitics:
        problems.append("no parasitics given: clock insertion without wires cannot be judged")
    print("parasitics: " + (f"{args.top_spef} and {args.partition_spef}" if args.top_spef else "none, pin loads alone"))

    print(f"{'corner':<6} {'clock':<9} {'scope':<8} {'registers':>9} {'min ps':>8} {'mean ps':>8} "
          f"{'max ps':>8} {'skew ps':>8}")
    judged = []
    for corner in args.corners:
        try:
            lines = run_tool(args, "clock_tree.tcl", f"clock_tree.{corner}.log", {
                "FLAT_CORNER": corner, "FLAT_SDC": args.sdc, "FLAT_PROPAGATED": 1})
        except RunError as error:
            problems.append(str(error))
            continue
        problems += annotation_problems(args, lines, corner)
        if not tagged(lines, "CLOCK_DONE"):
            problems.append(f"{corner}: the run ended without its report")
            continue

        widest = tagged(lines, "CLOCK_WIDEST_NET")
        sinks, net = (int(widest[0][0]), widest[0][1]) if widest and len(widest[0]) == 2 else (0, "")
        if sinks > args.max_net_sinks:
            problems.append(f"{corner}: no clock tree is built (net {net} drives {sinks} register clock pins), "
                            "so insertion and skew cannot be judged")
            continue

        arrivals = defaultdict(lambda: defaultdict(list))
        generators = []
        extremes = {}
        latest = {}
        macros = defaultdict(list)
        for clock, scope, role, middle, late, pin in tagged(lines, "CLOCK_ARRIVAL"):
            if role == "macro":
                macros[clock].append(float(middle))
                continue
            arrivals[clock][scope].append(float(middle))
            if role == "generator":
                generators.append((clock, scope, float(middle), pin))
                continue
            low, high = extremes.get(clock, ((float("inf"), ""), (float("-inf"), "")))
            extremes[clock] = (min(low, (float(middle), pin)), max(high, (float(middle), pin)))
            latest[clock] = max(latest.get(clock, float("-inf")), float(late))
        untimed = tagged(lines, "CLOCK_UNTIMED")
        if untimed:
            problems.append(f"{corner}: {len(untimed)} register clock pins have no arrival, such as {untimed[0][1]}")
        for name in (args.core_clock, args.cfg_clock):
            if name not in arrivals:
                problems.append(f"{corner}: no register is clocked by {name}")
        rx_clocks = sorted(name for name in arrivals if fnmatch.fnmatch(name, args.rx_clocks))
        if not rx_clocks:
            problems.append(f"{corner}: no register is clocked by {args.rx_clocks}")

        def row(clock, scope, values):
            print(f"{corner:<6} {clock:<9} {scope:<8} {len(values):9d} {min(values):8.1f} "
                  f"{sum(values) / len(values):8.1f} {max(values):8.1f} {spread(values):8.1f}")

        for clock in [args.core_clock, args.cfg_clock] + rx_clocks:
            for scope in sorted(arrivals.get(clock, {})):
                row(clock, scope, arrivals[clock][scope])
        for clock, values in sorted(macros.items()):
            print(f"{corner}: {len(values)} macro clock pins on {clock} (not registers, not judged) "
                  f"from {min(values):.1f} to {max(values):.1f} ps")
        for clock in (args.core_clock, args.cfg_clock):
            if clock in extremes:
                (low, low_pin), (high, high_pin) = extremes[clock]
                print(f"{corner}: {clock} earliest {low:.1f} ps at {low_pin}, latest {high:.1f} ps at {high_pin} "
                      f"(late arrival at most {latest[clock]:.1f} ps)")
        for clock, count in tagged(lines, "CLOCK_BLOCKED"):
            if int(count) and (clock in (args.core_clock, args.cfg_clock) or fnmatch.fnmatch(clock, args.rx_clocks)):
                print(f"{corner}: {count} register clock pins in the fanout of {clock} are not reached by it here")

        # CORE CLOCK
        # The cfg_clk divider is clocked on an early tap so that cfg_clk
        # meets its own insertion limit, so it is left out of the core skew.
        core_all = [value for values in arrivals[args.core_clock].values() for value in values]
        core_balanced = list(core_all)
        for clock, scope, middle, pin in generators:
            if clock == args.core_clock:
                core_balanced.remove(middle)
                print(f"{corner}: {pin} ({middle:.1f} ps) left out of the {args.core_clock} skew, "
                      "since it generates a divided clock from an early tap")
        if core_all:
            judged.append((corner, f"{args.core_clock} insertion", max(core_all), args.insertion_limit))
            judged.append((corner, f"{args.core_clock} skew", spread(core_balanced), args.skew_limit))
        cfg_all = [value for values in arrivals[args.cfg_clock].values() for value in values]
        if cfg_all:
            judged.append((corner, f"{args.cfg_clock} insertion", max(cfg_all), args.cfg_insertion_limit))
        for clock in rx_clocks:
            for scope, values in sorted(arrivals[clock].items()):
                judged.append((corner, f"{clock} skew in {scope}", spread(values), args.rx_skew_limit))

    for corner, figure, value, limit in judged:
        verdict = "ok" if value <= limit else "FAIL"
        print(f"{corner:<6} {figure:<26} {value:8.1f} ps  limit {limit:6.1f} ps  {verdict}")
        if value > limit:
            failures.append(f"{corner} {figure}")
    finish(failures, problems)


if __name__ == "__main__":
    main()
