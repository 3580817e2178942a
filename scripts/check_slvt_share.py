#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout
import netlist as nl

NAME = "SLVT share"
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


def arguments():
    parser = argparse.ArgumentParser(description="Share of standard cells that are SLVT, in a netlist or DEF.")
    parser.add_argument("design", help="netlist (.v) or placed DEF (.def)")
    parser.add_argument("--max", type=float, default=35.0, help="highest share in percent")
    return parser.parse_args()


def main():
    options = arguments()
    masters = nl.read_lefs(nl.platform_lefs())
    if options.design.endswith(".def"):
        components = layout.read_def(options.design).components
        if not components:
            raise nl.CheckError(f"{options.design}: no COMPONENTS")
    else:
        netlist = nl.read_netlist(options.design, masters)
        components = [(instance.name, instance.master) for instance in netlist.instances.values()]

    counts = {"L": 0, "R": 0, "SL": 0}
    macros = 0
    physical = 0
    for name, master in components:
        if master not in masters:
            raise nl.CheckError(f"no LEF view of {master} ({name})")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros += 1
            continue
        if kind in PHYSICAL:
            physical += 1
            continue
        vt = nl.vt_of(master)
        if vt is None:
            raise nl.CheckError(f"{name}: no threshold flavour in the name of {master}")
        counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        raise nl.CheckError("no standard cell")
    share = 100.0 * counts["SL"] / total
    figures = (f"{share:.1f}% SLVT (limit {options.max:g}%): {counts['SL']} of {total} standard cells, "
               f"{counts['L']} LVT, {counts['R']} RVT; {nl.plural(macros, 'macro')} and {physical} tap, fill "
               "and decap cells left out")
    return nl.verdict(NAME, share <= options.max, figures)


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
