#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"(BUF|INV|HB)")
LMS_INTEGRATORS = re.compile(r"(g_dfe|g_thresh|u_ctle|u_elevel)")


def group_of(instance, cell):
    if FLOP.match(cell):
        parts = re.split(r"[./]", instance)
        if len(parts) == 1:
            return "flops, lane level"
        if parts[0] == "u_elastic_buffer":
            return f"flops {parts[0]}.{parts[1]}"
        if parts[0] == "u_lms_bank" and len(parts) > 2 and parts[1].startswith("g_tree"):
            return "flops u_lms_bank, correlation trees"
        if parts[0] == "u_lms_bank" and len(parts) > 2 and LMS_INTEGRATORS.match(parts[1]):
            return "flops u_lms_bank, integrators"
        return f"flops {parts[0]}"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("clkbuf") or instance.startswith("afe_clock"):
        return "clock tree buffers"
    if BUFFER.match(cell):
        return "data buffers and inverters"
    return "other combinational"


def table(path):
    groups = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as source:
        rows = csv.DictReader(source, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise ValueError(f"{path}: not a per-instance power table")
        for row in rows:
            watts = float(row["total_w"])
            if watts == 0.0:
                continue
            group = groups[group_of(row["instance"], row["cell"])]
            group[0] += 1
            group[1] += watts
    if not groups:
        raise ValueError(f"{path}: no instance draws power")
    return groups


def main():
    parser = argparse.ArgumentParser(description="Power by group from sign-off's per-instance tables, side by side.")
    parser.add_argument("--label", action="append", required=True, help="column name, one per table")
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    if len(args.label) != len(args.tables):
        sys.exit("FAIL one --label for each table")
    try:
        tables = [table(path) for path in args.tables]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {error}")
    names = sorted(set().union(*tables), key=lambda name: -tables[0].get(name, [0, 0.0])[1])
    print(f"{'group':<40}" + "".join(f"{label:>20}" for label in args.label))
    print(f"{'':<40}" + "".join(f"{'cells':>9}{'mW':>11}" for _ in args.label))
    for name in names:
        print(f"{name:<40}" + "".join(f"{t.get(name, [0, 0.0])[0]:9d}{t.get(name, [0, 0.0])[1] * 1e3:11.3f}"
                                      for t in tables))
    print(f"{'total':<40}" + "".join(f"{sum(v[0] for v in t.values()):9d}{sum(v[1] for v in t.values()) * 1e3:11.3f}"
                                     for t in tables))


if __name__ == "__main__":
    main()
