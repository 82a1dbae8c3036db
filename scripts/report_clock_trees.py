#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from report_records import ReportError, number, parasitics_note, ps, sessions, table, title

# LIMITS
# The specification's, in ps (requirements, Targets).
MAX_INSERTION = 350.0
MAX_SKEW = 80.0
CLOCKS = ["core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
MACRO = re.compile(r"^fakeram")


def sinks(records, path):
    # Register and macro clock pins of each clock, with the late and early rising arrival.
    found = {clock: {"registers": [], "macros": []} for clock in CLOCKS}
    for clock, pin, master, late, early in records["sink"]:
        if clock not in found:
            raise ReportError(f"{path}: clock {clock} is not one of {CLOCKS}")
        late_value = number(late, f"{path}: {pin}")
        early_value = number(early, f"{path}: {pin}")
        if late_value is None or early_value is None:
            raise ReportError(f"{path}: {pin} of {clock} has no clock arrival")
        kind = "macros" if MACRO.match(master) else "registers"
        found[clock][kind].append((pin, late_value, early_value))
    for clock in CLOCKS:
        if not found[clock]["registers"]:
            raise ReportError(f"{path}: clock {clock} reaches no register")
    return found


def read_pending(path, key):
    # The reason of the row KEY in a pending list, or None. A row is a key and its reason; # starts a comment.
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    for line in lines:
        text = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
        if not text:
            continue
        fields = text.split(None, 1)
        if fields[0] == key:
            if len(fields) < 2 or not fields[1].strip():
                raise ReportError(f"{path}: row {key} has no reason")
            return fields[1].strip()
    return None


def figures(pins):
    late = [value for _, value, _ in pins]
    return {"count": len(pins), "min": min(late), "max": max(late), "mean": statistics.fmean(late),
            "skew": max(late) - min(late), "ocv_skew": max(late) - min(early for _, _, early in pins),
            "first": min(pins, key=lambda pin: pin[1])[0], "last": max(pins, key=lambda pin: pin[1])[0]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", help="the pending list, in which a row KEY may list a skew miss")
    parser.add_argument("--key", help="the row of the pending list that belongs to this layout")
    parser.add_argument("records", nargs="+", help="MODE_CORNER.txt for modes func, shift and corners SS, TT, FF")
    arguments = parser.parse_args()
    if bool(arguments.pending) != bool(arguments.key):
        print("FAIL clock trees: --pending and --key go together")
        return 1

    try:
        listed = read_pending(arguments.pending, arguments.key) if arguments.key else None
        runs = sessions(arguments.records, MODES, CORNERS)
        measured = {}
        for key, (header, records) in runs.items():
            if records["clock_as_data"]:
                clock, pin, master = records["clock_as_data"][0]
                raise ReportError(f"{header['layout']}: {clock} reaches {pin} ({master}) as data")
            measured[key] = sinks(records, header["layout"])
    except ReportError as error:
        print(f"FAIL clock trees: {error}")
        return 1

    failures = []
    skew_misses = []
    header = runs[(MODES[0], CORNERS[0])][0]
    lines = [title("Clock trees"), ""]
    lines.append(f"Layout {header['layout']}, modes {', '.join(MODES)}, corners {', '.join(CORNERS)}. "
                 f"{parasitics_note(header)}")
    lines.append("")
    lines.append("Each tree is traced from its clock port through buffers, inverters and clock gates to every clock "
                 "pin of a register or macro. The latency of a pin is its propagated late arrival of the rising "
                 "edge, with the SDC's derates. Insertion is the largest latency over the registers and macros. "
                 "Skew is the largest latency less the smallest over every clock pin of the domain, the SRAM clock "
                 "pins included. The tree hangs the SRAM clock pins early on purpose, and their lead is also given "
                 "as the macro offset, the mean register latency less the macro's own, beside the skew over the "
                 "registers alone. The early-late skew, the latest late arrival less the earliest early one over "
                 "the registers, carries the full derate on both sides without common path credit, and is given "
                 "for comparison only.")
    lines.append("")
    lines.append(f"Limits: insertion at most {MAX_INSERTION:.0f} ps and skew at most {MAX_SKEW:.0f} ps for every "
                 "clock (specification, Targets). core_clk and cfg_clk are timed as one synchronous pair, so the "
                 f"skew over every clock pin of both is held to the same {MAX_SKEW:.0f} ps, which is how their "
                 "insertion match is judged.")
    lines.append("")

    rows = []
    offsets = []
    matches = []
    for mode in MODES:
        for corner in CORNERS:
            domains = measured[(mode, corner)]
            for clock in CLOCKS:
                registers = figures(domains[clock]["registers"])
                macros = domains[clock]["macros"]
                domain = figures(domains[clock]["registers"] + macros)
                insertion = domain["max"]
                problems = []
                if insertion > MAX_INSERTION:
                    problems.append("insertion")
                    failures.append(f"{clock} in {mode} at {corner}: insertion {insertion:.1f} ps")
                if domain["skew"] > MAX_SKEW:
                    problems.append("skew")
                    skew_misses.append(f"{clock} in {mode} at {corner}: skew {domain['skew']:.1f} ps")
                macro_text = "-"
                if macros:
                    offset = [registers["mean"] - late for _, late, _ in macros]
                    macro_text = f"{min(offset):.1f}..{max(offset):.1f}"
                    for pin, late, _ in macros:
                        offsets.append([pin.split("/")[0], mode, corner, ps(late), ps(registers["mean"]),
                                        ps(registers["mean"] - late)])
                rows.append([clock, mode, corner, registers["count"], len(macros), ps(domain["min"]),
                             ps(domain["max"]), ps(insertion), ps(domain["skew"]), ps(registers["skew"]),
                             ps(registers["ocv_skew"]), macro_text,
                             "FAIL " + ", ".join(problems) if problems else "pass"])

            core = figures(domains["core_clk"]["registers"])
            cfg = figures(domains["cfg_clk"]["registers"])
            pair = figures(domains["core_clk"]["registers"] + domains["core_clk"]["macros"]
                           + domains["cfg_clk"]["registers"] + domains["cfg_clk"]["macros"])
            result = "pass"
            if pair["skew"] > MAX_SKEW:
                result = "FAIL skew"
                skew_misses.append(f"core_clk with cfg_clk in {mode} at {corner}: skew {pair['skew']:.1f} ps")
            matches.append([mode, corner, ps(core["mean"]), ps(cfg["mean"]), ps(core["mean"] - cfg["mean"]),
                            ps(core["max"] - cfg["max"]), ps(pair["skew"]), result])

    lines.append(title("Latency and skew by clock", "-"))
    lines.append("")
    lines.append(table(["clock", "mode", "corner", "registers", "macros", "min_ps", "max_ps", "insertion_ps",
                        "skew_ps", "register_skew_ps", "early_late_skew_ps", "macro_offset_ps", "result"], rows))
    lines.append("")
    lines.append(title("core_clk and cfg_clk", "-"))
    lines.append("")
    lines.append(table(["mode", "corner", "core_mean_ps", "cfg_mean_ps", "mean_difference_ps", "max_difference_ps",
                        "pair_skew_ps", "result"], matches))
    lines.append("")
    lines.append(title("SRAM clock pins", "-"))
    lines.append("")
    lines.append("These pins count in the skew of core_clk above. A positive offset means the macro is clocked "
                 "ahead of the registers.")
    lines.append("")
    lines.append(table(["macro", "mode", "corner", "latency_ps", "register_mean_ps", "offset_ps"], offsets))
    lines.append("")

    lines.append(title("Earliest and latest register", "-"))
    lines.append("")
    extremes = []
    for clock in CLOCKS:
        registers = figures(measured[("func", "SS")][clock]["registers"])
        extremes.append([clock, registers["first"], ps(registers["min"]), registers["last"], ps(registers["max"])])
    lines.append("Mode func at SS.")
    lines.append("")
    lines.append(table(["clock", "earliest_pin", "latency_ps", "latest_pin", "latency_ps"], extremes))
    lines.append("")
    # A skew miss may stand open in the pending list under this layout's row, with its reason. A row under
    # which nothing misses must be removed, and any other miss fails.
    if arguments.key and listed is None and skew_misses:
        failures += skew_misses
        verdict = "FAIL, " + "; ".join(failures)
    elif listed is not None and not skew_misses:
        failures.append(f"row {arguments.key} of {arguments.pending} lists a skew miss, but every domain is within "
                        f"{MAX_SKEW:.0f} ps: remove the row")
        verdict = "FAIL, " + "; ".join(failures)
    elif not arguments.key:
        failures += skew_misses
        verdict = "FAIL, " + "; ".join(failures) if failures else "every clock within its limits"
    elif failures:
        verdict = "FAIL, " + "; ".join(failures + skew_misses)
    elif skew_misses:
        verdict = (f"OPEN, {len(skew_misses)} skew misses listed in {arguments.pending} under {arguments.key} "
                   f"({listed}): " + "; ".join(skew_misses))
    else:
        verdict = "every clock within its limits"
    lines.append("Result: " + verdict)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    open_word = "OPEN" if listed is not None and skew_misses else "FAIL"
    for row in rows:
        word = "PASS" if row[-1] == "pass" else ("FAIL" if "insertion" in row[-1] else open_word)
        print(f"{word} clock {row[0]} in {row[1]} at {row[2]}: insertion {row[7]} ps, skew {row[8]} ps "
              f"(registers alone {row[9]} ps)")
    for row in matches:
        print(f"{'PASS' if row[-1] == 'pass' else open_word} core_clk with cfg_clk in {row[0]} at {row[1]}: "
              f"pair skew {row[6]} ps, mean difference {row[4]} ps")
    if listed is not None and skew_misses and not failures:
        print(f"OPEN clock trees: {len(skew_misses)} skew misses listed in {arguments.pending} under "
              f"{arguments.key}")
    for failure in failures:
        print(f"FAIL clock trees: {failure}")
    print(f"report written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
