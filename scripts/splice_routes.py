import argparse
import os
import re
import sys

SECTION_START = re.compile(r"^([A-Z]+) (\d+) ;\s*$")
KEPT_SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


class SpliceError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Write the patched DEF with the listed nets' NETS entries taken from the routed DEF.")
    parser.add_argument("--patched", required=True, help="start DEF with the new connections and old wiring")
    parser.add_argument("--routed", required=True, help="DEF written by the router after routing the held DEF")
    parser.add_argument("--nets", required=True, help="rerouted nets, one a line")
    parser.add_argument("--held", help="held-wire DEF; the routed DEF must keep its special nets")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_sections(path):
    """Splits a DEF into sections: {name: (first line index, last line index)} and the lines."""
    with open(path) as text:
        lines = text.readlines()
    sections = {}
    open_name = None
    for index, line in enumerate(lines):
        if open_name is None:
            match = SECTION_START.match(line)
            if match and match.group(1) not in ("VERSION", "UNITS"):
                open_name = match.group(1)
                sections[open_name] = [index, None]
        elif line.strip() == f"END {open_name}":
            sections[open_name][1] = index
            open_name = None
    if open_name is not None:
        raise SpliceError(f"{path}: section {open_name} has no END")
    return lines, {name: tuple(span) for name, span in sections.items()}


def entries(lines, span, path, section):
    """The entries of a section in order, each as (name, lines)."""
    first, last = span
    result = []
    current = None
    for line in lines[first + 1:last]:
        stripped = line.strip()
        if current is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise SpliceError(f"{path}: {section} line outside an entry: {stripped[:60]}")
            current = (stripped.split()[1], [])
        current[1].append(line)
        if stripped.endswith(";"):
            result.append(current)
            current = None
    if current is not None:
        raise SpliceError(f"{path}: {section} entry {current[0]} has no end")
    declared = int(SECTION_START.match(lines[first]).group(2))
    if declared != len(result):
        raise SpliceError(f"{path}: {section} declares {declared} entries and holds {len(result)}")
    return result


def section_text(lines, sections, name):
    first, last = sections[name]
    return lines[first:last + 1]


def connections(entry_lines):
    text = " ".join(line.strip() for line in entry_lines)
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def via_names(entry_lines):
    names = set()
    for line in entry_lines:
        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
        # A via name follows a point and is not a keyword or a number.
        for before, token in zip(tokens, tokens[1:]):
            if before == ")" and re.match(r"^[A-Za-z_][\w\[\]]*$", token) and token not in ("NEW", "RECT", "MASK",
                                                                                        "VIRTUAL"):
                names.add(token)
    return names


