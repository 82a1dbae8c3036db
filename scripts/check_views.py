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
# Ports that carry a budget in each mode. scan_en is held by case analysis in
# func, so no functional model has an arc from it. In shift it is timed into
# every pin that it drives, so the shift models need its setup and hold arcs.
BUDGETED = {
    "func": re.compile(r"^(rx_data\d|s_axi_\w+|out_\w+)(\[\d+\])?$"),
    "shift": re.compile(r"^(scan_in|scan_out|scan_en)(\[\d+\])?$"),
}
HELD = {"func": {"scan_en"}, "shift": set()}
HOLD_ARCS = {"shift": {"scan_en"}}
ARC_TYPES = {"input": "setup_rising", "output": "rising_edge"}


def liberty_cell(path):
    # Library name, cell name and {pin: (direction, {timing types})} of a one-cell model.
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if not library or len(cells) != 1:
        raise ReportError(f"{path}: not a library of one cell")
    pins = {}
    pin = None
    for line in text.splitlines():
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            pins[pin] = [None, set()]
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None and pins[pin][0] is None:
            pins[pin][0] = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*\"?(\w+)\"?", line)
        if match and pin is not None:
            pins[pin][1].add(match.group(1))
    if text.rstrip()[-1:] != "}":
        raise ReportError(f"{path}: the file stops before its closing brace")
    return library.group(1), cells[0], {name: (direction, types) for name, (direction, types) in pins.items()}


def abstract_session(path):
    session = {"mode": None, "master": None, "lef_pins": {}, "lib_pins": defaultdict(dict), "instance": None,
               "arcs": defaultdict(set), "paths": [], "obstructions": []}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "session" and len(fields) == 2:
            session["mode"] = fields[1]
        elif kind == "master" and len(fields) == 6:
            session["master"] = fields[1:]
        elif kind == "lef_pin" and len(fields) in (5, 6):
            session["lef_pins"][fields[1]] = (fields[2], fields[3], int(fields[4]),
                                              fields[5] if len(fields) == 6 else "")
        elif kind == "lib_pin" and len(fields) == 4:
            session["lib_pins"][fields[1]][fields[2]] = fields[3]
        elif kind == "instance" and len(fields) == 3:
            session["instance"] = (fields[1], int(fields[2]))
        elif kind == "arc" and len(fields) == 4:
            session["arcs"][fields[1]].add((fields[2], fields[3]))
        elif kind == "obstruction" and len(fields) == 6:
            session["obstructions"].append((fields[1], *[float(value) for value in fields[2:]]))
        elif kind == "path" and len(fields) == 5:
            session["paths"].append((fields[1], fields[2], fields[3], float(fields[4])))
        else:
            raise ReportError(f"{path}:{number}: unknown record '{line[:60]}'")
    if session["mode"] is None:
        raise ReportError(f"{path}: no session line")
    return session


