#!/usr/bin/env python3
import argparse
import sys

from report_records import ReportError, read_records, single, table, title

# TARGET
# The floorplan's starting utilization over the core L (requirements, Floorplan).
FLOORPLAN_UTILIZATION = 54.0
TOLERANCE = 1.0


def polygon(fields, what, path):
    try:
        values = [float(value) for value in fields]
    except ValueError:
        raise ReportError(f"{path}: {what} has a coordinate that is not a number") from None
    if len(values) < 8 or len(values) % 2:
        raise ReportError(f"{path}: {what} is not a polygon")
    points = list(zip(values[0::2], values[1::2]))
    if points[0] == points[-1]:
        points = points[:-1]
    return points


def area_of(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2.0


def core_l(records, path):
    # The core is the die's L less a margin on every side. The database keeps
    # only the core's bounding box, which gives the margin.
    die = polygon(single(records, "die", path), "die", path)
    box = polygon(single(records, "core", path), "core", path)
    if len(die) != 6:
        raise ReportError(f"{path}: the die has {len(die)} corners, not the six of an L")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    margins = {round(min(x for x, _ in box) - min(xs), 4), round(max(xs) - max(x for x, _ in box), 4),
               round(min(y for _, y in box) - min(ys), 4), round(max(ys) - max(y for _, y in box), 4)}
    if len(margins) != 1:
        raise ReportError(f"{path}: the core margin differs between sides: {sorted(margins)}")
    margin = margins.pop()
    # A rectilinear polygon inset by m loses m times its perimeter, and gains
    # m squared at each convex corner less each reflex one: four for an L.
    perimeter = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    return area_of(die), area_of(die) - margin * perimeter + 4 * margin * margin, margin


def areas(records, path):
    totals = {"logic": 0.0, "taps": 0.0, "fill": 0.0, "macros": 0.0}
    for name, kind, instances, area in records["master"]:
        try:
            total = int(instances) * float(area)
        except ValueError:
            raise ReportError(f"{path}: master {name} has count '{instances}' or area '{area}'") from None
        if kind == "BLOCK":
            totals["macros"] += total
        elif kind.startswith(("CORE_WELLTAP", "ENDCAP")):
            totals["taps"] += total
        elif kind.startswith(("CORE_SPACER", "CORE_ANTENNACELL")):
            totals["fill"] += total
        elif kind.startswith("CORE"):
            totals["logic"] += total
        else:
            raise ReportError(f"{path}: master {name} has class {kind}, which the sum does not place")
    if not totals["logic"] or not totals["macros"]:
        raise ReportError(f"{path}: no standard cells or no macros")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--floorplan", required=True, help="area record file of the floorplan")
    parser.add_argument("--final", required=True, help="area record file of the final layout")
    arguments = parser.parse_args()

    try:
        stages = {}
        for stage, path in (("floorplan", arguments.floorplan), ("final", arguments.final)):
            records = read_records(path)
            stages[stage] = {"layout": single(records, "layout", path)[0], "outline": core_l(records, path),
                             "areas": areas(records, path)}
        if abs(stages["floorplan"]["outline"][1] - stages["final"]["outline"][1]) > 0.01:
            raise ReportError("the floorplan and the final layout have different outlines")
    except ReportError as error:
        print(f"FAIL utilization: {error}")
        return 1

    die_area, core_area, margin = stages["final"]["outline"]
    rows = []
    for stage in ("floorplan", "final"):
        totals = stages[stage]["areas"]
        cells = totals["logic"] + totals["macros"]
        rows.append([stage, f"{totals['logic']:.1f}", f"{totals['macros']:.1f}", f"{totals['taps']:.1f}",
                     f"{totals['fill']:.1f}", f"{100.0 * cells / core_area:.1f}",
                     f"{100.0 * (cells + totals['taps']) / core_area:.1f}"])
    floorplan = 100.0 * (stages["floorplan"]["areas"]["logic"] + stages["floorplan"]["areas"]["macros"]) / core_area
    ok = abs(floorplan - FLOORPLAN_UTILIZATION) <= TOLERANCE

    lines = [title("Utilization over the core L"), ""]
    lines.append(f"Floorplan {stages['floorplan']['layout']}, final layout {stages['final']['layout']}.")
    lines.append("")
    lines.append(f"The die is an L of {die_area:.1f} um2. The core is the die less a margin of {margin:.2f} um on "
                 f"every side, an L of {core_area:.1f} um2. Utilization is the area of the standard cells and "
                 "the macros over the core L. Taps, end caps, fill and decap are left out of it, and the figure "
                 "with taps is given beside it. The floorplan figure is held to the target. The final figure "
                 "grows with the buffers of the trees and of repair, and is reported only.")
    lines.append("")
    lines.append(table(["stage", "cells_um2", "macros_um2", "taps_um2", "fill_um2", "utilization_pct",
                        "with_taps_pct"], rows))
    lines.append("")
    lines.append(f"Result: {'pass' if ok else 'FAIL'}, {floorplan:.1f} % at the floorplan "
                 f"(target {FLOORPLAN_UTILIZATION:.0f} +/- {TOLERANCE:.0f}), {rows[1][5]} % final")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'PASS' if ok else 'FAIL'} utilization at the floorplan: {floorplan:.1f} % of the core L "
          f"({core_area:.1f} um2, target {FLOORPLAN_UTILIZATION:.0f} +/- {TOLERANCE:.0f})")
    print(f"INFO utilization of the final layout: {rows[1][5]} %, {rows[1][6]} % with taps")
    print(f"report written to {arguments.out}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
