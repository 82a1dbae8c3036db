#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict

from report_records import ReportError, parasitics_note, ps, sessions, table, title

# LIMITS
# The specification's, in ps (requirements, Targets).
MAX_DELAY = 600.0
MAX_SPREAD = 60.0
CORNER_ORDER = ["SS", "TT", "FF"]
REQUIRED_CORNERS = ["SS", "FF"]
ELASTIC_BUFFERS = ["u_eb0", "u_eb1", "u_eb2", "u_eb3"]
SECTION = "CROSSINGS"

CAPTURE = re.compile(r"^(?P<sync>.+)\.stage1(\[(?P<bit>\d+)\])?(\$.*)?$")
GRAY = re.compile(r"^(?P<buffer>u_eb\d+)\.(?P<pointer>\w+_gray)\[(?P<bit>\d+)\](\$.*)?$")
REGISTER = re.compile(r"^(?P<name>.+?)(\[(?P<bit>\d+)\])?(\$.*)?$")
FLOP_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")


def crossings(records, path):
    # Synchronized crossings by synchronizer instance, each bit with its launching registers.
    buses = defaultdict(lambda: defaultdict(list))
    for fields in records["crossing"]:
        capture, capture_clock, capture_arrival, launch, launch_clock, launch_arrival, delay, arrival = fields
        match = CAPTURE.match(capture)
        if not match:
            raise ReportError(f"{path}: synchronizer stage '{capture}' has no instance name")
        bit = int(match.group("bit") or 0)
        buses[match.group("sync")][bit].append({
            "capture": capture, "capture_clock": capture_clock, "capture_arrival": capture_arrival,
            "launch": launch, "launch_clock": launch_clock, "launch_arrival": launch_arrival,
            "delay": delay, "arrival": arrival})
    return buses


def to_number(text, where):
    if text == "-":
        raise ReportError(f"{where}: no timing value")
    return float(text)


def register_name(launch):
    match = REGISTER.match(launch)
    return match.group("name"), match.group("bit")


def gray_buses(buses, gray_registers, path):
    # A Gray bus is a synchronizer whose every bit is launched by a single Gray register.
    found = {}
    others = {}
    for sync, bits in buses.items():
        launches = [entry["launch"] for entries in bits.values() for entry in entries]
        gray = [name for name in launches if GRAY.match(name)]
        if not gray:
            others[sync] = classify(sync, bits, path)
            continue
        if len(gray) != len(launches):
            raise ReportError(f"{path}: {sync} mixes Gray and other registers: {sorted(launches)}")
        rows = []
        for bit in sorted(bits):
            entries = bits[bit]
            if len(entries) != 1:
                raise ReportError(f"{path}: {sync} bit {bit} has {len(entries)} launching registers")
            entry = entries[0]
            where = f"{path}: {entry['capture']}"
            launch = GRAY.match(entry["launch"])
            if int(launch.group("bit")) != bit:
                raise ReportError(f"{where}: launched by {entry['launch']}, another bit")
            if entry["launch_clock"] == entry["capture_clock"] or "-" in (entry["launch_clock"], entry["capture_clock"]):
                raise ReportError(f"{where}: clocks {entry['launch_clock']} to {entry['capture_clock']} do not cross")
            rows.append({
                "bit": bit, "launch": entry["launch"], "capture": entry["capture"],
                "launch_clock": entry["launch_clock"], "capture_clock": entry["capture_clock"],
                "launch_arrival": to_number(entry["launch_arrival"], where),
                "delay": to_number(entry["delay"], where),
                "arrival": to_number(entry["arrival"], where),
                "capture_arrival": to_number(entry["capture_arrival"], where)})
        pointers = {GRAY.match(row["launch"]).group("buffer") + "." + GRAY.match(row["launch"]).group("pointer")
                    for row in rows}
        if len(pointers) != 1:
            raise ReportError(f"{path}: {sync} takes bits of {sorted(pointers)}")
        found[sync] = {"pointer": pointers.pop(), "bits": rows}

    # Every Gray register either crosses in exactly one bus or stays in its own domain.
    crossing = {row["launch"] for bus in found.values() for row in bus["bits"]}
    pointers = defaultdict(list)
    for name, clock in gray_registers:
        match = GRAY.match(name)
        if not match:
            raise ReportError(f"{path}: Gray register '{name}' has no bit index")
        pointers[(match.group("buffer"), match.group("pointer"), clock)].append((name, name in crossing))
    staying = []
    for (buffer, pointer, clock), registers in sorted(pointers.items()):
        crossed = [name for name, crosses in registers if crosses]
        if crossed and len(crossed) != len(registers):
            raise ReportError(f"{path}: only {len(crossed)} of {len(registers)} bits of {buffer}.{pointer} cross")
        if not crossed:
            staying.append((f"{buffer}.{pointer}", len(registers), clock))
    return found, staying, others


