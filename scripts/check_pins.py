#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import netlist as nl

NAME = "pins"
TOLERANCE = 0.001

# pattern, edge, place along the edge: "middle", "centre", "west half", "east half", "south band" or "any"
RULES = [
    ("clk", "north", "middle"),
    ("rst_n", "north", "middle"),
    ("in_*", "north", "west half"),
    ("apb_*", "north", "east half"),
    ("out_*", "south", "centre"),
    ("scan_*", "south", "any"),
    ("test_mode", "south", "any"),
    ("pt_in_*", "west", "south band"),
    ("pt_out_*", "east", "south band"),
]


def arguments():
    parser = argparse.ArgumentParser(description="Pin sides and bus order of a DEF, and its pins against a base DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--base", help="DEF whose die area and pins must be identical")
    parser.add_argument("--centre", type=float, default=1.0 / 3,
                        help="share of the edge, around its middle, that counts as the centre for out_*")
    parser.add_argument("--middle", type=float, default=0.2,
                        help="share of the edge, around its middle, that counts as near the centre for clk and rst_n")
    parser.add_argument("--south-band", type=float, default=45.0, help="height of the south band above the core, um")
    return parser.parse_args()


def edge_of(box, die):
    sides = []
    if abs(box[1] - die[1]) <= TOLERANCE:
        sides.append("south")
    if abs(box[3] - die[3]) <= TOLERANCE:
        sides.append("north")
    if abs(box[0] - die[0]) <= TOLERANCE:
        sides.append("west")
    if abs(box[2] - die[2]) <= TOLERANCE:
        sides.append("east")
    return sides[0] if len(sides) == 1 else None


def along(box, edge):
    if edge in ("north", "south"):
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


def check_sides(design, options):
    die = design.die
    width = die[2] - die[0]
    core_bottom = min((row[1] for row in design.rows), default=die[1])
    band_top = core_bottom + options.south_band
    faults = []
    matched = {pattern: 0 for pattern, _, _ in RULES}
    buses = {}
    signal = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    if not signal:
        raise nl.CheckError(f"{options.def_file}: no signal pins")
    for pin in signal:
        box = pin.box()
        if box is None or pin.status is None:
            faults.append(f"{pin.name} is not placed")
            continue
        rule = next((rule for rule in RULES if fnmatch.fnmatchcase(pin.name, rule[0])), None)
        if rule is None:
            faults.append(f"{pin.name} has no rule")
            continue
        pattern, edge, place = rule
        matched[pattern] += 1
        seen = edge_of(box, die)
        if seen != edge:
            faults.append(f"{pin.name} is on the {seen or 'no single'} edge, not the {edge}")
            continue
        position = along(box, edge)
        share = {"centre": options.centre, "middle": options.middle}.get(place)
        if share is not None and abs(position - (die[0] + width / 2)) > share * width / 2:
            faults.append(f"{pin.name} at x = {position:.3f} um is outside the middle {share:.2f} of the edge")
        elif place == "west half" and box[2] > die[0] + width / 2:
            faults.append(f"{pin.name} at x = {position:.3f} um is not in the west half")
        elif place == "east half" and box[0] < die[0] + width / 2:
            faults.append(f"{pin.name} at x = {position:.3f} um is not in the east half")
        elif place == "south band" and box[3] > band_top:
            faults.append(f"{pin.name} at y = {position:.3f} um is above the south band ({band_top:.3f} um)")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin.name)
        if bus:
            buses.setdefault(bus.group(1), []).append((int(bus.group(2)), position, edge))
    for pattern, count in matched.items():
        if count == 0:
            faults.append(f"no pin matches {pattern}")

    # bus order
    ordered = 0
    for bus, bits in sorted(buses.items()):
        bits.sort()
        if len({edge for _, _, edge in bits}) > 1:
            continue
        steps = [second[1] - first[1] for first, second in zip(bits, bits[1:])]
        if steps and not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            wrong = next(index for index, step in enumerate(steps) if (step > 0) != (steps[0] > 0) or step == 0)
            faults.append(f"{bus} is out of bit order at bits {bits[wrong][0]} and {bits[wrong + 1][0]}")
        else:
            ordered += 1
    return faults, len(signal), ordered


def compare(design, base, options):
    faults = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(design.die, base.die)):
        faults.append(f"die {design.die} differs from the base's {base.die}")
    names = set(design.pins)
    base_names = set(base.pins)
    for name in sorted(names - base_names)[:5]:
        faults.append(f"{name} is not in the base")
    for name in sorted(base_names - names)[:5]:
        faults.append(f"the base's {name} is missing")
    moved = []
    for name in sorted(names & base_names):
        mine = sorted(design.pins[name].boxes())
        theirs = sorted(base.pins[name].boxes())
        same = len(mine) == len(theirs) and all(
            a[0] == b[0] and all(abs(p - q) <= TOLERANCE for p, q in zip(a[1], b[1])) for a, b in zip(mine, theirs))
        if not same:
            moved.append(name)
    if moved:
        faults.append(f"{nl.plural(len(moved), 'pin')} differ from the base, e.g. {', '.join(moved[:5])}")
    return faults


def main():
    options = arguments()
    design = layout.read_def(options.def_file)
    faults, count, ordered = check_sides(design, options)
    figures = f"{count} signal pins on their edges, {ordered} buses in bit order"
    if options.base:
        base = layout.read_def(options.base)
        faults += compare(design, base, options)
        figures += f", die and {len(design.pins)} pins identical to {options.base}"
    for fault in faults[:30]:
        print(f"  {fault}")
    if faults:
        return nl.verdict(NAME, False, f"{nl.plural(len(faults), 'fault')} in {options.def_file}")
    return nl.verdict(NAME, True, f"{options.def_file}: {figures}")


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
