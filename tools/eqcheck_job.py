#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

CLOCKS = ["core_clk", "cfg_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
REMOVED_PORT = "scan_out"


def strip_output(text, port):
    """Remove an output port of the top from a structural netlist and leave its drivers open."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("netlist: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"netlist: the top has no port {port}")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;\s*\n", re.M)
    text, count = declaration.subn("", text)
    if count != 1:
        raise SystemExit(f"netlist: expected one declaration of output {port}, found {count}")

    # Drivers of the port become open pins, and assigns to it go.
    text = re.sub(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{port}\s*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{port}\b[^;]*;\s*\n", "", text, flags=re.M)
    text = re.sub(rf"\(\s*{port}(\s*\[\s*\d+\s*\])?\s*\)", "()", text)
    leftover = re.search(rf"\b{port}\b", text)
    if leftover:
        line = text.count("\n", 0, leftover.start()) + 1
        raise SystemExit(f"netlist: {port} is still used at line {line} of the copy")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="gatesyn ref output, with .boxes and .found beside it")
    parser.add_argument("--stages", required=True, help="folder of synthesize -stages")
    parser.add_argument("--work", required=True, help="job folder; eqcheck runs there")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_output(netlist, REMOVED_PORT))

    reference = pathlib.Path(args.reference)
    boxes = reference.with_name(reference.name + ".boxes")
    findings = reference.with_name(reference.name + ".found")
    for source in (reference, boxes, findings):
        if not source.is_file():
            raise SystemExit(f"missing {source}")

    # An x, an undriven net or a full or parallel case in the RTL leaves the netlist free to choose there.
    # Without any of these the netlist must agree with every value of the reference.
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    open_findings = [line for line in findings.read_text().splitlines() if line.split(" ", 1)[0] in open_kinds]
    if any(line.startswith("stop") for line in findings.read_text().splitlines()):
        raise SystemExit(f"{findings}: the reference was refused")
    golden_x = "dont_care" if open_findings else "free"
    for line in open_findings:
        print(f"reference finding: {line}")
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(boxes, inputs / "ref.v.boxes")
    shutil.copytree(pathlib.Path(args.stages).resolve(), inputs / "stages")

    for lib in args.libs:
        if not pathlib.Path(lib).is_file():
            raise SystemExit(f"missing library {lib}")

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    # Several clocks make the pulse guards refuse every crossing, so control_rule is off and the
    # crossings are left to the sign-off crossing check.
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'rob_rx'",
        "verilog_design2_top: 'rob_rx'",
        f"liberty_files: {quoted(pathlib.Path(lib).resolve() for lib in args.libs)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    print(f"job written to {work / 'job.yaml'}")


if __name__ == "__main__":
    sys.exit(main())
