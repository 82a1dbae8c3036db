#!/usr/bin/env python3
import argparse
import os
import sys


class TouchedError(Exception):
    pass


def read_tsv(path, header):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        raise TouchedError(str(error)) from None
    if not lines or lines[0].split("\t") != header:
        raise TouchedError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TouchedError(f"{path}: line {number} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise TouchedError(f"{path}: no rows")
    return rows


def number(text, path):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TouchedError(f"{path}: cannot read '{text}'") from None


NET_HEADER = ["net", "paths", "setup_ps", "setup_endpoint", "hold_ps", "hold_endpoint"]
END_HEADER = ["check", "endpoint", "slack_ps", "net"]
SINK_HEADER = ["clock", "pin", "late_ps", "early_ps"]


def read_session(folder, run):
    base = os.path.join(folder, run)
    nets = {}
    for row in read_tsv(f"{base}.tsv", NET_HEADER):
        row["setup"] = number(row["setup_ps"], base)
        row["hold"] = number(row["hold_ps"], base)
        nets[row["net"]] = row
    endpoints = {}
    for row in read_tsv(f"{base}_endpoints.tsv", END_HEADER):
        endpoints[(row["check"], row["endpoint"])] = (number(row["slack_ps"], base), row["net"])
    sinks = read_tsv(f"{base}_sinks.tsv", SINK_HEADER)
    late = [number(row["late_ps"], base) for row in sinks]
    clock = sinks[0]["clock"]
    return {"nets": nets, "endpoints": endpoints, "clock": clock, "sinks": len(late),
            "insertion": max(late), "skew": max(late) - min(late)}


def table(headers, rows, align):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(values, align, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def value(number):
    return "-" if number is None else f"{number:.1f}"


def change(before, after):
    return "-" if before is None or after is None else f"{after - before:+.1f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser(description="Joins the slack of the nets that a metal change touched, before "
                                     "and after it.")
    parser.add_argument("--before", required=True, help="folder of the sessions on the start layout")
    parser.add_argument("--after", required=True, help="folder of the sessions on the changed layout")
    parser.add_argument("--runs", required=True, help="MODE_CORNER names of the sessions")
    parser.add_argument("--hold-bound", type=float, default=8.0, metavar="PS",
                        help="hold slack under which an endpoint is listed")
    parser.add_argument("--hold-corner", default="FF", help="corner of the hold list")
    parser.add_argument("--title", default="Timing of the nets of the metal change")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    runs = args.runs.replace(",", " ").split()
    try:
        sessions = {(side, run): read_session(folder, run)
                    for side, folder in (("before", args.before), ("after", args.after)) for run in runs}
    except TouchedError as error:
        print(f"report_touched: FAIL, {error}", file=sys.stderr)
        return 1

    lines = [heading(args.title, "="),
             f"Sessions before in {args.before}, after in {args.after}. Slacks are in ps, the worst of every path "
             "through the net. A clock net is on no data path, so its paths are those that start or end at the "
             "registers that it clocks. A net that the start layout lacks has no before column.\n"]

    worst = {}
    for run in runs:
        before, after = sessions[("before", run)], sessions[("after", run)]
        rows = []
        for name in sorted(after["nets"]):
            old = before["nets"].get(name, {"setup": None, "hold": None, "paths": "absent"})
            new = after["nets"][name]
            if new["paths"] == "absent":
                print(f"report_touched: FAIL, {name} is not in the changed layout ({run})", file=sys.stderr)
                return 1
            rows.append([name, new["paths"], value(old["setup"]), value(new["setup"]),
                         change(old["setup"], new["setup"]), new["setup_endpoint"], value(old["hold"]),
                         value(new["hold"]), change(old["hold"], new["hold"]), new["hold_endpoint"]])
            for check in ("setup", "hold"):
                if new[check] is None:
                    continue
                if (run, check) not in worst or new[check] < worst[(run, check)][0]:
                    worst[(run, check)] = (new[check], name)
        mode, corner = run.split("_")
        lines += [heading(f"{mode} at {corner}", "-"),
                  table(["net", "paths", "setup before", "setup after", "change", "setup endpoint after",
                         "hold before", "hold after", "change", "hold endpoint after"], rows,
                        ["<", "<", ">", ">", ">", "<", ">", ">", ">", "<"]) + "\n"]

    # Summary
    rows = []
    for run in runs:
        for check in ("setup", "hold"):
            before = [row[check] for row in sessions[("before", run)]["nets"].values() if row[check] is not None]
            found = worst.get((run, check))
            rows.append([run, check, value(min(before)) if before else "-", value(found[0]) if found else "-",
                         found[1] if found else "-"])
    lines += [heading("Worst slack over the touched nets", "-"),
              table(["session", "check", "before", "after", "net after"], rows, ["<", "<", ">", ">", "<"]) + "\n"]

    # Hold list
    rows = []
    for run in runs:
        if not run.endswith(f"_{args.hold_corner}"):
            continue
        before, after = sessions[("before", run)], sessions[("after", run)]
        for (check, endpoint), (slack_after, net) in sorted(after["endpoints"].items(), key=lambda item: item[1][0]):
            if check != "hold" or slack_after is None or slack_after >= args.hold_bound:
                continue
            old = before["endpoints"].get((check, endpoint), (None, "-"))[0]
            rows.append([run, endpoint, value(old), value(slack_after), change(old, slack_after), net])
    lines += [heading(f"Endpoints touched with hold under {args.hold_bound:g} ps at {args.hold_corner}", "-"),
              "Every endpoint of a path through a touched net, with its worst hold slack through any of them. "
              "The before column is that endpoint's worst hold through the same nets in the start layout.\n",
              table(["session", "endpoint", "before", "after", "change", "through"], rows,
                    ["<", "<", ">", ">", ">", "<"]) + "\n" if rows else "None.\n"]
    hold_after = [slack_after for run in runs if run.endswith(f"_{args.hold_corner}")
                  for (check, _), (slack_after, _) in sessions[("after", run)]["endpoints"].items()
                  if check == "hold" and slack_after is not None]
    touched = sum(1 for run in runs if run.endswith(f"_{args.hold_corner}")
                  for check, _ in sessions[("after", run)]["endpoints"] if check == "hold")

    # Clock
    rows = []
    for run in runs:
        before, after = sessions[("before", run)], sessions[("after", run)]
        rows.append([run, before["clock"], before["sinks"], after["sinks"], value(before["insertion"]),
                     value(after["insertion"]), change(before["insertion"], after["insertion"]),
                     value(before["skew"]), value(after["skew"]), change(before["skew"], after["skew"])])
    lines += [heading("Clock insertion and skew", "-"),
              "Insertion is the latest rising arrival at a register clock pin and skew the latest less the "
              "earliest, over the registers of the clock, with the SDC's derates.\n",
              table(["session", "clock", "sinks before", "sinks after", "insertion before", "insertion after",
                     "change", "skew before", "skew after", "change"], rows,
                    ["<", "<", ">", ">", ">", ">", ">", ">", ">", ">"]) + "\n"]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    low = min(hold_after) if hold_after else None
    print(f"report_touched: {len(runs)} sessions, {len(sessions[('after', runs[0])]['nets'])} nets, "
          f"{len(rows)} clock rows, worst hold at {args.hold_corner} over {touched} touched endpoints "
          f"{value(low)} ps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
