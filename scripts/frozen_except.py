"""Writes the start cells that a functional ECO removed into its level's sign-off configuration.

The ECO's finish stage lists each removed start cell with its kind (filler or swept). The swept gates replace the
configuration's [frozen] except entry, under a comment that gives the counts and names this script. The fillers are
counted in the comment alone, since the placement check does not compare fill and takes a listed name that matches
no change for a fault.
"""
import argparse
import re
import sys
import textwrap

KINDS = {"filler": "fillers under new or changed cells", "swept": "gates of the old cones that drove nothing"}


def main():
    parser = argparse.ArgumentParser(prog="frozen_except.py")
    parser.add_argument("removed", help="the finish stage's reports/frozen_except.txt")
    parser.add_argument("config", help="the level's sign-off configuration, changed in place")
    parser.add_argument("--check", action="store_true", help="exit 1 if the configuration differs, and change nothing")
    args = parser.parse_args()

    names = {kind: [] for kind in KINDS}
    with open(args.removed) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or fields[1] not in KINDS:
                print(f"frozen_except: {args.removed}:{number}: not NAME KIND: {line.strip()!r}")
                return 2
            names[fields[1]].append(fields[0])
    total = sum(len(value) for value in names.values())
    counts = " and ".join(f"{len(names[kind])} {KINDS[kind]}" for kind in KINDS)

    comment = (f"The change removed {total} start cells: {counts}. The gates are listed, {len(names['swept'])} in "
               "all, since the placement check compares no fill. The list is written by scripts/frozen_except.py "
               "from the ECO's finish stage (reports/frozen_except.txt).")
    block = ["# " + line for line in textwrap.wrap(comment, 114)] + ["except = ["]
    every = names["swept"]
    for index in range(0, len(every), 4):
        block.append("    " + ", ".join(f'"{name}"' for name in every[index:index + 4]) + ",")
    block.append("]")

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^# The change removed \d+ start cells:.*?^except = \[.*?^\]\n", re.M | re.S)
    if pattern.search(text):
        changed = pattern.sub(lambda match: "\n".join(block) + "\n", text, count=1)
    else:
        start = re.search(r"^\[frozen\]\nstart = .*\n", text, re.M)
        if start is None:
            print(f"frozen_except: {args.config} has no [frozen] table with a start")
            return 2
        changed = text[:start.end()] + "\n".join(block) + "\n" + text[start.end():]
    if args.check:
        same = changed == text
        print(f"frozen_except: {args.config} {'lists' if same else 'does not list'} the {len(every)} swept gates and "
              f"the count of {len(names['filler'])} fillers")
        return 0 if same else 1
    with open(args.config, "w") as handle:
        handle.write(changed)
    print(f"frozen_except: {len(every)} swept gates listed, {len(names['filler'])} fillers counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
