#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAIN_COUNT = 20
CLOCK_ORDER = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk", "cfg_clk"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TRACE_LIMIT = 100000


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# CHAIN REPORT
def read_report(path):
    chains = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["chain", "domain", "flops", "first", "last"]:
        raise SystemExit(f"scan_bench: {path} does not start with the chain header")
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise SystemExit(f"scan_bench: {path}:{number}: unparsed line: {' '.join(fields)}")
        port, domain, flops = int(fields[0]), fields[1], int(fields[2])
        if domain not in CLOCK_ORDER:
            raise SystemExit(f"scan_bench: {path}:{number}: unknown clock {domain}")
        if port in chains or not 0 <= port < CHAIN_COUNT or flops < 1:
            raise SystemExit(f"scan_bench: {path}:{number}: bad chain {port} or flop count {flops}")
        chains[port] = {"domain": domain, "flops": flops,
                        "first": unescape(fields[3]), "last": unescape(fields[4])}
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise SystemExit(f"scan_bench: {path} lists chains {sorted(chains)}, not 0 to {CHAIN_COUNT - 1}")
    return chains


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    cells = {}
    drivers = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*$", statement + " ")
        if match:
            aliases[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.group(1), unescape(match.group(2))
        pins = {pin: unescape(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name
    if not cells:
        raise SystemExit(f"scan_bench: no cell instances read from {path}")
    return cells, drivers, aliases


# TRACE
# Walk back from scan_out through repeaters and scan flops. The walk records
# the inverters on the way so that the bench knows each probe's polarity. A
# walk that stops early is reported and left to the simulation to fail.
def trace_chain(port, cells, drivers, aliases):
    net = f"scan_out[{port}]"
    steps = []
    while len(steps) < TRACE_LIMIT:
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        if net == f"scan_in[{port}]":
            return list(reversed(steps)), None
        name = drivers.get(net)
        if name is None and net.startswith("scan_in["):
            return list(reversed(steps)), f"it reaches {net}"
        if name is None:
            return list(reversed(steps)), f"net {net} has no driver" if net else "a pin is unconnected"
        master, pins = cells[name]
        if SCAN_FLOP.match(master):
            steps.append(("flop", name))
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            steps.append(("inverter", name))
            net = pins.get("A", "")
        else:
            return list(reversed(steps)), f"net {net} is driven by {master} {name}"
    return list(reversed(steps)), "the walk does not end"


def probe_polarity(steps, chain):
    flops = [name for kind, name in steps if kind == "flop"]
    first, last = chain["first"], chain["last"]
    inverted = 0
    first_inverts = last_inverts = None
    for kind, name in steps:
        inverted ^= 1
        if kind == "flop" and name == first:
            first_inverts = inverted
        if kind == "flop" and name == last:
            last_inverts = inverted
    # A walk that missed the named flop leaves the plain flop inversion.
    if first_inverts is None:
        first_inverts = 1
    if last_inverts is None:
        last_inverts = chain["flops"] % 2
    inverters = sum(1 for kind, _ in steps if kind == "inverter")
    return {"traced": len(flops), "inverters": inverters,
            "first_inverts": first_inverts, "last_inverts": last_inverts,
            "out_inverts": (chain["flops"] + inverters) % 2}


def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift bench's chain parameters.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not os.path.isfile(path):
            raise SystemExit(f"scan_bench: no file {path}")
    chains = read_report(args.report)
    cells, drivers, aliases = read_netlist(args.netlist)

    rows = []
    for port in range(CHAIN_COUNT):
        chain = chains[port]
        for role in ("first", "last"):
            name = chain[role]
            if name not in cells or not SCAN_FLOP.match(cells[name][0]):
                raise SystemExit(f"scan_bench: chain {port}: {role} flop {name} is no scan flop of the netlist")
        steps, stop = trace_chain(port, cells, drivers, aliases)
        polarity = probe_polarity(steps, chain)
        if stop:
            print(f"scan_bench: chain {port}: walk from scan_out stops after {polarity['traced']} flops, {stop}")
        elif polarity["traced"] != chain["flops"]:
            print(f"scan_bench: chain {port}: walk finds {polarity['traced']} flops, report {chain['flops']}")
        rows.append((port, chain, polarity))

    # PARAMETERS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_chains.svh"), "w") as out:
        out.write(f"// Generated by scripts/scan_bench.py from {args.report} and {args.netlist}.\n")
        out.write("// Clock index: " + ", ".join(f"{index} {name}" for index, name in enumerate(CLOCK_ORDER)) + "\n")
        out.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        out.write(f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = {sv_list(CLOCK_ORDER.index(c['domain']) for _, c, _ in rows)};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = {sv_list(c['flops'] for _, c, _ in rows)};\n")
        out.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = {sv_list(p['out_inverts'] for _, _, p in rows)};\n")
        out.write(f"localparam bit FIRST_INVERTS [CHAIN_COUNT] = {sv_list(p['first_inverts'] for _, _, p in rows)};\n")
        out.write(f"localparam bit LAST_INVERTS [CHAIN_COUNT] = {sv_list(p['last_inverts'] for _, _, p in rows)};\n")
        for port, chain, polarity in rows:
            out.write(f"// chain {port} {chain['domain']}: {chain['flops']} flops in the report, "
                      f"{polarity['traced']} on the walk, {polarity['inverters']} inverters\n")

    # PROBES
    # The report's first and last flop of every chain, read by hierarchical name.
    with open(os.path.join(args.out, "scan_probes.svh"), "w") as out:
        out.write(f"// Generated by scripts/scan_bench.py from {args.report}.\n")
        for port, chain, _ in rows:
            out.write(f"assign first_flop[{port}] = dut.\\{chain['first']} .QN;\n")
            out.write(f"assign last_flop[{port}] = dut.\\{chain['last']} .QN;\n")

    total = sum(chain["flops"] for _, chain, _ in rows)
    print(f"scan_bench: {CHAIN_COUNT} chains, {total} flops, longest {max(c['flops'] for _, c, _ in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
