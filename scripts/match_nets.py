#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl

NAME = "net match"
PROOF_INPUTS = 30
WORD_INPUTS = 20


class Parser(argparse.ArgumentParser):
    def convert_arg_line_to_args(self, line):
        line = line.strip()
        return [] if not line or line.startswith("#") else [line]


def arguments():
    parser = Parser(fromfile_prefix_chars="@",
        description="Find the nets of a netlist that carry a given function of ports and register outputs, or its "
                    "complement, and prove each match over the inputs of its cone.")
    parser.add_argument("netlist")
    parser.add_argument("--target", action="append", default=[], metavar="NAME=EXPRESSION",
                        help="a function of {NET}, {PORT} or {INSTANCE/PIN} with ~ & | ^ and parentheses")
    parser.add_argument("--identity", action="append", default=[], metavar="NAME=EXPRESSION==EXPRESSION",
                        help="two functions that must be equal for every value of their inputs")
    parser.add_argument("--near", help="only nets with a pin on an instance whose name starts with this text")
    parser.add_argument("--words", type=int, default=64, help="random 64-bit words for the search")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show", type=int, default=8, help="matches shown for each target")
    return parser.parse_args()


# cell functions from the kit's Liberty
def liberty_functions(masters):
    root = os.environ.get("FLOW_HOME")
    if not root:
        raise nl.CheckError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    paths = sorted(glob.glob(os.path.join(root, "platforms", "asap7", "lib", "NLDM", "asap7sc7p5t_*_SS_*.lib*")))
    if not paths:
        raise nl.CheckError("no Liberty file of the kit's SS corner")
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell = found.group(1)
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if found and cell in masters and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    for cell in masters:
        if cell.startswith("TIEHI"):
            functions[cell] = {"H": "1"}
        elif cell.startswith("TIELO"):
            functions[cell] = {"L": "0"}
    return functions


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "mask" if function.strip() == "1" else "0"
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", text):
        raise nl.CheckError(f"function {function!r} is not read")
    return text


class Evaluator:
    def __init__(self, netlist, masters, functions):
        self.netlist = netlist
        self.masters = masters
        self.gates = []
        self.free = set()
        self.driver = {}
        for net, drivers in netlist.drivers.items():
            owner, pin = drivers[0]
            if owner in ("port", "constant"):
                self.free.add(net)
                continue
            instance = netlist.instances[owner]
            master = masters[instance.master]
            function = functions.get(instance.master, {}).get(pin)
            sequential = "CLK" in master["pins"] or master["class"].startswith("BLOCK")
            if sequential or function is None or re.search(r"\bI", function):
                self.free.add(net)
                continue
            inputs = [name for name, view in master["pins"].items()
                      if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND")]
            code = compile(python_expression(function), instance.name, "eval")
            sources = {name: instance.pins.get(name) for name in inputs}
            self.driver[net] = (instance.name, code, sources)
        self.order = self.sorted_gates()

    def sorted_gates(self):
        order = []
        state = {}
        for start in self.driver:
            if state.get(start):
                continue
            stack = [(start, iter(self.driver[start][2].values()))]
            state[start] = 1
            while stack:
                net, pending = stack[-1]
                advanced = False
                for source in pending:
                    if source is None or source in self.free or source not in self.driver:
                        continue
                    mark = state.get(source)
                    if mark == 1:
                        raise nl.CheckError(f"combinational loop through {source}")
                    if mark is None:
                        state[source] = 1
                        stack.append((source, iter(self.driver[source][2].values())))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    state[net] = 2
                    order.append(net)
        return order

    def cone(self, net):
        support = set()
        gates = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in gates or current in support:
                continue
            if current in self.driver:
                gates.add(current)
                pending += [source for source in self.driver[current][2].values() if source is not None]
            else:
                support.add(current)
        return support, gates

    def run(self, values, mask, nets=None):
        for net in self.order:
            if nets is not None and net not in nets:
                continue
            _, code, sources = self.driver[net]
            scope = {pin: values.get(source, 0) if source is not None else 0 for pin, source in sources.items()}
            scope["mask"] = mask
            values[net] = eval(code, {}, scope) & mask
        return values


# Each 64-bit word has its own bias, the same for every input, so that wide decodes (an address of twelve zeros)
# are met at random too. A bias is made by an AND or an OR of plain random words: 1/2, 1/4, 3/4, 1/8, 7/8, 1/32, 31/32.
BIASES = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (5, "and"), (5, "or")]


def biased_bits(generator, words):
    value = 0
    for word in range(words):
        count, kind = BIASES[word % len(BIASES)]
        bits = generator.getrandbits(64)
        for _ in range(count - 1):
            bits = bits & generator.getrandbits(64) if kind == "and" else bits | generator.getrandbits(64)
        value |= bits << (64 * word)
    return value


def constant_value(net, mask):
    if net == "1'b1":
        return mask
    return 0


def resolve(netlist, name):
    if "/" in name:
        instance, _, pin = name.rpartition("/")
        if instance not in netlist.instances or pin not in netlist.instances[instance].pins:
            raise nl.CheckError(f"no pin {name}")
        return netlist.instances[instance].pins[pin]
    net = netlist.net(name)
    if net not in netlist.drivers and net not in netlist.loads:
        raise nl.CheckError(f"no net or port {name}")
    return net


