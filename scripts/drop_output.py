#!/usr/bin/env python3
"""Turn output ports of a flat netlist's top module into plain wires.

Usage: drop_output.py NETLIST OUT PORT...
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
