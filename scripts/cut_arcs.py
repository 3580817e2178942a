#!/usr/bin/env python3
"""Write a copy of a Liberty model with the arcs of some pins cut: every value of their setup, hold and delay tables
less the given time. It makes the bad input on which the model correlation check is seen to fail."""
import argparse
import fnmatch
import re
import sys

TABLE = re.compile(r"((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                   re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def arguments():
    parser = argparse.ArgumentParser(description="Cut the arcs of some pins of a Liberty model.")
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--pins", nargs="+", required=True, help="pin name patterns")
    parser.add_argument("--by", type=float, required=True, help="time to take off every value, in the model's unit")
    return parser.parse_args()


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("cut_arcs: unbalanced braces")


def cut_values(match, by):
    values = NUMBER.sub(lambda number: f"{float(number.group(0)) - by:.4f}", match.group(2))
    return match.group(1) + values + match.group(3)


def main():
    options = arguments()
    with open(options.liberty) as handle:
        text = handle.read()
    pieces = []
    last = 0
    pins = 0
    tables = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if match.start() < last or not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.pins):
            continue
        end = block_end(text, match.start())
        body = text[match.start():end]
        body, count = TABLE.subn(lambda table: cut_values(table, options.by), body)
        pieces.append(text[last:match.start()])
        pieces.append(body)
        last = end
        pins += 1
        tables += count
    pieces.append(text[last:])
    if not pins or not tables:
        sys.exit(f"cut_arcs: no pin of {' '.join(options.pins)} with a table in {options.liberty}")
    with open(options.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"cut_arcs: {tables} tables of {pins} pins cut by {options.by:g}")


if __name__ == "__main__":
    main()
