#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from report_records import ReportError, parasitics_note, ps, sessions, table, title

# LIMITS
# The specification's, in ps (requirements, Targets).
MAX_DELAY = 600.0
MAX_SPREAD = 60.0
CORNERS = ["SS", "TT", "FF"]
ELASTIC_BUFFERS = ["u_eb0", "u_eb1", "u_eb2", "u_eb3"]

CAPTURE = re.compile(r"^(?P<sync>.+)\.stage1(\[(?P<bit>\d+)\])?(\$.*)?$")
GRAY = re.compile(r"^(?P<buffer>u_eb\d+)\.(?P<pointer>\w+_gray)\[(?P<bit>\d+)\](\$.*)?$")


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


def gray_buses(buses, gray_registers, path):
    # A Gray bus is a synchronizer whose every bit is launched by a single Gray register.
    found = {}
    for sync, bits in buses.items():
        launches = [entry["launch"] for entries in bits.values() for entry in entries]
        gray = [name for name in launches if GRAY.match(name)]
        if not gray:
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
    return found, staying


def summarize(rows):
    delays = [row["delay"] for row in rows]
    relative = [row["arrival"] - row["capture_arrival"] for row in rows]
    return {"delay": max(delays), "spread": max(delays) - min(delays),
            "relative_spread": max(relative) - min(relative)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("records", nargs="+", help="func_SS.txt, func_TT.txt and func_FF.txt")
    arguments = parser.parse_args()

    try:
        runs = sessions(arguments.records, ["func"], CORNERS)
        results = {}
        staying = None
        for corner in CORNERS:
            header, records = runs[("func", corner)]
            path = header["layout"]
            buses, stays = gray_buses(crossings(records, path), records["gray_register"], path)
            if staying is not None and stays != staying:
                raise ReportError(f"corner {corner} finds other Gray registers than the corners before it")
            staying = stays
            results[corner] = (header, buses, crossings(records, path))
        names = sorted(results[CORNERS[0]][1])
        for corner in CORNERS[1:]:
            if sorted(results[corner][1]) != names:
                raise ReportError(f"corner {corner} finds other Gray buses than {CORNERS[0]}")
        buffers = sorted({bus["pointer"].split(".")[0] for bus in results[CORNERS[0]][1].values()})
        writers = {bus["pointer"].split(".")[0] for bus in results[CORNERS[0]][1].values()
                   if bus["pointer"].endswith(".write_gray")}
        missing = [buffer for buffer in ELASTIC_BUFFERS if buffer not in writers]
        if missing:
            raise ReportError(f"no write pointer Gray bus found for {missing}")
    except ReportError as error:
        print(f"FAIL gray buses: {error}")
        return 1

    failures = []
    header = results[CORNERS[0]][0]
    lines = [title("Gray pointer buses"), ""]
    lines.append(f"Layout {header['layout']}, mode func, corners {', '.join(CORNERS)}. "
                 f"{parasitics_note(header)}")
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
        for corner in CORNERS:
            bus = results[corner][1][sync]
            figures = summarize(bus["bits"])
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
            first = bus["bits"][0]
            summary.append([bus["pointer"], corner, f"{first['launch_clock']}>{first['capture_clock']}",
                            len(bus["bits"]), ps(figures["delay"]), ps(figures["spread"]),
                            ps(figures["relative_spread"]), verdict])
    lines.append(title("Summary", "-"))
    lines.append("")
    lines.append(table(["bus", "corner", "clocks", "bits", "delay_ps", "spread_ps", "clocked_spread_ps", "result"],
                       summary))
    lines.append("")

    for sync in names:
        pointer = results[CORNERS[0]][1][sync]["pointer"]
        lines.append(title(f"{pointer} into {sync}", "-"))
        lines.append("")
        for corner in CORNERS:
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

    lines.append(title("Other crossings", "-"))
    lines.append("")
    if staying:
        for pointer, width, clock in staying:
            lines.append(f"- {pointer} ({width} bits) stays in {clock}, since no register of another clock samples "
                         "it.")
        lines.append("- Overflow is judged on the core side (rob_rx architecture, Elastic buffer), so the read "
                     "pointer never crosses back into a lane clock. Only the handshake levels read_hold and "
                     "read_request go that way.")
    other = []
    for sync, bits in sorted(results[CORNERS[0]][2].items()):
        if sync in names:
            continue
        for bit, entries in sorted(bits.items()):
            for entry in entries:
                other.append([f"{sync}[{bit}]", entry["launch"].split("$")[0],
                              f"{entry['launch_clock']}>{entry['capture_clock']}",
                              entry["delay"] if entry["delay"] == "-" else ps(float(entry["delay"]))])
    lines.append("- The other synchronizers carry single-bit levels (lock and reset handshake), for which no "
                 f"spread applies. Their delay at {CORNERS[0]} is listed for information and is bounded by the SDC.")
    lines.append("")
    lines.append(table(["synchronizer", "launch", "clocks", "delay_ps"], other))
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
