#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
import tomllib

# KINDS
KINDS = [
    "clock tree buffers",
    "clock gates",
    "registers, gated",
    "registers, ungated",
    "hold buffers",
    "repair, rebuffer",
    "repair, remap",
    "repair, load_slew",
    "repair, split",
    "repair, resized logic",
    "port buffers",
    "spare cells",
    "macros",
    "logic",
    "fill and taps",
]
UNIT_KINDS = {"registers, gated", "registers, ungated", "logic"}
CLOCK_TREE_NAMES = ("clkbuf_", "sram_clock", "cfg_clock_delay")
REPAIR_NAMES = ("rebuffer", "remap", "load_slew", "split")
PORT_BUFFER_NAMES = ("input", "output")
SEVERAL_UNITS = "several units"


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# KIT
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"area": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and words[1:] == [name]:
                name = None
            elif words[0] == "SIZE" and pin is None:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    for name, master in masters.items():
        if master["area"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters


# POWER FILE
def read_power(path):
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}:1: header is not {' '.join(header)}")
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: cannot parse '{line[:80]}'")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise InputError(f"{path}:{number}: cannot parse '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: instance {fields[0]} appears twice")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    return power


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(rf"^({IDENTIFIER})\s*(\[\d+\])?$")
DECLARATIONS = ("input", "output", "inout", "wire")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(text, where):
    text = text.strip()
    if text == "":
        return None
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", text):
        return None
    match = NET.match(text)
    if not match:
        raise InputError(f"{where}: cannot parse net '{text}'")
    return plain(match.group(1)) + (match.group(2) or "")


