#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FIGURE = re.compile(r"^bench figure (\S+) (\S+)$", re.M)

# The bench runs at 1 fs precision, so a single time closer than 1 fs to its
# reference moves no event. A period adds up over a run, so periods and the
# scale may differ by rounding alone, 1e-12 of their value. Counts and bit
# patterns must be equal.
TOLERANCE = {"_ps": 1.0e-3, "_ns": 1.0e-6, "_us": 1.0e-9}
PERIOD = re.compile(r"(_period_ps|_period_nominal_ps|_block_ps|^time_scale)$")
PERIOD_TOLERANCE = 1.0e-12

# Every line of the scaled bench that uses the scale or the scaled lane
# period, and the figure that covers it. A use outside this list is a figure
# that the table does not show, and fails the check.
SCALED_USES = [
    (r"real\s+period_scale = 1\.0;", "time_scale"),
    (r"real\s+rx_period_ps = RX_PERIOD_PS;", "lane_period_nominal_ps"),
    (r"period_scale = core_period_ps / CORE_PERIOD_PS;", "time_scale"),
    (r"rx_period_ps = RX_PERIOD_PS \* period_scale;", "lane_period_nominal_ps"),
    (r"return rx_period_ps / \(1\.0 \+ lane_ppm\[lane\] \* 1\.0e-6\);", "laneN_period_ps"),
    (r"lane_phase_ps\[lane\] = random_real\(\) \* rx_period_ps;", "laneN_phase_ps"),
    (r"\(1\.0 / rx_period_ps - 1\.0 / RX_PERIOD_PS\)", "core_restart_words"),
    (r"\(real'\(marker_spacing\) \* DESKEW_BLOCK_NS \+ DESKEW_MARGIN_NS\) \* period_scale", "deskew_bound_ns_kindN"),
    (r"limit_us \* period_scale", "time-out"),
    (r"[\d.]+ \* period_scale \* 1000\.0", "time-out"),
    (r"watchdog_us \* period_scale", "watchdog_us"),
]

# Calls that wait with a written limit: the time-out, the called task, the
# limit's pattern, its unit and the task whose body may scale it. bring_up
# hands its limit to wait_deskewed, which is its one call with no number.
LIMIT_CALLS = [
    ("wait_deskewed", "bring_up", r"\bbring_up\(\s*([\d.]*)\s*\)", "us", "wait_deskewed"),
    ("wait_deskewed", "wait_deskewed", r"\bwait_deskewed\(\s*([\d.]+)\s*\)", "us", "wait_deskewed"),
    ("wait_reacquired", "wait_reacquired", r"\bwait_reacquired\([^;]*?,\s*([\d.]+)\s*,\s*\"", "us", "wait_reacquired"),
    ("poll_bit", "poll_bit", r"\bpoll_bit\([^;]*?\$realtime \+ ([\d.]+) \*( period_scale \*)? 1000\.0", "ns", None),
    ("poll_deskewed", "poll_deskewed",
     r"\bpoll_deskewed\([^;]*?restart_moment \+ ([\d.]+) \*( period_scale \*)? 1000\.0", "ns", None),
]
PASSED_ON = {"wait_deskewed": 1}


def read_figures(log):
    with open(log) as handle:
        text = handle.read()
    if "bench figures done" not in text:
        sys.exit(f"bench_figures: {log} has no closing line")
    return dict(FIGURE.findall(text))


def read_runs(folder):
    runs = {}
    for log in sorted(glob.glob(os.path.join(folder, "*.log"))):
        runs[os.path.basename(log)[:-4]] = read_figures(log)
    if not runs:
        sys.exit(f"bench_figures: no logs in {folder}")
    return runs


def tolerance(name, reference):
    if PERIOD.search(name):
        return PERIOD_TOLERANCE * abs(reference)
    for suffix, value in TOLERANCE.items():
        if name.endswith(suffix):
            return value
    return 0.0


def differs(name, reference, value):
    if name.endswith("_bits") or not re.fullmatch(r"-?[\d.]+", reference):
        return reference != value
    return abs(float(value) - float(reference)) > tolerance(name, float(reference))


def scaled_callee(text, callee):
    body = re.search(rf"task automatic {callee}\(.*?endtask", text, re.S)
    if body is None:
        sys.exit(f"bench_figures: no task {callee} in the bench")
    return "period_scale" in body.group(0)


def limit_sites(path):
    with open(path) as handle:
        text = handle.read()
    sites = {}
    default = re.search(r"task automatic bring_up\(real \w+ = ([\d.]+)\)", text)
    for kind, task, pattern, unit, callee in LIMIT_CALLS:
        callee_scaled = scaled_callee(text, callee) if callee else False
        calls = len(re.findall(rf"(?<!task automatic )\b{task}\(", text)) - PASSED_ON.get(task, 0)
        matches = list(re.finditer(pattern, text, re.S))
        if len(matches) != calls:
            sys.exit(f"bench_figures: {path}: {calls} calls of {task}, {len(matches)} with a limit read")
        for match in matches:
            scaled = callee_scaled or (match.lastindex == 2 and match.group(2) is not None)
            if not match.group(1) and default is None:
                sys.exit(f"bench_figures: {path}: bring_up without a limit and no default")
            key = (kind, float(match.group(1) or default.group(1)), unit)
            sites.setdefault(key, []).append(scaled)
    return sites