def check_abstract(arguments):
    lines_out = [title("Abstract and timing models read back"), ""]
    failures = []
    try:
        bits = port_bits(netlist_ports(arguments.netlist, arguments.top))
        polygon, box = die_outline(arguments.def_file)
        sessions = {}
        for path in arguments.records:
            session = abstract_session(path)
            sessions[session["mode"]] = session
        # The timer's own warnings, such as an arc that one corner's model lacks
        warnings = []
        for path in arguments.logs:
            with open(path) as handle:
                warnings += [line.strip() for line in handle if re.match(r"^\[(WARNING|ERROR) ", line)]
        models = {}
        for path in arguments.libs:
            match = re.search(rf"{arguments.top}_(\w+?)_(\w+)\.lib$", path)
            if not match:
                raise ReportError(f"{path}: not a {arguments.top}_MODE_CORNER.lib file")
            models[match.groups()] = (path, *liberty_cell(path))
    except (ReportError, ValueError, OSError) as error:
        print(f"FAIL abstract read-back: {error}")
        return 1
    for mode in arguments.modes:
        if mode not in sessions:
            failures.append(f"no read-back session of mode {mode}")
        for corner in arguments.corners:
            if (mode, corner) not in models:
                failures.append(f"no model of mode {mode} at {corner}")
    if not sessions:
        print("FAIL abstract read-back: no read-back session")
        return 1
    if warnings:
        failures.append(f"{len(warnings)} warnings from the timer, the first '{warnings[0][:100]}'")

    # Macro, from the first session, since every session reads the same abstract
    first = sessions[sorted(sessions)[0]]
    master = first["master"]
    obstructions = first["obstructions"]
    lef_pins = first["lef_pins"]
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

    # Each model as the timer read it, and as the file stands
    connected = connected_names(arguments.netlist)
    model_rows = []
    path_rows = []
    unconnected = set()
    for mode in arguments.modes:
        session = sessions.get(mode)
        budgeted = [pin for pin in bits if BUDGETED[mode].match(pin)]
        for corner in arguments.corners:
            if (mode, corner) not in models:
                continue
            path, library, cell, pins = models[(mode, corner)]
            label = f"mode {mode} at {corner}"
            if library != f"{arguments.top}_{mode}_{corner}" or cell != arguments.top:
                failures.append(f"{path}: library {library} with cell {cell}")
            read = session["lib_pins"].get(corner, {}) if session else {}
            if not read:
                failures.append(f"no Liberty cell {arguments.top} read for {label}")
            absent = sorted(set(bits) - set(read))
            if read and absent:
                failures.append(f"{len(absent)} ports without a Liberty pin for {label}, the first {absent[0]}")
            other = sorted(pin for pin in bits if pin in read and read[pin] != bits[pin])
            if other:
                failures.append(f"{len(other)} Liberty pins of another direction for {label}, the first {other[0]}")
            # A port with a budget needs an arc, unless the design leaves it unconnected.
            no_arc = sorted(pin for pin in budgeted if ARC_TYPES[bits[pin]] not in pins.get(pin, (None, set()))[1])
            unconnected |= {pin for pin in no_arc if pin not in connected}
            no_arc = [pin for pin in no_arc if pin in connected]
            if no_arc:
                failures.append(f"{len(no_arc)} ports with a budget and no arc for {label}, the first {no_arc[0]}")
            held = sorted(pin for pin in HELD[mode] if pins.get(pin, (None, set()))[1])
            no_hold = sorted(pin for pin in HOLD_ARCS.get(mode, set())
                             if "hold_rising" not in pins.get(pin, (None, set()))[1])
            if no_hold:
                failures.append(f"{', '.join(no_hold)} has no hold arc for {label}")
            unarced = sorted(pin for pin in bits if not pins.get(pin, (None, set()))[1])
            types = defaultdict(int)
            for _, pin_types in pins.values():
                for timing_type in pin_types:
                    types[timing_type] += 1
            model_rows.append([mode, corner, library, len([pin for pin in read if pin in bits]),
                               len(budgeted) - len(no_arc), ", ".join(f"{kind} {count}" for kind, count
                                                                       in sorted(types.items())),
                               ", ".join(unarced[:4]) + (", ..." if len(unarced) > 4 else "") or "none"])
            if held:
                failures.append(f"{', '.join(held)} has an arc for {label}, though case analysis holds it")
        if session is None:
            continue
        instance = session["instance"]
        if instance is None or instance[0] != arguments.top or instance[1] != len(bits):
            failures.append(f"the top's instance in mode {mode} is {instance}, not {arguments.top} with "
                            f"{len(bits)} pins")
        probes = sorted({port for _, _, port, _ in session["paths"]})
        for corner in arguments.corners:
            for check in ("setup", "hold"):
                found = {port for path_corner, path_check, port, _ in session["paths"]
                         if path_corner == corner and path_check == check}
                if len(probes) < 5 or found != set(probes):
                    failures.append(f"mode {mode}: {len(found)} of {max(5, len(probes))} top paths through the "
                                    f"model found for {check} at {corner}")
        path_rows += [[mode, corner, check, port, f"{slack:.1f}"] for corner, check, port, slack in session["paths"]]

    lines_out.append(f"Abstract {arguments.lef}, models {', '.join(arguments.libs)}, netlist {arguments.netlist}, "
                     f"outline from {arguments.def_file}. In one session for each mode, the open timer read the "
                     f"abstract and the mode's three models and linked them into a top that instantiates "
                     f"{arguments.top} with every port connected. The arcs of each model are also read from its "
                     f"file.")
    lines_out.append("")
    rows = [["macro", f"{name}, class {kind}, {width} x {height} um"],
            ["obstructions", f"{len(obstructions)} rectangles on {len(obstruction_layers)} layers, "
                             f"{len(obstructions) - len(outside)} inside the outline"],
            ["die box", f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f} um, outline of {len(polygon)} corners"],
            ["signal pins", f"{len(bits)} ports, {len(lef_pins) - len(supplies)} LEF signal pins"],
            ["supply pins", ", ".join(supplies) or "none"],
            ["pin layers", ", ".join(f"{layer or 'none'} {count}" for layer, count in sorted(layers.items()))],
            ["timer warnings", str(len(warnings))],
            ["held by case analysis", "; ".join(f"{mode}: {', '.join(sorted(HELD[mode])) or 'none'}"
                                                for mode in arguments.modes)],
            ["unconnected ports", ", ".join(sorted(unconnected)) or "none"]]
    lines_out.append(table(["item", "read back"], rows))
    lines_out.append("")
    lines_out.append("Models. Budgeted ports are those with a budget in the mode, and each needs a setup arc "
                     "(input) or a clock-to-output arc (output) unless the design leaves it unconnected.")
    lines_out.append("")
    lines_out.append(table(["mode", "corner", "library", "pins_read", "budgeted_with_arc", "arcs_by_type",
                            "ports_without_arcs"], model_rows))
    lines_out.append("")
    lines_out.append("Paths through the models in the top, from and to ports with zero outside delay and "
                     "ideal clocks. They show that the arcs time, and are no budget check.")
    lines_out.append("")
    lines_out.append(table(["mode", "corner", "check", "port", "slack_ps"], path_rows))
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
    masters = set(arguments.srams)
    if set(empty) != masters:
        failures.append(f"cells without shapes {sorted(empty)}, expected exactly {sorted(masters)}")
    srams = 0
    for instance in top.each_inst():
        if instance.cell.name in masters:
            srams += 1
    if srams != arguments.sram_count:
        failures.append(f"{srams} SRAM instances, expected {arguments.sram_count}")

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
        cells["SRAM" if name in masters else "cell" if "_ASAP7_" in name else "via or other"] += 1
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
TAGS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def timing_session(path):
    session = None
    result = {"messages": [], "unannotated": None, "unconstrained": None, "slack": {}, "arrival": {}}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        kind = fields[0] if fields else ""
        if kind == "session" and len(fields) == 4:
            session = fields[1:]
        elif kind == "message" and len(fields) >= 3:
            result["messages"].append(" ".join(fields[1:]))
        elif kind in ("unannotated", "unconstrained") and len(fields) == 2 and fields[1].isdigit():
            result[kind] = int(fields[1])
        elif kind == "arrival" and len(fields) == 5:
            result["arrival"][fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]))
        elif kind == "slack" and len(fields) == 7 and fields[1] in ("setup", "hold"):
            result["slack"][(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
        else:
            raise ReportError(f"{path}:{number}: unknown record '{line[:60]}'")
    if session is None or result["unannotated"] is None or result["unconstrained"] is None:
        raise ReportError(f"{path}: session, unannotated or unconstrained line missing")
    result["mode"], result["corner"], result["sdc"] = session
    if result["corner"] not in TAGS:
        raise ReportError(f"{path}: unknown corner {result['corner']}")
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


def model_copy_faults(path):
    # The model copy must be the delivered copy less its set_driving_cell lines.
    model = re.sub(r"\.sdc$", "_model.sdc", path)
    commands = {}
    for name in (path, model):
        try:
            with open(name) as handle:
                commands[name] = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
        except OSError as error:
            return [f"{name}: {error.strerror}"]
    faults = []
    if not any(line.startswith("set_driving_cell") for line in commands[path]):
        faults.append(f"{path}: no set_driving_cell")
    kept = [line for line in commands[path] if not line.startswith("set_driving_cell")]
    if kept != commands[model]:
        faults.append(f"{model}: not the delivered copy less its driving cells")
    return faults


def expected_gap(key, ours, theirs, written):
    # Port budgets move a port path's slack by the difference between the arrival that the
    # delivered numbers were written from and the mean that the timer sees with the source
    # constraints, the late one for setup and the early one for hold. An input's setup slack
    # falls as the arrival grows and an output's rises, and hold the other way round. Paths
    # between registers do not move.
    check, kind, group = key
    start, end = ours["slack"][key][1:]
    if group not in written or group not in theirs["arrival"]:
        return 0.0
    side = 1 if check == "setup" else 0
    difference = written[group][side] - theirs["arrival"][group][1 + side]
    if "/" not in start:
        sign = -1 if check == "setup" else 1
    elif "/" not in end:
        sign = 1 if check == "setup" else -1
    else:
        return 0.0
    return sign * difference


def check_timing(arguments):
    failures = []
    try:
        arrivals = delivered_arrivals(arguments.arrivals)
        delivered = {}
        source = {}
        for paths, sessions in ((arguments.delivered, delivered), (arguments.source, source)):
            for path in paths:
                session = timing_session(path)
                sessions[(session["mode"], session["corner"])] = session
    except (ReportError, ValueError) as error:
        print(f"FAIL timing read-back: {error}")
        return 1

    for path in arguments.sdcs:
        failures += model_copy_faults(path)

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
        for check in ("setup", "hold"):
            if not any(slack_key[0] == check for slack_key in session["slack"]):
                failures.append(f"{label}: no timed {check} path")
        reads.append([session["sdc"], session["corner"], len(session["messages"]), session["unannotated"],
                      session["unconstrained"], len(session["slack"])])

    rows = []
    arrival_rows = []
    summary = []
    worst_gap = 0.0
    for mode in arguments.modes:
        for corner, view in TAGS.items():
            ours = delivered.get((mode, corner))
            theirs = source.get((mode, corner))
            if ours is None or theirs is None:
                failures.append(f"mode {mode}: no {'delivered' if ours is None else 'source'} session at {corner}")
                continue
            expected_sdc = f"{arguments.top}_{mode}_{view}.sdc"
            if ours["sdc"] != expected_sdc:
                failures.append(f"mode {mode} at {corner}: delivered session read {ours['sdc']}, not {expected_sdc}")
            if view not in arrivals:
                failures.append(f"no arrivals file for the {view} corner")
                continue
            written = arrivals[view]
            for clock in sorted(written):
                if clock not in theirs["arrival"]:
                    failures.append(f"mode {mode} at {corner}: no register arrival of {clock}")
                    continue
                count, early, late = theirs["arrival"][clock]
                arrival_rows.append([mode, corner, clock, f"{written[clock][0]:.1f} / {written[clock][1]:.1f}",
                                     count, f"{early:.1f} / {late:.1f}",
                                     f"{written[clock][0] - early:+.1f} / {written[clock][1] - late:+.1f}"])
            local_worst = 0.0
            for key in sorted(set(ours["slack"]) | set(theirs["slack"])):
                check, kind, group = key
                if key not in ours["slack"] or key not in theirs["slack"]:
                    failures.append(f"mode {mode} at {corner}: {check} of the {kind} paths of {group} timed by one "
                                    "constraint set only")
                    continue
                gap = ours["slack"][key][0] - theirs["slack"][key][0]
                expected = expected_gap(key, ours, theirs, written)
                residual = gap - expected
                local_worst = max(local_worst, abs(residual))
                verdict = "pass" if abs(residual) <= arguments.tolerance else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"mode {mode}, {check} at {corner}, {kind} paths of {group}: delivered "
                                    f"{ours['slack'][key][0]:.1f} ps against {theirs['slack'][key][0]:.1f} ps, "
                                    f"{expected:+.1f} ps expected from the arrivals")
                rows.append([mode, corner, check, kind, group, f"{theirs['slack'][key][0]:.1f}",
                             f"{ours['slack'][key][0]:.1f}", f"{gap:+.1f}", f"{expected:+.1f}", verdict])
            worst_gap = max(worst_gap, local_worst)
            worst = {check: min((value[0] for slack_key, value in ours["slack"].items()
                                 if slack_key[0] == check), default=float("nan")) for check in ("setup", "hold")}
            summary.append([mode, corner, ours["sdc"], f"{worst['setup']:.1f}", f"{worst['hold']:.1f}",
                            f"{local_worst:.1f}"])

    lines = [title("Constraints, parasitics and netlist read back"), ""]
    lines.append("The open timer (sta) read the delivered netlist with the kit's Liberty of each corner, the "
                 "delivered SPEF of that corner and, in separate sessions, the delivered constraints of that mode "
                 "and corner and the project's source constraints of the mode. Every session must read its files "
                 "without a warning, annotate every loaded net, and leave as many endpoints without a check as the "
                 "other constraints do. The slack of the worst path of each path group, of the worst path from an "
                 "input and to an output, and of the worst path between two clocks is compared, for setup and for "
                 "hold, in every mode at every corner. Each model copy of the constraints must be its delivered "
                 "copy less the set_driving_cell lines.")
    lines.append("")
    lines.append(table(["constraints", "corner", "messages", "unannotated", "unconstrained", "paths"], reads))
    lines.append("")
    lines.append("Worst slack with the delivered constraints, and the largest gap less the expected move.")
    lines.append("")
    lines.append(table(["mode", "corner", "constraints", "setup_ps", "hold_ps", "residual_ps"], summary))
    lines.append("")
    lines.append("The delivered numbers were written from the mean clock arrival over every register at their own "
                 "corner. The source constraints count from the register nearest the mean that the timer sees in "
                 "the mode. A port path's slack is expected to move by the difference, and a path between "
                 "registers not at all.")
    lines.append("")
    lines.append(table(["mode", "corner", "clock", "written_ps", "registers_timed", "timer_mean_ps",
                        "difference_ps"], arrival_rows))
    lines.append("")
    lines.append(f"Early and late are given as early / late. The gap less the expected move must stay within "
                 f"{arguments.tolerance:g} ps.")
    lines.append("")
    lines.append(table(["mode", "corner", "check", "paths", "group", "source_ps", "delivered_ps", "gap_ps",
                        "expected_ps", "result"], rows))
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
    abstract.add_argument("--records", nargs="+", required=True, help="one record file for each mode")
    abstract.add_argument("--logs", nargs="+", required=True, help="the log of each record file's session")
    abstract.add_argument("--netlist", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--libs", nargs="+", required=True, help="TOP_MODE_CORNER.lib files")
    abstract.add_argument("--top", required=True)
    abstract.add_argument("--modes", nargs="+", default=["func", "shift"])
    abstract.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    abstract.add_argument("--out", required=True)

    layout = commands.add_parser("layout", help="read the GDS and hold it to the outline")
    layout.add_argument("--gds", required=True)
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--top", required=True)
    layout.add_argument("--srams", nargs="+", default=sorted(SRAM_MASTERS), help="SRAM masters, the only empty cells")
    layout.add_argument("--sram-count", type=int, default=SRAM_COUNT)
    layout.add_argument("--out", required=True)

    timing = commands.add_parser("timing", help="compare the delivered constraints with the source ones")
    timing.add_argument("--delivered", nargs="+", required=True)
    timing.add_argument("--source", nargs="+", required=True)
    timing.add_argument("--arrivals", nargs="+", required=True, help="arrivals_CORNER.txt of every corner")
    timing.add_argument("--sdcs", nargs="+", required=True, help="the delivered constraints, each with its model copy")
    timing.add_argument("--top", default="rob_rx")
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