def classify(sync, bits, path):
    # A synchronizer that no Gray register launches. One bit is a level. Several bits are separate
    # levels when they come from differently named registers or from different clocks. Bits of one
    # register vector from one clock would be a bus without a Gray code, which the report refuses.
    launches = []
    for bit in sorted(bits):
        for entry in bits[bit]:
            launches.append((bit, entry["launch"], entry["launch_clock"], entry["capture_clock"], entry["delay"]))
    names = {register_name(launch)[0] for _, launch, _, _, _ in launches}
    clocks = {clock for _, _, clock, _, _ in launches}
    if len(bits) > 1 and len(names) == 1 and len(clocks) == 1:
        raise ReportError(f"{path}: {sync} takes {len(bits)} bits of register {names.pop()} in one clock, "
                          "a bus that is not a Gray code")
    if len(bits) == 1:
        kind = "single-bit level"
    elif len(clocks) > 1:
        kind = f"{len(bits)} levels from {len(clocks)} clocks"
    else:
        kind = f"{len(bits)} levels from {len(names)} registers"
    return {"kind": kind, "launches": launches}


# SEARCH OF THE LAYOUT
def layout_gray_registers(def_path):
    # Flops of the layout whose name holds "gray", from the DEF's COMPONENTS section.
    found = set()
    inside = False
    try:
        with open(def_path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    return found
                if inside and line.lstrip().startswith("- "):
                    fields = line.split()
                    name = fields[1].replace("\\", "")
                    if "gray" in name.lower() and FLOP_MASTER.match(fields[2]):
                        found.add(name)
    except OSError as error:
        raise ReportError(f"{def_path}: {error.strerror}") from None
    raise ReportError(f"{def_path}: no COMPONENTS section")


# EXCEPTIONS
def crossing_exceptions(sdc_path):
    # The commands of the CROSSINGS section with the comment right above each, and every
    # loop binding unrolled. A condition may choose a variable's value by mode, but a bound between
    # two named clocks inside a condition fails, since the report cannot tell which branch holds. A
    # line that is not a comment, a loop, a condition, an assignment of a query or one of these
    # commands fails.
    try:
        with open(sdc_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{sdc_path}: {error.strerror}") from None
    try:
        start = lines.index(f"# {SECTION}")
    except ValueError:
        raise ReportError(f"{sdc_path}: no section {SECTION}") from None
    exceptions = []
    loops = []
    blocks = []
    comment = []
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        where = f"{sdc_path}:{number + 1}"
        if re.match(r"^# [A-Z][A-Z ]*$", lines[number]):
            break
        if not text:
            comment = []
        elif text.startswith("#"):
            comment.append(text[1:].strip())
        elif match := re.match(r"^foreach (\w+) \{([^}]*)\} \{$", text):
            loops.append((match.group(1), match.group(2).split()))
            blocks.append("loop")
            comment = []
        elif re.match(r"^if \{.*\} \{$", text):
            blocks.append("if")
            comment = []
        elif text == "} else {":
            if not blocks or blocks[-1] != "if":
                raise ReportError(f"{where}: else outside a condition")
            comment = []
        elif re.match(r"^set \w+ \[[^\]]+\]$", text):
            if "if" not in blocks:
                raise ReportError(f"{where}: an assignment outside a condition")
            comment = []
        elif text == "}":
            if not blocks:
                raise ReportError(f"{where}: closing brace outside a loop or condition")
            if blocks.pop() == "loop":
                loops.pop()
            comment = []
        elif match := re.match(r"^(set_max_delay|set_false_path)\s+(.*)$", text):
            if not comment:
                raise ReportError(f"{where}: {match.group(1)} without a written reason above it")
            names = [name for name, _ in loops]
            for values in itertools.product(*[values for _, values in loops]):
                bound = text
                for name, value in zip(names, values):
                    bound = bound.replace(f"${name}", value)
                ends = {side: re.search(rf"-{side} \[get_clocks (\w+)\]", bound) for side in ("from", "to")}
                if not ends["from"] or not ends["to"]:
                    continue
                if "if" in blocks:
                    raise ReportError(f"{where}: a bound between named clocks inside a condition")
                value = re.match(r"^set_max_delay\s+(-?[\d.]+)", bound)
                exceptions.append({
                    "command": match.group(1), "text": text, "line": number + 1,
                    "bindings": dict(zip(names, values)), "from": ends["from"].group(1), "to": ends["to"].group(1),
                    "hold": "-hold" in bound.split(), "value": float(value.group(1)) if value else None,
                    "reason": " ".join(comment)})
            comment = []
        else:
            raise ReportError(f"{where}: unparsed line '{text[:60]}'")
    if blocks:
        raise ReportError(f"{sdc_path}: section {SECTION} ends inside a loop or condition")
    return exceptions


def bounding_exceptions(exceptions, launch_clock, capture_clock, sdc_path):
    matching = [entry for entry in exceptions if entry["from"] == launch_clock and entry["to"] == capture_clock]
    delays = [entry for entry in matching if entry["command"] == "set_max_delay"]
    holds = [entry for entry in matching if entry["command"] == "set_false_path" and entry["hold"]]
    if len(delays) != 1:
        raise ReportError(f"{sdc_path}: {len(delays)} set_max_delay from {launch_clock} to {capture_clock} in "
                          f"section {SECTION}, expected one")
    if delays[0]["value"] is None or delays[0]["value"] > MAX_DELAY:
        raise ReportError(f"{sdc_path}:{delays[0]['line']}: the bound from {launch_clock} to {capture_clock} "
                          f"is above the {MAX_DELAY:.0f} ps limit")
    return delays[0], holds


def quoted(entry):
    bindings = ", ".join(f"{name} {value}" for name, value in entry["bindings"].items())
    lines = [f"``{entry['text']}``" + (f" ({bindings})" if bindings else "") + f", line {entry['line']}:", ""]
    lines.append(f"    {entry['reason']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", required=True, help="the constraint file with the CROSSINGS section")
    parser.add_argument("records", nargs="+", help="func_SS.txt and func_FF.txt, and func_TT.txt if wanted")
    arguments = parser.parse_args()

    try:
        given = {match.group(1) for path in arguments.records if (match := re.search(r"_(SS|TT|FF)\.txt$", path))}
        missing = [corner for corner in REQUIRED_CORNERS if corner not in given]
        if missing:
            raise ReportError(f"no record file for corner {', '.join(missing)}")
        corners = [corner for corner in CORNER_ORDER if corner in given]
        runs = sessions(arguments.records, ["func"], corners)
        results = {}
        staying = None
        for corner in corners:
            header, records = runs[("func", corner)]
            path = header["layout"]
            found = crossings(records, path)
            buses, stays, others = gray_buses(found, records["gray_register"], path)
            if staying is not None and stays != staying:
                raise ReportError(f"corner {corner} finds other Gray registers than the corners before it")
            staying = stays
            results[corner] = (header, buses, others)
        names = sorted(results[corners[0]][1])
        for corner in corners[1:]:
            if sorted(results[corner][1]) != names:
                raise ReportError(f"corner {corner} finds other Gray buses than {corners[0]}")
        buffers = sorted({bus["pointer"].split(".")[0] for bus in results[corners[0]][1].values()})
        writers = {bus["pointer"].split(".")[0] for bus in results[corners[0]][1].values()
                   if bus["pointer"].endswith(".write_gray")}
        missing = [buffer for buffer in ELASTIC_BUFFERS if buffer not in writers]
        if missing:
            raise ReportError(f"no write pointer Gray bus found for {missing}")

        # Every Gray-named flop of the layout must be one that the sessions traced.
        layout = results[corners[0]][0]["layout"]
        in_layout = layout_gray_registers(layout)
        traced = {name for name, _ in runs[("func", corners[0])][1]["gray_register"]}
        untraced = sorted(in_layout - traced)
        if untraced:
            raise ReportError(f"{layout}: {len(untraced)} Gray registers that the timing sessions did not trace, "
                              f"the first {untraced[0]}")

        exceptions = crossing_exceptions(arguments.sdc)
        bounds = {}
        for sync in names:
            first = results[corners[0]][1][sync]["bits"][0]
            bounds[sync] = bounding_exceptions(exceptions, first["launch_clock"], first["capture_clock"], arguments.sdc)
    except ReportError as error:
        print(f"FAIL gray buses: {error}")
        return 1

    failures = []
    header = results[corners[0]][0]
    synchronizers = len(results[corners[0]][1]) + len(results[corners[0]][2])
    stages = sum(len(bus["bits"]) for bus in results[corners[0]][1].values()) + \
        sum(len({bit for bit, _, _, _, _ in other["launches"]}) for other in results[corners[0]][2].values())
    lines = [title("Gray pointer buses"), ""]
    lines.append(f"Layout {header['layout']}, mode func, corners {', '.join(corners)}. {parasitics_note(header)}")
    lines.append("")
    lines.append(f"Each elastic buffer ({', '.join(buffers)}) sends its write pointer as a Gray code from its lane "
                 "clock into the first stage of a two-flop synchronizer in core_clk. The delay of a bit runs from "
                 "the clock pin of its launching register to the D pin of its first synchronizer stage, with the "
                 "clock latency on both sides left out. The data spread is the largest delay less the smallest over "
                 "the bits of the bus. The clocked spread takes each bit's arrival from the launching clock edge at "
                 "the port, less the clock arrival at its own capturing register, so that clock skew inside the "
                 "launching and the capturing registers counts as well. The bit tables give that arrival as an "
                 "offset from the bus's earliest bit, and the clock arrivals at the launching and capturing "
                 "registers. All figures are late (setup) arrivals at "
                 "the worse of the rising and falling edge, with the SDC's derates.")
    lines.append("")
    lines.append(f"Limits: delay at most {MAX_DELAY:.0f} ps and spread at most {MAX_SPREAD:.0f} ps, with both spreads "
                 "held to the spread limit.")
    lines.append("")

    summary = []
    for sync in names:
        for corner in corners:
            bus = results[corner][1][sync]
            rows = bus["bits"]
            delays = [row["delay"] for row in rows]
            relative = [row["arrival"] - row["capture_arrival"] for row in rows]
            figures = {"delay": max(delays), "spread": max(delays) - min(delays),
                       "relative_spread": max(relative) - min(relative)}
            problems = []
            if figures["delay"] > MAX_DELAY:
                problems.append("delay")
            if figures["spread"] > MAX_SPREAD:
                problems.append("spread")
            if figures["relative_spread"] > MAX_SPREAD:
                problems.append("clocked spread")
            verdict = "FAIL " + ", ".join(problems) if problems else "pass"
            if problems:
                failures.append(f"{bus['pointer']} at {corner}: {', '.join(problems)}")
            summary.append([bus["pointer"], corner, f"{rows[0]['launch_clock']}>{rows[0]['capture_clock']}",
                            len(rows), ps(figures["delay"]), ps(figures["spread"]),
                            ps(figures["relative_spread"]), verdict])
    lines.append(title("Summary", "-"))
    lines.append("")
    lines.append(table(["bus", "corner", "clocks", "bits", "delay_ps", "spread_ps", "clocked_spread_ps", "result"],
                       summary))
    lines.append("")

    for sync in names:
        pointer = results[corners[0]][1][sync]["pointer"]
        lines.append(title(f"{pointer} into {sync}", "-"))
        lines.append("")
        delay, holds = bounds[sync]
        lines.append(f"Bounded by the exception in {arguments.sdc}, section {SECTION}, with the written reason "
                     "above it:")
        lines.append("")
        lines.extend(quoted(delay))
        lines.append("")
        for hold in holds:
            lines.append("Hold is left out by:")
            lines.append("")
            lines.extend(quoted(hold))
            lines.append("")
        for corner in corners:
            bus = results[corner][1][sync]
            earliest = min(row["arrival"] - row["capture_arrival"] for row in bus["bits"])
            rows = []
            for row in bus["bits"]:
                rows.append([row["bit"], ps(row["launch_arrival"]), ps(row["delay"]), ps(row["capture_arrival"]),
                             ps(row["arrival"] - row["capture_arrival"] - earliest)])
            lines.append(f"Corner {corner}:")
            lines.append("")
            lines.append(table(["bit", "launch_clock_ps", "delay_ps", "capture_clock_ps", "clocked_offset_ps"], rows))
            lines.append("")

    lines.append(title("Search for other Gray buses", "-"))
    lines.append("")
    lines.append(f"Every pointer, flag and handshake that crosses between clocks passes the design's two-flop "
                 f"synchronizer, whose first stages are the cells named ``*.stage1*``. The timing sessions list "
                 f"each of these with the registers that "
                 f"launch into it: {synchronizers} synchronizers with {stages} first stages in this layout. A "
                 f"synchronizer whose bits are launched by the bits of one Gray register is a Gray bus, and is "
                 f"judged above. A synchronizer whose bits come from one register vector in one clock would be a "
                 f"bus without a Gray code, and fails the report. The layout's DEF was also searched for every "
                 f"flop whose name holds \"gray\" ({len(in_layout)} flops), and each of them is among the Gray "
                 f"registers that the sessions traced.")
    lines.append("")
    lines.append(f"Found: {len(names)} Gray buses, the write pointers of {', '.join(buffers)}.")
    lines.append("")
    for pointer, width, clock in staying:
        lines.append(f"- {pointer} ({width} bits) stays in {clock}, since no register of another clock samples it.")
    lines.append("- The other synchronizers carry levels, whose bits the receiving side reads one by one, so no "
                 "spread applies. Their delay at "
                 f"{corners[0]} is listed for information, and is bounded by the SDC like every crossing.")
    lines.append("- The elastic buffer's storage entries reach the core-side skid without a synchronizer. They are "
                 "read only once the synchronized write pointer covers them, carry no code, and fall under the "
                 "same bound as the pointer.")
    lines.append("")
    other_rows = []
    for sync, other in sorted(results[corners[0]][2].items()):
        for bit, launch, launch_clock, capture_clock, delay in other["launches"]:
            other_rows.append([f"{sync}[{bit}]", launch.split("$")[0], f"{launch_clock}>{capture_clock}",
                               other["kind"], delay if delay == "-" else ps(float(delay))])
    lines.append(table(["synchronizer", "launch", "clocks", "kind", "delay_ps"], other_rows))
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "every Gray bus within its limits"))

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for row in summary:
        print(f"{'FAIL' if row[-1] != 'pass' else 'PASS'} gray bus {row[0]} at {row[1]}: delay {row[4]} ps, "
              f"spread {row[5]} ps, clocked spread {row[6]} ps")
    print(f"report written to {arguments.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
