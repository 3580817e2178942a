"""Finds what a functional ECO must change in a routed layout, from two synthesized netlists.

The old netlist is the one that the layout was built from, and the new one is the changed RTL's, both synthesized by
the same script. Every register input, clock gate input, macro input and output port is an endpoint. An endpoint
whose fan-in cone differs between the two netlists, with registers taken by their RTL names, is changed. The script
writes the new netlist's cones of the changed endpoints as a patch of the layout: new cells and nets, the
connections of their pins, and the endpoint pins to connect to them. Their leaves are register outputs, clock gate
and macro outputs and input ports, which the layout reads by the old netlist's instance names.
"""
import argparse
import glob
import gzip
import hashlib
import os
import random
import re
import sys

import numpy

import netlist as nl

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
PREFIX = "eco1_"


def is_sequential(master, masters):
    return master.startswith(SEQUENTIAL) or masters[master]["class"].startswith("BLOCK")


def read_registers(path):
    by_instance = {}
    by_source = {}
    for line in nl.read_text(path).splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 5:
            raise nl.CheckError(f"{path}: line with {len(fields)} fields: {line!r}")
        source, fate, instance, pin, polarity = fields[:5]
        if fate != "kept":
            raise nl.CheckError(f"{path}: register {source} is {fate}, not kept")
        by_instance[instance] = source
        by_source[source] = (instance, pin, polarity)
    return by_instance, by_source


