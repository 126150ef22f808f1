#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
REPOSITORY = SCRIPTS.parent

# A line that reads another file or calls the sign-off helper, outside comments
SOURCED = re.compile(r"(^|[\s;\[])source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")

SESSION_SECONDS = 3600


class RunError(Exception):
    pass


def mode_files(entries):
    modes = {}
    for entry in entries:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            raise RunError(f"mode '{entry}' is not NAME=SDC")
        modes[name] = sdc
    return modes


def run(command, env, log):
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, env={**os.environ, **env}, cwd=REPOSITORY, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RunError(f"{log.name}: {command[0]} did not run to its end: {error}")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0 or errors:
        detail = errors[0] if errors else (lines[-1] if lines else "no output")
        raise RunError(f"{log.name}: stopped (exit {status}): {detail}")
    return lines


def tagged(lines, tag):
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


def slack(text):
    return None if text == "none" else float(text)


def sourced_lines(sdc):
    found = []
    for number, line in enumerate(Path(sdc).read_text(errors="replace").splitlines(), 1):
        if not line.lstrip().startswith("#") and SOURCED.search(line):
            found.append(f"line {number}: {line.strip()[:100]}")
    return found


def kit_liberty(lib_dir, corner):
    """The kit's cell libraries of one corner, every flavor, as the kit gives them."""
    tag = corner.upper()
    files = []
    for flavor in ("RVT", "LVT", "SLVT"):
        for name in (f"asap7sc7p5t_AO_{flavor}_{tag}_nldm_211120.lib.gz",
                     f"asap7sc7p5t_INVBUF_{flavor}_{tag}_nldm_220122.lib.gz",
                     f"asap7sc7p5t_OA_{flavor}_{tag}_nldm_211120.lib.gz",
                     f"asap7sc7p5t_SIMPLE_{flavor}_{tag}_nldm_211120.lib.gz",
                     f"asap7sc7p5t_SEQ_{flavor}_{tag}_nldm_220123.lib"):
            source = Path(lib_dir) / name
            if not source.is_file():
                raise RunError(f"cannot read {source}")
            files.append(str(source))
    return files


def flow_figures(args, constraints, handoff):
    """The flow's session on the final database, with the hand-off SDCs read as modes beside it."""
    env = {
        "HANDOFF_LEVEL": args.level,
        "HANDOFF_DATABASE": os.path.abspath(args.database),
        "HANDOFF_SPEF": os.path.abspath(args.spef),
        "HANDOFF_FUNC_SDC": os.path.abspath(constraints["func"]),
        "HANDOFF_SHIFT_SDC": os.path.abspath(constraints["shift"]),
        "HANDOFF_MODES": " ".join(f"{mode}={os.path.abspath(sdc)}" for mode, sdc in handoff.items()),
        "HANDOFF_CORNERS": " ".join(args.corners),
        "HANDOFF_LANE_VIEWS": os.path.abspath(args.lane_views) if args.lane_views else "",
    }
    command = shlex.split(args.pnr) + ["-threads", str(args.threads), "-exit", str(SCRIPTS / "handoff_sdc_flow.tcl")]
    lines = run(command, env, Path(args.log_dir) / f"{args.level}.flow.log")
    if not tagged(lines, "HANDOFF_DONE"):
        raise RunError("the flow's session ended without its figures")
    worst = {(source, mode, corner, check): slack(value)
             for source, mode, corner, check, value in tagged(lines, "HANDOFF_WORST")}
    same = {(mode, corner, check, kind): (int(count), float(largest), at, int(unmatched), example)
            for mode, corner, check, kind, count, largest, at, unmatched, example in tagged(lines, "HANDOFF_SAME")}
    return worst, same


def clean_session(args, timer, mode, sdc, corner, liberty):
    """The hand-off SDC in a session of its own, with the hand-off netlist, parasitics and Liberty."""
    env = {
        "HANDOFF_LEVEL": args.level,
        "HANDOFF_CORNER": corner,
        "HANDOFF_LIBERTY": " ".join(liberty + [os.path.abspath(lib.replace("{corner}", corner))
                                               for lib in args.macro_lib]),
        "HANDOFF_NETLIST": os.path.abspath(args.netlist),
        "HANDOFF_SPEF": os.path.abspath(args.handoff_spef),
        "HANDOFF_SDC": os.path.abspath(sdc),
    }
    command = shlex.split(getattr(args, timer)) + ["-no_splash", "-threads", "1", "-exit",
                                                   str(SCRIPTS / "handoff_sdc_timing.tcl")]
    log = Path(args.log_dir) / f"{args.level}.{mode}.{corner}.{timer}.log"
    lines = run(command, env, log)
    problems = []
    if "HANDOFF_READ_BEGIN" not in lines or "HANDOFF_READ_END" not in lines:
        problems.append(f"{mode} {corner}: the SDC was not read ({log})")
    else:
        printed = lines[lines.index("HANDOFF_READ_BEGIN") + 1:lines.index("HANDOFF_READ_END")]
        note = re.compile(args.timer_note) if timer == "timer" and args.timer_note else None
        for line in printed:
            if line.strip() and not (note and note.search(line)):
                problems.append(f"{mode} {corner}: reading {sdc} printed '{line.strip()[:160]}'")
    if not tagged(lines, "HANDOFF_DONE"):
        problems.append(f"{mode} {corner}: the session ended without its figures ({log})")
    worst = {check: slack(value) for _, check, value in tagged(lines, "HANDOFF_WORST")}
    return problems, worst