def is_routed(entry_lines):
    return any(re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", line) for line in entry_lines)


def splice(arguments):
    with open(arguments.nets) as text:
        listed = [line.strip() for line in text if line.strip() and not line.startswith("#")]
    if not listed:
        raise SpliceError("no nets listed")
    listed_set = set(listed)

    patched_lines, patched_sections = read_sections(arguments.patched)
    routed_lines, routed_sections = read_sections(arguments.routed)
    for name in ("NETS",) + KEPT_SECTIONS:
        for path, sections in ((arguments.patched, patched_sections), (arguments.routed, routed_sections)):
            if name not in sections:
                raise SpliceError(f"{path}: no {name} section")

    # PLACEMENT AND PINS
    # The router may not move, add or resize a cell or a pin. The held DEF
    # marks the pins of held nets special, which is all that may differ.
    for name in ("COMPONENTS", "PINS"):
        patched_text = [line.replace(" + SPECIAL", "") for line in section_text(patched_lines, patched_sections, name)]
        routed_text = [line.replace(" + SPECIAL", "") for line in section_text(routed_lines, routed_sections, name)]
        if patched_text != routed_text:
            raise SpliceError(f"{name} of the routed DEF differ from the patched DEF")

    # HELD WIRES
    if arguments.held:
        held_lines, held_sections = read_sections(arguments.held)
        for name in ("SPECIALNETS", "PINS"):
            if section_text(held_lines, held_sections, name) != section_text(routed_lines, routed_sections, name):
                raise SpliceError(f"{name} of the routed DEF differ from the held DEF: held nets changed")

    # LISTED NETS
    patched_nets = entries(patched_lines, patched_sections["NETS"], arguments.patched, "NETS")
    routed_nets = dict(entries(routed_lines, routed_sections["NETS"], arguments.routed, "NETS"))
    patched_names = {name for name, _ in patched_nets}
    for name in listed:
        if name not in patched_names:
            raise SpliceError(f"listed net {name} is not in the NETS of the patched DEF")
        if name not in routed_nets:
            raise SpliceError(f"listed net {name} is not in the NETS of the routed DEF")
        if not is_routed(routed_nets[name]):
            raise SpliceError(f"listed net {name} has no wiring in the routed DEF")
    patched_by_name = dict(patched_nets)
    for name in listed:
        if connections(patched_by_name[name]) != connections(routed_nets[name]):
            raise SpliceError(f"listed net {name} has other connections in the routed DEF")

    # VIAS
    # Vias of the routed nets that the patched DEF does not define are added
    # with the routed DEF's definition.
    patched_vias = dict(entries(patched_lines, patched_sections["VIAS"], arguments.patched, "VIAS"))
    routed_vias = dict(entries(routed_lines, routed_sections["VIAS"], arguments.routed, "VIAS"))
    for name, definition in routed_vias.items():
        if name in patched_vias and patched_vias[name] != definition:
            raise SpliceError(f"via {name} is defined differently in the routed DEF")
    used = set()
    for name in listed:
        used |= via_names(routed_nets[name])
    new_vias = sorted(name for name in used if name in routed_vias and name not in patched_vias)

    # OUTPUT
    out = []
    first, last = patched_sections["NETS"]
    vias_first, vias_last = patched_sections["VIAS"]
    index = 0
    while index < len(patched_lines):
        if index == vias_first and new_vias:
            out.append(f"VIAS {len(patched_vias) + len(new_vias)} ;\n")
            out.extend(patched_lines[vias_first + 1:vias_last])
            for name in new_vias:
                out.extend(routed_vias[name])
            out.append(patched_lines[vias_last])
            index = vias_last + 1
            continue
        if index == first:
            out.append(patched_lines[first])
            for name, entry_lines in patched_nets:
                out.extend(routed_nets[name] if name in listed_set else entry_lines)
            out.append(patched_lines[last])
            index = last + 1
            continue
        out.append(patched_lines[index])
        index += 1
    with open(arguments.out, "w") as text:
        text.writelines(out)
    return listed, new_vias, patched_lines, patched_sections


def verify(arguments, listed, new_vias, patched_lines, patched_sections):
    """Reads the written DEF back and holds it to the patched DEF."""
    listed_set = set(listed)
    out_lines, out_sections = read_sections(arguments.out)
    if set(out_sections) != set(patched_sections):
        raise SpliceError("the output's sections differ from the patched DEF")
    for name in KEPT_SECTIONS:
        if name == "VIAS" and new_vias:
            patched_vias = entries(patched_lines, patched_sections["VIAS"], arguments.patched, "VIAS")
            out_vias = entries(out_lines, out_sections["VIAS"], arguments.out, "VIAS")
            if out_vias[:len(patched_vias)] != patched_vias or \
                    [name for name, _ in out_vias[len(patched_vias):]] != new_vias:
                raise SpliceError("VIAS of the output differ from the patched DEF beyond the new vias")
        elif section_text(out_lines, out_sections, name) != section_text(patched_lines, patched_sections, name):
            raise SpliceError(f"{name} of the output differ from the patched DEF")

    patched_nets = entries(patched_lines, patched_sections["NETS"], arguments.patched, "NETS")
    out_nets = entries(out_lines, out_sections["NETS"], arguments.out, "NETS")
    if [name for name, _ in patched_nets] != [name for name, _ in out_nets]:
        raise SpliceError("the output's nets differ in name or order from the patched DEF")
    for (name, patched_entry), (_, out_entry) in zip(patched_nets, out_nets):
        if name not in listed_set and patched_entry != out_entry:
            raise SpliceError(f"unlisted net {name} differs between the patched DEF and the output")

    # Every line outside the NETS and VIAS sections is the patched DEF's own.
    def outside(lines, sections):
        skipped = set()
        for name in ("NETS", "VIAS"):
            first, last = sections[name]
            skipped.update(range(first, last + 1))
        return [line for index, line in enumerate(lines) if index not in skipped]

    if outside(out_lines, out_sections) != outside(patched_lines, patched_sections):
        raise SpliceError("lines outside NETS and VIAS differ from the patched DEF")
    changed = sum(1 for (name, patched_entry), (_, out_entry) in zip(patched_nets, out_nets)
                  if patched_entry != out_entry)
    return changed


def main():
    arguments = parse_arguments()
    try:
        listed, new_vias, patched_lines, patched_sections = splice(arguments)
        changed = verify(arguments, listed, new_vias, patched_lines, patched_sections)
    except SpliceError as error:
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        sys.exit(f"splice_routes: FAIL, {error}")
    print(f"splice_routes: {len(listed)} nets spliced, {changed} entries changed, "
          f"{len(new_vias)} vias added{': ' + ' '.join(new_vias) if new_vias else ''}")


main()
