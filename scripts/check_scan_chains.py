#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulate

NAME = "scan chains"
BUFFERS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
MARGIN = 96
TIE_NET = re.compile(r"^spare_.*_tie_(lo|hi)(_\d+)?$|^1'b[01]$")


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--order", help="chain report of the stitch (chain INDEX DOMAIN LENGTH FIRST LAST)")
    parser.add_argument("--macros", nargs="*", default=["rtl/macros.f"], help="macro models or .f lists")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held during the shift (scan_en and test_mode are held at 1)")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-sim", action="store_true", help="trace the chains only")
    return parser.parse_args()


def kind_of(master):
    if BUFFERS.match(master):
        return "buffer"
    if INVERTERS.match(master):
        return "inverter"
    return None


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.scan_flops = {}
        self.flops = set()
        self.spares = set()
        for instance in netlist.instances.values():
            pins = masters[instance.master]["pins"]
            clocked = any(pin["use"] == "CLOCK" for pin in pins.values())
            # spare flops stay off the chains, with SI and SE tied low, until an ECO puts one into a chain
            if instance.name.startswith("spare_") and not self.stitched(instance):
                if clocked:
                    self.spares.add(instance.name)
            elif "SI" in pins and "SE" in pins:
                self.scan_flops[instance.name] = instance
            elif clocked and masters[instance.master]["class"] == "CORE" and "GCLK" not in pins:
                self.flops.add(instance.name)

    def stitched(self, instance):
        net = instance.pins.get("SI")
        return net is not None and not TIE_NET.match(net)

    def output_pin(self, instance):
        pins = self.masters[instance.master]["pins"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def single_input(self, instance):
        pins = self.masters[instance.master]["pins"]
        inputs = [name for name, pin in pins.items()
                  if pin["direction"] == "INPUT" and pin["use"] not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    # scan inputs and scan outputs past buffers and inverters
    def reach(self, net):
        found = []
        pending = [(net, 0, False)]
        seen = set()
        while pending:
            net, inverted, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.netlist.loads.get(net, []):
                if owner == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted, gated))
                    continue
                instance = self.netlist.instances[owner]
                if owner in self.scan_flops and pin == "SI":
                    found.append(("flop", owner, inverted, gated))
                    continue
                kind = kind_of(instance.master)
                output = self.output_pin(instance)
                if output not in instance.pins:
                    continue
                if kind:
                    pending.append((instance.pins[output], inverted ^ (kind == "inverter"), gated))
                elif self.gated_by_scan_enable(instance, pin):
                    pending.append((instance.pins[output], inverted, True))
        return found

    # an AND gate that holds a scan output low in functional mode
    def gated_by_scan_enable(self, instance, pin):
        if not instance.master.startswith("AND2"):
            return False
        others = [name for name in ("A", "B") if name != pin]
        return len(others) == 1 and self.source_port(instance.pins.get(others[0])) == "scan_en"

    def source_port(self, net):
        for _ in range(64):
            drivers = self.netlist.drivers.get(net, []) if net else []
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner == "port":
                return pin
            driver = self.netlist.instances[owner]
            source = self.single_input(driver)
            if not kind_of(driver.master) or not source:
                return None
            net = driver.pins.get(source)
        return None

    def clock_of(self, instance):
        net = instance.pins.get("CLK")
        inverted = 0
        for _ in range(64):
            if net is None:
                return None
            drivers = self.netlist.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            owner, pin = drivers[0]
            if owner == "port":
                return pin, inverted
            driver = self.netlist.instances.get(owner)
            if driver is None:
                return None
            if pin == "GCLK" and "CLK" in driver.pins:
                net = driver.pins["CLK"]
                continue
            kind = kind_of(driver.master)
            source = self.single_input(driver)
            if not kind or not source:
                return None
            inverted ^= kind == "inverter"
            net = driver.pins.get(source)
        return None


