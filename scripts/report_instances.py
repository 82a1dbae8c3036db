#!/usr/bin/env python3
import argparse
import re
import sys

NAME_KINDS = [
    ("functional ECO cells", re.compile(r"^eco_cell_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|sram_clock|cfg_clock_delay)")),
    ("hold buffers", re.compile(r"^(hold|eco_hold_)")),
]
MASTER_KINDS = [
    ("fill and decap", re.compile(r"^(FILLER|DECAP)")),
    ("taps and row ends", re.compile(r"^TAPCELL")),
    ("tie cells", re.compile(r"^TIE(HI|LO)")),
    ("macros", re.compile(r"^fakeram")),
]
ORDER = ["synthesized logic", "functional ECO cells", "registers added in layout", "clock tree", "hold buffers", "repair buffers and resized logic",
         "tie cells", "taps and row ends", "macros", "fill and decap"]


def read_def(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        sys.exit(f"instances: no COMPONENTS in {path}")
    return components


def read_netlist(path):
    names = set()
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if match and match.group(1) != "module":
                names.add(match.group(2).lstrip("\\"))
    if not names:
        sys.exit(f"instances: no cells in {path}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", metavar="PREFIX", help="name prefix of spare cells, counted as a kind of their own")
    args = parser.parse_args()

    components = read_def(args.layout)
    synthesized = read_netlist(args.synth)

    # KINDS
    # A spare cell counts as a spare whatever its master, the group's tie cell too.
    order = ORDER if args.spares is None else ORDER[:-3] + ["spare cells"] + ORDER[-3:]
    counts = {kind: 0 for kind in order}
    for name, master in components:
        kind = None
        if args.spares is not None and name.startswith(args.spares):
            kind = "spare cells"
        for label, pattern in MASTER_KINDS:
            if kind is None and pattern.match(master):
                kind = label
        if kind is None and name in synthesized:
            kind = "synthesized logic"
        if kind is None:
            for label, pattern in NAME_KINDS:
                if pattern.match(name):
                    kind = label
                    break
        if kind is None and re.match(r"^(SDF|DFF)", master):
            kind = "registers added in layout"
        if kind is None:
            kind = "repair buffers and resized logic"
        counts[kind] += 1

    total = len(components)
    placed = total - counts["fill and decap"] - counts["macros"]
    with open(args.out, "w") as out:
        out.write(f"{args.title}\n")
        out.write(f"layout {args.layout}\n")
        out.write(f"synthesized netlist {args.synth}: {len(synthesized)} instances\n")
        for kind in order:
            out.write(f"{kind:34s} {counts[kind]:7d}\n")
        out.write(f"{'standard cells without fill':34s} {placed:7d}\n")
        out.write(f"{'all instances':34s} {total:7d}\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
