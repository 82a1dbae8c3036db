#!/usr/bin/env python3
import argparse
import sys

from report_records import ReportError, number, parasitics_note, ps, sessions, table, title

# Scan shift is one of the block's two modes (specification, Modes). In shift, scan_en must be timed into
# every scan flop and clock gate that it drives, for setup and for hold, so that a slower scan enable tree
# fails timing. In func it is held at 0 by case analysis, and its pins are listed only.
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
JUDGED = "shift"


def groups(records, path):
    # {(clock, kind): (pins, setup timed, hold timed, worst setup, worst hold)} of one session.
    found = {}
    for clock, kind, count, setup, hold, worst_setup, worst_hold in records["scan_enable"]:
        if kind not in ("flop", "gate"):
            raise ReportError(f"{path}: scan_enable {clock} of kind '{kind}'")
        if clock == "-":
            raise ReportError(f"{path}: {count} {kind} pins that scan_en drives have no clock")
        if (clock, kind) in found:
            raise ReportError(f"{path}: two scan_enable lines for the {kind}s of {clock}")
        try:
            figures = [int(count), int(setup), int(hold)]
        except ValueError:
            raise ReportError(f"{path}: scan_enable {clock} has a count that is not a whole number") from None
        found[(clock, kind)] = (*figures, number(worst_setup, f"{path}: {clock}"), number(worst_hold, f"{path}: {clock}"))
    if not found:
        raise ReportError(f"{path}: no scan_enable line, so the session found no pin that scan_en drives")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("records", nargs="+", help="MODE_CORNER.txt for modes func, shift and corners SS, TT, FF")
    arguments = parser.parse_args()

    try:
        runs = sessions(arguments.records, MODES, CORNERS)
        measured = {key: groups(records, header["layout"]) for key, (header, records) in runs.items()}
    except ReportError as error:
        print(f"FAIL scan enable: {error}")
        return 1

    failures = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for (clock, kind), (count, setup, hold, worst_setup, worst_hold) in sorted(
                    measured[(mode, corner)].items()):
                problems = []
                if mode == JUDGED:
                    if setup < count:
                        problems.append(f"{count - setup} pins without a setup check")
                    if hold < count:
                        problems.append(f"{count - hold} pins without a hold check")
                    if worst_setup is not None and worst_setup < 0.0:
                        problems.append(f"setup {worst_setup:.1f} ps")
                    if worst_hold is not None and worst_hold < 0.0:
                        problems.append(f"hold {worst_hold:.1f} ps")
                    result = "FAIL " + ", ".join(problems) if problems else "pass"
                else:
                    result = "held"
                for problem in problems:
                    failures.append(f"{kind}s of {clock} in {mode} at {corner}: {problem}")
                rows.append([mode, corner, clock, kind, count, setup, hold,
                             "-" if worst_setup is None else ps(worst_setup),
                             "-" if worst_hold is None else ps(worst_hold), result])

    header = runs[(MODES[0], CORNERS[0])][0]
    lines = [title("Scan enable timing"), ""]
    lines.append(f"Layout {header['layout']}, modes {', '.join(MODES)}, corners {', '.join(CORNERS)}. "
                 f"{parasitics_note(header)}")
    lines.append("")
    lines.append("The pins are every timing endpoint that scan_en reaches through its buffer tree, found before the "
                 "constraints are read: the scan enable of each scan flop and the test enable of each clock gate, "
                 "grouped by the clock of their cell, flops and gates apart. A pin is timed when the mode's constraints give it a finite "
                 "setup or hold slack. In shift every pin must be timed for both, with no negative slack. In func "
                 "scan_en is held at 0 by case analysis, and the pins are listed only.")
    lines.append("")
    lines.append(table(["mode", "corner", "clock", "kind", "pins", "setup_timed", "hold_timed", "worst_setup_ps",
                        "worst_hold_ps", "result"], rows))
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else
                               "scan_en is timed into every pin that it drives in shift"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for row in rows:
        if row[0] == JUDGED:
            print(f"{'PASS' if row[-1] == 'pass' else 'FAIL'} scan enable into the {row[3]}s of {row[2]} in "
                  f"{row[0]} at {row[1]}: {row[5]} and {row[6]} of {row[4]} pins timed for setup and hold, worst "
                  f"{row[7]} / {row[8]} ps")
    print(f"report written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
