import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


# A via in a DEF route follows a point: ( x y ) NAME
VIA_REFERENCE = re.compile(r"\)\s+([A-Za-z_][\w\[\].]*)")
NOT_VIAS = {"RECT", "MASK", "NEW", "VIRTUAL"}


def vias_used(def_file):
    names = set()
    in_routes = False
    with open(def_file) as text:
        for line in text:
            if line.startswith(("NETS", "SPECIALNETS")):
                in_routes = True
            elif line.startswith(("END NETS", "END SPECIALNETS")):
                in_routes = False
            elif in_routes:
                names.update(VIA_REFERENCE.findall(line))
    return names - NOT_VIAS


def fail(message):
    print(f"gds_merge: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.lyt, args.def_file, *args.lef, *args.gds]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    # READ THE DEF
    # The platform's technology file gives the layer map and reader options.
    # Its LEF list is relative and would be looked for beside the DEF, where a
    # missing technology LEF loses every via with only a warning, so the LEFs
    # are named here by absolute path.
    technology = db.Technology()
    technology.load(str(Path(args.lyt).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        fail(f"the DEF has no cell {args.top}")
    top = layout.cell(args.top)

    # Vias of the DEF and the LEFs come in as cells named VIA_*. A via that
    # the reader could not resolve is dropped with only a warning, so every
    # via name that the routes use must have its cell.
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    missing = sorted(name for name in vias_used(args.def_file) if not layout.has_cell(f"VIA_{name}"))
    if missing:
        fail(f"{len(missing)} vias of the routes did not come in: {', '.join(missing[:10])}")
    placed_vias = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)

    # CELL LAYOUTS
    # The cells that the DEF reader built from LEF are emptied and filled from
    # the kit's GDS, which keeps them as instances of the library's cells.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in via_cells:
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the tree below the top goes into the file, which drops the library
    # cells that the design does not use.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # CHECKS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    if empty:
        fail(f"{len(empty)} cells have no layout: {', '.join(sorted(empty)[:10])}")
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells outside the top: {', '.join(sorted(orphans)[:10])}")
    if len(list(merged.top_cells())) != 1:
        fail("the file would hold more than one top cell")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    counts = sum(1 for _ in merged_top.each_inst())
    print(f"gds_merge: wrote {args.out}: {counts} instances in {args.top}, {placed_vias} of them vias")


if __name__ == "__main__":
    main()
