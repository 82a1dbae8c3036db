#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict, deque

# TARGETS
# The outline, the macro places and the channel were frozen with the RTL.
DIE_CORNERS = [(111.834, 0.0), (111.834, 111.240), (0.0, 111.240), (0.0, 222.480), (223.668, 222.480), (223.668, 0.0)]
MARGIN = 1.08                  # four rows from the die edge to the core
MACRO_PLACES = {               # lower left corner of the placed outline, orientation
    "g0_line_lo": (112.914, 137.424, "FN"),
    "g0_line_hi": (164.416, 137.424, "N"),
    "g0_header": (129.444, 90.240, "FN"),
    "g1_header": (164.416, 90.240, "N"),
    "g1_line_lo": (112.914, 1.104, "FN"),
    "g1_line_hi": (164.416, 1.104, "N"),
}
GRID = 0.001

# The derivative with 256 x 128 line macros keeps the outline and stands its
# ten macros in four columns, two pairs that face each other across a channel.
# The places follow from the floorplan's figures. The floorplan stage raises a
# macro to the next multiple of the M4 track pitch, so that its pins lie on
# tracks, which is why release 1.0's rows at 1.08 and 137.4 um read 1.104 and
# 137.424 um in the table above.
M128_COLUMN_WIDTH = 16.72      # fakeram_256x128 and fakeram_256x64
M128_LINE_HEIGHT = 84.0
M128_HEADER_HEIGHT = 42.0
M128_CHANNELS = (12.096, 14.904)
M128_SLOTS = {                 # column from the west, row
    "g0_line_lo.u_ram0": (1, "top"), "g0_line_lo.u_ram1": (2, "top"),
    "g0_line_hi.u_ram0": (3, "top"), "g0_line_hi.u_ram1": (4, "top"),
    "g0_header.u_ram": (2, "middle"), "g1_header.u_ram": (3, "middle"),
    "g1_line_lo.u_ram0": (1, "bottom"), "g1_line_lo.u_ram1": (2, "bottom"),
    "g1_line_hi.u_ram0": (3, "bottom"), "g1_line_hi.u_ram1": (4, "bottom"),
}
M128_MACRO_NAME = re.compile(r"\.(g[01]_line_(?:lo|hi)\.u_ram[01]|g[01]_header\.u_ram)$")
MACRO_TRACK = 0.048            # M4 track pitch, on which the macro pins lie
CORE_CLK_X = 155.280           # release 1.2's core_clk, which the derivative keeps
FLOORPLAN_UTILIZATION = 54.0   # percent of the core L, synthesized cells and macros
UTILIZATION_CEILING = 57.0
PLACED_UTILIZATION_MAX = 65.0  # all placed cells, taps and macros