def read_functions(paths):
    """Output functions of the library's cells, as Python expressions of their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and cell is not None and pin is not None:
                    text = match.group(1)
                    text = re.sub(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", r"(~\1)", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


# leaf values: the same bits for the same leaf in both netlists. A quarter of the vectors take each bit at random,
# with a share at densities of 0.1 and 0.9. In the rest every bus (the bits of one port or register vector) takes a
# small value, the same for all its bits, so that a decode of one address or count is met in some vectors. A write of
# one APB address under four control bits comes about once in 8,000 of those vectors, so they must be many: with
# 4,096 of them the cone of a register that only such a write changes was once taken as unchanged.
WIDTH = 65536
SEGMENTS = ((16384, 0.5), (4096, 0.1), (4096, 0.9))
SMALL = 64
MASK = (1 << WIDTH) - 1


def leaf_value(name):
    match = re.fullmatch(r"(\S+ )?(.*?)(\[(\d+)\])?( \S+)?", name)
    kind, bus, index, pin = match.group(1) or "", match.group(2), int(match.group(4) or 0), match.group(5) or ""
    generator = numpy.random.default_rng(list(hashlib.sha1(name.encode()).digest()))
    parts = [generator.random(size) < density for size, density in SEGMENTS]
    shared = numpy.random.default_rng(list(hashlib.sha1((kind + bus).encode()).digest()))
    small = shared.integers(0, SMALL, WIDTH - sum(size for size, _ in SEGMENTS))
    bits = (small >> index) & 1 == 1 if index < 64 else numpy.zeros(small.size, dtype=bool)
    if pin == " QN":
        bits = ~bits
    parts.append(bits)
    return int.from_bytes(numpy.packbits(numpy.concatenate(parts), bitorder="little").tobytes(), "little")


class Cones:
    """Values of the nets of one netlist under random leaf values, with registers named by their RTL source."""

    def __init__(self, netlist, masters, registers, functions, leaves):
        self.netlist = netlist
        self.masters = masters
        self.registers = registers
        self.functions = functions
        self.leaves = leaves
        self.values = {}

    def sequential(self, name):
        return is_sequential(self.netlist.instances[name].master, self.masters)

    def leaf_name(self, name):
        return ("register", self.registers[name]) if name in self.registers else ("instance", name)

    def inputs(self, instance):
        pins = self.masters[instance.master]["pins"]
        return sorted((pin, net) for pin, net in instance.pins.items()
                      if pins[pin]["direction"] != "OUTPUT" and pins[pin]["use"] not in ("POWER", "GROUND"))

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise nl.CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def leaf(self, text):
        if text not in self.leaves:
            self.leaves[text] = leaf_value(text)
        return self.leaves[text]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is None:
                result = 0
            elif driver[0] == "port":
                result = self.leaf(f"port {driver[1]}")
            elif driver[0] == "constant":
                result = MASK if driver[1] == "1'b1" else 0
            elif self.sequential(driver[0]):
                kind, name = self.leaf_name(driver[0])
                result = self.leaf(f"{kind} {name} {driver[1]}")
            else:
                instance = self.netlist.instances[driver[0]]
                if instance.master.startswith("TIEHI"):
                    result = MASK
                elif instance.master.startswith("TIELO"):
                    result = 0
                else:
                    inputs = self.inputs(instance)
                    pending = [input_net for _, input_net in inputs if input_net not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    function = self.functions.get(instance.master, {}).get(driver[1])
                    if function is None:
                        raise nl.CheckError(f"no function of {instance.master} pin {driver[1]} in the libraries")
                    result = eval(function, {}, {pin: self.values[input_net] for pin, input_net in inputs}) & MASK
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def endpoints(self):
        found = {}
        for name, instance in self.netlist.instances.items():
            if not self.sequential(name):
                continue
            key = self.leaf_name(name)
            for pin, net in self.inputs(instance):
                found[(key, pin)] = (name, net)
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[(("port", port), "")] = (None, self.netlist.net(port))
        return found


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(prog="eco_cones.py")
    parser.add_argument("--old", required=True, help="the layout's synthesized netlist")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--out", required=True, help="the patch, one change a line")
    args = parser.parse_args()

    masters = nl.read_lefs(nl.platform_lefs())
    old_by_instance, old_by_source = read_registers(args.old_registers)
    new_by_instance, new_by_source = read_registers(args.new_registers)
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    functions = read_functions(sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_SS_nldm_2*.lib*"))))
    leaves = {}
    old = Cones(nl.read_netlist(args.old, masters), masters, old_by_instance, functions, leaves)
    new = Cones(nl.read_netlist(args.new, masters), masters, new_by_instance, functions, leaves)

    # registers by RTL name
    removed = sorted(set(old_by_source) - set(new_by_source))
    if removed:
        raise nl.CheckError(f"{len(removed)} registers of the layout are gone from the new netlist: "
                            f"{', '.join(removed[:8])}")
    added = sorted(set(new_by_source) - set(old_by_source))
    for source in sorted(set(old_by_source) & set(new_by_source)):
        if old_by_source[source][1:] != new_by_source[source][1:]:
            raise nl.CheckError(f"register {source} changed its output pin or polarity")

    # changed endpoints
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    gone = sorted(str(key) for key in set(old_endpoints) - set(new_endpoints))
    if gone:
        raise nl.CheckError(f"endpoints of the layout missing from the new netlist: {', '.join(gone[:8])}")
    # the nets that a new register reaches through gates: an endpoint that reads one has changed
    reached = set()
    stack = []
    for source in added:
        instance = new.netlist.instances[new_by_source[source][0]]
        stack += [net for pin, net in instance.pins.items() if masters[instance.master]["pins"][pin]["direction"] == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in new.netlist.loads.get(net, []):
            if name == "port" or new.sequential(name):
                continue
            instance = new.netlist.instances[name]
            stack += [output for output_pin, output in instance.pins.items()
                      if masters[instance.master]["pins"][output_pin]["direction"] == "OUTPUT"]

    changed = []
    for key, (name, net) in sorted(new_endpoints.items(), key=lambda item: str(item[0])):
        if key in old_endpoints and net not in reached and old.value(old_endpoints[key][1]) == new.value(net):
            continue
        if key[0][0] == "port":
            raise nl.CheckError(f"output port {key[0][1]} changed, which the patch does not handle")
        changed.append((key, name, net))

    # cones of the changed endpoints, down to registers, clock gates, macros, ports and tie cells
    copied = {}
    stack = [net for _, _, net in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver(net)
        if driver is None or driver[0] in ("port", "constant") or new.sequential(driver[0]):
            continue
        instance = new.netlist.instances[driver[0]]
        copied[instance.name] = instance
        stack.extend(input_net for _, input_net in new.inputs(instance))

    added_instances = {new_by_source[source][0] for source in added}

    def reference(net):
        driver = new.driver(net)
        if driver is None:
            raise nl.CheckError(f"net {net} of a copied cone is undriven")
        if driver[0] == "constant":
            raise nl.CheckError(f"net {net} is a constant, which the patch does not handle")
        if driver[0] == "port":
            return f"port:{driver[1]}"
        if driver[0] in copied or driver[0] in added_instances:
            return f"new:{PREFIX}{net}"
        if driver[0] in new_by_instance:
            instance, pin, _ = old_by_source[new_by_instance[driver[0]]]
            return f"pin:{escape(instance)}:{pin}"
        return f"pin:{escape(driver[0])}:{driver[1]}"

    lines = [f"# written by scripts/eco_cones.py from {args.old} and {args.new}"]
    lines.append(f"# {len(changed)} changed endpoints, {len(added)} new registers, {len(copied)} cells copied")
    for name in sorted(copied):
        lines.append(f"cell\t{PREFIX}{name}\t{copied[name].master}")
    for source in added:
        instance, pin, _ = new_by_source[source]
        master = new.netlist.instances[instance].master
        clock = new.netlist.instances[instance].pins.get("CLK")
        if clock is None:
            raise nl.CheckError(f"new register {source} ({master}) has no CLK pin")
        driver = new.driver(clock)
        if driver is None:
            raise nl.CheckError(f"the clock of new register {source} is undriven")
        if driver[0] == "port":
            root = f"port:{driver[1]}"
        elif new.netlist.instances[driver[0]].master.startswith("ICG"):
            root = f"pin:{escape(driver[0])}:{driver[1]}"
        else:
            raise nl.CheckError(f"the clock of new register {source} comes from {driver[0]}, no port or clock gate")
        lines.append(f"flop\t{escape(instance)}\t{master}\t{root}\t{source}")
    for name in sorted(copied):
        instance = copied[name]
        for pin, net in sorted(instance.pins.items()):
            use = masters[instance.master]["pins"][pin]
            if use["use"] in ("POWER", "GROUND"):
                continue
            if use["direction"] == "OUTPUT":
                lines.append(f"connect\t{PREFIX}{name}\t{pin}\tnew:{PREFIX}{net}")
            else:
                lines.append(f"connect\t{PREFIX}{name}\t{pin}\t{reference(net)}")
    for source in added:
        instance = new.netlist.instances[new_by_source[source][0]]
        for pin, net in sorted(instance.pins.items()):
            use = masters[instance.master]["pins"][pin]
            if use["use"] in ("POWER", "GROUND") or pin == "CLK":
                continue
            if use["direction"] == "OUTPUT":
                lines.append(f"connect\t{escape(instance.name)}\t{pin}\tnew:{PREFIX}{net}")
            else:
                lines.append(f"connect\t{escape(instance.name)}\t{pin}\t{reference(net)}")
    for key, name, net in changed:
        if name in added_instances:
            continue
        if key[1] == "CLK":
            raise nl.CheckError(f"the clock of {key[0][1]} changed, which the patch does not handle")
        (kind, leaf), pin = key
        target = old_by_source[leaf][0] if kind == "register" else leaf
        lines.append(f"endpoint\t{escape(target)}\t{pin}\t{reference(net)}\t{leaf}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(changed)} changed endpoints, {len(added)} new registers, {len(copied)} cells copied")
    for key, name, _ in changed:
        print(f"  changed {key[0][0]} {key[0][1]} {key[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(nl.run("eco_cones", main))