def trace(design, chain_count):
    netlist = design.netlist
    chains = []
    problems = []
    owner = {}
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        members = []
        inverted = 0
        net = netlist.net(start)
        ended = False
        for _ in range(len(design.scan_flops) + 1):
            found = design.reach(net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4]) or "nothing"
                problems.append(f"chain {index} after {len(members)} flops reaches {places}")
                break
            kind, name, flip, gated = found[0]
            inverted ^= flip
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                ended = True
                break
            if name in owner:
                problems.append(f"{name} is on chain {owner[name]} and chain {index}")
                break
            owner[name] = index
            members.append(name)
            instance = design.scan_flops[name]
            output = design.output_pin(instance)
            if output not in ("Q", "QN") or output not in instance.pins:
                problems.append(f"{name} ({instance.master}) has no connected Q or QN")
                break
            inverted ^= output == "QN"
            net = instance.pins[output]
        if not ended:
            chains.append(None)
            continue
        if not members:
            problems.append(f"chain {index} holds no flop")
            chains.append(None)
            continue
        clocks = {design.clock_of(design.scan_flops[name]) for name in members}
        if None in clocks:
            problems.append(f"chain {index} has a flop whose clock pin traces to no port")
        elif len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {sorted(clocks)}")
        elif any(flag for _, flag in clocks):
            problems.append(f"chain {index} shifts on the falling edge, which the shift simulation does not model")
        chains.append({"members": members, "inverted": inverted, "gated": gated,
                       "clock": sorted(clocks)[0][0] if clocks else None})
    off = sorted(set(design.scan_flops) - set(owner))
    if off:
        problems.append(f"{len(off)} scan flops on no chain, e.g. {', '.join(off[:3])}")
    return chains, problems


def compare_order(chains, path):
    problems = []
    listed = {}
    for number, line in enumerate(nl.read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) != 6 or not words[1].isdigit() or not words[3].isdigit():
            raise nl.CheckError(f"{path}:{number}: unparsed line")
        listed[int(words[1])] = (words[2], int(words[3]), words[4].replace("\\", ""), words[5].replace("\\", ""))
    if sorted(listed) != list(range(len(chains))):
        problems.append(f"the report lists chains {sorted(listed)}, the netlist has {len(chains)}")
    for index, chain in enumerate(chains):
        if chain is None or index not in listed:
            continue
        domain, length, first, last = listed[index]
        members = chain["members"]
        seen = (chain["clock"], len(members), members[0] if members else "", members[-1] if members else "")
        if seen != (domain, length, first, last):
            problems.append(f"chain {index} is {seen} in the netlist and {listed[index]} in the report")
    return problems


