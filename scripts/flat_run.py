import os
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent


class RunError(Exception):
    pass


def add_design_arguments(parser):
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="layout tool command")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lib-dir", required=True, help="folder of the cell libraries")
    parser.add_argument("--macro-lib", action="append", default=[], help="library of a macro")
    parser.add_argument("--top", default="kabru_cdr")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition", default="cdr_lane")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="parasitics of the top; {corner} stands for the corner")
    parser.add_argument("--partition-spef", help="parasitics of the partition, read under each instance")
    parser.add_argument("--partition-mode", action="append", default=[], metavar="NAME=SDC",
                        help="the partition's constraints of a mode, whose exceptions apply under each instance")
    parser.add_argument("--log-dir", required=True, help="folder for the tool's logs")


def mode_files(entries):
    modes = {}
    for entry in entries:
        name, _, sdc = entry.partition("=")
        if not name or not sdc:
            raise RunError(f"mode '{entry}' is not NAME=SDC")
        modes[name] = sdc
    return modes


def check_inputs(args, files):
    if not args.pnr:
        raise RunError("no layout tool given (--pnr or PNR)")
    missing = [name for name in files if name and "{corner}" not in name and not Path(name).is_file()]
    if missing:
        raise RunError("cannot read " + ", ".join(missing))
    if bool(args.top_spef) != bool(args.partition_spef):
        raise RunError("parasitics are given for one level only")


def run_tool(args, script, log_name, settings):
    """Runs one session and returns the tagged lines it printed."""
    env = dict(os.environ)
    env.update({
        "FLAT_LIB_DIR": args.lib_dir,
        "FLAT_MACRO_LIBS": " ".join(args.macro_lib),
        "FLAT_TOP": args.top,
        "FLAT_TOP_NETLIST": args.top_netlist,
        "FLAT_PARTITION": args.partition,
        "FLAT_PARTITION_NETLIST": args.partition_netlist,
        "FLAT_TOP_SPEF": args.top_spef or "",
        "FLAT_PARTITION_SPEF": args.partition_spef or "",
    })
    env.update({key: str(value) for key, value in settings.items()})
    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    log = log_dir / log_name
    command = shlex.split(args.pnr) + ["-threads", str(args.threads), "-exit", str(SCRIPTS / script)]
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if status != 0 or errors:
        detail = errors[0] if errors else text.strip().splitlines()[-1:] or ["no output"]
        raise RunError(f"{script} stopped (exit {status}, log {log}): {''.join(detail)}")
    return text.splitlines()


def annotation_problems(args, lines, label):
    """A run with parasitics must annotate every net that has loads."""
    if not args.top_spef:
        return []
    counts = tagged(lines, "FLAT_UNANNOTATED")
    if not counts:
        return [f"{label}: no parasitics annotation report"]
    count, *names = counts[0]
    if int(count) > 0:
        return [f"{label}: {count} loaded nets have no parasitics, such as {' '.join(names)}"]
    return []


def tagged(lines, tag):
    return [line.split()[1:] for line in lines if line.startswith(tag + " ")]


def finish(failures, problems, caveat=""):
    for problem in problems:
        print(f"ERROR: {problem}")
    if problems or failures:
        print(f"FAIL ({len(failures)} limit(s) missed, {len(problems)} problem(s))")
        sys.exit(1)
    print(f"PASS ({caveat})" if caveat else "PASS")


def caveat(args, ideal_clocks):
    """What a pass rests on when it is not the final, extracted layout."""
    notes = []
    if ideal_clocks:
        notes.append("ideal clocks")
    if not args.top_spef:
        notes.append("no wire parasitics")
    return "estimate with " + " and ".join(notes) if notes else ""
