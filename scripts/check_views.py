#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from report_records import ReportError, table, title

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
SRAM_MASTERS = {"fakeram7_256x256", "fakeram_256x64"}
SRAM_COUNT = 6


# NETLIST PORTS
def netlist_ports(path, top):
    # Declarations of the top module, in order, as (direction, msb, lsb, name).
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    start = re.search(rf"^module\s+{top}\s*\(", text, re.M)
    if not start:
        raise ReportError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = []
    for line in text[start.end():end].splitlines():
        match = PORT.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            ports.append((direction, None if msb is None else int(msb), None if lsb is None else int(lsb), name))
        elif ports and re.match(r"^\s*(wire|\w+\s+\S+\s*\()", line):
            break
    if not ports:
        raise ReportError(f"{path}: module {top} declares no ports")
    return ports


def connected_names(path):
    # Every net named in an instance pin connection of the netlist.
    with open(path) as handle:
        return set(re.findall(r"\.\w+\(\s*([^\s()]+)\s*\)", handle.read()))


def port_bits(ports):
    bits = {}
    for direction, msb, lsb, name in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_top(arguments):
    ports = netlist_ports(arguments.netlist, arguments.top)
    lines = [f"module {arguments.top}_top ("]
    lines.append(",\n".join(f"  {name}" for _, _, _, name in ports))
    lines.append(");")
    for direction, msb, lsb, name in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    lines.append(f"  {arguments.top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, _, name in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top with {len(ports)} ports written to {arguments.out}")
    return 0


# OUTLINE
def die_outline(path):
    # The die polygon of a DEF in um, and its bounding box.
    units = None
    points = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units and points:
                    break
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    if not units or not points:
        raise ReportError(f"{path}: no UNITS or DIEAREA line")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    polygon = [(x / units, y / units) for x, y in points]
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    return polygon, (min(xs), min(ys), max(xs), max(ys))


def slabs(polygon):
    # The rectilinear polygon cut into horizontal slabs (x0, y0, x1, y1).
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    result = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            result.append((x0, low, x1, high))
    return result


# RECORD FILES
def read_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: no end line, the session stopped early")
    return lines[:-1]


