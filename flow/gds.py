"""GDS of the routed design, with the cells' own layouts merged in as instances."""
import argparse
import fnmatch
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", default="", help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology's reader options hold the layer map. Its LEF paths are relative to the DEF's
    # folder, which loses the vias without an error, so the LEFs are named in full here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts replace the LEF views that the DEF reader drew; via cells stay as drawn
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    merged = 0
    black_boxes = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in macros:
            continue
        source = library.cell(cell.name)
        if source is None:
            if args.black_box and fnmatch.fnmatch(cell.name, args.black_box):
                black_boxes.append(cell.name)
            else:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        merged += 1
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {missing[:10]}")

    # A DEF without vias in the GDS means that the technology LEF was not read
    cuts = [index for index in layout.layer_indexes() if layout.get_info(index).name.startswith("V")]
    if not any(not top.begin_shapes_rec(index).at_end() for index in cuts):
        sys.exit("the GDS has no vias")

    layout.write(args.out, technology.save_layout_options)
    print(f"{args.out}: top cell {top.name}, {merged} cell layouts merged, "
          f"{len(black_boxes)} black boxes ({', '.join(sorted(black_boxes))})")


if __name__ == "__main__":
    main()