def scaled_uses(path):
    covered = {}
    unlisted = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("//")[0]
            if not re.search(r"\bperiod_scale\b|\brx_period_ps\b", code):
                continue
            figures = [name for pattern, name in SCALED_USES if re.search(pattern, code)]
            if not figures:
                unlisted.append(f"{path}:{number}: {line.strip()}")
            for name in figures:
                covered[name] = covered.get(name, 0) + 1
    return covered, unlisted


def value_range(values):
    ordered = sorted(set(values), key=lambda value: float(value) if re.fullmatch(r"-?[\d.]+", value) else 0)
    if len(ordered) == 1:
        return ordered[0]
    return f"{ordered[0]} .. {ordered[-1]} ({len(ordered)} values)"


def main():
    parser = argparse.ArgumentParser(description="Compares the clock-derived figures of two benches run by run.")
    parser.add_argument("--reference-source", required=True)
    parser.add_argument("--reference-logs", required=True)
    parser.add_argument("--reference-title", default="reference")
    parser.add_argument("--source", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--title", default="bench")
    parser.add_argument("--out", required=True, help="the table of every run")
    args = parser.parse_args()

    reference = read_runs(args.reference_logs)
    runs = read_runs(args.logs)
    problems = []
    if set(reference) != set(runs):
        problems.append(f"runs differ: {sorted(set(reference) ^ set(runs))}")

    # FIGURES RUN BY RUN
    lines = []
    names = []
    for run in sorted(set(reference) & set(runs)):
        lines.append(f"run {run}")
        lines.append(f"  {'figure':<28} {args.reference_title:>32} {args.title:>32}  verdict")
        for name in reference[run]:
            if name not in names:
                names.append(name)
        for name in sorted(set(reference[run]) | set(runs[run]), key=lambda name: names.index(name)
                           if name in names else len(names)):
            left = reference[run].get(name, "missing")
            right = runs[run].get(name, "missing")
            bad = "missing" in (left, right) or differs(name, left, right)
            lines.append(f"  {name:<28} {left:>32} {right:>32}  {'DIFFERS' if bad else 'equal'}")
            if bad:
                problems.append(f"{run}: {name} {left} against {right}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SUMMARY OVER THE RUNS
    common = sorted(set(reference) & set(runs))
    print(f"{len(common)} runs, figures in {args.out}")
    print(f"{'figure':<28} {args.reference_title:<46} {args.title:<46} {'runs equal':>10}")
    for name in names:
        left = [reference[run][name] for run in common if name in reference[run]]
        right = [runs[run][name] for run in common if name in runs[run]]
        equal = sum(1 for run in common if name in reference[run] and name in runs[run]
                    and not differs(name, reference[run][name], runs[run][name]))
        print(f"{name:<28} {value_range(left):<46} {value_range(right):<46} {equal:>4} of {len(common)}")

    # TIME-OUTS BY CALL
    scale_reference = {float(reference[run]["time_scale"]) for run in common}
    scale = {float(runs[run]["time_scale"]) for run in common}
    if len(scale_reference) != 1 or len(scale) != 1:
        problems.append("the time scale differs between runs of one bench")
    scale_reference = scale_reference.pop() if len(scale_reference) == 1 else 1.0
    scale = scale.pop() if len(scale) == 1 else 1.0
    sites_reference = limit_sites(args.reference_source)
    sites = limit_sites(args.source)
    print(f"{'time-out':<28} {args.reference_title:<46} {args.title:<46} verdict")
    for key in sorted(set(sites_reference) | set(sites)):
        kind, written, unit = key
        cells = []
        values = []
        for table, factor in ((sites_reference, scale_reference), (sites, scale)):
            if key not in table:
                cells.append("no call")
                values.append(None)
                continue
            limits = sorted({written * (factor if scaled else 1.0) for scaled in table[key]})
            cells.append(f"{' / '.join(f'{limit:.6f}' for limit in limits)} {unit} ({len(table[key])} calls)")
            values.append(limits)
        to_ps = 1.0e6 if unit == "us" else 1.0e3
        bad = None in values or len(values[0]) != len(values[1]) or any(
            abs(left - right) * to_ps > TOLERANCE["_ps"] for left, right in zip(values[0], values[1]))
        print(f"{kind + ' ' + f'{written:g} {unit}':<28} {cells[0]:<46} {cells[1]:<46} {'DIFFERS' if bad else 'equal'}")
        if bad:
            problems.append(f"time-out {kind} {written:g} {unit}: {cells[0]} against {cells[1]}")

    # USES OF THE SCALE THAT NO FIGURE COVERS
    for path in (args.reference_source, args.source):
        covered, unlisted = scaled_uses(path)
        if covered:
            print(f"{path}: lines using the scale, by figure: "
                  + ", ".join(f"{name} {count}" for name, count in covered.items()))
        for use in unlisted:
            problems.append(f"scaled figure not in the table: {use}")

    if problems:
        for problem in problems[:40]:
            print(f"bench_figures: {problem}")
        print(f"bench_figures: {len(problems)} differences")
        sys.exit(1)
    print(f"bench_figures: every figure of {len(common)} runs equal, periods within 1e-12, other times within 1 fs,"
          " counts exactly")


if __name__ == "__main__":
    main()
