import argparse
import sys
import time

import odb

UNSUPPORTED = {
    odb.dbWireDecoder.JUNCTION: "JUNCTION",
    odb.dbWireDecoder.SHORT: "SHORT",
    odb.dbWireDecoder.VWIRE: "VWIRE",
}


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write a DEF whose routed signal and clock nets carry their wiring as special wires, "
        "except the listed nets, which lose their wiring.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--nets", required=True, help="nets to route, one a line")
    parser.add_argument("--extend", help="nets that keep their wiring and stay regular, so that the router "
                        "only adds wire to their new pins, one a line")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_net_list(path):
    names = []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    return names


def layer_width(layer, rule):
    if rule is not None:
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


def segment_box(start, end, width):
    # Each end of a path segment reaches past its point by its extension,
    # half the width unless the point gives its own.
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    if width % 2:
        raise ValueError(f"odd wire width {width}")
    if ext1 is None:
        ext1 = half
    if ext2 is None:
        ext2 = half
    if y1 == y2:
        if x1 <= x2:
            return x1 - ext1, y1 - half, x2 + ext2, y1 + half
        return x2 - ext2, y1 - half, x1 + ext1, y1 + half
    if x1 == x2:
        if y1 <= y2:
            return x1 - half, y1 - ext1, x1 + half, y2 + ext2
        return x1 - half, y2 - ext2, x1 + half, y1 + ext1
    raise ValueError(f"diagonal segment ({x1} {y1}) ({x2} {y2})")


def wire_shapes(wire):
    """Yields ('box', layer, x1, y1, x2, y2), ('techvia', via, x, y) or ('via', via, x, y)."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    rule = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            return
        if opcode in UNSUPPORTED:
            raise ValueError(f"{UNSUPPORTED[opcode]} in the wire of {wire.getNet().getName()}")
        if opcode == decoder.PATH:
            layer = decoder.getLayer()
            rule = None
            point = None
        elif opcode == decoder.RULE:
            rule = decoder.getRule().getNonDefaultRule()
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            if opcode == decoder.POINT:
                x, y = decoder.getPoint()
                new_point = (x, y, None)
            else:
                x, y, ext = decoder.getPoint_ext()
                new_point = (x, y, ext)
            if point is not None and (point[0], point[1]) != (x, y):
                yield ("box", layer) + segment_box(point, new_point, layer_width(layer, rule))
            point = new_point
        elif opcode in (decoder.TECH_VIA, decoder.VIA):
            if opcode == decoder.TECH_VIA:
                via = decoder.getTechVia()
                yield ("techvia", via, point[0], point[1])
            else:
                via = decoder.getVia()
                yield ("via", via, point[0], point[1])
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
            point = (point[0], point[1], None)
        elif opcode == decoder.RECT:
            # The decoder returns no deltas to Python, so they are read from
            # the wire's own data: the RECT opcode and three operands.
            index = decoder.getJunctionId()
            deltas = [wire.getData(index + offset) for offset in range(4)]
            operands = {wire.getOpcode(index + offset) for offset in range(1, 4)}
            if len(operands) != 1 or wire.getOpcode(index) in operands:
                raise ValueError(f"unexpected RECT encoding in {wire.getNet().getName()}")
            yield ("box", layer, point[0] + deltas[0], point[1] + deltas[1],
                   point[0] + deltas[2], point[1] + deltas[3])
        elif opcode in (decoder.ITERM, decoder.BTERM):
            continue
        else:
            raise ValueError(f"opcode {opcode} in the wire of {wire.getNet().getName()}")


def hold_net(net):
    swire = odb.dbSWire.create(net, "ROUTED")
    count = 0
    for shape in wire_shapes(net.getWire()):
        kind = shape[0]
        if kind == "box":
            _, layer, x1, y1, x2, y2 = shape
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        else:
            _, via, x, y = shape
            odb.dbSBox.create(swire, via, x, y, "NONE")
        count += 1
    odb.dbWire.destroy(net.getWire())
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    for bterm in net.getBTerms():
        bterm.setSpecial()
    return count


def main():
    arguments = parse_arguments()
    start = time.time()
    database = odb.dbDatabase.create()
    for lef in arguments.lef:
        odb.read_lef(database, lef)
    if odb.read_def(database.getTech(), arguments.def_file) is None:
        sys.exit(f"held_wire_def: cannot read {arguments.def_file}")
    block = database.getChip().getBlock()

    # LISTED NETS
    listed = read_net_list(arguments.nets)
    missing = [name for name in listed if block.findNet(name) is None]
    if missing:
        sys.exit(f"held_wire_def: {len(missing)} listed nets not in the design: {' '.join(missing[:10])}")
    for name in listed:
        net = block.findNet(name)
        if net.isSpecial():
            sys.exit(f"held_wire_def: listed net {name} is special")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    listed_set = set(listed)
    extended = read_net_list(arguments.extend) if arguments.extend else []
    for name in extended:
        net = block.findNet(name)
        if net is None or net.isSpecial() or name in listed_set:
            sys.exit(f"held_wire_def: net {name} to extend is missing, special or also listed")
        if net.getWire() is None:
            sys.exit(f"held_wire_def: net {name} to extend has no wiring")
    listed_set |= set(extended)

    # HELD NETS
    held = 0
    shapes = 0
    unrouted = []
    for net in block.getNets():
        if net.isSpecial() or net.getName() in listed_set:
            continue
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            sys.exit(f"held_wire_def: net {net.getName()} of type {net.getSigType()} is not special")
        if net.getWire() is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        shapes += hold_net(net)
        held += 1

    # The router would take up any other net without wiring as well.
    if unrouted:
        sys.exit(f"held_wire_def: {len(unrouted)} unlisted nets with two or more pins have no wiring: "
                 f"{' '.join(unrouted[:10])}")

    odb.write_def(block, arguments.out)
    print(f"held_wire_def: {held} nets held with {shapes} shapes, {len(listed)} nets left to route, "
          f"{len(extended)} nets to extend, "
          f"{time.time() - start:.0f} s")


main()
