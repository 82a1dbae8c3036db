#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time

FAILURE = re.compile(r"^(BENCH FAIL|%Error|ERROR:)|Assertion failed", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()) or "default"


def bench_lines(text):
    # The simulator's own closing report starts with "- " and is not the bench's.
    return [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]


def verdict(status, text, closing):
    if status == 124:
        return "time-out"
    if status != 0:
        return f"exit {status}"
    if FAILURE.search(text):
        return "failure line"
    lines = bench_lines(text)
    if closing == "BENCH PASS":
        return "pass" if lines and lines[-1] == "BENCH PASS" else "no closing line"
    return "pass" if closing in lines else "no closing line"


def run_one(command, plusargs, period_ns, log_dir, wall_s, closing):
    name = run_name(plusargs)
    log = f"{log_dir}/{name}.log"
    words = ["timeout", str(wall_s)] + command + plusargs.split()
    if period_ns:
        words.append(f"+period_ns={period_ns}")
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(words) + "\n")
        handle.flush()
        status = subprocess.call(words, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    with open(log) as handle:
        text = handle.read()
    return name, verdict(status, text, closing), seconds, log


def main():
    parser = argparse.ArgumentParser(description="Runs a bench once per plusargs entry and tabulates the verdicts.")
    parser.add_argument("--design", help="design.json whose bench plusargs are run")
    parser.add_argument("--plusargs", action="append", default=[], help="a further entry, such as +test=saturation")
    parser.add_argument("--period-ns", default="", help="appended as +period_ns, as sign-off does")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--wall", type=int, default=900, help="seconds per run")
    parser.add_argument("--closing", default="BENCH PASS", help="line that a passing run prints")
    parser.add_argument("--summary", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the simulation command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_bench_list: no command given")
    entries = list(args.plusargs)
    if args.design:
        with open(args.design) as handle:
            entries = json.load(handle)["bench"]["plusargs"] + entries
    if not entries:
        sys.exit("run_bench_list: no runs given")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, command, entry, args.period_ns, args.logs, args.wall, args.closing)
                   for entry in entries]
        results = [future.result() for future in futures]

    rows = [f"{'run':<28} {'verdict':<16} {'seconds':>8}  log"]
    for name, outcome, seconds, log in results:
        rows.append(f"{name:<28} {outcome:<16} {seconds:8.1f}  {log}")
    failed = [name for name, outcome, _, _ in results if outcome != "pass"]
    rows.append(f"{len(results) - len(failed)} of {len(results)} runs pass"
                + (f", {args.period_ns} ns core period" if args.period_ns else ""))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("\n".join(rows))
    if failed:
        print(f"run_bench_list: failing runs: {' '.join(failed)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
