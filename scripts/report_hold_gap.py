#!/usr/bin/env python3
import argparse
import re
import sys

from report_records import ReportError, table, title

# ENDPOINT FILES
# Written by flow/reports/hold_endpoints.tcl. Slacks are in ps. Every line has
# a kind and a fixed number of fields, and the file ends with "end COUNT".
FIELDS = {
    "view": 1,
    "layout": 1,
    "sdc": 1,
    "parasitics": 2,
    "liberty_copies": 2,
    "unannotated": 2,
    "corners": 1,
    "bound": 1,
    "worst": 2,
    "endpoint": 3,
    "end": 1,
}
SINGLE = ("view", "layout", "sdc", "parasitics", "liberty_copies", "unannotated", "corners", "bound")

# Sign-off's path reports give times in ns.
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")

GAP_STEPS = (1.0, 2.0, 4.0)
PERCENTILES = (1, 5, 50, 95, 99)
WORST_SHOWN = 10
ONE_VIEW_SHOWN = 10


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_endpoints(path, view):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    header = {}
    worst = {}
    slacks = {}
    count = None
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if count is not None:
            raise ReportError(f"{where}: text after the end line")
        tokens = line.split()
        if not tokens or tokens[0] not in FIELDS:
            raise ReportError(f"{where}: unknown line '{line[:60]}'")
        kind, fields = tokens[0], tokens[1:]
        if len(fields) != FIELDS[kind]:
            raise ReportError(f"{where}: {kind} has {len(fields)} fields, not {FIELDS[kind]}")
        if kind in SINGLE:
            if kind in header:
                raise ReportError(f"{where}: a second {kind} line")
            header[kind] = fields
        elif kind == "worst":
            worst[fields[0]] = number(fields[1], where)
        elif kind == "endpoint":
            name, slack, corner = fields
            if name in slacks:
                raise ReportError(f"{where}: endpoint {name} a second time")
            slacks[name] = (number(slack, where), corner)
        else:
            if not fields[0].isdigit():
                raise ReportError(f"{where}: end count '{fields[0]}'")
            count = int(fields[0])
    if count is None:
        raise ReportError(f"{path}: no end line, the session stopped early")
    for kind in SINGLE:
        if kind not in header:
            raise ReportError(f"{path}: no {kind} line")
    if header["view"][0] != view:
        raise ReportError(f"{path}: the {header['view'][0]} view, expected the {view} view")
    if count != len(slacks):
        raise ReportError(f"{path}: {len(slacks)} endpoints, the end line says {count}")
    unannotated, first = header["unannotated"]
    if not unannotated.isdigit() or int(unannotated):
        raise ReportError(f"{path}: {unannotated} loaded nets have no parasitics, the first driven by {first}")
    corners = header["corners"][0].split(",")
    if sorted(worst) != sorted(corners):
        raise ReportError(f"{path}: worst slacks for {sorted(worst)}, corners {corners}")
    for name, (slack, corner) in slacks.items():
        if corner not in corners:
            raise ReportError(f"{path}: endpoint {name} at corner {corner}, not one of {corners}")
    # The listed endpoints must hold the session's worst slack.
    least = min(worst.values())
    bound = number(header["bound"][0], path)
    if least < bound and (not slacks or abs(min(slack for slack, _ in slacks.values()) - least) > 0.001):
        raise ReportError(f"{path}: worst slack {least:.4f} ps is not among the endpoints")
    return {
        "path": path,
        "layout": header["layout"][0],
        "sdc": header["sdc"][0],
        "parasitics": " ".join(header["parasitics"]),
        "bound": bound,
        "worst": worst,
        "slacks": slacks,
    }