# ABSTRACT AND TIMING MODELS
def check_abstract(arguments):
    lines_out = [title("Abstract and timing models read back"), ""]
    failures = []
    try:
        bits = port_bits(netlist_ports(arguments.netlist, arguments.top))
        polygon, box = die_outline(arguments.def_file)
        master = None
        lef_pins = {}
        lib_pins = defaultdict(dict)
        instance = None
        arcs = defaultdict(set)
        paths = []
        obstructions = []
        for number, line in enumerate(read_lines(arguments.records), 1):
            fields = line.split()
            kind = fields[0]
            if kind == "master" and len(fields) == 6:
                master = fields[1:]
            elif kind == "lef_pin" and len(fields) in (5, 6):
                lef_pins[fields[1]] = (fields[2], fields[3], int(fields[4]), fields[5] if len(fields) == 6 else "")
            elif kind == "lib_pin" and len(fields) == 4:
                lib_pins[fields[1]][fields[2]] = fields[3]
            elif kind == "instance" and len(fields) == 3:
                instance = (fields[1], int(fields[2]))
            elif kind == "arc" and len(fields) == 4:
                arcs[fields[1]].add((fields[2], fields[3]))
            elif kind == "obstruction" and len(fields) == 6:
                obstructions.append((fields[1], *[float(value) for value in fields[2:]]))
            elif kind == "path" and len(fields) == 5:
                paths.append((fields[1], fields[2], fields[3], float(fields[4])))
            else:
                raise ReportError(f"{arguments.records}:{number}: unknown record '{line[:60]}'")
    except (ReportError, ValueError) as error:
        print(f"FAIL abstract read-back: {error}")
        return 1

    # Macro
    if master is None:
        failures.append("the abstract has no macro")
        master = ["-", "0", "0", "-", "0"]
    name, width, height, kind, _ = master
    size_ok = abs(float(width) - (box[2] - box[0])) < 0.001 and abs(float(height) - (box[3] - box[1])) < 0.001
    if name != arguments.top or kind != "BLOCK":
        failures.append(f"macro {name} of class {kind}, not {arguments.top} of class BLOCK")
    if not size_ok:
        failures.append(f"macro size {width} x {height} um, die box {box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um")
    if not obstructions:
        failures.append("the abstract has no obstruction")

    # Obstructions stay inside the outline, so that the notch is free for the PHY.
    pieces = slabs(polygon)
    outside = []
    for layer, x0, y0, x1, y1 in obstructions:
        covered = sum(max(0.0, min(x1, right) - max(x0, left)) * max(0.0, min(y1, top) - max(y0, bottom))
                      for left, bottom, right, top in pieces)
        if (x1 - x0) * (y1 - y0) - covered > 0.001:
            outside.append(layer)
    if outside:
        failures.append(f"obstructions outside the outline on {len(outside)} layers, the first {outside[0]}")
    obstruction_layers = sorted({layer for layer, *_ in obstructions})

    # Pins
    missing = sorted(set(bits) - set(lef_pins))
    extra = sorted(pin for pin in set(lef_pins) - set(bits) if lef_pins[pin][1] not in ("POWER", "GROUND"))
    supplies = sorted(pin for pin in lef_pins if lef_pins[pin][1] in ("POWER", "GROUND"))
    wrong = sorted(pin for pin in bits if pin in lef_pins and lef_pins[pin][0].lower() != bits[pin])
    no_shape = sorted(pin for pin in bits if pin in lef_pins and lef_pins[pin][2] == 0)
    for label, names in (("netlist ports without a LEF pin", missing), ("LEF pins that are no port", extra),
                         ("LEF pins of another direction", wrong), ("LEF pins without a shape", no_shape)):
        if names:
            failures.append(f"{len(names)} {label}, the first {names[0]}")
    layers = defaultdict(int)
    for pin in bits:
        if pin in lef_pins:
            layers[lef_pins[pin][3]] += 1

    # Liberty per corner
    corners = ["slow", "typical", "fast"]
    for corner in corners:
        pins = lib_pins.get(corner, {})
        if not pins:
            failures.append(f"no Liberty cell {arguments.top} read at {corner}")
            continue
        absent = sorted(set(bits) - set(pins))
        if absent:
            failures.append(f"{len(absent)} ports without a Liberty pin at {corner}, the first {absent[0]}")
        other = sorted(pin for pin in bits if pin in pins and pins[pin] != bits[pin])
        if other:
            failures.append(f"{len(other)} Liberty pins of another direction at {corner}, the first {other[0]}")

    # Arcs
    if instance is None or instance[0] != arguments.top or instance[1] != len(bits):
        failures.append(f"the top's instance is {instance}, not {arguments.top} with {len(bits)} pins")
    # A port with a budget needs an arc, unless the design leaves it unconnected.
    connected = connected_names(arguments.netlist)
    budgeted = [pin for pin in bits if re.match(r"^(rx_data\d|s_axi_\w+|out_\w+)(\[\d+\])?$", pin)]
    checks = {"input": "setup", "output": "Reg_Clk_to_Q"}
    no_arc = sorted(pin for pin in budgeted if not any(role == checks[bits[pin]] for _, role in arcs.get(pin, ())))
    unconnected = [pin for pin in no_arc if pin not in connected]
    no_arc = [pin for pin in no_arc if pin in connected]
    if no_arc:
        failures.append(f"{len(no_arc)} ports with a budget and no arc in the model, the first {no_arc[0]}")
    unarced = sorted(pin for pin in bits if pin not in arcs and pin not in budgeted)

    # Paths in the top
    for corner in corners:
        for check in ("setup", "hold"):
            found = [path for path in paths if path[0] == corner and path[1] == check]
            if len(found) < 5:
                failures.append(f"{len(found)} of 5 top paths through the model found for {check} at {corner}")

    roles = defaultdict(int)
    for pin_arcs in arcs.values():
        for _, role in pin_arcs:
            roles[role] += 1
    lines_out.append(f"Abstract {arguments.lef}, models {', '.join(arguments.libs)}, netlist {arguments.netlist}, "
                     f"outline from {arguments.def_file}. The open timer read the abstract and the three models "
                     f"and linked them into a top that instantiates {arguments.top} with every port connected.")
    lines_out.append("")
    rows = [["macro", f"{name}, class {kind}, {width} x {height} um"],
            ["obstructions", f"{len(obstructions)} rectangles on {len(obstruction_layers)} layers, "
                             f"{len(obstructions) - len(outside)} inside the outline"],
            ["die box", f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, outline of {len(polygon)} corners"],
            ["signal pins", f"{len(bits)} ports, {len(lef_pins) - len(supplies)} LEF signal pins"],
            ["supply pins", ", ".join(supplies) or "none"],
            ["pin layers", ", ".join(f"{layer or 'none'} {count}" for layer, count in sorted(layers.items()))],
            ["Liberty pins", ", ".join(f"{corner} {len([pin for pin in lib_pins.get(corner, {}) if pin in bits])}"
                                       for corner in corners)],
            ["arcs in the top", ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))],
            ["ports without arcs", f"{len(unarced)} (" + ", ".join(unarced[:6]) + (", ..." if len(unarced) > 6 else "") + ")"],
            ["unconnected ports", ", ".join(unconnected) or "none"]]
    lines_out.append(table(["item", "read back"], rows))
    lines_out.append("")
    lines_out.append("Paths through the models in the top, from and to ports with zero outside delay and "
                     "ideal clocks. They show that the arcs time, and are no budget check.")
    lines_out.append("")
    lines_out.append(table(["corner", "check", "port", "slack_ps"],
                           [[corner, check, port, f"{slack:.1f}"] for corner, check, port, slack in paths]))
    lines_out.append("")
    lines_out.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "every check passed"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines_out) + "\n")
    for failure in failures:
        print(f"FAIL abstract read-back: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} abstract read-back, report {arguments.out}")
    return 1 if failures else 0


