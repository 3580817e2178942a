#!/usr/bin/env python3
import argparse
import sys

NAME = "supply pins"


class ParseError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="The supply pins and size of a LEF abstract against a reference's.")
    parser.add_argument("reference", help="LEF of the level whose supply pins the parent is wired for")
    parser.add_argument("candidate", help="LEF that must have the same supply pins")
    return parser.parse_args()


# the one macro of an abstract: its size and the shapes of each supply pin, by layer
def read_abstract(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise ParseError(f"{path} holds {len(macros)} macros, not one")
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    shapes = []
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise ParseError(f"{path}:{number}: unread size: {line}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, layer, shapes = words[1], None, None, []
        elif pin is not None and words[0] == "USE":
            use = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ParseError(f"{path}:{number}: unread shape: {line}")
            shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:]))
        elif pin is not None and words[0] in ("POLYGON", "VIA"):
            raise ParseError(f"{path}:{number}: {words[0]} in pin {pin} is not read")
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            if use in ("POWER", "GROUND"):
                pins[pin] = (use, sorted(shapes))
            pin = None
    if size is None:
        raise ParseError(f"{path} gives no size")
    if not pins:
        raise ParseError(f"{path} has no supply pin")
    return size, pins


def main():
    options = arguments()
    try:
        reference_size, reference = read_abstract(options.reference)
        candidate_size, candidate = read_abstract(options.candidate)
    except (OSError, ParseError, ValueError) as error:
        print(f"{NAME}: cannot run: {error}")
        return 2

    faults = []
    if reference_size != candidate_size:
        faults.append(f"size {candidate_size[0]} x {candidate_size[1]} against {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            faults.append(f"{name} is missing")
            continue
        if name not in reference:
            faults.append(f"{name} is not in the reference")
            continue
        use, shapes = candidate[name]
        reference_use, reference_shapes = reference[name]
        if use != reference_use:
            faults.append(f"{name} is {use}, not {reference_use}")
        missing = [shape for shape in reference_shapes if shape not in shapes]
        added = [shape for shape in shapes if shape not in reference_shapes]
        if missing or added:
            example = (missing + added)[0]
            faults.append(f"{name}: {len(missing)} shapes missing and {len(added)} added, such as {example[0]} "
                          f"{' '.join(str(value) for value in example[1:])}")

    summary = ", ".join(f"{name} {len(candidate[name][1])} shapes on "
                        f"{'/'.join(sorted({shape[0] for shape in candidate[name][1]}))}" for name in sorted(candidate))
    if faults:
        print(f"{NAME}: FAIL {'; '.join(faults)}")
        return 1
    print(f"{NAME}: PASS {summary}, equal to {options.reference}, outline "
          f"{candidate_size[0]} x {candidate_size[1]} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
