#!/usr/bin/env python3
import argparse
import sys

from report_records import ReportError, number, parasitics_note, ps, sessions, table, title

CLOCKS = ["core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
LISTED = 20


def limits(records, path):
    # The SDC's set_max_transition -clock_path limit of each clock, in ps.
    found = {}
    for value, clocks in records["clock_path_limit"]:
        limit = number(value, f"{path}: clock_path_limit")
        if limit is None:
            raise ReportError(f"{path}: set_max_transition -clock_path without a value")
        for clock in clocks.split(","):
            if clock not in CLOCKS:
                raise ReportError(f"{path}: clock path limit names '{clock}', not a clock of the design")
            found[clock] = min(limit, found.get(clock, limit))
    return found


def tree_pins(records, path):
    sinks = {pin for _, pin, _, _, _ in records["sink"]}
    pins = {clock: [] for clock in CLOCKS}
    for clock, pin, master, slew in records["tree"]:
        if clock not in pins:
            raise ReportError(f"{path}: clock {clock} is not one of {CLOCKS}")
        value = number(slew, f"{path}: {pin}")
        if value is None:
            raise ReportError(f"{path}: {pin} of {clock} has no slew")
        pins[clock].append((pin, master, value, pin in sinks))
    for clock in CLOCKS:
        if not any(sink for _, _, _, sink in pins[clock]):
            raise ReportError(f"{path}: the tree of {clock} reaches no clock pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("records", nargs="+", help="MODE_CORNER.txt for modes func, shift and corners SS, TT, FF")
    arguments = parser.parse_args()

    try:
        runs = sessions(arguments.records, MODES, CORNERS)
        measured = {}
        for key, (header, records) in runs.items():
            measured[key] = (limits(records, header["layout"]), tree_pins(records, header["layout"]))
    except ReportError as error:
        print(f"FAIL clock slew: {error}")
        return 1

    header = runs[(MODES[0], CORNERS[0])][0]
    lines = [title("Clock-path slew"), ""]
    lines.append(f"Layout {header['layout']}, modes {', '.join(MODES)}, corners {', '.join(CORNERS)}. "
                 f"{parasitics_note(header)}")
    lines.append("")
    lines.append("The slew is the larger of the rising and falling late transition at every pin of each tree: the "
                 "clock port, the inputs and outputs of buffers, inverters and clock gates, and the clock pins of "
                 "registers and macros. The table gives the worst pin of the whole tree and the worst clock pin "
                 "of a register or macro.")
    lines.append("")
    # Every clock of every mode needs the SDC's limit. A clock without one
    # cannot be judged, and that fails too.
    failures = []
    for (mode, corner), (found, _) in measured.items():
        unlimited = [clock for clock in CLOCKS if clock not in found]
        if unlimited and corner == CORNERS[0]:
            failures.append(f"the SDC of mode {mode} sets no set_max_transition -clock_path on "
                            f"{', '.join(unlimited)}")
    if failures:
        text = "; ".join(failures)
        lines.append(text[0].upper() + text[1:] + ", so these clocks are not judged there.")
        lines.append("")

    rows = []
    over = []
    for mode in MODES:
        for corner in CORNERS:
            found, pins = measured[(mode, corner)]
            for clock in CLOCKS:
                worst = max(pins[clock], key=lambda pin: pin[2])
                worst_sink = max((pin for pin in pins[clock] if pin[3]), key=lambda pin: pin[2])
                limit = found.get(clock)
                result = "FAIL no limit"
                if limit is not None:
                    violations = [pin for pin in pins[clock] if pin[2] > limit]
                    result = f"FAIL {len(violations)} pins" if violations else "pass"
                    if violations:
                        failures.append(f"{clock} in {mode} at {corner}: {len(violations)} pins over {limit:g} ps")
                        over.extend([pin, master, clock, mode, corner, ps(slew), ps(limit)]
                                    for pin, master, slew, _ in violations)
                rows.append([clock, mode, corner, len(pins[clock]), ps(worst[2]), worst[0], ps(worst_sink[2]),
                             worst_sink[0], ps(limit), result])

    lines.append(table(["clock", "mode", "corner", "pins", "tree_slew_ps", "tree_pin", "clock_pin_slew_ps",
                        "clock_pin", "limit_ps", "result"], rows))
    lines.append("")
    if over:
        over.sort(key=lambda row: -float(row[5]))
        lines.append(title("Pins over the limit", "-"))
        lines.append("")
        lines.append(f"The {min(LISTED, len(over))} worst of {len(over)}.")
        lines.append("")
        lines.append(table(["pin", "cell", "clock", "mode", "corner", "slew_ps", "limit_ps"], over[:LISTED]))
        lines.append("")
    if failures:
        lines.append("Result: FAIL, " + "; ".join(failures))
    else:
        lines.append("Result: every clock-path pin within the SDC's limit")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for row in rows:
        status = "PASS" if row[-1] == "pass" else "FAIL"
        print(f"{status} clock slew {row[0]} in {row[1]} at {row[2]}: worst {row[4]} ps at {row[5]}, "
              f"clock pins {row[6]} ps ({row[-1]})")
    print(f"report written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