# Pins: two layers an edge, neighbours on alternate layers.
PIN_LAYERS = {"west": {"M4", "M6"}, "north": {"M5", "M7"}, "east": {"M4", "M6"}}
CORNER_GAP = 2.0               # free edge at each corner of the lane bands and the north row
LANE_COUNT = 4
OUT_SPAN = 160.0               # out pins, centred at mid height
PIN_TOLERANCE = 0.05           # snapping of a pin to its track
CHAIN_COUNT = 20
CHAIN_LIMIT = 1000
TOP_SIGNAL_LAYER = 7
CLOCK_PORTS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "core_clk", "cfg_clk"]
NORTH_PORTS = re.compile(r"^(s_axi_.*|core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
EAST_PORTS = re.compile(r"^out_")
LANE_PORTS = re.compile(r"^(rx_data(\d)\[(\d+)\]|rx_clk(\d)|rx_rst_n(\d))$")
MACRO_NAME = re.compile(r"\.(g[01]_(?:line_lo|line_hi|header))\.u_ram$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO_HALO = 2.0               # the floorplan's halo on every side of a macro


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            if not size or not kind:
                raise CheckError(f"LEF {path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                           "class": kind.group(1).strip(), "pins": pins}
    if not cells:
        raise CheckError("no cells read from LEF")
    return cells


# DEF
def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [(int(x) / scale, int(y) / scale)
                     for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    design["components"] = {}
    for statement in section(text, "COMPONENTS").split(";"):
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            continue
        name, master = unescape(tokens[1]), tokens[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                index = tokens.index(status)
                place = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale, tokens[index + 5])
        design["components"][name] = {"master": master, "place": place}

    design["pins"] = {}
    for statement in section(text, "PINS").split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        pin = {"direction": None, "layer": None, "box": None, "place": None, "use": None}
        if "DIRECTION" in tokens:
            pin["direction"] = tokens[tokens.index("DIRECTION") + 1]
        if "USE" in tokens:
            pin["use"] = tokens[tokens.index("USE") + 1]
        if "LAYER" in tokens:
            index = tokens.index("LAYER")
            pin["layer"] = tokens[index + 1]
            pin["box"] = [int(tokens[index + k]) / scale for k in (3, 4, 7, 8)]
        for status in ("PLACED", "FIXED"):
            if status in tokens:
                index = tokens.index(status)
                pin["place"] = (int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale)
        design["pins"][name] = pin

    design["nets"] = {}
    design["wire_layers"] = defaultdict(set)
    for statement in section(text, "NETS").split(";"):
        body = statement.strip()
        if not body.startswith("-"):
            continue
        name = unescape(body.split()[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)
                       if not re.fullmatch(r"-?\d+|\*", inst)]
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", body):
            design["wire_layers"][layer].add(name)
    return design


def box_of(component, cells):
    x, y, orient = component["place"]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# OUTLINE
def outline(design):
    points = design["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError(f"die is not an L: {points}")
    x0, notch_x, x1 = xs
    y0, notch_y, y1 = ys
    expected = {(notch_x, y0), (x1, y0), (x1, y1), (x0, y1), (x0, notch_y), (notch_x, notch_y)}
    if set(points) != expected:
        raise CheckError(f"die is not an L with its notch in the southwest: {points}")
    margin = min(y for _, y, _ in design["rows"]) - y0
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) - (notch_x - x0) * (notch_y - y0)
    return {"x0": x0, "y0": y0, "x1": x1, "y1": y1, "notch_x": notch_x, "notch_y": notch_y,
            "margin": margin, "core_area": core_area}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def check_outline(report, design, shape):
    width = shape["x1"] - shape["x0"]
    height = shape["y1"] - shape["y0"]
    corners = design["die"]
    moved = len(corners) != len(DIE_CORNERS) or any(
        abs(x - fx) > GRID or abs(y - fy) > GRID for (x, y), (fx, fy) in zip(sorted(corners), sorted(DIE_CORNERS)))
    margin_ok = abs(shape["margin"] - MARGIN) <= GRID
    report.check("outline", not moved and margin_ok,
                 f"L of {width:.3f} x {height:.3f} um with the notch {shape['notch_x']:.3f} x {shape['notch_y']:.3f} um "
                 f"in the southwest, box {width * height:.1f} um2, margin {shape['margin']:.3f} um, core L "
                 f"{shape['core_area']:.1f} um2" + ("" if not moved else f"; die {corners} is not the frozen "
                                                   f"{DIE_CORNERS}"))


def cell_areas(design, cells, with_taps, without_fill=False):
    area = 0.0
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise CheckError(f"{name}: master {component['master']} not in the LEF")
        if cell["class"] == "CORE WELLTAP" and not with_taps:
            continue
        if cell["class"] == "CORE SPACER" and without_fill:
            continue
        area += cell["width"] * cell["height"]
    return area


def check_utilization(report, floorplan, placed, cells, shape, filled=False):
    synthesized = 100.0 * cell_areas(floorplan, cells, False) / shape["core_area"]
    report.check("utilization at floorplan", synthesized <= UTILIZATION_CEILING,
                 f"{synthesized:.1f} % of the core L (target {FLOORPLAN_UTILIZATION}, at most {UTILIZATION_CEILING})")
    final = 100.0 * cell_areas(placed, cells, True, filled) / shape["core_area"]
    report.check("utilization after placement", final <= PLACED_UTILIZATION_MAX,
                 f"{final:.1f} % of the core L with taps and repair (at most {PLACED_UTILIZATION_MAX})"
                 + (", fill and decap cells left out" if filled else ""))


def check_keepouts(report, design, cells, shape):
    notch = (shape["x0"], shape["y0"], shape["notch_x"] + shape["margin"], shape["notch_y"] + shape["margin"])
    unplaced, in_notch, outside, on_macro = [], [], [], []
    macros = []
    for name, component in design["components"].items():
        if component["place"] is None:
            unplaced.append(name)
            continue
        box = box_of(component, cells)
        if overlap(box, notch):
            in_notch.append(name)
        if (box[0] < shape["x0"] - 1e-6 or box[1] < shape["y0"] - 1e-6
                or box[2] > shape["x1"] + 1e-6 or box[3] > shape["y1"] + 1e-6):
            outside.append(name)
        if cells[component["master"]]["class"] == "BLOCK":
            macros.append((name, box))
    for name, component in design["components"].items():
        if component["place"] is None or cells[component["master"]]["class"] == "BLOCK":
            continue
        box = box_of(component, cells)
        if any(overlap(box, macro_box) for _, macro_box in macros):
            on_macro.append(name)
    rows_in_notch = [row for row in design["rows"] if row[1] < notch[3] - 1e-6 and row[0] < notch[2] - 1e-6]
    report.check("every cell placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("notch keep-out", not in_notch and not rows_in_notch,
                 f"{len(in_notch)} cells and {len(rows_in_notch)} rows in the notch {in_notch[:3]}")
    report.check("die keep-out", not outside, f"{len(outside)} cells outside the die {outside[:3]}")
    report.check("macro keep-out", not on_macro, f"{len(on_macro)} cells on a macro {on_macro[:3]}")


def pin_side(pin, shape):
    if pin["place"] is None or pin["box"] is None:
        return None, None
    x, y = pin["place"]
    box = (x + pin["box"][0], y + pin["box"][1], x + pin["box"][2], y + pin["box"][3])
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    tolerance = 0.01
    if abs(box[1] - shape["y0"]) < tolerance or abs(box[3] - shape["y1"]) < tolerance:
        side = "south" if abs(box[1] - shape["y0"]) < tolerance else "north"
    elif abs(box[0] - shape["x0"]) < tolerance:
        side = "west"
    elif abs(box[2] - shape["x1"]) < tolerance:
        side = "east"
    else:
        side = "notch"
    return side, centre


def check_pins(report, design, shape, channel, clock_place=None):
    wrong, unplaced = [], []
    lanes = defaultdict(lambda: {"data": [], "clock": None, "reset": None})
    edges = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, centre = pin_side(pin, shape)
        if side is None:
            unplaced.append(name)
            continue
        if side in PIN_LAYERS:
            edges[side].append((centre, pin["layer"], name))
        lane = LANE_PORTS.match(name)
        if lane:
            number = int(lane.group(2) or lane.group(4) or lane.group(5))
            if side != "west" or centre[1] < shape["notch_y"]:
                wrong.append(f"{name} on {side}")
            if lane.group(2):
                lanes[number]["data"].append(centre[1])
            elif lane.group(4):
                lanes[number]["clock"] = centre[1]
            else:
                lanes[number]["reset"] = centre[1]
        elif NORTH_PORTS.match(name):
            if side != "north":
                wrong.append(f"{name} on {side}")
        elif EAST_PORTS.match(name):
            if side != "east":
                wrong.append(f"{name} on {side}")
        else:
            wrong.append(f"{name} has no side in the plan")
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:3]}")
    report.check("pin sides", not wrong, f"{len(wrong)} off their side {wrong[:4]}")

    # Layers: each edge's own two, taken in turn along the edge.
    problems = []
    for side, layers in PIN_LAYERS.items():
        along = 0 if side == "north" else 1
        pins = sorted(edges[side], key=lambda item: item[0][along])
        stray = [name for _, layer, name in pins if layer not in layers]
        if stray:
            problems.append(f"{side}: {len(stray)} pins off {sorted(layers)}, the first {stray[0]}")
        repeats = [name for (_, layer, name), (_, before, _) in zip(pins[1:], pins) if layer == before]
        if side == "north":
            repeats = [name for name in repeats if name != "core_clk"]
        if repeats:
            problems.append(f"{side}: {len(repeats)} pins on the layer of their neighbour, the first {repeats[0]}")
    report.check("pin layers", not problems, "west and east on M4 and M6, north on M5 and M7, in turn"
                 if not problems else "; ".join(problems))

    # Lanes: each in its own band above the notch, lane 0 at the top.
    problems = []
    band = (shape["y1"] - shape["notch_y"] - 2 * CORNER_GAP) / LANE_COUNT
    for number in range(LANE_COUNT):
        lane = lanes[number]
        if len(lane["data"]) != 64 or lane["clock"] is None or lane["reset"] is None:
            problems.append(f"lane {number} incomplete")
            continue
        above = sum(1 for y in lane["data"] if y > lane["clock"])
        if abs(above - 32) > 1:
            problems.append(f"rx_clk{number} has {above} of 64 data pins above it")
        top = shape["y1"] - CORNER_GAP - number * band
        pins = lane["data"] + [lane["clock"], lane["reset"]]
        if min(pins) < top - band - PIN_TOLERANCE or max(pins) > top + PIN_TOLERANCE:
            problems.append(f"lane {number} from {min(pins):.2f} to {max(pins):.2f} um, "
                            f"its band {top - band:.2f} to {top:.2f} um")
    report.check("lane bands", not problems, f"lane 0 at the top, four bands of {band:.2f} um, each clock among "
                 "its data pins" if not problems else "; ".join(problems))

    # North: over the northwest quarter, with core_clk over the channel, or at
    # its given place over the derivative's inner columns.
    row = [centre[0] for centre, _, name in edges["north"] if name != "core_clk"]
    clock = [centre[0] for centre, _, name in edges["north"] if name == "core_clk"]
    ok = (bool(row) and min(row) >= shape["x0"] + CORNER_GAP - PIN_TOLERANCE
          and max(row) <= shape["notch_x"] + PIN_TOLERANCE
          and len(clock) == 1 and channel[0] < clock[0] < channel[1])
    if clock_place is None:
        where = f"channel {channel[0]:.2f} to {channel[1]:.2f} um"
    else:
        ok = ok and abs(clock[0] - clock_place) <= PIN_TOLERANCE
        where = f"its place {clock_place:.2f} um, inner columns {channel[0]:.2f} to {channel[1]:.2f} um"
    report.check("north pins", ok, f"{len(row)} pins from {min(row, default=0):.2f} to {max(row, default=0):.2f} um, "
                 f"core_clk at {clock[0] if clock else float('nan'):.2f} um, {where}")

    # East: the output bus over its span, centred at mid height.
    out_y = [centre[1] for centre, _, _ in edges["east"]]
    middle = (shape["y0"] + shape["y1"]) / 2
    if out_y:
        span = max(out_y) - min(out_y)
        step = OUT_SPAN / len(out_y)
        ok = (abs(span - (OUT_SPAN - step)) <= 2 * PIN_TOLERANCE
              and abs((min(out_y) + max(out_y)) / 2 - middle) <= PIN_TOLERANCE)
        detail = (f"{len(out_y)} pins from {min(out_y):.2f} to {max(out_y):.2f} um, {OUT_SPAN:g} um centred at "
                  f"{middle:.2f} um")
    else:
        ok, detail = False, "no out pins"
    report.check("out pins", ok, detail)


def m128_places():
    notch_x = DIE_CORNERS[0][0]
    die_height = max(y for _, y in DIE_CORNERS)
    columns = {1: notch_x + MARGIN}
    columns[2] = columns[1] + M128_COLUMN_WIDTH + M128_CHANNELS[0]
    columns[3] = columns[2] + M128_COLUMN_WIDTH
    columns[4] = columns[3] + M128_COLUMN_WIDTH + M128_CHANNELS[1]
    rows = {"top": die_height - MARGIN - M128_LINE_HEIGHT, "bottom": MARGIN,
            "middle": (die_height - M128_HEADER_HEIGHT) / 2}
    places = {}
    for role, (column, row) in M128_SLOTS.items():
        y = math.ceil(round(rows[row] / MACRO_TRACK, 6)) * MACRO_TRACK
        places[role] = (round(columns[column], 3), round(y, 3), "FN" if column % 2 else "N")
    return places


# Returns the span that core_clk must enter over: release 1.0's channel, or
# the derivative's two inner columns.
def check_macros(report, design, cells, plan="rob_rx"):
    places, pattern = (MACRO_PLACES, MACRO_NAME) if plan == "rob_rx" else (m128_places(), M128_MACRO_NAME)
    found = {}
    for name, component in design["components"].items():
        if cells[component["master"]]["class"] != "BLOCK":
            continue
        match = pattern.search(name)
        if not match or component["place"] is None:
            report.check("macro placement", False, f"unexpected or unplaced macro {name}")
            return None
        found[match.group(1)] = (component, box_of(component, cells))
    if sorted(found) != sorted(places):
        report.check("macro placement", False, f"found {sorted(found)}")
        return None
    problems = []
    for role, (x, y, orient) in places.items():
        component, box = found[role]
        if abs(box[0] - x) > GRID or abs(box[1] - y) > GRID or component["place"][2] != orient:
            problems.append(f"{role} at ({box[0]:.3f}, {box[1]:.3f}) {component['place'][2]}, "
                            f"frozen at ({x:.3f}, {y:.3f}) {orient}")
    if plan == "rob_rx":
        channel = (found["g0_line_lo"][1][2], found["g0_line_hi"][1][0])
        detail = f"six macros at their frozen places, channel {channel[1] - channel[0]:.3f} um"
    else:
        low = found["g0_line_lo.u_ram1"][1][0] - found["g0_line_lo.u_ram0"][1][2]
        high = found["g0_line_hi.u_ram1"][1][0] - found["g0_line_hi.u_ram0"][1][2]
        channel = (found["g0_line_lo.u_ram1"][1][0], found["g0_line_hi.u_ram0"][1][2])
        detail = (f"ten macros at their places in four columns, channels {low:.3f} and {high:.3f} um, "
                  f"inner columns {channel[0]:.3f} to {channel[1]:.3f} um")
    report.check("macro placement", not problems, detail if not problems else "; ".join(problems))
    return channel


# SCAN CHAINS
def read_scan_plan(path):
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"set scan_chains \{(.*?)\n\}", text, re.S)
    if not block:
        raise CheckError(f"{path}: no scan_chains")
    plan = {}
    for clock, chains in re.findall(r"(\w+)\s+\{([\d ]+)\}", block.group(1)):
        for chain in chains.split():
            plan[int(chain)] = clock
    return plan


class Netlist:
    def __init__(self, design, cells):
        self.cells = cells
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                direction = cells[self.masters[inst]]["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{inst}: {self.masters[inst]} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def source(self, inst, pin, through_gates):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "PIN":
                return ("PIN", driver_pin)
            master = self.masters[driver]
            if REPEATER.match(master):
                net = self.pin_net.get((driver, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.pin_net.get((driver, "CLK"))
            else:
                return (driver, driver_pin)
        return None

    def reach(self, net):
        found = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif REPEATER.match(self.masters[inst]):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        queue.append(output)
        return found


def check_scan(report, design, cells, plan, spares=frozenset()):
    netlist = Netlist(design, cells)
    flops = [name for name, master in netlist.masters.items() if FLOP.match(master) and name not in spares]
    plain = [name for name in flops if not netlist.masters[name].startswith("SDFH")]
    report.check("scan flops", not plain and flops,
                 f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    domain = {}
    for name in flops:
        source = netlist.source(name, "CLK", True)
        domain[name] = source[1] if source and source[0] == "PIN" and source[1] in CLOCK_PORTS else None
    unclocked = [name for name in flops if domain[name] is None]
    report.check("flop clock domains", not unclocked, f"{len(unclocked)} flops reach no clock port {unclocked[:3]}")

    enables = [name for name in flops if netlist.masters[name].startswith("SDFH")
               and netlist.source(name, "SE", False) != ("PIN", "scan_en")]
    report.check("scan enable", not enables, f"{len(enables)} scan flops not on scan_en {enables[:3]}")

    def first_stage(name):
        source = netlist.source(name, "D", False)
        if source is None:
            return False
        if source[0] == "PIN":
            return True
        return source[0] in domain and domain[source[0]] != domain[name]

    problems = []
    stitched = set()
    lengths = []
    for index in range(CHAIN_COUNT):
        port_net = next((net for net, connections in design["nets"].items()
                         if ("PIN", f"scan_in[{index}]") in connections), None)
        if port_net is None:
            problems.append(f"scan_in[{index}] drives nothing")
            continue
        chain = []
        net = port_net
        while True:
            targets = netlist.reach(net)
            if len(targets) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops: {targets[:3]}")
                break
            inst, pin = targets[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {pin}")
                break
            if inst in stitched or inst in chain:
                problems.append(f"chain {index} meets {inst} twice")
                break
            chain.append(inst)
            net = netlist.pin_net.get((inst, "QN"))
        stitched.update(chain)
        lengths.append(len(chain))
        domains = {domain.get(name) for name in chain}
        if len(domains) != 1:
            problems.append(f"chain {index} crosses domains {sorted(map(str, domains))}")
        elif plan.get(index) not in domains:
            problems.append(f"chain {index} is in {domains.pop()}, the SDC times its ports on {plan.get(index)}")
        if len(chain) > CHAIN_LIMIT:
            problems.append(f"chain {index} has {len(chain)} flops")
        if chain and first_stage(chain[-1]):
            problems.append(f"chain {index} ends on synchroniser first stage {chain[-1]}")
    missing = [name for name in flops if name not in stitched]
    if missing:
        problems.append(f"{len(missing)} flops on no chain {missing[:3]}")
    detail = (f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"{len(stitched)} flops") if not problems else "; ".join(problems[:6])
    report.check("scan chains", not problems, detail)


# SPARE CELLS
# A spare cell is named PREFIX gNN_KIND_INDEX and belongs to group NN. Its
# inputs are tied to a tie cell of its own group and its outputs drive
# nothing, so a metal fix can take it up later. After a metal fix, a spare
# with an input off its group's tie net or with a net on its output is used.
def read_spare_kinds(text):
    kinds = {}
    for item in text.split(","):
        match = re.fullmatch(r"\s*(\S+?):(\d+)\s*", item)
        if not match or match.group(1) in kinds:
            raise CheckError(f"spare kinds: cannot read '{item}', expected MASTER:COUNT once for each master")
        kinds[match.group(1)] = int(match.group(2))
    return kinds


def spare_groups(design, prefix):
    pattern = re.compile(rf"^{re.escape(prefix)}g(\d+)_")
    groups = defaultdict(list)
    strays = []
    for name in design["components"]:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            groups[match.group(1)].append(name)
        else:
            strays.append(name)
    return groups, strays


def used_spares(netlist, spares, masters, cells):
    tie_nets = defaultdict(set)
    for name, group in spares.items():
        if TIE.match(masters[name]):
            for pin, direction in cells[masters[name]]["pins"].items():
                net = netlist.pin_net.get((name, pin))
                if direction == "OUTPUT" and net is not None:
                    tie_nets[group].add(net)
    used = set()
    for name, group in spares.items():
        for pin, direction in cells[masters[name]]["pins"].items():
            net = netlist.pin_net.get((name, pin))
            if pin in ("VDD", "VSS") or net is None:
                continue
            if TIE.match(masters[name]):
                if any(inst not in spares or spares[inst] != group for inst, _ in netlist.loads.get(net, [])):
                    used.add(name)
            elif direction == "OUTPUT" or net not in tie_nets[group]:
                used.add(name)
    return used, set().union(*tie_nets.values())


def check_used_spares(report, netlist, spares, masters, cells, used, tie_nets):
    by_group = defaultdict(int)
    by_kind = defaultdict(int)
    for name in used:
        by_group[spares[name]] += 1
        by_kind[masters[name]] += 1
    groups = ", ".join(f"g{group} {count}" for group, count in sorted(by_group.items()))
    kinds = ", ".join(f"{master} {count}" for master, count in sorted(by_kind.items()))
    report.check("spares used", True, f"{len(used)} of {len(spares)} spares, by group {groups or 'none'}; "
                 f"by kind {kinds or 'none'}")

    # Whole cells only: every input on driven logic and the output loaded
    half = []
    for name in sorted(used):
        master = masters[name]
        for pin, direction in cells[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None or net in tie_nets or net not in netlist.driver:
                    half.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and (net is None or not netlist.loads.get(net)):
                half.append(f"{name}/{pin} drives nothing")
        if FLOP.match(master):
            source = netlist.source(name, "CLK", True)
            if not source or source[0] != "PIN" or source[1] not in CLOCK_PORTS:
                half.append(f"{name}/CLK reaches no clock port")
    report.check("used spares wired", not half, f"{len(half)} pins of used spares on a tie net, open or unloaded "
                 f"{half[:3]}")


def check_spares(report, design, cells, prefix, kinds, group_count, reach, spread, allow_used=False):
    groups, strays = spare_groups(design, prefix)
    spares = {name: group for group, names in groups.items() for name in names}
    masters = {name: design["components"][name]["master"] for name in spares}
    size = sum(kinds.values())

    # Count and kinds
    problems = []
    if strays:
        problems.append(f"{len(strays)} cells named {prefix} outside a group, the first {strays[0]}")
    if len(groups) != group_count:
        problems.append(f"{len(groups)} groups, not {group_count}")
    for group, names in sorted(groups.items()):
        found = defaultdict(int)
        for name in names:
            found[masters[name]] += 1
        if dict(found) != kinds:
            wrong = sorted(f"{master} {found.get(master, 0)} of {kinds.get(master, 0)}"
                           for master in set(found) | set(kinds) if found.get(master, 0) != kinds.get(master, 0))
            problems.append(f"group {group}: {', '.join(wrong[:3])}")
    area = sum(cells[master]["width"] * cells[master]["height"] for master in masters.values())
    report.check("spare cells", not problems,
                 f"{len(groups)} groups of {size} cells, {len(spares)} spares of {len(kinds)} kinds, {area:.1f} um2"
                 if not problems else "; ".join(problems[:4]))

    # Inputs on the group's tie, outputs open
    netlist = Netlist(design, cells)
    used = set()
    if allow_used:
        used, tie_nets = used_spares(netlist, spares, masters, cells)
        check_used_spares(report, netlist, spares, masters, cells, used, tie_nets)
    untied, loaded = [], []
    for name, group in sorted(spares.items()):
        if name in used:
            continue
        master = masters[name]
        for pin, direction in cells[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = netlist.pin_net.get((name, pin))
            if direction == "INPUT":
                driver = netlist.driver.get(net) if net else None
                if (driver is None or driver[0] not in spares or spares[driver[0]] != group
                        or not TIE.match(masters[driver[0]])):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and net is not None:
                loads = netlist.loads.get(net, [])
                if TIE.match(master):
                    loads = [(inst, load_pin) for inst, load_pin in loads
                             if inst not in spares or spares[inst] != group]
                if loads:
                    loaded.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}")
    unused = f" of the {len(spares) - len(used)} unused spares" if allow_used else ""
    report.check("spare inputs tied", not untied,
                 f"{len(untied)} inputs{unused} not on a tie cell of their group {untied[:3]}")
    report.check("spare outputs open", not loaded, f"{len(loaded)} outputs{unused} with a load {loaded[:3]}")

    # Clear of the macros and their halos
    halos = []
    for name, component in design["components"].items():
        if cells[component["master"]]["class"] == "BLOCK" and component["place"] is not None:
            x0, y0, x1, y1 = box_of(component, cells)
            halos.append((x0 - MACRO_HALO, y0 - MACRO_HALO, x1 + MACRO_HALO, y1 + MACRO_HALO))
    inside = [name for name in sorted(spares) if design["components"][name]["place"] is not None
              and any(overlap(box_of(design["components"][name], cells), halo) for halo in halos)]
    report.check("spare keep-out", not inside,
                 f"{len(inside)} spares on a macro or in its {MACRO_HALO:g} um halo {inside[:3]}")

    # Distance from every standard cell to the nearest group
    centres = {}
    for group, names in groups.items():
        boxes = [box_of(design["components"][name], cells) for name in names
                 if design["components"][name]["place"] is not None]
        if boxes:
            centres[group] = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                              sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
    # Every spare close to its group's centre, so that the distance rule holds for each of them
    widest, widest_cell = 0.0, None
    for name, group in spares.items():
        component = design["components"][name]
        if component["place"] is None or group not in centres:
            widest, widest_cell = math.inf, name
            continue
        box = box_of(component, cells)
        cx, cy = centres[group]
        distance = math.hypot((box[0] + box[2]) / 2 - cx, (box[1] + box[3]) / 2 - cy)
        if distance > widest:
            widest, widest_cell = distance, name
    report.check("spare groups compact", bool(spares) and widest <= spread,
                 f"largest distance {widest:.1f} um from {widest_cell} to its group centre, at most {spread:g} um")

    farthest, farthest_cell, counted = 0.0, None, 0
    for name, component in design["components"].items():
        kind = cells[component["master"]]["class"]
        if name in spares or component["place"] is None or kind not in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            continue
        counted += 1
        box = box_of(component, cells)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        if nearest > farthest:
            farthest, farthest_cell = nearest, name
    report.check("spare distance", counted > 0 and farthest <= reach,
                 f"largest distance {farthest:.1f} um from {farthest_cell} to a group centre, at most {reach:g} um "
                 f"over {counted} standard cells")
    return set(spares)


# ROUTING LAYERS
def check_layers(report, design, flow_file):
    with open(flow_file) as handle:
        text = handle.read()
    settings = re.findall(r"^\s*set_routing_layers\s+-signal\s+(\S+)", text, re.M)
    if len(settings) != 1:
        report.check("signal layers", False, f"{len(settings)} set_routing_layers -signal lines in {flow_file}")
        return
    value = settings[0]
    if value.startswith("$"):
        assigned = re.findall(rf"^\s*set {re.escape(value[1:])} (\S+)", text, re.M)
        if len(assigned) != 1:
            report.check("signal layers", False, f"{value} is not set once in {flow_file}")
            return
        value = assigned[0]
    match = re.fullmatch(r"M(\d+)-M(\d+)", value)
    top = int(match.group(2)) if match else None
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and pin["layer"]
                 and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER]
    high_wires = [layer for layer in design["wire_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER]
    ok = match is not None and int(match.group(1)) >= 1 and top <= TOP_SIGNAL_LAYER and not high_pins and not high_wires
    report.check("signal layers", ok, f"flow routes signals on {value}; {len(high_pins)} pins and "
                 f"{len(high_wires)} wire layers above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description="Holds the placed layout to the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with lef/")
    parser.add_argument("--sdc", required=True, help="SDC that names each chain's clock")
    parser.add_argument("--flow", required=True, help="flow script that sets the routing layers")
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare cells, which are checked apart")
    parser.add_argument("--spare-distance", type=float, metavar="UM",
                        help="largest distance from a standard cell to the nearest spare group")
    parser.add_argument("--spare-spread", type=float, metavar="UM",
                        help="largest distance from a spare to its group's centre")
    parser.add_argument("--spare-kinds", metavar="MASTER:COUNT,...", help="content of every spare group")
    parser.add_argument("--spare-groups", type=int, metavar="N", help="number of spare groups")
    parser.add_argument("--spares-used", action="store_true",
                        help="spares wired by a metal fix are reported and must be wired whole, not tied and open")
    parser.add_argument("--filled", action="store_true",
                        help="the placed DEF holds fill and decap cells, which the placed utilization leaves out")
    parser.add_argument("--macro-places", choices=["rob_rx", "m128"], default="rob_rx",
                        help="release 1.0's six macro places, or the ten of the derivative with 256 x 128 line "
                        "macros, whose core_clk stays at release 1.2's place")
    args = parser.parse_args()
    if args.spares_used and args.spares is None:
        parser.error("--spares-used needs --spares")
    spare_options = (args.spare_distance, args.spare_spread, args.spare_kinds, args.spare_groups)
    if args.spares is None and any(option is not None for option in spare_options):
        parser.error("the spare options need --spares")
    if args.spares is not None and any(option is None for option in spare_options):
        parser.error("--spares needs --spare-distance, --spare-spread, --spare-kinds and --spare-groups")

    report = Report()
    try:
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        macros = ("fakeram7_256x256", "fakeram_256x64") if args.macro_places == "rob_rx" else \
            ("fakeram_256x128", "fakeram_256x64")
        lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in macros]
        cells = read_lef(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        shape = outline(placed)
        check_outline(report, placed, shape)
        check_utilization(report, floorplan, placed, cells, shape, args.filled)
        check_keepouts(report, placed, cells, shape)
        channel = check_macros(report, placed, cells, args.macro_places)
        if channel is None:
            raise CheckError("the macros are not at their frozen places, so the pins are not checked")
        check_pins(report, placed, shape, channel, None if args.macro_places == "rob_rx" else CORE_CLK_X)
        spares = frozenset()
        if args.spares is not None:
            spares = check_spares(report, placed, cells, args.spares, read_spare_kinds(args.spare_kinds),
                                  args.spare_groups, args.spare_distance, args.spare_spread, args.spares_used)
        check_scan(report, placed, cells, read_scan_plan(args.sdc), spares)
        check_layers(report, placed, args.flow)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.check("layout check ran", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
