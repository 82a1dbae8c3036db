#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from check_layout import CheckError, read_lef

TIE = re.compile(r"^TIE(HI|LO)")
KIND_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                "FREQUENCY", "XTALK"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER"}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# TECH LEF VIAS
def read_tech_vias(paths):
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            cuts = sorted(set(re.findall(r"^\s*LAYER (V\d+)\s*;", match.group(0), re.M)))
            if len(cuts) == 1:
                vias[match.group(1)] = cuts[0]
    return vias


# DEF
class Statements:
    """Statements of one DEF section, each with the line it starts on."""

    def __init__(self, handle, section, first_line):
        self.handle = handle
        self.section = section
        self.line = first_line

    def __iter__(self):
        tokens, start = [], None
        for text in self.handle:
            self.line += 1
            stripped = text.strip()
            if stripped == f"END {self.section}":
                if tokens:
                    raise DefError(f"line {start}: statement in {self.section} not closed by ';'")
                return
            if not stripped:
                continue
            if start is None:
                start = self.line
            for token in stripped.split():
                if token == ";":
                    yield start, tokens
                    tokens, start = [], None
                else:
                    tokens.append(token)
        raise DefError(f"no END {self.section}")


def read_point(tokens, index, line):
    if tokens[index] != "(":
        raise DefError(f"statement at line {line}: expected '(' at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
        raise DefError(f"statement at line {line}: cannot read point ( {' '.join(values)} )")
    return values, end + 1


def read_wiring(tokens, index, line, scale, vias):
    """Reads one ROUTED statement with its NEW parts and returns wire length by layer and via count by cut."""
    wires = defaultdict(float)
    cuts = defaultdict(int)
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "NEW":
            index += 1
        layer = tokens[index]
        if not re.fullmatch(r"M\d+", layer):
            raise DefError(f"statement at line {line}: expected a layer at '{layer}'")
        index += 1
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "SHAPE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            token = tokens[index]
            if token == "(":
                values, index = read_point(tokens, index, line)
                x = int(values[0]) if values[0] != "*" else (previous[0] if previous else None)
                y = int(values[1]) if values[1] != "*" else (previous[1] if previous else None)
                if x is None or y is None:
                    raise DefError(f"statement at line {line}: '*' in the first point of a path")
                if previous is not None:
                    if x != previous[0] and y != previous[1]:
                        raise DefError(f"statement at line {line}: diagonal wire on {layer}")
                    wires[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
                previous = (x, y)
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or not all(
                        re.fullmatch(r"-?\d+", value) for value in tokens[index + 2:index + 6]):
                    raise DefError(f"statement at line {line}: cannot read RECT")
                index += 7
            elif token == "VIRTUAL":
                _, index = read_point(tokens, index + 1, line)
            elif token == "MASK":
                index += 2
            elif token in vias:
                cuts[vias[token]] += 1
                index += 1
            else:
                raise DefError(f"statement at line {line}: cannot read '{token}' in the wiring")
    return wires, cuts, index


def read_def(path, tech_vias):
    design = {"components": {}, "nets": {}, "special": [], "scale": None}
    vias = dict(tech_vias)
    with open(path) as handle:
        number = 0
        for text in handle:
            number += 1
            tokens = text.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            keyword = tokens[0]
            if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS",
                           "GCELLGRID"):
                if tokens[-1] != ";":
                    raise DefError(f"{path} line {number}: '{text.strip()}' does not end with ';'")
                continue
            if keyword == "UNITS":
                if tokens[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(tokens) != 5:
                    raise DefError(f"{path} line {number}: cannot read '{text.strip()}'")
                design["scale"] = float(tokens[3])
                continue
            if keyword == "END" and tokens[1:] == ["DESIGN"]:
                break
            if keyword not in ("VIAS", "NONDEFAULTRULES", "PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
                raise DefError(f"{path} line {number}: cannot read '{text.strip()}'")
            statements = Statements(handle, keyword, number)
            try:
                if keyword == "VIAS":
                    for line, body in statements:
                        cuts = sorted({token for token in body if re.fullmatch(r"V\d+", token)})
                        if body[0] != "-" or len(cuts) != 1:
                            raise DefError(f"statement at line {line}: cannot read via {' '.join(body[:2])}")
                        vias[body[1]] = cuts[0]
                elif keyword == "COMPONENTS":
                    for line, body in statements:
                        design["components"][unescape(body[1])] = read_component(body, line)
                elif keyword == "NETS":
                    if design["scale"] is None:
                        raise DefError("NETS before UNITS")
                    for line, body in statements:
                        name, net = read_net(body, line, design["scale"], vias)
                        design["nets"][name] = net
                elif keyword == "SPECIALNETS":
                    design["special"] = [tuple(body) for _, body in statements]
                else:
                    for _ in statements:
                        pass
            except (DefError, IndexError, ValueError) as error:
                raise DefError(f"{path} {keyword}: {error}") from None
            number = statements.line
        else:
            raise DefError(f"{path}: no END DESIGN")
    if design["scale"] is None or not design["components"] or not design["nets"]:
        raise DefError(f"{path}: no UNITS, COMPONENTS or NETS")
    return design


def read_component(tokens, line):
    if tokens[0] != "-" or len(tokens) < 3:
        raise DefError(f"statement at line {line}: cannot read component")
    component = {"master": tokens[2], "status": None, "place": None, "orient": None}
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"statement at line {line}: cannot read '{tokens[index]}' in {tokens[1]}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            values, end = read_point(tokens, index + 2, line)
            component["status"] = keyword
            component["place"] = (int(values[0]), int(values[1]))
            component["orient"] = tokens[end]
            index = end + 1
        elif keyword == "UNPLACED":
            component["status"] = keyword
            index += 2
        elif keyword in COMPONENT_KEYWORDS:
            index += 3
        elif keyword in ("HALO", "ROUTEHALO"):
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise DefError(f"statement at line {line}: cannot read '+ {keyword}' in {tokens[1]}")
    return component


def read_net(tokens, line, scale, vias):
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"statement at line {line}: cannot read net")
    name = unescape(tokens[1])
    net = {"pins": set(), "wires": defaultdict(float), "cuts": defaultdict(int), "tokens": tuple(tokens)}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        parts = tokens[index + 1:end]
        if len(parts) == 4 and parts[2:] == ["+", "SYNTHESIZED"]:
            parts = parts[:2]
        if len(parts) != 2:
            raise DefError(f"statement at line {line}: cannot read connection ( {' '.join(parts)} ) of {name}")
        net["pins"].add((unescape(parts[0]), unescape(parts[1])))
        index = end + 1
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"statement at line {line}: cannot read '{tokens[index]}' in {name}")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            wires, cuts, index = read_wiring(tokens, index + 2, line, scale, vias)
            for layer, length in wires.items():
                net["wires"][layer] += length
            for layer, count in cuts.items():
                net["cuts"][layer] += count
        elif keyword in NET_KEYWORDS:
            index += 3
        else:
            raise DefError(f"statement at line {line}: cannot read '+ {keyword}' in {name}")
    return name, net


# CONNECTIVITY
def pin_nets(design):
    nets = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            if inst != "PIN":
                nets[(inst, pin)] = name
    return nets


def centre(design, cells, name):
    component = design["components"][name]
    cell = cells[component["master"]]
    width, height = cell["width"], cell["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    scale = design["scale"]
    return component["place"][0] / scale + width / 2, component["place"][1] / scale + height / 2


def kind(master):
    return KIND_SUFFIX.sub("", master)


def spare_group(name, prefix):
    match = re.match(rf"{re.escape(prefix)}g(\d+)_", name)
    return match.group(1) if match else None


def unused_spares(design, cells, spares):
    """Spares whose inputs are all on their group's tie net and whose outputs have no net."""
    nets = pin_nets(design)
    ties = {}
    for name, group in spares.items():
        master = design["components"][name]["master"]
        if TIE.match(master):
            for pin, direction in cells[master]["pins"].items():
                if direction == "OUTPUT" and (name, pin) in nets:
                    ties[group] = nets[(name, pin)]
    unused = set()
    for name, group in spares.items():
        master = design["components"][name]["master"]
        free = True
        for pin, direction in cells[master]["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            net = nets.get((name, pin))
            if TIE.match(master):
                loads = design["nets"][net]["pins"] if net else set()
                free = free and all(inst in spares and spares[inst] == group for inst, _ in loads)
            elif direction == "OUTPUT":
                free = free and net is None
            else:
                free = free and net is not None and net == ties.get(group)
        if free:
            unused.add(name)
    return unused


def joined_logic(design, cells, spares, name):
    """Non-spare cells on the spare's nets, the drivers of its inputs and the loads of its output. A spare
    whose neighbours are all spares is followed through them to the logic that the group's change joins."""
    nets = pin_nets(design)

    def neighbours(inst):
        found = set()
        master = design["components"][inst]["master"]
        for pin, direction in cells[master]["pins"].items():
            net = nets.get((inst, pin))
            if net is None or pin in ("VDD", "VSS"):
                continue
            for other, other_pin in design["nets"][net]["pins"]:
                if other == inst or other == "PIN":
                    continue
                other_direction = cells[design["components"][other]["master"]]["pins"].get(other_pin)
                if (direction == "INPUT") == (other_direction == "OUTPUT"):
                    found.add(other)
        return found

    direct = {inst for inst in neighbours(name) if inst not in spares}
    if direct:
        return direct, "direct"
    seen, queue, logic = {name}, [name], set()
    while queue:
        for other in neighbours(queue.pop()):
            if other in seen:
                continue
            seen.add(other)
            if other in spares:
                queue.append(other)
            else:
                logic.add(other)
    return logic, "through spares"


# REPORT
def table(headers, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in cells]) for column, header in enumerate(headers)]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(values, align, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def layer_text(values, digits):
    items = sorted(values.items(), key=lambda item: int(item[0][1:]))
    return " ".join(f"{layer} {value:.{digits}f}" if digits else f"{layer} {value}" for layer, value in items
                    if value) or "-"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def main():
    parser = argparse.ArgumentParser(description="Lists what a metal-only change did: spares used, nets changed "
                                     "and the spares left.")
    parser.add_argument("--start", required=True, help="DEF of the layout the change starts from")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--spares", default="spare_", metavar="PREFIX", help="name prefix of spare cells")
    parser.add_argument("--title", default="Metal change", help="title of the report")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()

    try:
        tech_vias = read_tech_vias(args.lef)
        cells = read_lef(args.lef)
        start = read_def(args.start, tech_vias)
        eco = read_def(args.eco, tech_vias)
    except (CheckError, DefError, OSError) as error:
        print(f"report_metal_eco: {error}", file=sys.stderr)
        return 1

    # Cells: a metal change adds, removes, moves and resizes none
    problems = []
    if start["scale"] != eco["scale"]:
        problems.append(f"units {start['scale']:g} and {eco['scale']:g}")
    added = sorted(set(eco["components"]) - set(start["components"]))
    removed = sorted(set(start["components"]) - set(eco["components"]))
    if added:
        problems.append(f"{len(added)} components added, the first {added[0]}")
    if removed:
        problems.append(f"{len(removed)} components removed, the first {removed[0]}")
    for name in sorted(set(start["components"]) & set(eco["components"])):
        before, after = start["components"][name], eco["components"][name]
        for field in ("master", "status", "place", "orient"):
            if before[field] != after[field]:
                problems.append(f"{name}: {field} {before[field]} became {after[field]}")
    unknown = sorted({component["master"] for component in eco["components"].values()} - set(cells))
    if unknown:
        problems.append(f"{len(unknown)} masters not in the LEF files, the first {unknown[0]}")
    if problems:
        for problem in problems[:20]:
            print(f"report_metal_eco: {problem}", file=sys.stderr)
        print(f"report_metal_eco: FAIL, {len(problems)} differences in the cells", file=sys.stderr)
        return 1

    # Spares used by the change
    spares = {name: spare_group(name, args.spares) for name in eco["components"] if name.startswith(args.spares)}
    if not spares or None in spares.values():
        print(f"report_metal_eco: FAIL, no spares named {args.spares}gNN_ found", file=sys.stderr)
        return 1
    before_nets, after_nets = pin_nets(start), pin_nets(eco)
    by_instance = defaultdict(set)
    for key in set(before_nets) | set(after_nets):
        if before_nets.get(key) != after_nets.get(key):
            by_instance[key[0]].add(key[1])
    rewired = sorted(name for name in by_instance if name in spares)
    others = sorted(name for name in by_instance if name not in spares)
    scale = eco["scale"]
    spare_rows = []
    for name in rewired:
        component = eco["components"][name]
        x, y = centre(eco, cells, name)
        logic, path = joined_logic(eco, cells, spares, name)
        farthest, farthest_cell = 0.0, "-"
        for other in logic:
            ox, oy = centre(eco, cells, other)
            distance = abs(ox - x) + abs(oy - y)
            if distance > farthest:
                farthest, farthest_cell = distance, other
        spare_rows.append([name, kind(component["master"]), f"g{spares[name]}",
                           f"{component['place'][0] / scale:.3f}", f"{component['place'][1] / scale:.3f}",
                           f"{farthest:.1f}" if logic else "-", farthest_cell, path, len(by_instance[name])])

    # Nets changed
    net_rows = []
    totals = {"before": defaultdict(float), "after": defaultdict(float)}
    cut_totals = {"before": defaultdict(int), "after": defaultdict(int)}
    changed = sorted(name for name in set(start["nets"]) | set(eco["nets"])
                     if start["nets"].get(name, {}).get("tokens") != eco["nets"].get(name, {}).get("tokens"))
    for name in changed:
        before, after = start["nets"].get(name), eco["nets"].get(name)
        row = [name]
        for side, net in (("before", before), ("after", after)):
            row.append(len(net["pins"]) if net else "-")
        for side, net in (("before", before), ("after", after)):
            row.append(f"{sum(net['wires'].values()):.2f}" if net else "-")
        for side, net in (("before", before), ("after", after)):
            row.append(layer_text(net["wires"], 2) if net else "-")
            row.append(layer_text(net["cuts"], 0) if net else "-")
            if net:
                for layer, length in net["wires"].items():
                    totals[side][layer] += length
                for layer, count in net["cuts"].items():
                    cut_totals[side][layer] += count
        if before is None:
            status = "new"
        elif after is None:
            status = "removed"
        elif before["pins"] != after["pins"]:
            status = "pins"
        else:
            status = "wiring"
        net_rows.append([row[0], status] + row[1:])

    layers = sorted(set(totals["before"]) | set(totals["after"]), key=lambda layer: int(layer[1:]))
    wire_rows = [[layer, f"{totals['before'][layer]:.2f}", f"{totals['after'][layer]:.2f}",
                  f"{totals['after'][layer] - totals['before'][layer]:+.2f}"] for layer in layers]
    wire_rows.append(["all", f"{sum(totals['before'].values()):.2f}", f"{sum(totals['after'].values()):.2f}",
                      f"{sum(totals['after'].values()) - sum(totals['before'].values()):+.2f}"])
    cut_layers = sorted(set(cut_totals["before"]) | set(cut_totals["after"]), key=lambda layer: int(layer[1:]))
    cut_rows = [[layer, cut_totals["before"][layer], cut_totals["after"][layer],
                 f"{cut_totals['after'][layer] - cut_totals['before'][layer]:+d}"] for layer in cut_layers]

    # Spares left
    free = unused_spares(eco, cells, spares)
    kinds = sorted({kind(eco["components"][name]["master"]) for name in spares})
    groups = sorted(set(spares.values()), key=int)
    count = defaultdict(int)
    for name in free:
        count[(spares[name], kind(eco["components"][name]["master"]))] += 1
    total = defaultdict(int)
    for name in spares:
        total[kind(eco["components"][name]["master"])] += 1
    left_rows = [[f"g{group}"] + [count[(group, name)] for name in kinds] + [sum(count[(group, name)] for name in kinds)]
                 for group in groups]
    left_rows.append(["all"] + [sum(count[(group, name)] for group in groups) for name in kinds] + [len(free)])
    left_rows.append(["placed"] + [total[name] for name in kinds] + [len(spares)])

    special = "unchanged" if start["special"] == eco["special"] else "CHANGED"
    lines = [heading(args.title, "="),
             f"Start {args.start}, change {args.eco}. No cell was added, removed, moved or resized "
             f"({len(eco['components'])} components). The change rewires {sum(map(len, by_instance.values()))} "
             f"pins of {len(by_instance)} cells ({len(rewired)} spares and {len(others)} other cells) and "
             f"changes {len(changed)} nets. Special nets are {special}.\n",
             heading("Spares used", "-"),
             "The location is the cell's origin. The distance runs from the spare's centre to the centre of the "
             "farthest cell that is not a spare among the drivers of its inputs and the loads of its output, "
             "along x plus y. A spare that joins only other spares is followed through them.\n",
             table(["spare", "kind", "group", "x um", "y um", "distance um", "farthest logic", "reached", "pins"],
                   spare_rows, ["<", "<", "<", ">", ">", ">", "<", "<", ">"]) + "\n"]
    if others:
        lines += ["Other cells rewired: " + ", ".join(f"{name} ({' '.join(sorted(by_instance[name]))})"
                                                 for name in others) + ".\n"]
    lines += [heading("Nets changed", "-"),
              "A net is new if the start has no net of its name, pins if its connections changed and wiring if "
              "only its wires did. Wire lengths are in um by layer, vias are counted by cut layer.\n",
              table(["net", "change", "pins before", "pins after", "um before", "um after", "wires before",
                     "vias before", "wires after", "vias after"], net_rows,
                    ["<", "<", ">", ">", ">", ">", "<", "<", "<", "<"]) + "\n",
              heading("Wire by layer", "-"),
              "Totals over the changed nets.\n",
              table(["layer", "um before", "um after", "new um"], wire_rows) + "\n",
              table(["cut", "vias before", "vias after", "new vias"], cut_rows) + "\n",
              heading("Spares left", "-"),
              "Free spares by group and kind: every input on the group's tie net and the output open.\n",
              table(["group"] + kinds + ["all"], left_rows) + "\n"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"report_metal_eco: {len(rewired)} spares used, {len(changed)} nets changed, "
          f"{sum(totals['after'].values()) - sum(totals['before'].values()):+.2f} um of wire, "
          f"{len(free)} of {len(spares)} spares free, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
