#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

NAME = "pass-through"
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")


def arguments():
    parser = argparse.ArgumentParser(description="Every pass-through bit crosses exactly two flops of its own.")
    parser.add_argument("netlist")
    parser.add_argument("--scan", choices=("auto", "yes", "no"), default="auto",
                        help="whether both stages must be scan flops; auto: when the netlist has scan flops")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    return parser.parse_args()


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters

    def pins(self, instance):
        return self.masters[instance.master]["pins"]

    def is_flop(self, instance):
        pins = self.pins(instance)
        return (self.masters[instance.master]["class"] == "CORE" and "GCLK" not in pins
                and any(pin["use"] == "CLOCK" for pin in pins.values()))

    def is_scan(self, instance):
        return "SI" in self.pins(instance) and "SE" in self.pins(instance)

    def kind(self, instance):
        if BUFFERS.match(instance.master):
            return "buffer"
        if INVERTERS.match(instance.master):
            return "inverter"
        return None

    def output(self, instance):
        outputs = [name for name, pin in self.pins(instance).items() if pin["direction"] == "OUTPUT"]
        return instance.pins.get(outputs[0]) if len(outputs) == 1 else None

    # loads past buffers and inverters, and the buffers and inverters passed
    def fanout(self, net):
        ends = []
        passed = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.netlist.loads.get(net, []):
                if owner == "port":
                    ends.append(("port", pin, inverted))
                    continue
                instance = self.netlist.instances[owner]
                kind = self.kind(instance)
                if kind and self.output(instance):
                    passed.append(owner)
                    pending.append((self.output(instance), inverted ^ (kind == "inverter")))
                else:
                    ends.append((owner, pin, inverted))
        return ends, passed

    # the port behind buffers and inverters, and whether it arrives inverted
    def source_and_sense(self, net):
        inverted = 0
        for _ in range(64):
            drivers = self.netlist.drivers.get(net, []) if net else []
            if len(drivers) != 1:
                return None, inverted
            owner, pin = drivers[0]
            if owner == "port":
                return pin, inverted
            instance = self.netlist.instances.get(owner)
            if instance is None or not self.kind(instance):
                return None, inverted
            inputs = [name for name, info in self.pins(instance).items()
                      if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]
            if len(inputs) != 1 or inputs[0] not in instance.pins:
                return None, inverted
            inverted ^= self.kind(instance) == "inverter"
            net = instance.pins[inputs[0]]
        return None, inverted

    def source(self, net):
        return self.source_and_sense(net)[0]

    # An AND2 that holds a scan output low while scan_en is 0 carries the last flop of a chain. It counts as scan
    # wiring only when its other input is scan_en itself and all that it drives is scan_out ports.
    def scan_out_gate(self, instance, pin, scan_enable):
        if not instance.master.startswith("AND2") or pin not in ("A", "B"):
            return False
        other = "B" if pin == "A" else "A"
        if self.source_and_sense(instance.pins.get(other)) != (scan_enable, 0):
            return False
        output = self.output(instance)
        if output is None:
            return False
        ends, _ = self.fanout(output)
        return bool(ends) and all(owner == "port" and end.startswith("scan_out[") for owner, end, _ in ends)

    # a stage's output may also feed the next flop's SI, or a scan_out port directly or through its gate
    def scan_wiring(self, owner, pin, scan_enable):
        if owner == "port":
            return pin.startswith("scan_out[")
        instance = self.netlist.instances[owner]
        if pin == "SI" and self.is_flop(instance) and self.is_scan(instance):
            return True
        return self.scan_out_gate(instance, pin, scan_enable)


