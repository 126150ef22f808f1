#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb


class CoverageError(Exception):
    pass


def window_of(gds, window_um, halo_um=1.0):
    """Column and row of a window file. It holds the shapes that touch the window, whole, so the window
    is the one near its shapes that every shape touches. Candidates are the windows around the centre
    of the widest layer that lies within about one window; the one that the fewest shapes miss, by at
    most halo_um, is taken, and a tie is an error."""
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CoverageError(f"{gds}: {len(tops)} top cells")
    die = tops[0].dbbox()
    columns = math.ceil(die.width() / window_um - 1e-9)
    rows = math.ceil(die.height() / window_um - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    regions = []
    widest = None
    for index in layout.layer_indexes():
        region = kdb.Region(tops[0].begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box == die:
            continue
        regions.append(region)
        if box.width() > 1.5 * pitch_x or box.height() > 1.5 * pitch_y:
            continue
        if widest is None or box.area() > widest.area():
            widest = box
    if widest is None:
        raise CoverageError(f"{gds}: no layer lies within one window")
    centre = widest.center()
    guess = (int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y))
    misses = {}
    for column in range(max(0, guess[0] - 1), min(columns, guess[0] + 2)):
        for row in range(max(0, guess[1] - 1), min(rows, guess[1] + 2)):
            box = kdb.DBox(die.left + column * pitch_x - halo_um, die.bottom + row * pitch_y - halo_um,
                           die.left + (column + 1) * pitch_x + halo_um, die.bottom + (row + 1) * pitch_y + halo_um)
            probe = kdb.Region(box.to_itype(layout.dbu))
            misses[(column, row)] = sum(region.count() - region.interacting(probe).count() for region in regions)
    ranked = sorted(misses, key=misses.get)
    if len(ranked) > 1 and misses[ranked[0]] == misses[ranked[1]]:
        raise CoverageError(f"{gds}: windows {ranked[0]} and {ranked[1]} fit its shapes alike")
    return (columns, rows), ranked[0]


def draw_figures(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise CoverageError(f"{folder}: no report.json")
    drc = json.loads(report.read_text()).get("checks", {}).get("drc")
    if not drc:
        raise CoverageError(f"{folder}: the report has no drc check")
    figures = {name: entry["value"] for name, entry in drc.get("figures", {}).items()}
    if "drc_violations" not in figures:
        raise CoverageError(f"{folder}: the drc check has no drc_violations figure")
    ran = None
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            ran = (int(found.group(1)), int(found.group(2)))
    if ran is None:
        raise CoverageError(f"{folder}: the drc check does not say how many windows it ran on")
    return drc["status"], figures, ran


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that DRC draws have covered.")
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("draws", nargs="+", help="sign-off output folders of DRC runs")
    args = parser.parse_args()

    covered = {}
    total = None
    problems = []
    for name in args.draws:
        folder = Path(name)
        try:
            status, figures, (ran, windows) = draw_figures(folder)
            drc = folder / "drc"
            files = sorted(drc.glob("window*.gds"))
            if len(files) != ran:
                raise CoverageError(f"{folder}: {len(files)} window files, but the check ran on {ran}")
            if total is not None and windows != total:
                raise CoverageError(f"{folder}: {windows} windows in the die, {total} in the other draws")
            total = windows
            seen = set()
            for gds in files:
                (columns, rows), window = window_of(gds, args.window_um)
                if columns * rows != windows:
                    raise CoverageError(f"{gds}: {columns} x {rows} windows of {args.window_um} um, "
                                        f"but the check counts {windows}")
                seen.add(window)
            if len(seen) != ran:
                raise CoverageError(f"{folder}: {ran} window files fall in {len(seen)} windows")
            new = seen - set(covered)
            for window in seen:
                covered.setdefault(window, folder.name)
            markers = int(figures["drc_violations"])
            stock = int(figures.get("drc_stock_markers", 0))
            print(f"{folder.name}: drc {status}, {ran} windows ({len(new)} new), {markers} markers, "
                  f"{stock} stock markers")
            if status != "pass" or markers:
                problems.append(f"{folder.name}: drc {status} with {markers} markers")
        except (CoverageError, OSError, ValueError, KeyError) as error:
            problems.append(str(error))

    if total is not None:
        print(f"covered {len(covered)} of {total} windows in {len(args.draws)} draws")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
