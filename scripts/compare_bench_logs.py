#!/usr/bin/env python3
import argparse
import os
import re
import sys

SETTING = re.compile(r"^clock (\S+)\s+mean period .* setting ([\d.]+) ps")
BOUND = re.compile(r"\(bound ([\d.]+)\)")


def bench_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()[1:]
    # The simulator's closing report names the source file and the wall time.
    return [line for line in lines if not line.startswith("- ")]


def settings(lines):
    found = {}
    for line in lines:
        match = SETTING.match(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def bounds(lines):
    return sorted({float(value) for line in lines for value in BOUND.findall(line)})


def main():
    parser = argparse.ArgumentParser(description="Compares two benches' logs of the same runs line by line.")
    parser.add_argument("--reference", required=True, help="folder of the reference bench's logs")
    parser.add_argument("--logs", required=True, help="folder of the other bench's logs")
    parser.add_argument("--same", nargs="*", default=[], help="runs whose logs must be equal")
    args = parser.parse_args()

    names = sorted(name[:-4] for name in os.listdir(args.reference) if name.endswith(".log"))
    if not names:
        sys.exit(f"compare_bench_logs: no logs in {args.reference}")
    problems = []
    print(f"{'run':<28} {'lines':>13} {'first difference':>17}  clock settings, deskew bounds")
    for name in names:
        other_path = os.path.join(args.logs, name + ".log")
        if not os.path.isfile(other_path):
            problems.append(f"{name}: no log in {args.logs}")
            continue
        reference = bench_lines(os.path.join(args.reference, name + ".log"))
        other = bench_lines(other_path)
        first = next((index for index, (left, right) in enumerate(zip(reference, other)) if left != right), None)
        if first is None and len(reference) != len(other):
            first = min(len(reference), len(other))
        settings_equal = settings(reference) == settings(other) and settings(reference)
        bounds_equal = bounds(reference) == bounds(other)
        print(f"{name:<28} {len(reference):>6} {len(other):>6} {'none' if first is None else f'line {first + 1}':>17}  "
              f"{'equal' if settings_equal else 'DIFFER'}, {'equal' if bounds_equal else 'DIFFER'}"
              f"{f' ({len(bounds(reference))} bounds)' if bounds(reference) else ''}")
        if first is not None:
            print(f"  reference: {reference[first] if first < len(reference) else '(end)'}")
            print(f"  other:     {other[first] if first < len(other) else '(end)'}")
        run = name.split(",")[0].split("=")[-1]
        if run in args.same and first is not None:
            problems.append(f"{name}: logs differ from line {first + 1}")
        if not settings_equal:
            problems.append(f"{name}: clock settings differ")
        if not bounds_equal:
            problems.append(f"{name}: deskew bounds differ")
    for problem in problems:
        print(f"compare_bench_logs: {problem}")
    if problems:
        sys.exit(1)
    print(f"compare_bench_logs: {len(names)} runs, clock settings and bounds equal, "
          f"logs equal in {' '.join(args.same)}")


if __name__ == "__main__":
    main()