def testbench(netlist, top, chain_count, holds, clocks, pattern_file, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{chain_count - 1}:0] scan_in_bits = 0;", f"  wire [{chain_count - 1}:0] scan_out_bits;",
             f"  reg [{chain_count - 1}:0] pattern [0:{cycles}];", "  integer cycle;", ""]
    connections = []
    buses = {}
    for bit in netlist.port_order:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        base = match.group(1) if match else bit
        buses.setdefault(base, []).append(bit)
    for base, bits in buses.items():
        direction = netlist.ports[bits[0]]
        if base == "scan_in":
            connections.append(f".{base}(scan_in_bits)")
        elif base == "scan_out":
            connections.append(f".{base}(scan_out_bits)")
        elif direction != "input":
            connections.append(f".{base}()")
        elif base in clocks:
            connections.append(f".{base}(clock)")
        else:
            width = len(bits)
            value = holds.get(base, 0)
            connections.append(f".{base}({width}'d{value})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {text}" for text in connections))
    lines.append("  );")
    lines += ["", "  initial begin", f"    $readmemh(\"{pattern_file}\", pattern);",
              f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
              "      scan_in_bits = pattern[cycle];", "      #5 clock = 1'b1;", "      #5 clock = 1'b0;",
              "      $display(\"SHIFT %0d %b\", cycle, scan_out_bits);", "    end",
              "    $display(\"SHIFT DONE\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    options = arguments()
    holds = {"scan_en": 1, "test_mode": 1}
    for item in options.hold:
        port, _, value = item.partition("=")
        if not value.isdigit():
            raise nl.CheckError(f"--hold {item}: expected PORT=VALUE")
        holds[port] = int(value)
    masters = nl.read_lefs(nl.platform_lefs())
    netlist = nl.read_netlist(options.netlist, masters)
    design = Design(netlist, masters)
    chain_count = sum(1 for bit in netlist.ports if bit.startswith("scan_in["))
    outputs = sum(1 for bit in netlist.ports if bit.startswith("scan_out["))
    if chain_count == 0 or chain_count != outputs:
        raise nl.CheckError(f"{chain_count} scan_in and {outputs} scan_out bits")
    if not design.scan_flops:
        raise nl.CheckError("the netlist has no scan flop")
    for port in holds:
        if port not in netlist.ports and f"{port}[0]" not in netlist.ports:
            raise nl.CheckError(f"--hold names no input port {port}")

    # chains from the structure
    chains, problems = trace(design, chain_count)
    if options.order:
        problems += compare_order(chains, options.order)
    lengths = [len(chain["members"]) for chain in chains if chain]
    gated = sum(1 for chain in chains if chain and chain["gated"])
    summary = (f"{len(design.scan_flops)} scan flops, each on one of {chain_count} chains of "
               f"{min(lengths, default=0)} to {max(lengths, default=0)} flops, {gated} of them ending in a gate on "
               f"scan_en; {len(design.flops)} flops without scan, {len(design.spares)} spare flops off the chains")
    for name in sorted(design.flops)[:10]:
        print(f"  without scan: {name}")
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        return nl.verdict(NAME, False, f"{nl.plural(len(problems), 'structural fault')}; "
                                       f"{chain_count} chains, {len(design.scan_flops)} scan flops")
    if options.no_sim:
        return nl.verdict(NAME, True, f"{summary}; traced, not simulated")

    # shift simulation
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    clocks = sorted({chain["clock"] for chain in chains})
    cycles = max(lengths) + MARGIN
    generator = random.Random(options.seed)
    stream = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles + 1)]
    pattern_file = os.path.join(folder, "pattern.hex")
    with open(pattern_file, "w") as handle:
        for bits in stream:
            value = sum(bit << index for index, bit in enumerate(bits))
            handle.write(f"{value:0{(chain_count + 3) // 4}x}\n")
    model_netlist = os.path.join(folder, "netlist.v")
    simulate.netlist_for_models(options.netlist, model_netlist)
    bench = os.path.join(folder, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(netlist, netlist.top, chain_count, holds, clocks, pattern_file, cycles))
    files = simulate.cell_models() + simulate.source_files(options.macros) + [model_netlist, bench]
    status, output, log = simulate.simulate(files, "scan_shift_tb", folder, "shift", options.timeout)

    seen = {}
    done = False
    for line in output.splitlines():
        words = line.split()
        if words[:1] != ["SHIFT"]:
            continue
        if words[1:] == ["DONE"]:
            done = True
        elif len(words) == 3 and words[1].isdigit() and len(words[2]) == chain_count:
            seen[int(words[1])] = words[2][::-1]
        else:
            raise nl.CheckError(f"unparsed simulator line: {line}")
    if status != 0 or not done or len(seen) != cycles:
        raise nl.CheckError(f"the simulation ended with status {status} after {len(seen)} of {cycles} cycles, "
                            f"see {log}")

    faults = []
    for index, chain in enumerate(chains):
        length = len(chain["members"])
        flip = chain["inverted"]
        for cycle in range(length, cycles + 1):
            expected = str(stream[cycle - length + 1][index] ^ flip)
            value = seen[cycle][index]
            if value != expected:
                faults.append(f"chain {index} (length {length}, {'inverting' if flip else 'not inverting'}): "
                              f"cycle {cycle} gave {value}, expected {expected}")
                break
    for fault in faults:
        print(f"  {fault}")
    checked = cycles - max(lengths) + 1
    if faults:
        return nl.verdict(NAME, False, f"{len(faults)} of {chain_count} chains shift wrongly; {summary}")
    return nl.verdict(NAME, True, f"{summary}; every chain shifted {checked} or more bits out true to its length "
                                  f"and inversion in {cycles} cycles")


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
