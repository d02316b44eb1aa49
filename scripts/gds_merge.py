"""Streams a routed DEF to GDS with the layouts of its standard cells and macros.

Usage: gds_merge.py DEF OUT.gds --tech LYT --lef LEF... --gds GDS... [--top NAME]
"""
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top")
    args = parser.parse_args()

    # LEF paths are made absolute, because the reader counts relative ones from the DEF's folder,
    # and a macro or via that it cannot find is drawn as an empty dummy.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell() if args.top is None else layout.cell(args.top)
    if top is None:
        sys.exit(f"no top cell in {args.def_file}")

    # A master that the LEF files lack is read as an empty dummy, and its placement would be wrong.
    used = {layout.cell(index).name for index in top.called_cells()}
    dummies = sorted(name for name in used if layout.cell(name).bbox().empty())
    if dummies:
        sys.exit(f"masters missing from the LEF files: {' '.join(dummies[:20])}")

    # CELL LAYOUTS
    # Each cell that the DEF placed is filled from the library GDS, replacing its LEF abstract.
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in sorted(used):
            source = library.cell(name)
            if source is None:
                continue
            target = layout.cell(name)
            target.clear()
            target.copy_tree(source)

    # Every placed cell must have found its layout.
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        sys.exit(f"cells without layout: {' '.join(empty[:20])} ({len(empty)} in all)")

    # PINS
    # Pin shapes are written on the pin datatype (16) and also drawn (20), so that the decks count
    # them as metal.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 16 or info.layer not in (68, 69, 70, 71, 72):
            continue
        drawn = layout.layer(info.layer, 20)
        top.shapes(drawn).insert(top.shapes(index))

    # The headers get no time stamps, so that the same DEF always streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.set_format_from_filename(args.out)
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"{args.out}: top {top.name}, {len(used)} cell masters")


if __name__ == "__main__":
    main()
