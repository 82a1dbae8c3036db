import argparse
import collections
import random
import sys
import time

import odb

SUPPLY_TYPES = ("POWER", "GROUND")


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Compare the regular wiring of each held net in a DEF with its special wiring in the held DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with regular wiring")
    parser.add_argument("--held", required=True, help="held-wire DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--nets", required=True, help="nets to route, one a line")
    parser.add_argument("--extend", help="nets that must keep their regular wiring, one a line")
    parser.add_argument("--sample", type=int, default=0, help="held nets to compare; 0 for all")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def read_block(lefs, def_file):
    database = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(database, lef)
    if odb.read_def(database.getTech(), def_file) is None:
        sys.exit(f"compare_held_wires: cannot read {def_file}")
    return database.getChip().getBlock()


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes()]


def regular_boxes(wire):
    """Layer boxes of a regular wire: paths and vias by OpenDB's path iterator, patches by the decoder."""
    boxes = collections.Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes.update(via_boxes(via, *shape.getViaXY()))
            else:
                boxes[(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())] += 1

    # The path iterator skips RECT patches. Each is read from the wire's data,
    # at the last point before it.
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode in (decoder.TECH_VIA, decoder.VIA):
            via = decoder.getTechVia() if opcode == decoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif opcode == decoder.RECT:
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            boxes[(layer.getName(), point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)] += 1
    return boxes


def special_boxes(net):
    boxes = collections.Counter()
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                boxes.update(via_boxes(via, *sbox.getViaXY()))
            else:
                boxes[(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())] += 1
    return boxes


def connections(net):
    pins = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    pins |= {bterm.getName() for bterm in net.getBTerms()}
    return pins


def main():
    arguments = parse_arguments()
    start = time.time()
    original = read_block(arguments.lef, arguments.def_file)
    held = read_block(arguments.lef, arguments.held)
    listed = {line.strip() for line in open(arguments.nets) if line.strip() and not line.startswith("#")}
    extended = set()
    if arguments.extend:
        extended = {line.strip() for line in open(arguments.extend) if line.strip() and not line.startswith("#")}
    faults = []

    # NET SETS AND CONNECTIONS
    original_names = {net.getName() for net in original.getNets()}
    held_names = {net.getName() for net in held.getNets()}
    if original_names != held_names:
        faults.append(f"net names differ: {len(original_names - held_names)} missing, "
                      f"{len(held_names - original_names)} added")
    routed = []
    for net in original.getNets():
        name = net.getName()
        other = held.findNet(name)
        if other is None:
            continue
        if connections(net) != connections(other):
            faults.append(f"{name}: connections differ")
        if net.getSigType() in SUPPLY_TYPES:
            continue
        if name in listed:
            if other.getWire() is not None or len(list(other.getSWires())) > 0:
                faults.append(f"{name}: listed net still has wiring")
            continue
        if name in extended:
            if other.isSpecial() or other.getWire() is None:
                faults.append(f"{name}: net to extend lost its regular wiring")
            elif regular_boxes(net.getWire()) != regular_boxes(other.getWire()):
                faults.append(f"{name}: net to extend has other wiring")
            continue
        if net.getWire() is None:
            continue
        if not other.isSpecial() or other.getWire() is not None:
            faults.append(f"{name}: not held as a special net without regular wiring")
        routed.append(name)

    # GEOMETRY
    if arguments.sample and arguments.sample < len(routed):
        compared = random.Random(arguments.seed).sample(routed, arguments.sample)
    else:
        compared = routed
    boxes = 0
    layers = collections.Counter()
    for name in compared:
        regular = regular_boxes(original.findNet(name).getWire())
        special = special_boxes(held.findNet(name))
        if regular != special:
            lost = regular - special
            extra = special - regular
            faults.append(f"{name}: {sum(lost.values())} boxes lost {sorted(lost)[:2]}, "
                          f"{sum(extra.values())} boxes added {sorted(extra)[:2]}")
        boxes += sum(regular.values())
        for box, count in regular.items():
            layers[box[0]] += count

    print(f"compare_held_wires: {len(compared)} of {len(routed)} held nets compared, {boxes} boxes "
          f"({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}), "
          f"{time.time() - start:.0f} s")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults or not compared:
        sys.exit(f"compare_held_wires: FAIL, {len(faults)} faults")
    print("compare_held_wires: PASS")


main()
