#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl
import simulate

NAME = "known outputs"
SIGNALS = "in_ready, out_valid, out_last, pt_out_valid, scan_out, apb_pready, apb_pslverr"


def arguments():
    parser = argparse.ArgumentParser(description="Four-state run from reset: control outputs must never be unknown.")
    parser.add_argument("--netlist", help="gate-level netlist; without it the RTL of --files runs")
    parser.add_argument("--files", nargs="+", default=["rtl/files.f"], help="RTL files or .f lists")
    parser.add_argument("--macros", nargs="*", default=["rtl/macros.f"], help="macro models or .f lists")
    parser.add_argument("--case", default="tests/cases/mix.txt", help="case file; its shortest codeword is sent")
    parser.add_argument("--cycles", type=int, default=4000, help="core clock cycles checked after reset")
    parser.add_argument("--out", default="build/checks/known")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def shortest_codeword(path):
    records = []
    record = None
    for number, line in enumerate(nl.read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind == "C":
                log2n, payload, rnti, dci = int(words[1], 16), int(words[2], 16), int(words[3], 16), int(words[4], 16)
                record = {"log2n": log2n, "payload": payload, "rnti": rnti, "dci": dci,
                          "status": int(words[6], 16), "beats": [], "line": number}
                records.append(record)
            elif kind == "B" and record is not None:
                record["beats"].append((int(words[1], 16), int(words[2], 16)))
            elif kind == "E":
                record = None
            elif kind not in ("B", "P", "S", "T"):
                raise ValueError
        except (ValueError, IndexError):
            raise nl.CheckError(f"{path}:{number}: unparsed line")
    usable = [record for record in records if record["status"] & 3 != 3 and 5 <= record["log2n"] <= 9
              and len(record["beats"]) == 1 << (record["log2n"] - 3)]
    if not usable:
        raise nl.CheckError(f"{path}: no complete codeword without a header error")
    return min(usable, key=lambda record: (record["log2n"], record["line"]))


def main():
    options = arguments()
    if options.cycles < 1000:
        raise nl.CheckError("--cycles must be at least 1000, to leave room for the codeword")
    record = shortest_codeword(options.case)
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)

    # stimulus: a header word, then one word a beat
    words = [(options.cycles << 32) | len(record["beats"])]
    for index, (llr, frozen) in enumerate(record["beats"]):
        first = 1 if index == 0 else 0
        value = first
        for field, width in ((record["log2n"], 4), (record["payload"], 8), (record["rnti"], 16), (record["dci"], 1),
                             (frozen, 8), (llr, 48)):
            value = (value << width) | field
        words.append(value)
    with open(os.path.join(folder, "known_outputs.hex"), "w") as handle:
        handle.write("".join(f"{word:022x}\n" for word in words))

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "known_outputs_tb.v")
    if options.netlist:
        design = os.path.join(folder, "netlist.v")
        if not os.path.isfile(options.netlist):
            raise nl.CheckError(f"no file {options.netlist}")
        simulate.netlist_for_models(options.netlist, design)
        files = simulate.cell_models() + simulate.source_files(options.macros) + [design]
        source = f"netlist {options.netlist}"
    else:
        files = simulate.cell_models() + simulate.source_files(options.files + options.macros)
        source = f"RTL of {' '.join(options.files)}"
    status, output, log = simulate.simulate(files + [bench], "known_outputs_tb", folder, "known", options.timeout)

    result = None
    unknown = {}
    bits = {}
    for line in output.splitlines():
        words = line.split()
        if words[:2] == ["KNOWN", "X"] and len(words) == 5 and words[3].isdigit():
            unknown.setdefault(words[2], []).append(int(words[3]))
            for index, value in enumerate(reversed(words[4])):
                if value not in "01":
                    bits.setdefault(words[2], set()).add(index)
        elif words[:2] == ["KNOWN", "DONE"] and len(words) == 7:
            result = words[2:]
        elif words[:1] == ["KNOWN"]:
            raise nl.CheckError(f"unparsed simulator line: {line}")
    if status != 0 or result is None:
        raise nl.CheckError(f"the simulation ended with status {status} and no result, see {log}")
    cycles, apb_cycles, count, seen_status, counter = result
    count = int(count)
    for signal, samples in unknown.items():
        which = ""
        if signal == "scan_out":
            which = f" (bits {', '.join(str(bit) for bit in sorted(bits.get(signal, ())))})"
        print(f"  {signal}{which} unknown in {len(samples)} cycles, from cycle {samples[0]} to {samples[-1]}")

    faults = []
    if count != sum(len(samples) for samples in unknown.values()):
        raise nl.CheckError(f"the bench counted {count} unknown samples and printed {len(unknown)}")
    if count:
        faults.append(f"{count} unknown samples of {', '.join(unknown)}")
    expected = f"{record['status']:08x}"
    if seen_status != expected:
        faults.append(f"status word {seen_status}, expected {expected}")
    decoded = f"{1 if record['status'] & 3 == 0 else 0:08x}"
    if counter != decoded:
        faults.append(f"CNT_DECODED read {counter}, expected {decoded}")
    codeword = f"N = {1 << record['log2n']}, A = {record['payload']} (line {record['line']} of {options.case})"
    figures = f"{cycles} core and {apb_cycles} APB cycles after reset, one codeword {codeword}, {source}"
    if faults:
        return nl.verdict(NAME, False, "; ".join(faults) + f"; {figures}")
    return nl.verdict(NAME, True, f"{SIGNALS} known in all {figures}, status {seen_status}")


if __name__ == "__main__":
    sys.exit(nl.run(NAME, main))