# LAYOUT
def check_layout(arguments):
    import klayout.db as db

    failures = []
    try:
        polygon, box = die_outline(arguments.def_file)
    except ReportError as error:
        print(f"FAIL layout read-back: {error}")
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL layout read-back: {arguments.gds}: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        print(f"FAIL layout read-back: top cells {tops}, not {arguments.top}")
        return 1
    top = layout.top_cell()
    unit = layout.dbu
    bounds = top.bbox()
    extent = (bounds.left * unit, bounds.bottom * unit, bounds.right * unit, bounds.top * unit)
    if any(abs(a - b) > 0.001 for a, b in zip(extent, box)):
        failures.append("layout box (%.3f %.3f %.3f %.3f) is not the die box (%.3f %.3f %.3f %.3f)" % (extent + box))

    # Cells without shapes
    empty = []
    for cell in layout.each_cell():
        if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            empty.append(cell.name)
    if set(empty) != SRAM_MASTERS:
        failures.append(f"cells without shapes {sorted(empty)}, expected exactly {sorted(SRAM_MASTERS)}")
    srams = 0
    for instance in top.each_inst():
        if instance.cell.name in SRAM_MASTERS:
            srams += 1
    if srams != SRAM_COUNT:
        failures.append(f"{srams} SRAM instances, expected {SRAM_COUNT}")

    # Shapes outside the outline
    outline = db.Region(db.Polygon([db.Point(round(x / unit), round(y / unit)) for x, y in polygon]))
    outside = db.Region(db.Box(bounds)) - outline
    stray = defaultdict(int)
    for rectangle in outside.each():
        probe = rectangle.bbox().enlarged(-1, -1)
        if probe.empty():
            continue
        # The iterator matches by bounding box, so each shape is cut with the probe itself.
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec_overlapping(layer, probe)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_polygon() or shape.is_box() or shape.is_path():
                    piece = db.Region(shape.polygon.transformed(shapes.trans())) & db.Region(probe)
                    if not piece.is_empty():
                        info = layout.get_info(layer)
                        stray[f"{info.layer}/{info.datatype}"] += 1
                shapes.next()
    if stray:
        failures.append(f"{sum(stray.values())} shapes outside the outline, on layers {sorted(stray)}")

    cells = defaultdict(int)
    for instance in top.each_inst():
        name = instance.cell.name
        cells["SRAM" if name in SRAM_MASTERS else "cell" if "_ASAP7_" in name else "via or other"] += 1
    notch = outside.area() * unit * unit
    lines = [title("Layout read back"), ""]
    lines.append(f"GDS {arguments.gds}, outline from {arguments.def_file}, read with KLayout.")
    lines.append("")
    rows = [["top cell", top.name],
            ["layout box (um)", "%.3f %.3f %.3f %.3f" % extent],
            ["die box (um)", "%.3f %.3f %.3f %.3f" % box],
            ["outline corners", " ".join(f"({x:g}, {y:g})" for x, y in polygon)],
            ["area outside the outline", f"{notch:.1f} um2, {sum(stray.values())} shapes"],
            ["instances", ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items()))],
            ["cells without shapes", ", ".join(sorted(empty)) or "none"]]
    lines.append(table(["item", "read back"], rows))
    lines.append("")
    lines.append("The SRAM cells are empty, with no shape and no pin, because the kit has no layout for them.")
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "every check passed"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL layout read-back: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} layout read-back, report {arguments.out}")
    return 1 if failures else 0


