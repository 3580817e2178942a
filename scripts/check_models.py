#!/usr/bin/env python3
"""Compare the timing models with the routed netlist, each as the instance of the same generated parent.

flow/correlate.tcl writes, for each mode, corner and set-up, the worst slack of each port group in ps:
    GROUP DIRECTION max|min SLACK STARTPOINT ENDPOINT     or     GROUP DIRECTION max|min none
For each group, the model's slack less the netlist's is the model's optimism: the check passes when no group is
more than --optimistic ps optimistic and none more than --pessimistic ps pessimistic, setup at the slow corner and
hold at the fast one. The block's own slack is printed beside them. A missing file, group or figure, an unparsed
line or a group that either set-up cannot time fails.

It then prints what the model leaves to the parent against the clock edge at the block's pin, from the model's
worst path of each group (GROUP DIRECTION max|min ARRIVAL REQUIRED in the _times files): an input's latest arrival
at SS and the time before which it may not change at FF (its required times), an output's latest and earliest
arrival (clock to output at SS and at FF).
"""
import argparse
import os
import sys

CORNERS = (("slow", "max", "setup at SS"), ("fast", "min", "hold at FF"))


def arguments():
    parser = argparse.ArgumentParser(description="Correlate the timing models with the routed netlist.")
    parser.add_argument("folder", help="the level's correlation folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--model", default="model", help="the label of the model's results")
    parser.add_argument("--optimistic", type=float, default=5.0)
    parser.add_argument("--pessimistic", type=float, default=25.0)
    return parser.parse_args()


class Unreadable(Exception):
    pass


def read_lines(path, delay, widths):
    """The lines of a result file, split into words, each of one of the given word counts and with the delay."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in widths or words[1] not in ("input", "output") or words[2] != delay:
                raise Unreadable(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            lines.append((number, words))
    return lines


def number_of(path, number, word):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}:{number}: unparsed figure '{word}'")


def read_results(path, delay):
    groups = {}
    for number, words in read_lines(path, delay, (4, 6)):
        slack = None if words[3] == "none" else number_of(path, number, words[3])
        if words[0] in groups:
            raise Unreadable(f"{path}:{number}: group {words[0]} twice")
        groups[words[0]] = (words[1], slack, words[4:])
    if not groups:
        raise Unreadable(f"{path} holds no group")
    return groups


def read_times(path, delay):
    return {words[0]: (words[1], number_of(path, number, words[3]), number_of(path, number, words[4]))
            for number, words in read_lines(path, delay, (5,))}


def print_budgets(options, unreadable):
    failures = 0
    print(f"\nwhat the model leaves to the parent, in ps against the clock edge at the block's pin")
    print(f"{'mode':6} {'group':10} {'dir':6} {'at SS':>9} {'at FF':>9}  meaning")
    for mode in options.modes:
        try:
            slow = read_times(os.path.join(options.folder, f"{mode}_slow_{options.model}_times.txt"), "max")
            fast = read_times(os.path.join(options.folder, f"{mode}_fast_{options.model}_times.txt"), "min")
        except Unreadable as error:
            print(f"FAIL {error}")
            unreadable.append(str(error))
            continue
        for name in sorted(set(slow) ^ set(fast)):
            print(f"FAIL {mode}: group {name} has times at one corner only")
            failures += 1
        for name, (direction, arrival, required) in slow.items():
            if name not in fast:
                continue
            if direction == "input":
                print(f"{mode:6} {name:10} {direction:6} {required:9.2f} {fast[name][2]:9.2f}  "
                      "latest arrival at SS, no change before at FF")
            else:
                print(f"{mode:6} {name:10} {direction:6} {arrival:9.2f} {fast[name][1]:9.2f}  "
                      "latest arrival at SS, earliest at FF")
    return failures


def figure(value):
    return "none" if value is None else f"{value:.2f}"


def main():
    options = arguments()
    failures = 0
    unreadable = []
    rows = 0
    print(f"{'mode':6} {'check':12} {'group':10} {'dir':6} {'block':>9} {'netlist':>9} {'model':>9} "
          f"{'model-netlist':>13}  result")
    for mode in options.modes:
        for corner, delay, check in CORNERS:
            base = os.path.join(options.folder, f"{mode}_{corner}")
            try:
                block = read_results(f"{base}_block.txt", delay)
                netlist = read_results(f"{base}_netlist.txt", delay)
                model = read_results(f"{base}_{options.model}.txt", delay)
            except Unreadable as error:
                print(f"FAIL {error}")
                unreadable.append(str(error))
                continue
            for name in sorted(set(netlist) ^ set(model)):
                print(f"FAIL {mode} {check}: group {name} is timed in one set-up only")
                failures += 1
            for name, (direction, slack, _) in netlist.items():
                if name not in model:
                    continue
                model_slack = model[name][1]
                block_slack = block.get(name, (None, None))[1]
                rows += 1
                if slack is None or model_slack is None:
                    difference = None
                    result = "FAIL: no path"
                else:
                    difference = model_slack - slack
                    if difference > options.optimistic:
                        result = f"FAIL: {difference:.2f} ps optimistic"
                    elif difference < -options.pessimistic:
                        result = f"FAIL: {-difference:.2f} ps pessimistic"
                    else:
                        result = "pass"
                if result != "pass":
                    failures += 1
                print(f"{mode:6} {check:12} {name:10} {direction:6} {figure(block_slack):>9} {figure(slack):>9} "
                      f"{figure(model_slack):>9} {figure(difference):>13}  {result}")
    failures += print_budgets(options, unreadable)
    limits = f"at most {options.optimistic:g} ps optimistic and {options.pessimistic:g} ps pessimistic"
    if unreadable or not rows:
        print(f"MODEL CORRELATION FAIL (cannot run: {len(unreadable)} unreadable inputs, {rows} groups compared)")
        return 2
    if failures:
        print(f"MODEL CORRELATION FAIL ({failures} failures, {limits})")
        return 1
    print(f"MODEL CORRELATION PASS ({rows} groups, {limits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
