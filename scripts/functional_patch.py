#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict


# LIBERTY
def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}   # pin -> function text or None
        self.kind = "logic"


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = Cell(name)
            if re.search(r"\bff\s*\(", body) or re.search(r"\blatch\s*\(", body):
                cell.kind = "flop"
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_name = pin.group(1)
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", tail.split("\n    pin")[0])
                if direction and direction.group(1) == "output":
                    cell.outputs[pin_name] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell.inputs.append(pin_name)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                tail = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                if direction and direction.group(1) == "output":
                    cell.outputs[bus.group(1)] = None
                    cell.kind = "macro"
                elif direction:
                    cell.inputs.append(bus.group(1))
                    cell.kind = "macro"
            cells[name] = cell
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", text)
    out = []
    for token in tokens:
        if token == "!":
            out.append("M ^ ")
        elif token == "*":
            out.append(" & ")
        elif token == "+":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            out.append(f"v['{token}']")
    # "M ^ x" binds looser than & and |, so each negation takes one operand in parentheses
    expression = "".join(out)
    expression = re.sub(r"M \^ (v\['\w+'\])", r"(M ^ \1)", expression)
    if "M ^ (" in expression:
        raise ValueError(f"negated group in {text}")
    return compile(expression, text, "eval")


# NETLIST
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.cells = {}   # name -> (master, {pin: [nets]})


def read_verilog(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    netlist = Netlist()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            names = [n.strip() for n in match.group(5).split(",")]
            for name in names:
                name = name.lstrip("\\").strip()
                bits = [name]
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                if head == "input":
                    netlist.inputs += bits
                elif head == "output":
                    netlist.outputs += bits
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco patch: cannot read statement: {statement[:120]}")
        master, name, pins_text = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins_text):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [n.strip().lstrip("\\").strip() for n in value[1:-1].split(",")]
                nets.reverse()   # index 0 is the least significant bit
            elif value == "":
                nets = []
            else:
                nets = [value.lstrip("\\").strip()]
            pins[pin.group(1)] = nets
        netlist.cells[name] = (master, pins)
    return netlist


def register_key(name):
    return name.split("$")[0]


