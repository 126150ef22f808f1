#!/usr/bin/env python3
import argparse
from collections import defaultdict

from flat_run import (RunError, add_design_arguments, annotation_problems, caveat, check_inputs, finish,
                      mode_files, run_tool, tagged)


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of both levels timed flat, per clock.")
    add_design_arguments(parser)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="mode and the top's constraints for it")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="time before the clock tree is built, with ideal clocks")
    args = parser.parse_args()

    problems = []
    rows = []
    dead_ends = []
    try:
        modes = mode_files(args.mode)
        partition_modes = mode_files(args.partition_mode)
        check_inputs(args, [args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef]
                     + list(modes.values()) + list(partition_modes.values()) + args.macro_lib)
        for mode, sdc in modes.items():
            if mode not in partition_modes:
                problems.append(f"mode {mode}: the partition's exceptions are not given, its crossings would be timed")
                continue
            for corner in args.corners:
                lines = run_tool(args, "flat_timing.tcl", f"flat_timing.{mode}.{corner}.log", {
                    "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_SDC": sdc,
                    "FLAT_PARTITION_SDC": partition_modes[mode],
                    "FLAT_PROPAGATED": 0 if args.ideal_clocks else 1})
                problems += annotation_problems(args, lines, f"{mode} {corner}")
                if not tagged(lines, "FLAT_DONE"):
                    problems.append(f"{mode} {corner}: the run ended without its report")
                found = tagged(lines, "FLAT_SLACK")
                if not found:
                    problems.append(f"{mode} {corner}: no timed endpoint")
                rows += found
                dead_ends += tagged(lines, "FLAT_DEAD_END")
    except RunError as error:
        problems.append(str(error))

    print("parasitics: " + (f"{args.top_spef} and {args.partition_spef}" if args.top_spef
                            else "none, wires not timed"))
    print("clocks: " + ("ideal (no clock tree yet)" if args.ideal_clocks else "propagated"))
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'clock':<10} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8} {'endpoints':>9}")
    failures = []
    for mode, corner, check, clock, wns, tns, failing, endpoints in rows:
        print(f"{mode:<6} {corner:<6} {check:<6} {clock:<10} {float(wns):9.1f} {float(tns):11.1f} "
              f"{int(failing):8d} {int(endpoints):9d}")
        if float(wns) < 0:
            failures.append(f"{mode} {corner} {check} {clock}")
    cut = defaultdict(list)
    for mode, corner, check, pin, slack in dead_ends:
        cut[(mode, corner, check)].append((float(slack), pin))
    for (mode, corner, check), ends in cut.items():
        slack, pin = min(ends)
        print(f"not judged: {mode} {corner} {check}, {len(ends)} endpoints whose every arc is cut by case analysis, "
              f"the worst {slack:.1f} ps at {pin}")
    for failure in failures:
        print(f"FAIL {failure}: negative slack")
    finish(failures, problems, caveat(args, args.ideal_clocks))


if __name__ == "__main__":
    main()