# TIMING
def timing_session(path):
    session = None
    result = {"messages": [], "unannotated": None, "unconstrained": None, "slack": {}, "arrival": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "session" and len(fields) == 5:
            session = fields[1:]
        elif kind == "message" and len(fields) >= 3:
            result["messages"].append(" ".join(fields[1:]))
        elif kind in ("unannotated", "unconstrained") and len(fields) == 2 and fields[1].isdigit():
            result[kind] = int(fields[1])
        elif kind == "arrival" and len(fields) == 4:
            result["arrival"][fields[1]] = (int(fields[2]), float(fields[3]))
        elif kind == "slack" and len(fields) == 6:
            result["slack"][(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5])
        else:
            raise ReportError(f"{path}:{number}: unknown record '{line[:60]}'")
    if session is None or result["unannotated"] is None or result["unconstrained"] is None:
        raise ReportError(f"{path}: session, unannotated or unconstrained line missing")
    result["mode"], result["corner"], result["check"], result["sdc"] = session
    return result


def delivered_arrivals(paths):
    # The arrivals that the delivered constraints were written from: {corner: {clock: (early, late)}}.
    found = {}
    for path in paths:
        corner = re.search(r"arrivals_(\w+)\.txt$", path)
        if not corner:
            raise ReportError(f"{path}: not an arrivals_CORNER.txt file")
        found[corner.group(1)] = {}
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "clock":
                raise ReportError(f"{path}:{number}: unknown line '{line[:60]}'")
            found[corner.group(1)][fields[1]] = (float(fields[3]), float(fields[4]))
    return found


def expected_gap(key, ours, theirs, written, check):
    # Port budgets move a port path's slack by the difference between the arrival that the
    # delivered numbers were written from and the mean that the timer sees with the source
    # constraints. An input's setup slack falls as the arrival grows and an output's rises,
    # and hold the other way round. Paths between registers do not move.
    kind, group = key
    start, end = ours["slack"][key][1:]
    if group not in written or group not in theirs["arrival"]:
        return 0.0, None
    difference = written[group] - theirs["arrival"][group][1]
    if "/" not in start:
        sign = -1 if check == "setup" else 1
    elif "/" not in end:
        sign = 1 if check == "setup" else -1
    else:
        return 0.0, difference
    return sign * difference, difference


def check_timing(arguments):
    failures = []
    try:
        arrivals = delivered_arrivals(arguments.arrivals)
        for corner in ("slow", "fast"):
            if corner not in arrivals:
                raise ReportError(f"no arrivals file for the {corner} corner")
        delivered = {}
        source = {}
        for paths, sessions in ((arguments.delivered, delivered), (arguments.source, source)):
            for path in paths:
                session = timing_session(path)
                sessions[(session["mode"], session["corner"], session["check"])] = session
    except (ReportError, ValueError) as error:
        print(f"FAIL timing read-back: {error}")
        return 1

    reads = []
    listed = [(key, session, source) for key, session in sorted(delivered.items())] + \
        [(key, session, delivered) for key, session in sorted(source.items())]
    for key, session, others in listed:
        label = f"{session['sdc']} at {session['corner']}"
        if session["messages"]:
            failures.append(f"{label}: {len(session['messages'])} messages, the first '{session['messages'][0]}'")
        if session["unannotated"]:
            failures.append(f"{label}: {session['unannotated']} loaded nets without parasitics")
        other = others.get(key)
        if other is not None and other["unconstrained"] != session["unconstrained"]:
            failures.append(f"{label}: {session['unconstrained']} endpoints without a check, against "
                            f"{other['unconstrained']} with the other constraints")
        if not session["slack"]:
            failures.append(f"{label}: no timed path")
        reads.append([session["sdc"], session["corner"], session["check"], len(session["messages"]),
                      session["unannotated"], session["unconstrained"], len(session["slack"])])

    rows = []
    arrival_rows = []
    worst_gap = 0.0
    for mode in arguments.modes:
        for corner, check, view, side in (("SS", "setup", "slow", 1), ("FF", "hold", "fast", 0)):
            ours = delivered.get((mode, corner, check))
            theirs = source.get((mode, corner, check))
            if ours is None or theirs is None:
                failures.append(f"mode {mode}: no {'delivered' if ours is None else 'source'} session for "
                                f"{check} at {corner}")
                continue
            written = {clock: values[side] for clock, values in arrivals[view].items()}
            for clock in sorted(written):
                if clock not in theirs["arrival"]:
                    failures.append(f"mode {mode}, {check} at {corner}: no register arrival of {clock}")
                    continue
                count, mean = theirs["arrival"][clock]
                arrival_rows.append([mode, f"{check} {corner}", clock, f"{written[clock]:.1f}", count,
                                     f"{mean:.1f}", f"{written[clock] - mean:+.1f}"])
            for key in sorted(set(ours["slack"]) | set(theirs["slack"])):
                if key not in ours["slack"] or key not in theirs["slack"]:
                    failures.append(f"mode {mode}, {check} at {corner}: {key[0]} paths of {key[1]} timed by one "
                                    "constraint set only")
                    continue
                gap = ours["slack"][key][0] - theirs["slack"][key][0]
                expected, _ = expected_gap(key, ours, theirs, written, check)
                residual = gap - expected
                worst_gap = max(worst_gap, abs(residual))
                verdict = "pass" if abs(residual) <= arguments.tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"mode {mode}, {check} at {corner}, {key[0]} paths of {key[1]}: delivered "
                                    f"{ours['slack'][key][0]:.1f} ps against {theirs['slack'][key][0]:.1f} ps, "
                                    f"{expected:+.1f} ps expected from the arrivals")
                rows.append([mode, f"{check} {corner}", key[0], key[1], f"{theirs['slack'][key][0]:.1f}",
                             f"{ours['slack'][key][0]:.1f}", f"{gap:+.1f}", f"{expected:+.1f}", verdict])

    lines = [title("Constraints, parasitics and netlist read back"), ""]
    lines.append(f"The open timer (sta) read the delivered netlist with the kit's Liberty of each corner, the "
                 f"delivered SPEF of that corner and, in separate sessions, the delivered constraints and the "
                 f"project's source constraints. Every session must read its files without a warning, annotate "
                 f"every loaded net, and leave as many endpoints without a check as the other constraints do. "
                 f"The slack of the worst path of each path group, and of the worst path from an input and to an "
                 f"output, is compared, setup at SS and hold at FF.")
    lines.append("")
    lines.append(table(["constraints", "corner", "check", "messages", "unannotated", "unconstrained", "paths"], reads))
    lines.append("")
    lines.append("The delivered numbers were written from the mean clock arrival over every register. The source "
                 "constraints count from the register nearest the mean that the timer sees in the mode. In shift "
                 "the timer passes no edge through a clock gate whose test enable is held at 1, so the gated "
                 "registers have no arrival and that mean moves. A port path's slack is expected to move by the "
                 "difference, and a path between registers not at all.")
    lines.append("")
    lines.append(table(["mode", "check", "clock", "written_ps", "registers_timed", "timer_mean_ps", "difference_ps"],
                       arrival_rows))
    lines.append("")
    lines.append(f"The gap less the expected move must stay within {arguments.tolerance:g} ps.")
    lines.append("")
    lines.append(table(["mode", "check", "paths", "group", "source_ps", "delivered_ps", "gap_ps", "expected_ps",
                        "result"], rows))
    lines.append("")
    lines.append(f"Largest gap less the expected move {worst_gap:.1f} ps.")
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "every check passed"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL timing read-back: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} timing read-back, largest gap less the expected move "
          f"{worst_gap:.1f} ps, report {arguments.out}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="a top that instantiates the block with every port connected")
    top.add_argument("--netlist", required=True)
    top.add_argument("--top", required=True)
    top.add_argument("--out", required=True)

    abstract = commands.add_parser("abstract", help="judge the abstract and model read-back records")
    abstract.add_argument("--records", required=True)
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--libs", nargs="+", required=True)
    abstract.add_argument("--top", required=True)
    abstract.add_argument("--out", required=True)

    layout = commands.add_parser("layout", help="read the GDS and hold it to the outline")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--top", required=True)
    layout.add_argument("--out", required=True)

    timing = commands.add_parser("timing", help="compare the delivered constraints with the source ones")
    timing.add_argument("--delivered", nargs="+", required=True)
    timing.add_argument("--source", nargs="+", required=True)
    timing.add_argument("--arrivals", nargs="+", required=True, help="arrivals_slow.txt and arrivals_fast.txt")
    timing.add_argument("--modes", nargs="+", default=["func", "shift"])
    timing.add_argument("--tolerance", type=float, default=3.0)
    timing.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "top":
            return write_top(arguments)
        if arguments.command == "abstract":
            return check_abstract(arguments)
        if arguments.command == "layout":
            return check_layout(arguments)
        return check_timing(arguments)
    except ReportError as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
