#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
from pathlib import Path

from sim_models import write_cell_models


def main():
    parser = argparse.ArgumentParser(description="Four-state run of a harness: no control output unknown after reset.")
    parser.add_argument("--sim-command", default=os.environ.get("SIM_HARNESS"),
                        help="simulator command with {files} (an argument file) and {top}")
    parser.add_argument("--harness", required=True, help="harness source; its module is the top")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL or netlists, package first")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True, help="folder for the argument file, models and log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    problems = []
    if not args.sim_command or "{files}" not in args.sim_command or "{top}" not in args.sim_command:
        problems.append("no simulator command with {files} and {top} given (--sim-command or SIM_HARNESS)")
    missing = [name for name in [args.harness] + args.sources + args.models if not Path(name).is_file()]
    if missing:
        problems.append("cannot read " + ", ".join(missing))
    if problems:
        for problem in problems:
            print(f"ERROR: {problem}")
        print("FAIL")
        sys.exit(1)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cell_models.v"
    count = write_cell_models(args.cell_models, cells)
    top = Path(args.harness).stem
    file_list = work / f"{top}.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in
                                   [cells] + args.sources + args.models + [args.harness]) + "\n")
    command = args.sim_command.format(files=shlex.quote(str(file_list)), top=top)
    print(f"harness {top}: {len(args.sources)} design files, {count} cell models, argument file {file_list}")

    log = work / f"{top}.log"
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        problems.append(f"the run took more than {args.timeout} s")
        status = None
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []

    unknown = []
    checked = None
    done = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNKNOWN_OUTPUT" and len(words) == 5:
            unknown.append((words[1], words[2], int(words[3]), float(words[4])))
        elif words[0] == "CHECKED_OUTPUTS" and len(words) == 3:
            checked = (int(words[1]), int(words[2]))
        elif words[0] == "FOUR_STATE_DONE":
            done = True
    if status not in (0, None):
        problems.append(f"the simulator exited with {status} (log {log})")
    if not done:
        tail = " | ".join(line for line in lines[-5:] if line.strip())
        problems.append(f"the harness did not finish (log {log}): {tail}")
    if done and (not checked or checked[0] == 0 or checked[1] == 0):
        problems.append("no output was checked")

    if checked:
        print(f"outputs checked: {checked[0]}, on {checked[1]} core_clk cycles from reset")
    failures = []
    for kind, name, cycles, first in sorted(unknown):
        print(f"{kind:<8} {name:<24} unknown on {cycles} cycles, first at {first:.3f} ns")
        if kind == "control":
            failures.append(name)
    if done and not unknown:
        print("no output was unknown")
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems or failures:
        print(f"FAIL ({len(failures)} control output(s) unknown, {len(problems)} problem(s))")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
