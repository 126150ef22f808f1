#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from sim_models import write_cell_models

LANES = 8

# What the record must show for every lane, and the bench lines that show it:
# a line of the lane's own, or one line that speaks for every lane.
CLAIMS = [
    ("buffer", "no buffer overflow or underflow",
     re.compile(r"^lane (\d+)\b.*\b(overflow|underflow)", re.I),
     re.compile(r"^(?=.*\b(every|all|each) lanes?\b)(?=.*\b(overflow|underflow)\b)", re.I)),
    ("frame", "same frame index and frame word on the same core cycle",
     re.compile(r"^lane (\d+)\b.*\bframes?\b", re.I),
     re.compile(r"^(?=.*\b(every|all|each) lanes?\b)(?=.*\b(frame|release)s?\b)", re.I)),
    ("words", "words per rx_clk cycle",
     re.compile(r"^lane (\d+): \d+ words presented in \d+ rx cycles \(([0-9.]+)\)"),
     None),
]


def digest(file):
    sha = hashlib.sha256()
    with open(file, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write_files(args):
    """Cell models and the simulator's argument file: the netlists under the
    bench that the design description names."""
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    missing = [name for name in args.sources + args.netlists + args.models if not Path(name).is_file()]
    if missing:
        sys.exit("ERROR: cannot read " + ", ".join(missing))
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells = work / "cell_models.v"
    count = write_cell_models(args.cell_models, cells)
    names = [cells] + args.sources + args.netlists + args.models
    lines = [str(Path(name).resolve()) for name in names]
    lines += [f"+incdir+{Path(folder).resolve()}" for folder in bench.get("inc", [])]
    lines += [str(Path(name).resolve()) for name in bench["files"]]
    (work / "bench.f").write_text("\n".join(lines) + "\n")
    if bench["top"] != args.bench_top:
        sys.exit(f"ERROR: the bench's top is {bench['top']}, not {args.bench_top}")
    print(f"{bench['top']} on {len(args.netlists)} netlists, {count} cell models, argument file {work / 'bench.f'}")


def shown_lines(lines):
    """For each claim, the lines that show it, by lane."""
    shown = {name: {lane: [] for lane in range(LANES)} for name, *_ in CLAIMS}
    for line in lines:
        for name, _, per_lane, every_lane in CLAIMS:
            match = per_lane.search(line)
            if match and int(match.group(1)) < LANES:
                shown[name][int(match.group(1))].append(line)
            elif every_lane and every_lane.search(line):
                for lane in range(LANES):
                    shown[name][lane].append(line)
    return shown


def write_record(args):
    log = Path(args.log)
    status_file = log.with_suffix(".status")
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    problems = []
    if not lines:
        problems.append(f"no simulator log {log}")
    status = status_file.read_text().split() if status_file.is_file() else []
    if len(status) != 4 or status[0] != "exit" or status[2] != "wall":
        problems.append(f"no exit status in {status_file}")
        exit_code, wall = None, None
    else:
        exit_code, wall = int(status[1]), int(status[3])
        if exit_code != 0:
            problems.append(f"the simulator exited with {exit_code}")
    verdict = [line for line in lines if line.startswith("BENCH ")]
    if verdict != ["BENCH PASS"]:
        problems.append("the bench did not end with BENCH PASS: " + (" | ".join(verdict) or "no verdict"))
    test = [line for line in lines if line.startswith("test ")]

    shown = shown_lines(lines)
    for name, what, *_ in CLAIMS:
        lanes = [lane for lane in range(LANES) if not shown[name][lane]]
        if lanes:
            problems.append(f"no bench line shows {what} for lane(s) {', '.join(map(str, lanes))}")

    state = {"clean": "source tree clean", "modified": "source tree with uncommitted changes"}.get(
        args.tree, "state of the source tree not recorded")
    text = [
        "Workload on the final netlists",
        "==============================",
        "",
        f"Written by ``scripts/final_workload.py`` from a run of the bench's ``{args.test}`` test",
        f"on the final netlists of commit ``{args.commit}`` ({state}).",
        "",
        "The top's routed netlist ran with the lane's routed netlist under all eight",
        "instances, on the kit's cell models without delays, each lane on its own",
        "rx_clk with its own offset and phase. The design started from a random",
        f"two-state state (seed {args.seed}).",
    ]
    if wall is not None:
        text.append(f"The simulator took {wall // 60} min {wall % 60} s and exited with {exit_code}.")
    text += ["", ".. list-table::", "   :header-rows: 1", "", "   * - netlist", "     - sha256"]
    for netlist in args.netlists:
        text += [f"   * - ``{netlist}``",
                 f"     - ``{digest(netlist)}``" if Path(netlist).is_file() else "     - missing"]
    text += ["", "Per lane", "--------", "", ".. list-table::", "   :header-rows: 1", "", "   * - lane"]
    text += [f"     - {what}" for _, what, *_ in CLAIMS]
    for lane in range(LANES):
        text.append(f"   * - {lane}")
        for name, *_ in CLAIMS:
            found = shown[name][lane]
            if not found:
                text.append("     - not shown")
            elif name == "words":
                ratio = CLAIMS[2][2].search(found[0]).group(2)
                text.append(f"     - {ratio}")
            else:
                text.append(f"     - shown ({len(found)} line{'s' if len(found) > 1 else ''})")
    quoted = []
    for line in lines:
        if any(line in shown[name][lane] for name in shown for lane in range(LANES)) \
                or line.startswith(("FIGURE ", "lowest lane ", "bring-up:")) or line in verdict or line in test:
            quoted.append(line)
    text += ["", "Lines of the run", "----------------", "", "::", ""]
    text += [f"   {line}" for line in quoted] or ["   (none)"]
    text += ["", "Result", "------", ""]
    if problems:
        text.append(f"FAIL, {len(problems)} problem(s):")
        text.append("")
        text += [f"- {problem}" for problem in problems]
    else:
        text.append("PASS. The bench passed and its lines show every claim for every lane.")
    Path(args.out).write_text("\n".join(text) + "\n")

    for line in quoted:
        print(line)
    for problem in problems:
        print(f"ERROR: {problem}")
    print(f"record: {args.out}")
    if problems:
        print(f"FAIL ({len(problems)} problem(s))")
        sys.exit(1)
    print("PASS")


def main():
    parser = argparse.ArgumentParser(description="The bench's workload on the final netlists, and its record.")
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="cell models and the simulator's argument file")
    files.add_argument("--design", required=True, help="design description with the bench's files")
    files.add_argument("--bench-top", required=True)
    files.add_argument("--sources", nargs="*", default=[], help="packages the netlists and the bench import")
    files.add_argument("--netlists", nargs="+", required=True)
    files.add_argument("--models", nargs="*", default=[], help="models of macros")
    files.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    files.add_argument("--work", required=True)

    record = commands.add_parser("record", help="the run's record from its log")
    record.add_argument("--log", required=True)
    record.add_argument("--netlists", nargs="+", required=True)
    record.add_argument("--test", default="workload")
    record.add_argument("--seed", required=True)
    record.add_argument("--commit", default="unknown")
    record.add_argument("--tree", default="unknown")
    record.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "files":
        write_files(args)
    else:
        write_record(args)


if __name__ == "__main__":
    main()