def parse_target(netlist, text):
    label, _, expression = text.partition("=")
    if not expression:
        raise nl.CheckError(f"--target {text}: expected NAME=EXPRESSION")
    names = []

    def variable(match):
        names.append(resolve(netlist, match.group(1)))
        return f"v[{len(names) - 1}]"
    code = re.sub(r"\{([^}]+)\}", variable, expression)
    if re.search(r"[^v\[\]0-9 ()~&|^]", code):
        raise nl.CheckError(f"--target {label}: only {{names}} and ~ & | ^ ( ) are read")
    return label.strip(), compile(code, label, "eval"), names


def target_value(target, values, mask):
    _, code, names = target
    return eval(code, {}, {"v": [values[name] for name in names]}) & mask


# every value of the support: the first inputs as bit patterns of one wide word, the rest in an outer loop
def exhaustive(evaluator, support, gates, compare):
    names = sorted(support - {"1'b0", "1'b1"})
    if len(names) > PROOF_INPUTS:
        return None
    inner = names[:WORD_INPUTS]
    outer = names[WORD_INPUTS:]
    size = 1 << len(inner)
    mask = (1 << size) - 1
    patterns = {}
    for index, name in enumerate(inner):
        block = 1 << index
        patterns[name] = (((1 << block) - 1) << block) * (mask // ((1 << (2 * block)) - 1))
    outcomes = set()
    for count in range(1 << len(outer)):
        values = {"1'b0": 0, "1'b1": mask, **patterns}
        for index, name in enumerate(outer):
            values[name] = mask if count >> index & 1 else 0
        evaluator.run(values, mask, gates)
        outcomes.add(compare(values, mask))
        if len(outcomes) > 1 or "differs" in outcomes:
            return "differs"
    return outcomes.pop()


def prove(evaluator, target, net):
    support, gates = evaluator.cone(net)
    for name in target[2]:
        more_support, more_gates = evaluator.cone(name)
        support |= more_support
        gates |= more_gates

    def compare(values, mask):
        wanted = target_value(target, values, mask)
        if values[net] == wanted:
            return "same"
        if values[net] == wanted ^ mask:
            return "inverted"
        return "differs"
    return exhaustive(evaluator, support, gates, compare), len(support - {"1'b0", "1'b1"})


def prove_identity(evaluator, netlist, text):
    label, _, expression = text.partition("=")
    left, _, right = expression.partition("==")
    if not right:
        raise nl.CheckError(f"--identity {text}: expected NAME=EXPRESSION==EXPRESSION")
    first = parse_target(netlist, f"{label}={left}")
    second = parse_target(netlist, f"{label}={right}")
    support = set()
    gates = set()
    for name in first[2] + second[2]:
        more_support, more_gates = evaluator.cone(name)
        support |= more_support
        gates |= more_gates
    inputs = len(support - {"1'b0", "1'b1"})

    def compare(values, mask):
        return "same" if target_value(first, values, mask) == target_value(second, values, mask) else "differs"
    outcome = exhaustive(evaluator, support, gates, compare)
    held = outcome == "same"
    if outcome is None:
        print(f"{label.strip()}: not proved, {inputs} inputs")
    else:
        print(f"{label.strip()}: {'holds' if held else 'does not hold'} for every value of its {inputs} inputs")
    return held


def main():
    options = arguments()
    if not options.target and not options.identity:
        raise nl.CheckError("no --target or --identity given")
    masters = nl.read_lefs(nl.platform_lefs())
    netlist = nl.read_netlist(options.netlist, masters)
    functions = liberty_functions({instance.master for instance in netlist.instances.values()})
    evaluator = Evaluator(netlist, masters, functions)
    targets = [parse_target(netlist, text) for text in options.target]
    failed = sum(not prove_identity(evaluator, netlist, text) for text in options.identity)
    if not targets:
        return nl.verdict(NAME, failed == 0, f"{len(options.identity) - failed} of {len(options.identity)} identities hold")

    # random search over the whole netlist
    bits = 64 * options.words
    mask = (1 << bits) - 1
    generator = random.Random(options.seed)
    values = {net: constant_value(net, mask) if net.startswith("1'b") else biased_bits(generator, options.words)
              for net in evaluator.free}
    evaluator.run(values, mask)
    candidates = set(values)
    if options.near:
        candidates = {net for net in candidates
                      if any(owner.startswith(options.near)
                             for owner, _ in netlist.drivers.get(net, []) + netlist.loads.get(net, []))}

    status = 1 if failed else 0
    for target in targets:
        wanted = target_value(target, values, mask)
        if wanted in (0, mask):
            raise nl.CheckError(f"target {target[0]} is constant on the random inputs")
        found = []
        for net in sorted(candidates):
            if values[net] == wanted:
                found.append((net, "same"))
            elif values[net] == wanted ^ mask:
                found.append((net, "inverted"))
        proved = []
        for net, _ in found:
            outcome, inputs = prove(evaluator, target, net)
            if outcome in ("same", "inverted"):
                proved.append((net, outcome, inputs))
            elif outcome is None:
                print(f"  {target[0]}: {net} matches on {bits} random inputs, cone of {inputs} inputs not proved")
        print(f"{target[0]}: {len(proved)} nets proved over their cones, {len(found)} matched at random")
        for net, outcome, inputs in proved[:options.show]:
            owner, pin = netlist.drivers[net][0]
            master = netlist.instances[owner].master if owner in netlist.instances else owner
            loads = len(netlist.loads.get(net, []))
            print(f"  {net} {outcome}, driven by {owner}/{pin} ({master}), {loads} loads, {inputs} inputs")
        if not proved:
            status = 1
    return nl.verdict(NAME, status == 0, f"{len(targets)} targets, {len(candidates)} nets searched; "
                                         f"{len(options.identity) - failed} of {len(options.identity)} identities hold")


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