# SIMULATION
class Model:
    def __init__(self, netlist, cells, holds, width, seed):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.driver = {}
        self.compare = {}   # compare point -> net
        self.flops = {}
        keyed = {}

        def free(key):
            if key not in keyed:
                keyed[key] = random.Random(f"{seed}:{key}").getrandbits(width)
            return keyed[key]

        for port in netlist.inputs:
            self.values[port] = self.mask if holds.get(port) == 1 else 0 if port in holds else free("port:" + port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = self.mask
        pending = []
        for name, (master, pins) in netlist.cells.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco patch: no Liberty for {master}")
            for pin, nets in pins.items():
                if pin in cell.outputs:
                    for net in nets:
                        self.driver[net] = (name, pin)
            if cell.kind == "flop":
                key = register_key(name)
                state = free("reg:" + key)
                self.flops[key] = name
                for pin, nets in pins.items():
                    if pin == "QN":
                        self.values[nets[0]] = state ^ self.mask
                    elif pin == "Q":
                        self.values[nets[0]] = state
                self.compare["reg:" + key] = pins["D"][0]
            elif cell.kind == "macro":
                for pin, nets in pins.items():
                    if pin in cell.outputs:
                        for index, net in enumerate(nets):
                            self.values[net] = free(f"macro:{name}/{pin}[{index}]")
                    else:
                        for index, net in enumerate(nets):
                            self.compare[f"macro:{name}/{pin}[{index}]"] = net
            elif cell.kind == "gate":
                for pin, nets in pins.items():
                    if pin in cell.outputs:
                        self.values[nets[0]] = free("clock:" + name)
                self.compare["gate:" + name] = pins["ENA"][0]
            elif not cell.outputs:
                continue
            else:
                pending.append(name)
        for port in netlist.outputs:
            if not port.startswith("scan_out"):
                self.compare["port:" + port] = port
        self.order = self.topological(pending)
        self.functions = {}
        for name in self.order:
            master, pins = netlist.cells[name]
            for pin, text in cells[master].outputs.items():
                if text is None:
                    raise SystemExit(f"eco patch: {master}/{pin} has no function")
                self.functions.setdefault(master, {})[pin] = compile_function(text)
        self.evaluate()

    def topological(self, pending):
        netlist = self.netlist
        ready = set(self.values)
        waiting = defaultdict(list)
        needs = {}
        order = []
        queue = []
        for name in pending:
            master, pins = netlist.cells[name]
            inputs = {net for pin, nets in pins.items() if pin not in self.cells[master].outputs for net in nets}
            missing = {net for net in inputs if net not in ready}
            needs[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                queue.append(name)
        while queue:
            name = queue.pop()
            order.append(name)
            master, pins = netlist.cells[name]
            for pin, nets in pins.items():
                if pin in self.cells[master].outputs:
                    for net in nets:
                        if net in ready:
                            continue
                        ready.add(net)
                        for user in waiting.get(net, []):
                            needs[user] -= 1
                            if needs[user] == 0:
                                queue.append(user)
        if len(order) != len(pending):
            stuck = [name for name in pending if needs[name] > 0][:5]
            raise SystemExit(f"eco patch: loop or undriven input at {stuck}")
        return order

    def evaluate(self):
        mask = self.mask
        values = self.values
        for name in self.order:
            master, pins = self.netlist.cells[name]
            cell = self.cells[master]
            v = {pin: values[nets[0]] for pin, nets in pins.items() if pin not in cell.outputs and nets}
            v["M"] = mask
            for pin, code in self.functions[master].items():
                if pin in pins and pins[pin]:
                    values[pins[pin][0]] = eval(code, {"M": mask}, {"v": v}) & mask


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    holds = {}
    for item in args.hold:
        name, value = item.split("=")
        holds[name] = int(value)

    cells = read_liberty(args.liberty)
    old = read_verilog(args.old)
    new = read_verilog(args.new)
    old_model = Model(old, cells, holds, args.width, 1)
    new_model = Model(new, cells, holds, args.width, 1)
    print(f"old {len(old.cells)} cells, new {len(new.cells)} cells")

    # CHANGED POINTS
    changed = []
    for point, net in new_model.compare.items():
        if point not in old_model.compare:
            changed.append((point, "new"))
        elif new_model.values[net] != old_model.values[old_model.compare[point]]:
            changed.append((point, "changed"))
    removed = [point for point in old_model.compare if point not in new_model.compare]
    print(f"changed points: {len(changed)}")
    for point, reason in changed[:40]:
        print(f"  {point} {reason}")
    print(f"removed points: {len(removed)}")
    if removed:
        raise SystemExit("eco patch: points only in the start are not handled")
    # CUT POINTS
    # Every net of the start by its signature. Constant signatures are never
    # cut points, since too many nets share them.
    mask = old_model.mask
    by_signature = {}
    for net, value in old_model.values.items():
        if value in (0, mask) or net.startswith("1'b"):
            continue
        if net not in old_model.driver and net not in old.inputs:
            continue
        by_signature.setdefault(value, []).append(net)
    for nets in by_signature.values():
        nets.sort(key=lambda net: (net_rank(old, old_model, net), net))

    # Checking models on patterns of other seeds. A cut point that differs on
    # them is banned and the patch is made again.
    checkers = [(Model(old, cells, holds, args.width, seed), Model(new, cells, holds, args.width, seed))
                for seed in (3, 5)]
    banned = set()
    for attempt in range(20):
        result = make_patch(args, cells, old, new, old_model, new_model, by_signature, banned, mask, changed)
        bad = set()
        for new_net, (old_net, inverted) in result["cuts"].items():
            for check_old, check_new in checkers:
                expected = check_new.values[new_net] ^ (mask if inverted else 0)
                if check_old.values[old_net] != expected:
                    bad.add((new_net, old_net))
        if not bad:
            break
        print(f"attempt {attempt}: {len(bad)} cut points differ on other patterns, banned")
        banned |= bad
    else:
        raise SystemExit("eco patch: cut points still differ after 20 attempts")
    added_cells, added_nets, connections, rewired = (result["added_cells"], result["added_nets"],
                                                     result["connections"], result["rewired"])
    finish_patch(args, cells, old, new, old_model, holds, changed, added_cells, added_nets, connections, rewired)


def make_patch(args, cells, old, new, old_model, new_model, by_signature, banned, mask, changed):
    # PATCH
    # The new cone of each changed point is copied back to the nets that the
    # start already has.
    cuts = {}
    mapping = {}
    added_cells = []
    added_nets = []
    connections = []

    def new_net_name():
        name = f"eco_net_{len(added_nets)}"
        added_nets.append(name)
        return name

    def bring(net):
        if net in mapping:
            return mapping[net]
        value = new_model.values[net]
        same = [old_net for old_net in by_signature.get(value, []) if (net, old_net) not in banned]
        if same:
            mapping[net] = same[0]
            cuts[net] = (same[0], False)
            return mapping[net]
        inverse = [old_net for old_net in by_signature.get(value ^ mask, []) if (net, old_net) not in banned]
        if inverse:
            source = inverse[0]
            cuts[net] = (source, True)
            target = new_net_name()
            cell = f"eco_cell_{len(added_cells)}"
            added_cells.append((cell, "INVx1_ASAP7_75t_R"))
            connections.append((cell, "A", source))
            connections.append((cell, "Y", target))
            mapping[net] = target
            return target
        if net not in new_model.driver:
            raise SystemExit(f"eco patch: net {net} has no driver and no match in the start")
        name, pin = new_model.driver[net]
        master, pins = new.cells[name]
        if cells[master].kind != "logic":
            raise SystemExit(f"eco patch: {name} ({master}) would have to be copied")
        target = new_net_name()
        mapping[net] = target
        cell = f"eco_cell_{len(added_cells)}"
        added_cells.append((cell, master))
        for other_pin, nets in pins.items():
            if other_pin in cells[master].outputs:
                if other_pin == pin:
                    connections.append((cell, other_pin, target))
                continue
            connections.append((cell, other_pin, bring(nets[0])))
        return target

    rewired = []
    for point, reason in changed:
        kind, name = point.split(":", 1)
        if kind != "reg" or reason != "changed":
            raise SystemExit(f"eco patch: point {point} ({reason}) is not handled")
        new_net = new_model.compare[point]
        rewired.append((old_model.flops[name], "D", bring(new_net), old_model.compare[point]))
    return {"cuts": cuts, "added_cells": added_cells, "added_nets": added_nets, "connections": connections,
            "rewired": rewired}


def finish_patch(args, cells, old, new, old_model, holds, changed, added_cells, added_nets, connections, rewired):
    # DEAD LOGIC
    # Cells of the start whose outputs drive nothing once the patch is in go,
    # one level after the other.
    loads = defaultdict(int)
    for cell_name, (master, pins) in old.cells.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, nets in pins.items():
            if pin not in cell.outputs:
                for net in nets:
                    loads[net] += 1
    for port in old.outputs:
        loads[port] += 1
    for cell_name, pin, net in connections:
        loads[net] += 1
    for cell_name, pin, new_net, old_net in rewired:
        loads[old_net] -= 1
    removed_cells = []
    queue = [old_net for _, _, _, old_net in rewired]
    while queue:
        net = queue.pop()
        if loads[net] > 0 or net not in old_model.driver:
            continue
        name, pin = old_model.driver[net]
        master, pins = old.cells[name]
        if cells[master].kind != "logic" or name in removed_cells:
            continue
        if any(loads[n] > 0 for p, ns in pins.items() if p in cells[master].outputs for n in ns):
            continue
        removed_cells.append(name)
        for other_pin, nets in pins.items():
            if other_pin not in cells[master].outputs:
                for other in nets:
                    loads[other] -= 1
                    queue.append(other)

    # SELF-CHECK
    # The start with the patch laid in must equal the new netlist at every
    # compare point, on patterns of another seed.
    patched = Netlist()
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    for name, (master, pins) in old.cells.items():
        if name not in removed_cells:
            patched.cells[name] = (master, {pin: list(nets) for pin, nets in pins.items()})
    for cell_name, master in added_cells:
        patched.cells[cell_name] = (master, {})
    for cell_name, pin, net in connections:
        patched.cells[cell_name][1][pin] = [net]
    for cell_name, pin, new_net, old_net in rewired:
        patched.cells[cell_name][1][pin] = [new_net]
    checks = 0
    for seed in (7, 11):
        check_patched = Model(patched, cells, holds, args.width, seed)
        check_new = Model(new, cells, holds, args.width, seed)
        for point, net in check_new.compare.items():
            if point not in check_patched.compare:
                raise SystemExit(f"eco patch: self-check, {point} missing after the patch")
            if check_new.values[net] != check_patched.values[check_patched.compare[point]]:
                differ = check_new.values[net] ^ check_patched.values[check_patched.compare[point]]
                raise SystemExit(f"eco patch: self-check, {point} differs after the patch "
                                 f"in {bin(differ).count('1')} of {args.width} patterns")
            checks += 1
        extra = set(check_patched.compare) - set(check_new.compare)
        if extra:
            raise SystemExit(f"eco patch: self-check, {sorted(extra)[:3]} only after the patch")

    # OUTPUT
    def quoted(name):
        return "{" + name + "}"

    with open(f"{args.out}/patch.tcl", "w") as out:
        for net in added_nets:
            out.write(f"eco_add_net {quoted(net)}\n")
        for cell_name, master in added_cells:
            out.write(f"eco_add_cell {quoted(cell_name)} {master}\n")
        for cell_name, pin, net in connections:
            out.write(f"eco_connect {quoted(cell_name)} {pin} {quoted(net)}\n")
        for cell_name, pin, new_net, old_net in rewired:
            out.write(f"eco_connect {quoted(cell_name)} {pin} {quoted(new_net)}\n")
        for cell_name in removed_cells:
            out.write(f"eco_remove_cell {quoted(cell_name)}\n")
    # Nets whose pins the patch changes, which must be routed again: its own
    # nets, the start's nets that gain a new load, the rewired pins' old nets
    # and every net of a removed cell.
    touched = set(added_nets)
    touched.update(net for _, _, net in connections)
    for cell_name, pin, new_net, old_net in rewired:
        touched.update((new_net, old_net))
    for cell_name in removed_cells:
        touched.update(net for nets in old.cells[cell_name][1].values() for net in nets)
    masters = defaultdict(int)
    for cell_name, master in added_cells:
        masters[master] += 1
    summary = {
        "changed_points": [point for point, _ in changed],
        "cells_added": len(added_cells),
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_removed": removed_cells,
        "nets_added": len(added_nets),
        "nets_touched": len(touched),
        "registers_rewired": [name for name, _, _, _ in rewired],
        "self_check_points": checks,
    }
    json.dump(summary, open(f"{args.out}/summary.json", "w"), indent=1)
    print(f"cells added {len(added_cells)}, removed {len(removed_cells)}, nets added {len(added_nets)}, "
          f"nets touched {len(touched)}, "
          f"{checks} compare points equal after the patch")


def net_rank(netlist, model, net):
    # A net driven by a layout buffer is a later copy of a logic net, so the
    # logic net comes first.
    if net not in model.driver:
        return 0
    name, pin = model.driver[net]
    return 1 if re.match(r"(hold|rebuffer|split|load_slew|input|output|clkbuf|eco_)", name) else 0


if __name__ == "__main__":
    main()
