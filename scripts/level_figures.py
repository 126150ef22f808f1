#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class LevelError(Exception):
    pass


def read_level(args, layout, lefs, log_name):
    if not Path(layout).is_file():
        raise LevelError(f"cannot read {layout}")
    env = dict(os.environ, LEVEL_LAYOUT=layout, LEVEL_LEFS=" ".join(lefs))
    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    log = log_dir / log_name
    command = shlex.split(args.pnr) + ["-threads", "1", "-exit", str(SCRIPTS / "level_figures.tcl")]
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if status != 0 or errors or not any(line.startswith("LEVEL_DONE ") for line in lines):
        raise LevelError(f"{layout} could not be read (exit {status}, log {log}): {' '.join(errors[:1])}")

    level = {"cells": Counter(), "area": Counter(), "flavors": Counter(), "blocks": [], "die": 0.0, "core": 0.0}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "LEVEL_CELLS":
            kind, master, count, area = words[1], words[2], int(words[3]), float(words[4])
            level["cells"][kind] += count
            level["area"][kind] += area
            if kind == "logic":
                match = FLAVOR.search(master)
                level["flavors"][match.group(1) if match else "other"] += count
        elif words[0] == "LEVEL_BLOCK":
            level["blocks"].append((words[1], words[2], float(words[3])))
        elif words[0] == "LEVEL_AREA":
            level[words[1]] = float(words[2])
    if level["cells"]["logic"] == 0 or level["core"] <= 0:
        raise LevelError(f"{layout} holds no logic cells or no core")
    return level


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and utilization of each level.")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="layout tool command")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--partition", default="cdr_lane")
    parser.add_argument("--partition-layout", required=True, help="the partition's database or DEF")
    parser.add_argument("--top-layout", help="the top's database or DEF")
    parser.add_argument("--top-lefs", nargs="*", default=[], help="LEFs of the top's macros and partitions")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of logic cells")
    parser.add_argument("--partition-utilization", type=float, required=True, help="target, percent")
    parser.add_argument("--top-utilization", type=float, required=True, help="target, percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of a target")
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()
    if not args.pnr:
        print("ERROR: no layout tool given (--pnr or PNR)")
        sys.exit(1)

    problems = []
    failures = []
    levels = {}
    try:
        levels[args.partition] = read_level(args, args.partition_layout, args.lefs, "level_partition.log")
        if args.top_layout:
            levels["top"] = read_level(args, args.top_layout, args.lefs + args.top_lefs, "level_top.log")
        else:
            problems.append("no top layout given")
    except LevelError as error:
        problems.append(str(error))

    def judge(name, value, good, limit):
        print(f"{name:<40} {value:8.2f} %   {limit:<16} {'ok' if good else 'FAIL'}")
        if not good:
            failures.append(name)

    # SLVT SHARE
    print(f"{'level':<10} {'logic':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'other':>6} {'taps':>6} {'fill':>6}")
    for name, level in levels.items():
        flavors = level["flavors"]
        print(f"{name:<10} {level['cells']['logic']:7d} {flavors['R']:7d} {flavors['L']:7d} {flavors['SL']:7d} "
              f"{flavors['other']:6d} {level['cells']['tap']:6d} {level['cells']['fill']:6d}")
        if flavors["other"]:
            problems.append(f"{name}: {flavors['other']} logic cells of no known flavor")
    for name, level in levels.items():
        share = 100.0 * level["flavors"]["SL"] / level["cells"]["logic"]
        judge(f"SLVT share, {name}", share, share <= args.slvt_max, f"<= {args.slvt_max:g} %")
    if "top" in levels and args.partition in levels:
        copies = sum(1 for master, _, _ in levels["top"]["blocks"] if master == args.partition)
        if copies == 0:
            problems.append(f"the top holds no {args.partition}")
        part, top = levels[args.partition], levels["top"]
        slvt = copies * part["flavors"]["SL"] + top["flavors"]["SL"]
        logic = copies * part["cells"]["logic"] + top["cells"]["logic"]
        judge(f"SLVT share, {copies} x {args.partition} + top", 100.0 * slvt / logic,
              100.0 * slvt / logic <= args.slvt_max, f"<= {args.slvt_max:g} %")

    # UTILIZATION
    # Partition: logic cells and taps over the core. Top: its own cells, taps
    # and SRAMs over the die less the partitions' footprints.
    if args.partition in levels:
        part = levels[args.partition]
        used = part["area"]["logic"] + part["area"]["tap"] + sum(area for _, _, area in part["blocks"])
        print(f"{args.partition}: cells and taps {used:.1f} um2, core {part['core']:.1f} um2")
        utilization = 100.0 * used / part["core"]
        judge(f"utilization, {args.partition}", utilization,
              abs(utilization - args.partition_utilization) <= args.tolerance,
              f"{args.partition_utilization:g} +/- {args.tolerance:g}")
    if "top" in levels:
        top = levels["top"]
        footprints = sum(area for master, _, area in top["blocks"] if master == args.partition)
        rams = sum(area for master, _, area in top["blocks"] if master != args.partition)
        used = top["area"]["logic"] + top["area"]["tap"] + rams
        free = top["die"] - footprints
        print(f"top: cells and taps {top['area']['logic'] + top['area']['tap']:.1f} um2, SRAMs {rams:.1f} um2, "
              f"die {top['die']:.1f} um2 less partitions {footprints:.1f} um2")
        utilization = 100.0 * used / free if free > 0 else float("inf")
        judge("utilization, top", utilization, abs(utilization - args.top_utilization) <= args.tolerance,
              f"{args.top_utilization:g} +/- {args.tolerance:g}")

    for problem in problems:
        print(f"ERROR: {problem}")
    if problems or failures:
        print(f"FAIL ({len(failures)} limit(s) missed, {len(problems)} problem(s))")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
