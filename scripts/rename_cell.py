#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

MODELS = ("slow", "fast", "shift_slow", "shift_fast")
MODES = ("func", "shift")


# each pattern must match exactly as often as given, and keeps its first group
def rename_text(source, target, cell, name, patterns):
    with open(source) as handle:
        text = handle.read()
    for pattern, count in patterns:
        text, found = re.subn(pattern.format(cell=re.escape(cell)), rf"\g<1>{name}", text, flags=re.M)
        if found != count:
            raise ValueError(f"{source}: {found} matches of {pattern.format(cell=cell)}, not {count}")
    with open(target, "w") as handle:
        handle.write(text)


def rename_gds(source, target, cell, name):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != cell:
        raise ValueError(f"{source}: top cells {[item.name for item in top]}, not {cell} alone")
    if layout.cell(name) is not None:
        raise ValueError(f"{source} already has a cell {name}")
    top[0].name = name
    layout.write(target)


def main():
    parser = argparse.ArgumentParser(prog="rename_cell.py")
    parser.add_argument("--cell", required=True, help="the top cell and module as laid out")
    parser.add_argument("--name", required=True, help="its name in the hand-off copies")
    parser.add_argument("--from", dest="source", required=True, help="the level's folder")
    parser.add_argument("--to", dest="target", required=True, help="the hand-off folder")
    args = parser.parse_args()
    cell, name = args.cell, args.name

    def source(path):
        return os.path.join(args.source, path.format(cell=cell))

    def target(path):
        return os.path.join(args.target, path.format(cell=name))

    try:
        if not os.path.isdir(args.target):
            raise ValueError(f"no folder {args.target}")
        rename_gds(source("final.gds"), target("{cell}.gds"), cell, name)
        rename_text(source("final.v"), target("{cell}.v"), cell, name, [(r"^(\s*module\s+){cell}\b", 1)])
        rename_text(source("final.spef"), target("{cell}.spef"), cell, name, [(r'^(\*DESIGN\s+"){cell}(?=")', 1)])
        rename_text(source("views/{cell}.lef"), target("{cell}.lef"), cell, name,
                    [(r"^(MACRO\s+){cell}\s*$", 1), (r"^(\s*FOREIGN\s+){cell}\b", 1), (r"^(END\s+){cell}\s*$", 1)])
        for model in MODELS:
            rename_text(source(f"views/{{cell}}_{model}.lib"), target(f"{{cell}}_{model}.lib"), cell, name,
                        [(rf"^(library\s*\(\s*){{cell}}(?=_{model}\s*\))", 1), (r'^(\s*cell\s*\(\s*"?){cell}(?="?\s*\))', 1)])
        for mode in MODES:
            rename_text(source(f"views/{{cell}}_{mode}.sdc"), target(f"{{cell}}_{mode}.sdc"), cell, name,
                        [(r"^(current_design\s+){cell}\s*$", 1)])
    except (OSError, ValueError, RuntimeError) as error:
        print(f"rename_cell.py: {error}", file=sys.stderr)
        return 1
    print(f"rename_cell.py: {cell} renamed {name} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