def read_report_worst(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    slacks = [float(match.group(1)) * 1000.0 for match in map(SLACK_LINE.match, lines) if match]
    if not slacks:
        raise ReportError(f"{path}: no slack line")
    return min(slacks)


def named(items, what):
    result = {}
    for item in items:
        mode, separator, path = item.partition("=")
        if not separator or not mode or not path:
            raise ReportError(f"{what} '{item}' is not MODE=FILE")
        if mode in result:
            raise ReportError(f"{what} for mode {mode} given twice")
        result[mode] = path
    return result


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def percentile(ordered, share):
    position = share / 100.0 * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def signoff_worst(modes):
    # The sign-off slack of an endpoint is the smaller of its modes' slacks.
    result = {}
    for mode, view in modes.items():
        for name, (slack, _) in view["slacks"].items():
            if name not in result or slack < result[name][0]:
                result[name] = (slack, mode)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint file of the flow view")
    parser.add_argument("--signoff", action="append", required=True, metavar="MODE=FILE",
                        help="endpoint file of the sign-off view in one mode")
    parser.add_argument("--check", action="append", default=[], metavar="MODE=FILE",
                        help="sign-off's own hold report of that mode, whose worst slack must match")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    parser.add_argument("--select", type=float, default=20.0,
                        help="endpoints under this hold slack (ps) in either view are compared")
    parser.add_argument("--title", default="Hold slack, flow against sign-off")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        flow = read_endpoints(arguments.flow, "flow")
        modes = {mode: read_endpoints(path, "signoff")
                 for mode, path in named(arguments.signoff, "--signoff").items()}
        checks = named(arguments.check, "--check")
        for mode in checks:
            if mode not in modes:
                raise ReportError(f"--check for mode {mode}, which has no sign-off view")
        for view in [flow] + list(modes.values()):
            if view["bound"] <= arguments.select:
                raise ReportError(f"{view['path']}: bound {view['bound']:.1f} ps is not above the "
                                  f"selection, {arguments.select:.1f} ps")
        layouts = {view["layout"] for view in modes.values()}
        if len(layouts) != 1:
            raise ReportError(f"the sign-off views read different layouts: {sorted(layouts)}")
        agreement = []
        for mode, path in checks.items():
            own = read_report_worst(path)
            ours = min(modes[mode]["worst"].values())
            agreement.append((mode, path, own, ours))
            if abs(own - ours) > arguments.tolerance:
                raise ReportError(f"mode {mode}: the sign-off view's worst hold slack is {ours:.2f} ps, "
                                  f"sign-off's own report {path} reads {own:.2f} ps")
    except ReportError as error:
        print(f"FAIL hold gap: {error}")
        return 1

    signoff = signoff_worst(modes)
    flow_slacks = {name: slack for name, (slack, _) in flow["slacks"].items()}
    selected = sorted(name for name in set(flow_slacks) | set(signoff)
                      if flow_slacks.get(name, 1e9) < arguments.select
                      or signoff.get(name, (1e9,))[0] < arguments.select)
    joined = [name for name in selected if name in flow_slacks and name in signoff]
    flow_only = [name for name in selected if name not in signoff]
    signoff_only = [name for name in selected if name not in flow_slacks]
    if not joined:
        print(f"FAIL hold gap: no endpoint under {arguments.select:.1f} ps is in both views")
        return 1

    gaps = sorted(((flow_slacks[name] - signoff[name][0], name) for name in joined), reverse=True)
    ordered = sorted(gap for gap, _ in gaps)
    signoff_bound = min(view["bound"] for view in modes.values())

    lines = [title(arguments.title), ""]
    lines.append(f"The flow view is the hold stage's own timing of {flow['layout']} under {flow['sdc']}, "
                 f"at corners {', '.join(sorted(flow['worst']))}, with parasitics {flow['parasitics']}. "
                 f"Each endpoint takes its worst corner.")
    lines.append("")
    lines.append(f"The sign-off view times {next(iter(layouts))} at "
                 f"{', '.join(sorted(set(c for view in modes.values() for c in view['worst'])))} in the modes "
                 f"{', '.join(sorted(modes))}, each in a session of its own, with parasitics "
                 f"{next(iter(modes.values()))['parasitics']}. Each endpoint takes its worst mode.")
    lines.append("")
    lines.append(f"The gap of an endpoint is its flow slack less its sign-off slack, so a positive gap means that "
                 f"sign-off reads less slack than the flow. Endpoints under {arguments.select:.1f} ps in either "
                 f"view are compared. Each view lists every endpoint under {flow['bound']:.1f} ps (flow) and "
                 f"{signoff_bound:.1f} ps (sign-off).")
    lines.append("")

    lines.append(title("Worst hold slack", "-"))
    lines.append("")
    rows = [["flow", corner, f"{slack:.2f}", "-", "-"] for corner, slack in sorted(flow["worst"].items())]
    own_worst = {mode: own for mode, _, own, _ in agreement}
    for mode, view in sorted(modes.items()):
        for corner, slack in sorted(view["worst"].items()):
            own = own_worst.get(mode)
            rows.append([f"sign-off {mode}", corner, f"{slack:.2f}",
                         "-" if own is None else f"{own:.1f}",
                         "-" if own is None else f"{slack - own:+.2f}"])
    lines.append(table(["view", "corner", "worst_ps", "signoff_report_ps", "difference_ps"], rows))
    lines.append("")
    if agreement:
        lines.append(f"Sign-off's own reports give the slack to 0.1 ps. The sign-off view must match them "
                     f"within {arguments.tolerance:.2f} ps.")
    else:
        lines.append("No sign-off report was given, so the sign-off view was not checked against one.")
    lines.append("")

    lines.append(title("Endpoints", "-"))
    lines.append("")
    lines.append(table(["endpoints", "count"], [
        [f"under {arguments.select:.1f} ps in either view", len(selected)],
        ["in both views (compared)", len(joined)],
        ["in the flow view only", len(flow_only)],
        ["in the sign-off view only", len(signoff_only)],
    ]))
    lines.append("")

    lines.append(title("Gap distribution", "-"))
    lines.append("")
    rows = [["min", f"{ordered[0]:+.2f}"]]
    rows += [[f"{ordinal(share)} percentile", f"{percentile(ordered, share):+.2f}"] for share in PERCENTILES]
    rows += [["max", f"{ordered[-1]:+.2f}"], ["mean", f"{sum(ordered) / len(ordered):+.2f}"]]
    lines.append(table(["statistic", "gap_ps"], rows))
    lines.append("")
    rows = []
    for step in GAP_STEPS:
        count = sum(1 for gap in ordered if gap > step)
        rows.append([f"more than {step:.0f} ps", count, f"{100.0 * count / len(ordered):.2f}"])
    lines.append("Endpoints where sign-off reads less slack than the flow:")
    lines.append("")
    lines.append(table(["signoff_worse_by", "endpoints", "share_pct"], rows))
    lines.append("")

    lines.append(title(f"The {min(WORST_SHOWN, len(gaps))} largest gaps", "-"))
    lines.append("")
    rows = [[name, f"{flow_slacks[name]:.2f}", flow["slacks"][name][1], f"{signoff[name][0]:.2f}",
             signoff[name][1], f"{gap:+.2f}"] for gap, name in gaps[:WORST_SHOWN]]
    lines.append(table(["endpoint", "flow_ps", "flow_corner", "signoff_ps", "signoff_mode", "gap_ps"], rows))
    lines.append("")

    lines.append(title("Endpoints in one view only", "-"))
    lines.append("")
    lines.append(f"An endpoint in one view only has no slack under the other view's bound: it has at least "
                 f"that much there, or no hold check at all. {len(flow_only)} are in the flow view only and "
                 f"{len(signoff_only)} in the sign-off view only.")
    for label, names, slacks in (("flow view only", flow_only, flow_slacks),
                                 ("sign-off view only", signoff_only, {n: s for n, (s, _) in signoff.items()})):
        if not names:
            continue
        shown = sorted(names, key=lambda name: (slacks[name], name))[:ONE_VIEW_SHOWN]
        lines.append("")
        lines.append(f"The {label}, least slack first ({len(shown)} of {len(names)} shown):")
        lines.append("")
        lines.append(table(["endpoint", "slack_ps"], [[name, f"{slacks[name]:.2f}"] for name in shown]))
    lines.append("")
    lines.append(f"Result: {len(joined)} endpoints compared, gap {ordered[0]:+.2f} to {ordered[-1]:+.2f} ps, "
                 f"99th percentile {percentile(ordered, 99):+.2f} ps")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
