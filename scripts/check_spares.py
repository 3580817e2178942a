#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

NAME = "spare cells"
SPARE = re.compile(r"^spare_([a-z0-9]+)_([A-Za-z0-9]+)_(\d+)$")
TIES = {"TIEHIx1": "tie_hi", "TIELOx1": "tie_lo"}
TIE_NET = re.compile(r"^spare_([a-z0-9]+)_tie_(hi|lo)(_\d+)?$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)$", re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                 re.M)
PLAN = ("spare_flavour", "spare_cells", "spare_tied_high", "spare_tie_loads", "spare_columns", "spare_rows",
        "spare_control", "spare_control_radius", "spare_cluster_width", "spare_search", "spare_reach")
SETTINGS = ("macro_halo", "macro_pin_halo", "row_height", "scan_clocks")
SAMPLE = 1.0


def arguments():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--plan", default="flow/spare_plan.tcl")
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--used", nargs="*", default=[], metavar="NAME",
                        help="spare cells that an ECO has used (names or patterns)")
    return parser.parse_args()


def read_plan(settings, plan):
    for path in (settings, plan):
        if not os.path.isfile(path):
            raise nl.CheckError(f"no file {path}")
    names = PLAN + SETTINGS
    script = f"source {settings}\nsource {plan}\n" + "".join(f'puts "{name}\\t[join [set {name}]]"\n' for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise nl.CheckError(f"the plan cannot be read: {result.stderr.strip()[:200]}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition("\t")
        values[key] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        raise nl.CheckError(f"the plan does not set {', '.join(missing)}")
    tie_loads = values["spare_tie_loads"]
    if tie_loads and (len(tie_loads) != 1 or not tie_loads[0].isdigit() or int(tie_loads[0]) < 1):
        raise nl.CheckError(f"spare_tie_loads is {' '.join(tie_loads)}, not a count of loads")
    plan_values = {
        "flavour": values["spare_flavour"][0],
        "cells": dict(zip(values["spare_cells"][0::2], map(int, values["spare_cells"][1::2]))),
        "tied_high": set(values["spare_tied_high"]),
        "tie_loads": int(tie_loads[0]) if tie_loads else None,
        "columns": int(values["spare_columns"][0]),
        "rows": int(values["spare_rows"][0]),
        "control": [(label, prefix, int(count)) for label, prefix, count in
                    zip(*[iter(values["spare_control"])] * 3)],
        "radius": float(values["spare_control_radius"][0]),
        "width": float(values["spare_cluster_width"][0]),
        "search": float(values["spare_search"][0]),
        "reach": float(values["spare_reach"][0]),
        "halo": float(values["macro_halo"][0]),
        "pin_halo": float(values["macro_pin_halo"][0]),
        "row_height": float(values["row_height"][0]),
        "clocks": set(values["scan_clocks"]),
    }
    return plan_values


# one tie cell of each kind, or as many as the tied inputs need at the plan's loads each
def add_tie_cells(plan, masters):
    tied = dict.fromkeys(TIES, 0)
    for cell, count in plan["cells"].items():
        master = f"{cell}_ASAP7_75t_{plan['flavour']}"
        if master not in masters:
            raise nl.CheckError(f"no LEF view of {master}")
        for pin, view in masters[master]["pins"].items():
            if view["direction"] in ("INPUT", "INOUT") and view["use"] not in ("POWER", "GROUND"):
                tied["TIEHIx1" if pin in plan["tied_high"] else "TIELOx1"] += count
    for cell, inputs in tied.items():
        limit = plan["tie_loads"]
        plan["cells"][cell] = 1 if limit is None else max(1, -(-inputs // limit))


def tie_nets(plan, cluster, cell):
    base = f"spare_{cluster}_{TIES[cell]}"
    return [base] + [f"{base}_{index}" for index in range(1, plan["cells"][cell])]


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise nl.CheckError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_layout(path):
    text = nl.read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise nl.CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))

    rows = []
    for match in ROW.finditer(text):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x * scale, y * scale, (x + count_x * step_x) * scale, count_y))
    if not rows:
        raise nl.CheckError(f"{path}: no ROW")

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise nl.CheckError(f"{path}: unparsed component statement {statement.strip()[:60]!r}")
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        placed = PLACEMENT.search(statement)
        status, x, y, orientation = (placed.group(1), int(placed.group(2)) * scale, int(placed.group(3)) * scale,
                                     placed.group(4)) if placed else (None, None, None, None)
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orientation": orientation}
    if len(components) != declared:
        raise nl.CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")

    declared, body = section(text, "NETS", path)
    nets = {}
    uses = {}
    count = 0
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head, _, tail = statement.partition(" + ")
        words = head.split()
        if not words or words[0] != "-" or len(words) < 2:
            raise nl.CheckError(f"{path}: unparsed net statement {statement.strip()[:60]!r}")
        name = words[1].replace("\\", "")
        nets[name] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in CONNECTION.findall(head)]
        use = re.search(r"\+\s+USE\s+(\w+)", " + " + tail)
        uses[name] = use.group(1) if use else "SIGNAL"
        count += 1
    if count != declared:
        raise nl.CheckError(f"{path}: NETS declares {declared} and holds {count}")
    return rows, components, nets, uses


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def main():
    options = arguments()
    plan = read_plan(options.settings, options.plan)
    masters = nl.read_lefs(nl.platform_lefs())
    add_tie_cells(plan, masters)
    rows, components, nets, uses = read_layout(options.def_file)
    for name, component in components.items():
        if component["master"] not in masters:
            raise nl.CheckError(f"no LEF view of {component['master']} ({name})")
        if component["x"] is None:
            raise nl.CheckError(f"{name} is not placed")

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] + plan["row_height"] * row[3] for row in rows))
    results = []

    def result(item, faults, text):
        results.append((item, not faults, text if not faults else
                        f"{len(faults)} faults, such as {'; '.join(faults[:3])}"))

    # pins of every instance
    pins = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner != "PIN":
                pins.setdefault(owner, {})[pin] = net

    # spares by cluster
    clusters = {}
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name} breaks the naming rule spare_<cluster>_<cell>_<n>")
            continue
        cluster, cell, _ = match.groups()
        if component["master"] != f"{cell}_ASAP7_75t_{plan['flavour']}":
            faults.append(f"{name} is a {component['master']}")
        clusters.setdefault(cluster, {})[name] = dict(component, cell=cell)
    names = [f"r{row}c{column}" for row in range(plan["rows"]) for column in range(plan["columns"])]
    names += [f"{label}{index}" for label, _, count in plan["control"] for index in range(count)]
    for cluster in names:
        if cluster not in clusters:
            faults.append(f"cluster {cluster} is missing")
    for cluster in sorted(set(clusters) - set(names)):
        faults.append(f"cluster {cluster} is not in the plan")
    for cluster in names:
        counts = {}
        for spare in clusters.get(cluster, {}).values():
            counts[spare["cell"]] = counts.get(spare["cell"], 0) + 1
        if cluster in clusters and counts != plan["cells"]:
            wrong = sorted(cell for cell in set(counts) | set(plan["cells"])
                           if counts.get(cell, 0) != plan["cells"].get(cell, 0))
            faults.append(f"cluster {cluster} holds " + ", ".join(
                f"{counts.get(cell, 0)} {cell} for {plan['cells'].get(cell, 0)}" for cell in wrong))
    per_cluster = sum(plan["cells"].values())
    spare_count = sum(len(members) for members in clusters.values())
    result("count_and_mix", faults, f"{len(names)} clusters of {per_cluster} cells ({spare_count} in all), "
                                    f"{', '.join(f'{count} {cell}' for cell, count in plan['cells'].items())} each")

    spares = {name: spare for members in clusters.values() for name, spare in members.items()}
    owner = {name: SPARE.match(name).group(1) for name in spares}
    used = set()
    for pattern in options.used:
        found = [name for name in spares if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            raise nl.CheckError(f"--used {pattern} names no spare cell")
        used.update(found)

    # fixed placement
    faults = [f"{name} is {spare['status']}" for name, spare in sorted(spares.items()) if spare["status"] != "FIXED"]
    result("fixed", faults, f"all {len(spares)} spare cells are FIXED")

    # tie cells and their nets
    faults = []
    load_faults = []
    most = 0
    for cluster in names:
        for cell in TIES:
            output = "H" if cell == "TIEHIx1" else "L"
            for index, net in enumerate(tie_nets(plan, cluster, cell)):
                tie = f"spare_{cluster}_{cell}_{index}"
                if pins.get(tie, {}).get(output) != net:
                    faults.append(f"{tie} does not drive {net}")
                for load, pin in nets.get(net, []):
                    if load == "PIN" or owner.get(load) != cluster:
                        faults.append(f"{net} reaches {load}/{pin}, outside its cluster")
                loads = len([pair for pair in nets.get(net, []) if pair != (tie, output)])
                most = max(most, loads)
                if plan["tie_loads"] is not None and loads > plan["tie_loads"]:
                    load_faults.append(f"{net} holds {loads} loads")
    if plan["tie_loads"] is None:
        result("tie_cells", faults, f"every cluster has its own TIEHIx1 and TIELOx1 on spare_<cluster>_tie_hi and "
                                    f"_tie_lo, which reach its own spares alone")
    else:
        result("tie_cells", faults, f"every cluster has its own {plan['cells']['TIEHIx1']} TIEHIx1 and "
                                    f"{plan['cells']['TIELOx1']} TIELOx1, each on a net of its own "
                                    f"(spare_<cluster>_tie_lo, _tie_lo_1 and on), which reach its own spares alone")
        result("tie_loads", load_faults, f"no tie net holds more than {plan['tie_loads']} of the spares' inputs "
                                         f"(largest {most})")

    # inputs and outputs
    clock_nets = {net for net, use in uses.items() if use == "CLOCK"}
    scan_nets = set()
    for net, connections in nets.items():
        for cell, pin in connections:
            if cell == "PIN":
                if pin in plan["clocks"]:
                    clock_nets.add(net)
                if re.match(r"scan_(in|out)\[", pin):
                    scan_nets.add(net)
            elif cell not in spares:
                master = masters[components[cell]["master"]]
                if pin == "SI":
                    scan_nets.add(net)
                elif master["pins"].get(pin, {}).get("use") == "CLOCK" or pin == "CLK":
                    clock_nets.add(net)
    input_faults = []
    output_faults = []
    net_faults = []
    for name, spare in sorted(spares.items()):
        cluster = owner[name]
        if spare["cell"] in TIES:
            continue
        connected = pins.get(name, {})
        # a used spare flop either stays off the chains, SI and SE tied, or joins one with both connected
        low_nets = tie_nets(plan, cluster, "TIELOx1")
        tied_scan = [pin for pin in ("SI", "SE") if pin in connected and connected[pin] in low_nets]
        chained = name in used and "SI" in connected and not tied_scan
        for pin, view in masters[spare["master"]]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = connected.get(pin)
            # a used spare may read a flop's output that also shifts the chain, and drives it only from a chain
            if net in scan_nets and (name not in used or (view["direction"] == "OUTPUT" and not chained)):
                net_faults.append(f"{name}/{pin} is on the scan net {net}")
            if net in clock_nets and not (name in used and pin == "CLK"):
                net_faults.append(f"{name}/{pin} is on the clock net {net}")
            if view["direction"] == "INPUT":
                tied = tie_nets(plan, cluster, "TIEHIx1" if pin in plan["tied_high"] else "TIELOx1")
                if name in used:
                    tie_net = TIE_NET.match(net or "")
                    if tie_net and tie_net.group(1) != cluster:
                        input_faults.append(f"{name}/{pin} is on {net} of another cluster")
                    if pin in ("SI", "SE") and len(tied_scan) == 1:
                        input_faults.append(f"{name} has {tied_scan[0]} tied and the other scan pin connected")
                elif net not in tied:
                    wanted = tied[0] if len(tied) == 1 else f"one of {tied[0]} and {tied[0]}_1 to _{len(tied) - 1}"
                    input_faults.append(f"{name}/{pin} is on {net or 'no net'}, not {wanted}"
                                        + ("" if name in used else " (not listed as used)"))
            elif view["direction"] == "OUTPUT":
                if name in used and net is None:
                    output_faults.append(f"{name} is listed as used and its {pin} is open")
                elif name not in used and net is not None:
                    output_faults.append(f"{name}/{pin} drives {net} (not listed as used)")
    result("inputs_tied", input_faults, f"every input of an unused spare is on its own cluster's tie "
                                        f"{'net' if plan['tie_loads'] is None else 'nets'}, SETN and RESETN high, "
                                        f"the rest low")
    result("outputs_open", output_faults, f"every unused spare's output is open, every used one's connected")
    result("clock_and_scan", net_faults, f"no spare pin on a clock net or a scan chain ({len(clock_nets)} clock "
                                         f"nets, {len(scan_nets)} scan nets)")

    # macro keep-outs
    keep_outs = []
    for name, component in components.items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        left, bottom, right, top = box_of(component, masters)
        west = plan["pin_halo"] if component["orientation"] == "N" else plan["halo"]
        east = plan["pin_halo"] if component["orientation"] == "FN" else plan["halo"]
        keep_outs.append((name, (left - west, bottom - plan["halo"], right + east, top + plan["halo"])))
    faults = [f"{name} in the keep-out of {macro}" for name, spare in sorted(spares.items())
              for macro, box in keep_outs if overlap(box_of(spare, masters), box)]
    result("macro_halos", faults, f"no spare within {plan['halo']:.1f} um of a macro, {plan['pin_halo']:.1f} um on "
                                  f"its pin side ({len(keep_outs)} macros)")

    # places: the grid, and rings around the control units' registers
    targets = {}
    pitch_x = (core[2] - core[0]) / plan["columns"]
    pitch_y = (core[3] - core[1]) / plan["rows"]
    for row in range(plan["rows"]):
        for column in range(plan["columns"]):
            targets[f"r{row}c{column}"] = (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
    for label, prefix, count in plan["control"]:
        registers = [box_of(component, masters) for name, component in components.items()
                     if name.startswith(prefix + ".") and name not in spares
                     and any(pin["use"] == "CLOCK" for pin in masters[component["master"]]["pins"].values())
                     and masters[component["master"]]["class"] == "CORE"]
        if not registers:
            raise nl.CheckError(f"no register under {prefix}")
        centre_x = sum((box[0] + box[2]) / 2 for box in registers) / len(registers)
        centre_y = sum((box[1] + box[3]) / 2 for box in registers) / len(registers)
        for index in range(count):
            angle = 2 * math.pi * index / count
            targets[f"{label}{index}"] = (centre_x + plan["radius"] * math.cos(angle),
                                          centre_y + plan["radius"] * math.sin(angle))
    centres = {}
    faults = []
    worst = 0.0
    for cluster in names:
        boxes = [box_of(spare, masters) for spare in clusters.get(cluster, {}).values()]
        if not boxes:
            continue
        extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                  max(box[2] for box in boxes), max(box[3] for box in boxes))
        width = extent[2] - extent[0]
        height = extent[3] - extent[1]
        centres[cluster] = ((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2)
        target_x, target_y = targets[cluster]
        target_x = min(max(target_x, core[0] + width / 2), core[2] - width / 2)
        target_y = min(max(target_y, core[1] + height / 2), core[3] - height / 2)
        shift = math.hypot(centres[cluster][0] - target_x, centres[cluster][1] - target_y)
        worst = max(worst, shift)
        # the plan's search plus the snap to sites and rows
        if shift > plan["search"] + plan["row_height"]:
            faults.append(f"cluster {cluster} stands {shift:.1f} um from its place ({target_x:.1f}, {target_y:.1f})")
        if width > plan["width"] + 1e-6:
            faults.append(f"cluster {cluster} is {width:.2f} um wide")
    result("places", faults, f"every cluster within {worst:.1f} um of its place on the {plan['columns']} x "
                             f"{plan['rows']} grid or its control unit's ring (limit {plan['search']:.1f} um)")

    # coverage of the standard-cell area
    faults = []
    farthest = (0.0, None)
    if centres:
        steps_x = int((core[2] - core[0]) / SAMPLE)
        steps_y = int((core[3] - core[1]) / SAMPLE)
        points = list(centres.values())
        for step_y in range(steps_y + 1):
            y = core[1] + step_y * SAMPLE
            for step_x in range(steps_x + 1):
                x = core[0] + step_x * SAMPLE
                if any(inside((x, y), box) for _, box in keep_outs):
                    continue
                distance = min(math.hypot(x - px, y - py) for px, py in points)
                if distance > farthest[0]:
                    farthest = (distance, (x, y))
        if farthest[0] > plan["reach"]:
            faults.append(f"({farthest[1][0]:.0f}, {farthest[1][1]:.0f}) lies {farthest[0]:.1f} um from the "
                          f"nearest cluster")
    else:
        faults.append("no cluster")
    result("coverage", faults, f"every point of the standard-cell area within {farthest[0]:.1f} um of a "
                               f"cluster (limit {plan['reach']:.1f} um)")

    # used and left
    for cluster in names:
        members = clusters.get(cluster, {})
        taken = sorted(name for name in members if name in used)
        logic = [name for name in members if members[name]["cell"] not in TIES]
        where = centres.get(cluster)
        place = f"({where[0]:.1f}, {where[1]:.1f})" if where else "(missing)"
        print(f"  cluster {cluster:6s} at {place:16s} {len(taken)} used, {len(logic) - len(taken)} left"
              + (f": {', '.join(taken)}" if taken else ""))
    for item, passed, text in results:
        print(f"{'pass' if passed else 'FAIL'} {item:15s} {text}")
    failed = [item for item, passed, _ in results if not passed]
    summary = (f"{len(clusters)} clusters, {spare_count} spare cells, {len(used)} used; "
               f"core covered within {farthest[0]:.1f} um")
    if failed:
        return nl.verdict(NAME, False, f"{', '.join(failed)}; {summary}")
    return nl.verdict(NAME, True, summary)


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