def read_netlist(path, masters):
    text = read_text(path)
    ports = {}
    instances = {}
    statements = text.split(";")
    if statements[-1].strip() not in ("endmodule", ""):
        raise InputError(f"{path}: text after the last statement")
    modules = 0
    for index, statement in enumerate(statements[:-1]):
        body = statement.strip()
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
        words = body.split()
        if not words:
            continue
        where = f"{path}: statement {index + 1}"
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in DECLARATIONS:
            if words[0] in ("input", "output", "inout"):
                match = re.fullmatch(rf"\w+\s*(?:\[(\d+):(\d+)\])?\s*({IDENTIFIER})", body)
                if not match:
                    raise InputError(f"{where}: cannot parse '{body[:80]}'")
                name = plain(match.group(3))
                if match.group(1) is None:
                    ports[name] = words[0]
                else:
                    high, low = int(match.group(1)), int(match.group(2))
                    for bit in range(min(low, high), max(low, high) + 1):
                        ports[f"{name}[{bit}]"] = words[0]
            continue
        match = STATEMENT.match(body)
        if not match:
            raise InputError(f"{where}: cannot parse '{body[:80]}'")
        cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
        if cell not in masters:
            raise InputError(f"{where}: cell {cell} is in no LEF")
        pins = {}
        position = 0
        for found in CONNECTION.finditer(connections):
            if connections[position:found.start()].strip():
                raise InputError(f"{where}: cannot parse '{connections[position:found.start()][:80]}'")
            position = found.end()
            pin, value = plain(found.group(1)), found.group(2)
            if value.startswith("{"):
                bits = [net_name(part, where) for part in value[1:-1].split(",")]
                for offset, bit_net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit_net
            else:
                pins[pin] = net_name(value, where)
        if connections[position:].strip():
            raise InputError(f"{where}: cannot parse '{connections[position:][:80]}'")
        if name in instances:
            raise InputError(f"{where}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        raise InputError(f"{path}: {modules} modules, expected one flat module")
    return ports, instances


# CONNECTIVITY
def connect(instances, masters):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        directions = masters[cell]["pins"]
        for pin, net in pins.items():
            if net is None:
                continue
            if pin not in directions:
                raise InputError(f"instance {name}: cell {cell} has no pin {pin}")
            if directions[pin] == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


def is_fill(master):
    return master["class"] in ("CORE SPACER", "CORE WELLTAP", "CORE ENDCAP")


def gated(name, instances, drivers):
    cell, pins = instances[name]
    net = pins.get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return False
        driver_cell, driver_pins = instances[driver[0]]
        if is_clock_gate(driver_cell):
            return True
        if not driver_cell.startswith("BUF"):
            raise InputError(f"clock of {name} passes {driver[0]} ({driver_cell}), neither buffer nor gate")
        net = driver_pins.get("A")
    return False


# Units that a cell's output reaches, through other logic, up to registers,
# macros and output ports. Clock pins are not followed.
def fanout_units(instances, masters, drivers, loads, ports):
    memo = {}

    def reach(net, stack):
        if net in memo:
            return memo[net]
        if net in stack:
            return frozenset()
        stack.add(net)
        units = set()
        if ports.get(net) == "output":
            units.add("ports")
        for load, pin in loads.get(net, ()):
            cell, pins = instances[load]
            if is_register(cell) or masters[cell]["class"].startswith("BLOCK"):
                if pin != "CLK" and pin != "clk":
                    units.add(unit_of(load) or "ports")
            elif is_clock_gate(cell):
                units.add(unit_of(load) or "ports")
            else:
                for out_pin, out_net in pins.items():
                    if out_net is not None and masters[cell]["pins"].get(out_pin) == "OUTPUT":
                        units |= reach(out_net, stack)
        stack.discard(net)
        memo[net] = frozenset(units)
        return memo[net]

    def cell_units(name):
        cell, pins = instances[name]
        units = set()
        for pin, net in pins.items():
            if net is not None and masters[cell]["pins"].get(pin) == "OUTPUT":
                units |= reach(net, set())
        return units

    return cell_units


def synthesized_cells(path):
    cells = {}
    for match in re.finditer(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\(", read_text(path), re.M):
        if match.group(1) not in ("module",) + DECLARATIONS:
            cells[plain(match.group(2))] = match.group(1)
    return cells


# CLASSIFICATION
def classify(name, cell, master, synthesized, spares=None):
    if spares is not None and name.startswith(spares):
        return "spare cells"
    if is_fill(master):
        return "fill and taps"
    if master["class"].startswith("BLOCK"):
        return "macros"
    if is_clock_gate(cell):
        return "clock gates"
    if is_register(cell):
        return "registers"
    if name.startswith(CLOCK_TREE_NAMES):
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    for prefix in REPAIR_NAMES:
        if name.startswith(prefix):
            return f"repair, {prefix}"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"_\d+_$", name) or name.startswith("eco_cell_"):
        if synthesized is not None and name in synthesized and synthesized[name] != cell:
            return "repair, resized logic"
        return "logic"
    return None


def macro_allowance(path, instances):
    limits = tomllib.loads(read_text(path))
    figures = limits.get("power", {})
    allowance = 0.0
    for cell, _ in instances.values():
        key = f"macro_mw.{cell}"
        if key in figures:
            allowance += figures[key]
        elif cell in figures.get("macro_mw", {}):
            allowance += figures["macro_mw"][cell]
    return allowance


# TABLES
def table(rows, headings):
    widths = [max(len(heading), *(len(row[column]) for row in rows)) for column, heading in enumerate(headings)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figures(label, entry):
    count, internal, switching, leakage, area = entry
    total = internal + switching + leakage
    return [label, f"{count:,}", f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
            f"{total * 1e3:.3f}", f"{area:,.1f}"]


def add(entry, count, internal, switching, leakage, area):
    entry[0] += count
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power of the sign-off run (TSV, W)")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeated")
    parser.add_argument("--synthesized", help="synthesized netlist, to tell resized logic")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw adds the SRAM allowance")
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare cells, a kind of their own")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        power = read_power(arguments.power)
        ports, instances = read_netlist(arguments.netlist, masters)
        synthesized = synthesized_cells(arguments.synthesized) if arguments.synthesized else None

        missing = sorted(set(instances) - set(power))
        extra = sorted(set(power) - set(instances))
        if missing or extra:
            raise InputError(f"{len(missing)} netlist instances without power (first {missing[:3]}), "
                             f"{len(extra)} power entries without an instance (first {extra[:3]})")

        drivers, loads = connect(instances, masters)
        cell_units = fanout_units(instances, masters, drivers, loads, ports)

        totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        unknown = []
        for name, (cell, internal, switching, leakage) in power.items():
            if instances[name][0] != cell:
                raise InputError(f"instance {name} is {cell} in the power file and {instances[name][0]} in the netlist")
            kind = classify(name, cell, masters[cell], synthesized, arguments.spares)
            if kind is None:
                unknown.append(f"{name} ({cell})")
                continue
            unit = ""
            if kind == "registers":
                kind = "registers, gated" if gated(name, instances, drivers) else "registers, ungated"
                unit = unit_of(name) or "top"
            elif kind == "logic":
                units = cell_units(name)
                unit = next(iter(units)) if len(units) == 1 else (SEVERAL_UNITS if units else "no load")
            area = masters[cell]["area"]
            add(totals[(kind, unit)], 1, internal, switching, leakage, area)
        if unknown:
            raise InputError(f"{len(unknown)} instances of unknown kind, first {', '.join(unknown[:5])}")
    except InputError as error:
        print(f"report_power: {error}", file=sys.stderr)
        return 1

    headings = ["Kind", "Count", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Area um2"]
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (kind, unit), entry in totals.items():
        add(by_kind[kind], *entry)
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    cells = [0, 0.0, 0.0, 0.0, 0.0]
    rows = []
    for kind in KINDS:
        if kind in by_kind:
            rows.append(figures(kind, by_kind[kind]))
            add(grand, *by_kind[kind])
            if kind not in ("macros", "fill and taps"):
                add(cells, *by_kind[kind])
    rows.append(figures("standard cells without fill", cells))
    rows.append(figures("total of the power file", grand))
    output = [table(rows, headings)]

    if arguments.limits:
        allowance = macro_allowance(arguments.limits, instances)
        output.append(f"\nSRAM allowance from the limits {allowance:.3f} mW, "
                      f"total with it {grand[1] * 1e3 + grand[2] * 1e3 + grand[3] * 1e3 + allowance:.3f} mW")

    rows = []
    for kind in KINDS:
        if kind not in UNIT_KINDS:
            continue
        units = sorted((unit for key, unit in totals if key == kind), key=lambda unit: -sum(totals[(kind, unit)][1:4]))
        for unit in units:
            rows.append(figures(f"{kind}: {unit}", totals[(kind, unit)]))
    output.append("\n" + table(rows, ["Kind and unit"] + headings[1:]))

    text = "\n".join(output) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
