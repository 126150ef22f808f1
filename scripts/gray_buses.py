#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

from flat_run import (RunError, add_design_arguments, annotation_problems, caveat, check_inputs, finish,
                      mode_files, run_tool, tagged)


def bus_of(name):
    """First-stage flop name without its bit index and cell suffix."""
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser(description="Delay and bit-to-bit spread of every Gray bus into its synchronizers.")
    add_design_arguments(parser)
    parser.add_argument("--mode", required=True, metavar="NAME=SDC", help="the top's functional constraints")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--first-stages", default="*_sync.meta*", help="pattern of synchronizer first stages")
    parser.add_argument("--launch", default="*gray*", help="pattern of the registers that launch Gray codes")
    parser.add_argument("--delay-limit", type=float, required=True, help="ps, launch clock pin to first-stage D")
    parser.add_argument("--spread-limit", type=float, required=True, help="ps, arrival spread of a bus")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="before the clock tree: launch insertion counts as zero")
    args = parser.parse_args()

    problems = []
    failures = []
    results = []
    try:
        (mode, sdc), = mode_files([args.mode]).items()
        partition_sdc = mode_files(args.partition_mode).get(mode)
        if not partition_sdc:
            raise RunError(f"the partition's constraints of mode {mode} are not given")
        check_inputs(args, [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef,
                            sdc, partition_sdc] + args.macro_lib)
        for corner in args.corners:
            lines = run_tool(args, "gray_buses.tcl", f"gray_buses.{corner}.log", {
                "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc, "FLAT_PARTITION_SDC": partition_sdc,
                "FLAT_PROPAGATED": 0 if args.ideal_clocks else 1,
                "GRAY_FIRST_STAGES": args.first_stages, "GRAY_LAUNCH": args.launch})
            problems += annotation_problems(args, lines, corner)
            if not tagged(lines, "GRAY_DONE"):
                problems.append(f"{corner}: the run ended without its report")
                continue
            problems += [f"{corner}: {' '.join(words)}" for words in tagged(lines, "GRAY_PROBLEM")]
            bits = tagged(lines, "GRAY_BIT")
            if not bits:
                problems.append(f"{corner}: no first stage of a synchronizer is fed by a register named {args.launch}")
            launches = {words[1] for words in bits}
            launches |= {word for words in tagged(lines, "GRAY_PROBLEM") for word in words}
            unmeasured = sorted({words[0] for words in tagged(lines, "GRAY_REGISTER")} - launches)
            if unmeasured:
                problems.append(f"{corner}: {len(unmeasured)} registers named {args.launch} feed no synchronizer "
                                f"first stage, such as {unmeasured[0]}")
            results.append((corner, bits))
    except RunError as error:
        problems.append(str(error))

    print("parasitics: " + (f"{args.top_spef} and {args.partition_spef}" if args.top_spef
                            else "none, wires not timed"))
    print("clocks: " + ("ideal (no clock tree yet), spread counts no launch insertion" if args.ideal_clocks
                        else "propagated, spread counts each bit's launch insertion"))
    print(f"{'corner':<6} {'bus':<60} {'bits':>4} {'delay min':>9} {'delay max':>9} {'spread':>7}")
    for corner, bits in results:
        buses = defaultdict(list)
        for first_stage, launch, delay, arrival in bits:
            buses[bus_of(first_stage)].append((float(delay), float(arrival), first_stage))
        for bus, members in sorted(buses.items()):
            delays = [delay for delay, _, _ in members]
            arrivals = [arrival for _, arrival, _ in members]
            spread = max(arrivals) - min(arrivals)
            print(f"{corner:<6} {bus:<60} {len(members):4d} {min(delays):9.1f} {max(delays):9.1f} {spread:7.1f}")
            if len(members) < 2:
                problems.append(f"{corner} {bus}: a single bit, not a bus")
            for delay, _, first_stage in members:
                if delay >= args.delay_limit:
                    failures.append(f"{corner} {first_stage}: delay {delay:.1f} ps, limit {args.delay_limit:.1f} ps")
            if spread >= args.spread_limit:
                failures.append(f"{corner} {bus}: spread {spread:.1f} ps, limit {args.spread_limit:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    finish(failures, problems, caveat(args, args.ideal_clocks))


if __name__ == "__main__":
    main()
