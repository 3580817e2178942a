#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--empty", action="append", default=[], help="cells that have no layout of their own")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    options = arguments()
    technology = db.Technology()
    technology.load(options.tech)
    load_options = technology.load_layout_options
    load_options.lefdef_config.lef_files = options.lef
    load_options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load_options)
    top = layout.top_cell()

    # cell layouts
    # Each cell that the DEF placed is emptied and filled with its own layout from the cells' GDS.
    wanted = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
    macros = lef_macros(options.lef)
    filled = set()
    for path in options.gds:
        library = db.Layout()
        library.read(path)
        for source in library.each_cell():
            target = wanted.get(source.name)
            if target is None or source.name in filled:
                continue
            target.clear()
            target.copy_tree(source)
            filled.add(source.name)

    # cells without a layout
    missing = []
    for name, cell in wanted.items():
        if name in filled or name not in macros:
            continue
        if any(fnmatch.fnmatch(name, pattern) for pattern in options.empty):
            cell.clear()
            print(f"merge_gds: {name} has no layout and stays empty")
        else:
            missing.append(name)
    if missing:
        sys.exit("merge_gds: no layout for " + ", ".join(sorted(missing)))

    # orphans
    # The cells' GDS brings cells of its own below those it fills, and cells that nothing places are removed.
    layout.cleanup([top.cell_index()])
    if len(layout.top_cells()) != 1:
        sys.exit("merge_gds: the layout has more than one top cell")

    layout.write(options.out, technology.save_layout_options)
    print(f"merge_gds: {options.out} with {len(filled)} cell layouts")


if __name__ == "__main__":
    main()
