#!/usr/bin/env python3
import argparse
import re
import sys

from report_records import ReportError, read_records, single, table, title

# LIMIT
# The specification's (requirements, Targets): SLVT instances over all instances.
MAX_SHARE = 35.0

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
# Instances that carry no logic: taps, end caps, fill and decap.
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL")


def count(records, path):
    groups = {"logic": {}, "physical": {}, "macro": {}}
    for name, kind, instances, _ in records["master"]:
        try:
            instances = int(instances)
        except ValueError:
            raise ReportError(f"{path}: master {name} has count '{instances}'") from None
        if kind == "BLOCK":
            group = "macro"
        elif kind.startswith(PHYSICAL):
            group = "physical"
        elif kind.startswith("CORE"):
            group = "logic"
        else:
            raise ReportError(f"{path}: master {name} has class {kind}, which the count does not place")
        match = VT.search(name)
        if group != "macro" and not match:
            raise ReportError(f"{path}: standard cell {name} has no threshold voltage in its name")
        vt = VT_NAMES[match.group(1)] if match else "macro"
        groups[group][vt] = groups[group].get(vt, 0) + instances
    if not groups["logic"]:
        raise ReportError(f"{path}: no standard cells")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("records", help="area record file of the final layout")
    arguments = parser.parse_args()

    try:
        records = read_records(arguments.records)
        layout = single(records, "layout", arguments.records)[0]
        groups = count(records, arguments.records)
    except ReportError as error:
        print(f"FAIL slvt share: {error}")
        return 1

    logic = sum(groups["logic"].values())
    everything = logic + sum(groups["physical"].values()) + sum(groups["macro"].values())
    slvt_logic = groups["logic"].get("SLVT", 0)
    slvt_all = slvt_logic + groups["physical"].get("SLVT", 0)
    share = 100.0 * slvt_logic / logic
    share_all = 100.0 * slvt_all / everything

    rows = []
    for vt in ("LVT", "RVT", "SLVT"):
        rows.append([vt, groups["logic"].get(vt, 0), f"{100.0 * groups['logic'].get(vt, 0) / logic:.1f}",
                     groups["physical"].get(vt, 0)])
    rows.append(["macros", "-", "-", groups["macro"].get("macro", 0)])

    ok = share <= MAX_SHARE
    lines = [title("SLVT share"), ""]
    lines.append(f"Layout {layout}.")
    lines.append("")
    lines.append("The share that is judged counts the logic instances alone: every standard cell except taps, end "
                 "caps, fill and decap, and no macro. The share over every instance of the layout is given beside "
                 "it and is the smaller figure.")
    lines.append("")
    lines.append(table(["threshold", "logic_instances", "logic_share_pct", "physical_instances"], rows))
    lines.append("")
    lines.append(table(["count", "instances", "slvt", "share_pct", "limit_pct", "result"], [
        ["logic", logic, slvt_logic, f"{share:.1f}", f"{MAX_SHARE:.0f}", "pass" if ok else "FAIL"],
        ["all", everything, slvt_all, f"{share_all:.1f}", "-", "reported"]]))
    lines.append("")
    lines.append(f"Result: {'pass' if ok else 'FAIL'}, SLVT is {share:.1f} % of the logic instances")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{'PASS' if ok else 'FAIL'} slvt share: {slvt_logic} of {logic} logic instances, {share:.1f} % "
          f"(at most {MAX_SHARE:.0f}); {slvt_all} of {everything} instances with taps, fill and macros, "
          f"{share_all:.1f} %")
    print(f"report written to {arguments.out}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