# the one flop that a net feeds, with nothing else on it but scan wiring
def stage(design, net, scan, options, bit, number):
    ends, passed = design.fanout(net)
    data = [(owner, pin, inverted) for owner, pin, inverted in ends
            if not design.scan_wiring(owner, pin, options.scan_enable)]
    if len(data) != 1:
        places = ", ".join(f"{owner}/{pin}" if owner != "port" else pin for owner, pin, _ in data[:4]) or "nothing"
        return None, f"{bit}: stage {number} input reaches {places}"
    owner, pin, inverted = data[0]
    instance = design.netlist.instances.get(owner)
    if instance is None or not design.is_flop(instance) or pin != "D":
        return None, f"{bit}: stage {number} input ends at {owner}/{pin}, not at a flop's D"
    if scan and not design.is_scan(instance):
        return None, f"{bit}: stage {number} flop {owner} ({instance.master}) is not a scan flop"
    if scan and design.source(instance.pins.get("SE")) != options.scan_enable:
        return None, f"{bit}: stage {number} flop {owner} has SE from other than {options.scan_enable}"
    if design.source(instance.pins.get("CLK")) != options.clock:
        return None, f"{bit}: stage {number} flop {owner} is not clocked by {options.clock} through buffers alone"
    outputs = [name for name, info in design.pins(instance).items() if info["direction"] == "OUTPUT"]
    if len(outputs) != 1 or outputs[0] not in instance.pins:
        return None, f"{bit}: stage {number} flop {owner} has no single connected output"
    inverted ^= outputs[0] == "QN"
    return (instance, instance.pins[outputs[0]], inverted, passed), None


def main():
    options = arguments()
    masters = nl.read_lefs(nl.platform_lefs())
    netlist = nl.read_netlist(options.netlist, masters)
    design = Design(netlist, masters)
    has_scan = any(design.is_flop(instance) and design.is_scan(instance) for instance in netlist.instances.values())
    scan = options.scan == "yes" or (options.scan == "auto" and has_scan)

    inputs = sorted((bit for bit in netlist.ports if bit.startswith("pt_in_")), key=lambda bit: (len(bit), bit))
    if not inputs:
        raise nl.CheckError("no pt_in_ port")
    faults = []
    owners = {}
    chained = 0
    chain_ends = 0
    for bit in inputs:
        target = bit.replace("pt_in_", "pt_out_", 1)
        if netlist.ports.get(target) != "output":
            faults.append(f"{bit}: no output {target}")
            continue
        first, fault = stage(design, netlist.net(bit), scan, options, bit, 1)
        if fault:
            faults.append(fault)
            continue
        second, fault = stage(design, first[1], scan, options, bit, 2)
        if fault:
            faults.append(fault)
            continue
        ends, passed = design.fanout(second[1])
        data = [(owner, pin, inverted) for owner, pin, inverted in ends
                if not design.scan_wiring(owner, pin, options.scan_enable)]
        if len(data) != 1 or data[0][:2] != ("port", target):
            places = ", ".join(f"{owner}/{pin}" if owner != "port" else pin for owner, pin, _ in data[:4]) or "nothing"
            faults.append(f"{bit}: stage 2 output reaches {places}, not {target} alone")
            continue
        if first[2] ^ second[2] ^ data[0][2]:
            faults.append(f"{bit}: {target} is its complement")
            continue
        for instance in (first[0], second[0]):
            if instance.name in owners:
                faults.append(f"{bit}: flop {instance.name} is also on {owners[instance.name]}")
            owners[instance.name] = bit
        for name in first[3] + second[3] + passed:
            if name in owners:
                faults.append(f"{bit}: {name} is also on {owners[name]}")
            owners[name] = bit
        for net in (first[1], second[1]):
            scan_ends = [(owner, pin) for owner, pin, _ in design.fanout(net)[0]
                         if design.scan_wiring(owner, pin, options.scan_enable)]
            if scan_ends:
                chained += 1
            if any(owner == "port" or pin != "SI" for owner, pin in scan_ends):
                chain_ends += 1

    for fault in faults[:20]:
        print(f"  {fault}")
    kind = "scan flops" if scan else "flops"
    passed_bits = len(inputs) - len({fault.split(":")[0] for fault in faults})
    figures = (f"{passed_bits} of {len(inputs)} bits cross exactly two {kind} of their own, "
               f"with buffers and inverters alone; {chained} stage outputs also carry scan wiring, "
               f"{chain_ends} of them to a scan_out port")
    return nl.verdict(NAME, not faults, figures)


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
