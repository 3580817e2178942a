#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out only the dates of the library and of each structure (the
BGNLIB and BGNSTR records), which a writer sets to the time of writing. Prints one verdict line; exits 0 when every
other record is the same, 1 when one differs and 2 when a file cannot be read."""
import argparse
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def arguments():
    parser = argparse.ArgumentParser(description="Compare two GDS files but for their dates.")
    parser.add_argument("first")
    parser.add_argument("second")
    return parser.parse_args()


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: a record header is cut at byte {at}")
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: a record of {length} bytes at byte {at}")
        kind = data[at + 2]
        yield at, kind, data[at:at + 4] if kind in DATED else data[at:at + length]
        at += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    options = arguments()
    count = 0
    dated = 0
    try:
        pairs = zip(records(options.first), records(options.second), strict=True)
        for (at, kind, first), (_, _, second) in pairs:
            if first != second:
                print(f"GDS COMPARE FAIL (record {count}, type 0x{kind:02x} at byte {at}, differs)")
                return 1
            count += 1
            dated += kind in DATED
    except ValueError as error:
        if "zip()" in str(error):
            print(f"GDS COMPARE FAIL (the files hold different numbers of records after {count})")
            return 1
        print(f"GDS COMPARE FAIL (cannot run): {error}")
        return 2
    except OSError as error:
        print(f"GDS COMPARE FAIL (cannot run): {error}")
        return 2
    print(f"GDS COMPARE PASS ({count} records the same, the dates of {dated} left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
