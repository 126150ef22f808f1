#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "genvar", "integer"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\(", re.S)
MODULE = re.compile(r"\bmodule\s+(" + IDENTIFIER + r")\s*(.*?)\bendmodule\b", re.S)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in MODULE.finditer(text):
        name = unescape(match.group(1))
        body = match.group(2)
        header_end = body.find(";")
        instances = []
        for statement in body[header_end + 1:].split(";"):
            found = INSTANCE.match(statement)
            if not found:
                continue
            kind = unescape(found.group(1))
            if kind in KEYWORDS:
                continue
            instances.append((kind, unescape(found.group(2))))
        modules[name] = instances
    return modules


def read_liberty(paths):
    cells = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    area_line = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    state_line = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        current = None
        with opener(path, "rt") as handle:
            for line in handle:
                head = line.lstrip()[:5]
                if head not in ("cell ", "cell(", "area ", "area:") and not head.startswith(("ff", "latch")):
                    continue
                found = cell_line.match(line)
                if found:
                    current = cells.setdefault(found.group(1), {"area": None, "sequential": False,
                                                                "macro": "fakeram" in found.group(1)})
                    continue
                if current is None:
                    continue
                if current["area"] is None:
                    found = area_line.match(line)
                    if found:
                        current["area"] = float(found.group(1))
                        continue
                if state_line.match(line):
                    current["sequential"] = True
    for info in cells.values():
        info["area"] = info["area"] or 0.0
    return cells


def threshold(cell):
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"), ("_SRAM", "SRAM")):
        if cell.endswith("_ASAP7_75t" + suffix):
            return flavour
    return None


def base_module(name):
    return re.sub(r"(\$\d+|__[0-9a-f]{6,})+$", "", name)


def survey(modules, top, cells, forbid, restricted, depth_limit):
    rows = []
    flavours = Counter()
    kinds = Counter()
    boxes = []
    faults = []

    def walk(module, path, depth, ancestry):
        total = Counter()
        children = []
        for kind, name in modules[module]:
            if kind in modules:
                children.append((kind, name))
                continue
            where = path + "/" + name if path else name
            if kind not in cells:
                boxes.append(f"{kind} {where}")
                continue
            info = cells[kind]
            kinds[kind] += 1
            total["cells"] += 1
            total["area"] += info["area"]
            total["flops"] += info["sequential"]
            total["macros"] += info["macro"]
            flavour = threshold(kind)
            if flavour:
                flavours[flavour] += 1
            for pattern in forbid:
                if fnmatch.fnmatch(kind, pattern):
                    faults.append(f"barred cell {kind} at {where}")
            for pattern, allowed in restricted:
                if fnmatch.fnmatch(kind, pattern) and allowed not in ancestry:
                    faults.append(f"{kind} at {where} lies outside {allowed}")
        row_index = len(rows)
        rows.append(None)
        for kind, name in children:
            total += walk(kind, path + "/" + name if path else name, depth + 1, ancestry + [base_module(kind)])
        if depth <= depth_limit:
            rows[row_index] = (path or module, base_module(module), depth, total.copy())
        return total

    grand = walk(top, "", 0, [base_module(top)])
    return {"rows": [row for row in rows if row is not None], "grand": grand, "flavours": flavours,
            "kinds": kinds, "boxes": boxes, "faults": faults}


def summary(result):
    grand, flavours = result["grand"], result["flavours"]
    standard = sum(flavours[flavour] for flavour in ("LVT", "RVT", "SLVT"))
    lines = [f"cells {grand['cells']}, flops {grand['flops']}, macros {grand['macros']}, area {grand['area']:.1f} um2"]
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / standard if standard else 0.0
        lines.append(f"  {flavour:<5} {flavours[flavour]:>8} cells {share:5.1f}%")
    if result["boxes"]:
        lines.append("  black boxes: " + ", ".join(sorted(result["boxes"])))
    return lines


def slvt_share(result):
    flavours = result["flavours"]
    standard = sum(flavours[flavour] for flavour in ("LVT", "RVT", "SLVT"))
    return 100.0 * flavours["SLVT"] / standard if standard else 0.0


def main():
    parser = argparse.ArgumentParser(description="Cell counts by unit, and the cell-choice rules of the flow.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="hierarchical netlist, counted by unit")
    parser.add_argument("--flat", help="the netlist that goes to layout, held to the same rules")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share of standard cells, percent")
    parser.add_argument("--forbid", action="append", default=["DFFHQx4*", "DFFLQx4*"],
                        help="cell pattern that must not appear")
    parser.add_argument("--only-in", action="append", default=["DFFASRHQN*=reset_sync"],
                        help="PATTERN=MODULE: cells of the pattern may appear only inside that module")
    parser.add_argument("--depth", type=int, default=2, help="levels of units listed")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    restricted = [tuple(rule.split("=", 1)) for rule in arguments.only_in]
    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"cell_counts: no module {arguments.top} in {arguments.netlist}")
    units = survey(modules, arguments.top, cells, arguments.forbid, restricted, arguments.depth)
    faults = list(units["faults"])

    lines = [f"Cell counts of {arguments.top} by unit, from {arguments.netlist}", ""]
    lines.append(f"{'unit':<44} {'module':<24} {'cells':>8} {'flops':>7} {'area_um2':>10}")
    for path, module, depth, total in units["rows"]:
        label = "  " * depth + path.split("/")[-1]
        lines.append(f"{label:<44} {module:<24} {total['cells']:>8} {total['flops']:>7} {total['area']:>10.1f}")
    lines.append("")
    lines.extend(summary(units))
    checked = units

    if arguments.flat:
        flat_modules = read_netlist(arguments.flat)
        if arguments.top not in flat_modules:
            sys.exit(f"cell_counts: no module {arguments.top} in {arguments.flat}")
        flat = survey(flat_modules, arguments.top, cells, arguments.forbid, [], 0)
        faults.extend(flat["faults"])
        # A flat netlist has no modules left, so the restricted cells must be
        # exactly those that the hierarchical run placed where they belong.
        for pattern, allowed in restricted:
            counted = [sum(n for kind, n in result["kinds"].items() if fnmatch.fnmatch(kind, pattern))
                       for result in (units, flat)]
            if counted[1] > counted[0]:
                faults.append(f"{arguments.flat} holds {counted[1]} cells {pattern}, the units only {counted[0]} in {allowed}")
        lines.append("")
        lines.append(f"Netlist for layout, {arguments.flat}")
        lines.extend(summary(flat))
        checked = flat

    share = slvt_share(checked)
    if share > arguments.slvt_max:
        faults.append(f"SLVT share {share:.1f}% is over {arguments.slvt_max:.0f}%")

    lines.append("")
    lines.extend("FAIL " + fault for fault in faults[:50])
    if len(faults) > 50:
        lines.append(f"FAIL ... and {len(faults) - 50} more")
    lines.append(f"cell rules (SLVT at most {arguments.slvt_max:.0f}%, no {', '.join(arguments.forbid)}, "
                 f"{', '.join(pattern + ' only in ' + allowed for pattern, allowed in restricted)}): "
                 + ("FAIL" if faults else "PASS"))
    report = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