def differs(first, second, tolerance):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > tolerance


def show(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(
        description="Hand-off SDCs against the flow's own timing of the sign-off constraints.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="layout tool command, for the flow's session")
    parser.add_argument("--timer", default=os.environ.get("PNR"),
                        help="timer of the clean session, the flow's own, whose slacks are compared")
    parser.add_argument("--timer-note", help="pattern of the line with which the timer notes each file it reads")
    parser.add_argument("--reader", default="sta",
                        help="second timer, which must read the SDC without a message; its slacks are shown only")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--database", required=True, help="final database")
    parser.add_argument("--spef", required=True, help="final parasitics")
    parser.add_argument("--constraints", action="append", required=True, metavar="MODE=SDC",
                        help="the sign-off constraints of a mode, func and shift")
    parser.add_argument("--lane-views", help="folder of the lane's timing views, for the top's session")
    parser.add_argument("--handoff", action="append", required=True, metavar="MODE=SDC",
                        help="hand-off SDC of a mode, to be checked")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--handoff-spef", required=True, help="hand-off parasitics")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's cell libraries")
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="Liberty of a macro; {corner} stands for the corner")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()

    problems = []
    rows = []
    try:
        constraints = mode_files(args.constraints)
        handoff = mode_files(args.handoff)
        if set(constraints) != {"func", "shift"}:
            raise RunError("the flow reads the constraints of exactly the modes func and shift")
        if not set(handoff) <= set(constraints):
            raise RunError(f"no sign-off constraints for mode {' '.join(sorted(set(handoff) - set(constraints)))}")
        if not args.pnr:
            raise RunError("no layout tool given (--pnr or PNR)")
        inputs = [args.database, args.spef, args.netlist, args.handoff_spef] + list(constraints.values()) \
            + list(handoff.values()) + [lib.replace("{corner}", corner) for lib in args.macro_lib
                                        for corner in args.corners]
        missing = [name for name in inputs if not Path(name).is_file()]
        if missing:
            raise RunError("cannot read " + ", ".join(missing))

        for mode, sdc in handoff.items():
            for line in sourced_lines(sdc):
                problems.append(f"{mode}: {sdc} reads a file or calls the sign-off helper, {line}")

        flow_worst, same = flow_figures(args, constraints, handoff)
        if not args.timer:
            raise RunError("no timer given for the clean session (--timer or PNR)")
        liberty = {corner: kit_liberty(args.lib_dir, corner) for corner in args.corners}
        runs = [(timer, mode, sdc, corner) for timer in ("timer", "reader")
                for mode, sdc in handoff.items() for corner in args.corners]
        with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            futures = [pool.submit(clean_session, args, *entry, liberty[entry[3]]) for entry in runs]
        clean = {}
        for (timer, mode, _, corner), future in zip(runs, futures):
            try:
                found, worst = future.result()
            except RunError as error:
                problems.append(f"{mode} {corner} ({timer}): {error}")
                continue
            problems += found
            clean[(timer, mode, corner)] = worst

        for mode in handoff:
            for corner in args.corners:
                for check in ("setup", "hold"):
                    flow = flow_worst.get(("flow", mode, corner, check), "missing")
                    ours = clean.get(("timer", mode, corner), {}).get(check, "missing")
                    other = clean.get(("reader", mode, corner), {}).get(check)
                    endpoints = same.get((mode, corner, check, "endpoints"))
                    inputs = same.get((mode, corner, check, "inputs"))
                    label = f"{mode} {corner} {check}"
                    if "missing" in (flow, ours) or endpoints is None or inputs is None:
                        problems.append(f"{label}: a slack is missing")
                        continue
                    rows.append((mode, corner, check, flow, ours, other, endpoints, inputs))
                    if differs(flow, ours, args.tolerance):
                        problems.append(f"{label}: worst slack {show(ours)} ps with the hand-off SDC, "
                                        f"{show(flow)} ps in the flow")
                    for kind, (count, largest, at, unmatched, example) in (("endpoint", endpoints),
                                                                          ("input", inputs)):
                        if largest > args.tolerance:
                            problems.append(f"{label}: {kind} slack differs by {largest:.3f} ps at {at}")
                        if unmatched:
                            problems.append(f"{label}: {unmatched} {kind}s timed on one side only, such as {example}")
    except RunError as error:
        problems.append(str(error))

    print(f"{args.level}: worst slack in ps, flow (final database, constraints/ with the helper) against the "
          f"hand-off SDC alone in a clean session of the same timer; the second reader's worst slack, shown "
          f"only; largest difference of any endpoint and input in the flow's timer")
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'flow':>8} {'hand-off':>9} {'diff':>6} {'reader':>8} "
          f"{'endpoints':>9} {'largest':>8} {'inputs':>6} {'largest':>8}")
    for mode, corner, check, flow, ours, other, endpoints, inputs in rows:
        gap = "-" if None in (flow, ours) else f"{abs(flow - ours):.2f}"
        print(f"{mode:<6} {corner:<6} {check:<6} {show(flow):>8} {show(ours):>9} {gap:>6} {show(other):>8} "
              f"{endpoints[0]:9d} {endpoints[1]:8.3f} {inputs[0]:6d} {inputs[1]:8.3f}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL {args.level}: {len(problems)} problem(s)")
        sys.exit(1)
    print(f"PASS {args.level}: within {args.tolerance} ps")


if __name__ == "__main__":
    main()
