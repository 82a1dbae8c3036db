#!/usr/bin/env python3
"""Summarize the worst path of each group from the sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
SIDES = [("setup", "SS"), ("hold", "FF")]
ROW = re.compile(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")


class ReportError(Exception):
    pass


def paths(text, where):
    chunks = text.split("Startpoint: ")[1:]
    if not chunks:
        raise ReportError(f"{where}: no path")
    for chunk in chunks:
        start = chunk.split("\n", 1)[0].split(" (")[0].strip()
        end = re.search(r"Endpoint: (\S+)", chunk)
        group = re.search(r"Path Group: (.+)", chunk)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", chunk)
        if not (end and group and slack):
            raise ReportError(f"{where}: path from {start} has no endpoint, group or slack")
        yield {"start": start, "end": end.group(1), "group": group.group(1).strip(),
               "slack": float(slack.group(1)), "body": chunk}


def stages(body, start, where):
    # The data path runs from the launching register's clock pin (or the input port) to the
    # data arrival line. An output pin's increment is the cell's delay, an input pin's the wire's.
    lines = body.split("data arrival time")[0].split("\n")
    rows = []
    for line in lines:
        match = ROW.match(line)
        if match:
            rows.append({"delay": float(match.group(4)), "time": float(match.group(5)), "driver": bool(match.group(1)),
                         "pin": match.group(7), "cell": match.group(8)})
    if not rows:
        raise ReportError(f"{where}: no data path rows")
    launching = [index for index, row in enumerate(rows) if row["pin"] in (start, start + "/CLK")]
    if not launching:
        raise ReportError(f"{where}: no row for the startpoint {start}")
    launch = launching[-1]
    clock_arrival = rows[launch]["time"]
    data = rows[launch + 1:]
    cells = [row for row in data if row["driver"]]
    wires = [row for row in data if not row["driver"]]
    largest = max(data, key=lambda row: row["delay"]) if data else rows[launch]
    # Clock skew: the capture register's clock arrival, counted from its edge, less the launch's.
    skew = "-"
    edges = re.findall(r"(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", body)
    required = body.split("data arrival time", 1)[1]
    capture = [ROW.match(line) for line in required.split("\n")]
    capture = [match for match in capture if match and match.group(7).endswith("/CLK")]
    if len(edges) >= 2 and capture and rows[launch]["pin"].endswith("/CLK"):
        capture_arrival = float(capture[-1].group(5)) - float(edges[1])
        launch_arrival = clock_arrival - float(edges[0])
        skew = f"{1000 * (capture_arrival - launch_arrival):.1f}"
    return {"clock_arrival": clock_arrival, "skew_ps": skew, "data_ps": 1000 * (rows[-1]["time"] - clock_arrival),
            "levels": len(cells), "cell_ps": 1000 * sum(row["delay"] for row in cells),
            "wire_ps": 1000 * sum(row["delay"] for row in wires),
            "largest": f"{largest['pin']} {'(' + largest['cell'] + ')' if largest['driver'] else '(wire)'} "
                       f"{1000 * largest['delay']:.1f}"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the sign-off run's timing folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.timing)
    lines = []
    try:
        for mode in MODES:
            for side, corner in SIDES:
                report = root / mode / corner / f"{side}.rpt"
                if not report.is_file():
                    raise ReportError(f"{report}: missing")
                worst = {}
                for path in paths(report.read_text(), str(report)):
                    if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
                        worst[path["group"]] = path
                lines.append(f"{mode} {side} {corner}")
                lines.append("")
                header = ["group", "slack_ps", "startpoint", "endpoint", "data_ps", "levels", "cell_ps",
                          "wire_ps", "skew_ps", "largest stage (ps)"]
                table = []
                for group in sorted(worst):
                    path = worst[group]
                    figures = stages(path["body"], path["start"], f"{report} {group}")
                    table.append([group, f"{1000 * path['slack']:.1f}", path["start"], path["end"],
                                  f"{figures['data_ps']:.1f}", str(figures["levels"]),
                                  f"{figures['cell_ps']:.1f}", f"{figures['wire_ps']:.1f}", figures["skew_ps"],
                                  figures["largest"]])
                widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
                rule = "  ".join("=" * width for width in widths)
                lines += [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
                lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in table]
                lines += [rule, ""]
    except ReportError as error:
        print(f"FAIL paths: {error}")
        return 1
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"paths: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
