#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

NAME = "gds layers"
# the cells' own layers below M1 (well to V0), their implants and threshold layers and their outline
BASE_LAYERS = {*range(1, 19), 88, 97, 98, 100}


def arguments():
    parser = argparse.ArgumentParser(
        description="Count the shapes that a second GDS adds to and removes from a first, layer by layer. The shapes "
                    "of an added or removed instance count on the layers of its cell.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--fixed", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layers that must not change; 'base' stands for the cells' own layers below M1")
    return parser.parse_args()


def layer_names(path):
    names = {}
    if not path:
        return names
    with open(path) as handle:
        text = handle.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        found = re.match(r"\s*\d+\s*/\s*\d+\s*(.*)", name)
        names[source.strip()] = found.group(1).strip() if found else name.strip()
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layer_key(layout, index):
    info = layout.get_info(index)
    return f"{info.layer}/{info.datatype}"


def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text}"
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return str(shape.polygon)
    return str(shape)


def instance_key(layout, instance):
    array = f" {instance.na}x{instance.nb} {instance.a} {instance.b}" if instance.is_regular_array() else ""
    return f"{layout.cell(instance.cell_index).name} {instance.trans}{array}"


# shapes of a cell and its children on each layer, counted once for every placement
class Counts:
    def __init__(self, layout):
        self.layout = layout
        self.known = {}

    def of(self, index):
        if index in self.known:
            return self.known[index]
        cell = self.layout.cell(index)
        counts = collections.Counter()
        for layer in self.layout.layer_indexes():
            size = cell.shapes(layer).size()
            if size:
                counts[layer_key(self.layout, layer)] += size
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            for key, size in self.of(instance.cell_index).items():
                counts[key] += size * copies
        self.known[index] = counts
        return counts


def signature(layout, cell):
    parts = []
    for layer in layout.layer_indexes():
        shapes = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
        if shapes:
            parts.append((layer_key(layout, layer), tuple(shapes)))
    parts.append(tuple(sorted(instance_key(layout, instance) for instance in cell.each_inst())))
    return hash(tuple(parts))


def main():
    options = arguments()
    names = layer_names(options.names)
    try:
        first, first_top = read(options.first)
        second, second_top = read(options.second)
    except (RuntimeError, ValueError, OSError) as error:
        print(f"{NAME}: FAIL cannot run: {error}")
        return 2

    # shapes of the top cells
    added = collections.Counter()
    removed = collections.Counter()
    totals = {}
    for layout, top, side in ((first, first_top, 0), (second, second_top, 1)):
        for layer in layout.layer_indexes():
            key = layer_key(layout, layer)
            totals.setdefault(key, [0, 0])[side] += top.shapes(layer).size()
    for key in totals:
        keys = []
        for layout, top in ((first, first_top), (second, second_top)):
            found = [index for index in layout.layer_indexes() if layer_key(layout, index) == key]
            keys.append(collections.Counter(shape_key(shape) for index in found
                                            for shape in top.shapes(index).each()))
        added[key] += sum((keys[1] - keys[0]).values())
        removed[key] += sum((keys[0] - keys[1]).values())

    # placements in the top cells, each counted with its cell's shapes
    placed = []
    for layout, top in ((first, first_top), (second, second_top)):
        placed.append(collections.Counter(instance_key(layout, instance) for instance in top.each_inst()))
    new_places = placed[1] - placed[0]
    old_places = placed[0] - placed[1]
    first_counts = Counts(first)
    second_counts = Counts(second)
    by_cell = collections.Counter()
    for places, layout, counts, tally, sign in ((new_places, second, second_counts, added, "+"),
                                                (old_places, first, first_counts, removed, "-")):
        for key, number in places.items():
            cell = layout.cell(key.split(" ", 1)[0])
            by_cell[f"{sign}{cell.name}"] += number
            for layer, size in counts.of(cell.cell_index()).items():
                tally[layer] += size * number
                totals.setdefault(layer, [0, 0])

    # cells of one name whose contents differ
    changed = []
    for cell in first.each_cell():
        if cell.cell_index() == first_top.cell_index():
            continue
        other = second.cell(cell.name)
        if other is None:
            continue
        if signature(first, cell) != signature(second, other):
            changed.append(cell.name)

    print(f"{'layer':28s} {'first':>10s} {'second':>10s} {'added':>8s} {'removed':>8s}")
    for key in sorted(totals, key=lambda text: tuple(int(part) for part in text.split("/"))):
        label = f"{names[key]} ({key})" if key in names else key
        print(f"{label:28s} {totals[key][0]:10d} {totals[key][1]:10d} {added[key]:8d} {removed[key]:8d}")
    print(f"placements: {sum(new_places.values())} added, {sum(old_places.values())} removed"
          + (": " + ", ".join(f"{name} {count}" for name, count in sorted(by_cell.items())[:12]) if by_cell else ""))
    print(f"cells whose contents differ: {', '.join(changed) if changed else 'none'}")

    fixed = []
    for item in options.fixed:
        if item == "base":
            fixed += [key for key in totals if int(key.split("/")[0]) in BASE_LAYERS]
        elif re.fullmatch(r"\d+/\d+", item):
            fixed.append(item)
        else:
            print(f"{NAME}: FAIL cannot run: --fixed {item} is not LAYER/DATATYPE or base")
            return 2
    broken = sorted({key for key in fixed if added[key] or removed[key]})
    if changed:
        broken.append("cells " + ", ".join(changed[:5]))
    changed_layers = sorted(key for key in totals if added[key] or removed[key])
    summary = f"{len(changed_layers)} of {len(totals)} layers changed ({', '.join(changed_layers) or 'none'})"
    if broken:
        print(f"{NAME}: FAIL {summary}; fixed layers changed: {', '.join(broken)}")
        return 1
    print(f"{NAME}: PASS {summary}; {len(set(fixed))} fixed layers unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
