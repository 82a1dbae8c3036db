#!/usr/bin/env python3
import argparse
import re
import sys

MARKERS = ["read_sdc", "check_setup", "setup", "hold", "end"]
MARKER = re.compile(r"^=== (\S+)")

# Group lines of report_checks -format end
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^\S.*\s(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$")

# The router's timer names each file that it reads, with the version that wrote it.
FILE_READ = re.compile(r"^read \S+ generated-by: .*$")


def sections(lines):
    found = {}
    current = None
    for number, line in enumerate(lines, 1):
        match = MARKER.match(line)
        if match and match.group(1) in MARKERS:
            current = match.group(1)
            found[current] = []
            continue
        if current:
            found[current].append((number, line.rstrip("\n")))
    return found


def worst_slacks(lines):
    slacks = {}
    group = None
    for _, line in lines:
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            continue
        match = ENDPOINT.match(line)
        if match and group:
            slacks[group] = float(match.group(1))
            group = None
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of a session of scripts/constraint_report.tcl")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"FAIL cannot read {args.log}: {error}")
        return 1

    found = sections(lines)
    faults = []
    missing = [name for name in MARKERS if name not in found]
    if missing:
        faults.append(f"the report stops early, sections missing: {', '.join(missing)}")

    # Anything printed while the SDC is read is a name that matched nothing, an empty exception or an error.
    for number, line in found.get("read_sdc", []):
        if line.strip() and not FILE_READ.match(line):
            faults.append(f"line {number}, reading the SDC: {line.strip()}")

    # check_setup -verbose prints nothing when every endpoint and port is constrained.
    for number, line in found.get("check_setup", []):
        if line.strip():
            faults.append(f"line {number}, check_setup: {line.strip()}")

    for number, line in enumerate(lines, 1):
        if line.startswith("Error") or "[ERROR" in line:
            faults.append(f"line {number}: {line.strip()}")

    for kind in ("setup", "hold"):
        slacks = worst_slacks(found.get(kind, []))
        if kind in found and not slacks:
            faults.append(f"no {kind} slack could be read")
        for group, slack in sorted(slacks.items()):
            print(f"{kind:5} {group:12} worst slack {slack:9.2f} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    print("constraints: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
