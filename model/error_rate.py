#!/usr/bin/env python3
import argparse
import math
import multiprocessing
import shlex
import sys
import time

import numpy as np

import pdec_model
from pdec_model import Codeword

# log2n, A, dci, RNTI
CODES = {
    "DCI": (9, 140, 1, 0x4321),
    "PBCH": (9, 32, 0, 0x0000),
}
KINDS = ("channel", "noise", "rnti", "near")
INPUTS = {"noise": "noise only", "rnti": "codeword for another RNTI",
          "near": "codeword for an RNTI that differs in bits 2:0 only"}
CHUNK = 50
CONFIDENCE = 0.95
RESAMPLES = 2000


# exact binomial bounds

def binomial_cdf(k, n, p):
    if k < 0:
        return 0.0
    if k >= n:
        return 1.0
    i = np.arange(k + 1)
    log_terms = (math.lgamma(n + 1) - np.array([math.lgamma(j + 1) + math.lgamma(n - j + 1) for j in i])
                 + i * math.log(p) + (n - i) * math.log1p(-p))
    top = log_terms.max()
    return float(math.exp(top) * np.exp(log_terms - top).sum())


def solve_p(function, target):
    # function falls from 1 to 0 as p goes from 0 to 1
    low, high = 0.0, 1.0
    for _ in range(100):
        middle = 0.5 * (low + high)
        if function(middle) > target:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def clopper_pearson(k, n, confidence=CONFIDENCE):
    tail = (1.0 - confidence) / 2.0
    lower = 0.0 if k == 0 else solve_p(lambda p: binomial_cdf(k - 1, n, p), 1.0 - tail)
    upper = 1.0 if k == n else solve_p(lambda p: binomial_cdf(k, n, p), tail)
    return lower, upper


def upper_bound(k, n, confidence=CONFIDENCE):
    # one-sided; for k = 0 this is 1 - 0.05^(1/n), about 3/n
    if k == n:
        return 1.0
    return solve_p(lambda p: binomial_cdf(k, n, p), 1.0 - confidence)


def sign_test(better, worse):
    total = better + worse
    if total == 0:
        return 1.0
    return min(1.0, 2.0 * binomial_cdf(min(better, worse), total, 0.5))


def check_bounds():
    # published values: 5 of 100 gives 0.0164 to 0.1128, 0 of 1000 gives 0.00299 one-sided
    low, high = clopper_pearson(5, 100)
    bound = upper_bound(0, 1000)
    if abs(low - 0.01643) > 5e-5 or abs(high - 0.11284) > 5e-5 or abs(bound - 0.002991) > 5e-6:
        raise AssertionError("binomial bounds are off: %.5f %.5f %.6f" % (low, high, bound))


# trials

def seed_of(kind, code, ebn0, index):
    return (KINDS.index(kind), list(CODES).index(code), int(round(1000 * ebn0)) + 100000, index)


def other_rnti(rnti, seed, near=False):
    if near:
        return rnti ^ (1 + seed[-1] % 7)
    return rnti ^ int(np.random.default_rng(seed + (1,)).integers(1, 0x10000))


def run_job(job):
    kind, code, ebn0, start, count, list_sizes = job
    log2n, a, dci, rnti = CODES[code]
    # outcome pairs as table[wrong at the first size][wrong at the second size]
    table = np.zeros((2, 2), dtype=np.int64)
    undetected = np.zeros(2, dtype=np.int64)
    accepted = np.zeros((2, 9), dtype=np.int64)
    for index in range(start, start + count):
        seed = seed_of(kind, code, ebn0, index)
        if kind == "channel":
            word = Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0)
        elif kind == "noise":
            word = Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0, noise_only=True)
        else:
            sender = other_rnti(rnti, seed, kind == "near")
            word = Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0, encode_rnti=sender)
        events = []
        for position, size in enumerate(list_sizes):
            decoding = word.decode(size)
            decoded = decoding.code == pdec_model.DECODED
            if kind == "channel":
                right = decoded and np.array_equal(decoding.payload, word.payload)
                undetected[position] += decoded and not right
                events.append(int(not right))
            else:
                events.append(int(decoded))
            if dci and kind != "channel":
                rntis = accepting_rntis(decoding)
                if decoded != (rnti in rntis):
                    raise AssertionError("seed %s: DECODED does not follow the syndromes" % (seed,))
                if kind != "noise":
                    rntis.discard(sender)
                accepted[position, len(rntis)] += 1
        table[events[0], events[1]] += 1
    return (kind, code, ebn0), table, undetected, accepted


def accepting_rntis(decoding):
    # the list does not depend on the RNTI, and the RNTI enters a DCI syndrome as its own 16-bit value,
    # so each active slot passes for exactly the RNTI below when its syndrome's upper 8 bits are zero
    rntis = set()
    for slot in range(decoding.list_size):
        value = decoding.syndromes[slot] ^ decoding.rnti
        if decoding.engine.active[slot] and value < 0x10000:
            rntis.add(value)
    return rntis


def self_check(list_sizes):
    for code, (log2n, a, dci, rnti) in CODES.items():
        word = Codeword(log2n, a, dci, rnti, seed=1)
        for size in list_sizes:
            decoding = word.decode(size)
            if decoding.code != pdec_model.DECODED or not np.array_equal(decoding.payload, word.payload):
                raise AssertionError("noiseless %s codeword not decoded at L = %d" % (code, size))


# gain in Eb/N0 at a given block error rate

def crossing(points, rates, target):
    for index in range(len(points) - 1):
        if rates[index] >= target > rates[index + 1]:
            low = math.log10(rates[index])
            high = math.log10(max(rates[index + 1], 1e-9))
            return points[index] + (points[index + 1] - points[index]) * (low - math.log10(target)) / (low - high)
    return None


def gain(points, tables, target, rng):
    def at(tables_now):
        first = [table[1].sum() / table.sum() for table in tables_now]
        second = [table[:, 1].sum() / table.sum() for table in tables_now]
        return crossing(points, first, target), crossing(points, second, target)

    needed = at(tables)
    if None in needed:
        return needed, None, None

    # paired bootstrap: each point's four outcome counts are resampled, points independently
    resampled = []
    missed = 0
    for _ in range(RESAMPLES):
        drawn = [rng.multinomial(table.sum(), (table / table.sum()).ravel()).reshape(2, 2) for table in tables]
        first, second = at(drawn)
        if first is None or second is None:
            missed += 1
            continue
        resampled.append(first - second)
    if missed > RESAMPLES // 100:
        return needed, None, missed
    low, high = np.percentile(resampled, [2.5, 97.5])
    return needed, (low, high), missed


# output

def number(value):
    return "%.3g" % value


def interval(k, n):
    low, high = clopper_pearson(k, n)
    return "%s (%s to %s)" % (number(k / n), number(low), number(high))


def list_table(title, widths, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return "\n".join(lines)


def parse_points(text, name, least=2):
    points = []
    for item in filter(None, text.split(",")):
        try:
            ebn0, count = item.split(":")
            point = (float(ebn0), int(count))
        except ValueError:
            raise SystemExit("error: --%s item %r is not EBN0:COUNT" % (name, item))
        if point[1] < 1:
            raise SystemExit("error: --%s point %s dB has no codewords" % (name, ebn0))
        points.append(point)
    if 0 < len(points) < least or len({p for p, _ in points}) != len(points):
        raise SystemExit("error: --%s needs no points or at least %d distinct Eb/N0 points" % (name, least))
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(prog="error_rate.py")
    parser.add_argument("--list-sizes", type=int, nargs=2, default=[6, 8], choices=range(6, 9),
                        help="the reference list size, then the compared one")
    parser.add_argument("--dci", default="-0.25:800,0.25:1000,0.75:2000,1.0:3000,1.25:4000,1.5:6000,1.75:10000",
                        help="EBN0:COUNT points for N = 512, A = 140")
    parser.add_argument("--pbch", default="-1.25:800,-0.75:1000,-0.25:2000,0.25:3000,0.75:4000,1.25:6000,1.75:10000",
                        help="EBN0:COUNT points for N = 512, A = 32")
    parser.add_argument("--noise", type=int, default=5000, help="noise-only inputs for each code")
    parser.add_argument("--noise-ebn0", type=float, default=0.0, help="Eb/N0 that sets the noise of those inputs")
    parser.add_argument("--rnti", type=int, default=6000, help="DCI codewords for another RNTI")
    parser.add_argument("--rnti-ebn0", type=float, default=1.0)
    parser.add_argument("--near", default="", help="EBN0:COUNT points of DCI codewords for an RNTI that differs in "
                        "its three least significant bits only")
    parser.add_argument("--targets", default="0.1,0.01", help="block error rates at which the gain is read")
    parser.add_argument("--processes", type=int, default=4, choices=range(1, 5))
    args = parser.parse_args()

    if args.list_sizes[0] == args.list_sizes[1]:
        parser.error("the two list sizes must differ")
    if args.noise < 0 or args.rnti < 0:
        parser.error("counts must not be negative")
    sizes = tuple(args.list_sizes)
    points = {"DCI": parse_points(args.dci, "dci"), "PBCH": parse_points(args.pbch, "pbch")}
    near = parse_points(args.near, "near", least=1)
    targets = [float(value) for value in args.targets.split(",")]
    check_bounds()
    self_check(sizes)

    # jobs of CHUNK codewords; every codeword has its own seed, so the sums do not depend on the split
    requested = {}
    for code, code_points in points.items():
        for ebn0, count in code_points:
            requested[("channel", code, ebn0)] = count
        if args.noise:
            requested[("noise", code, args.noise_ebn0)] = args.noise
    if args.rnti:
        requested[("rnti", "DCI", args.rnti_ebn0)] = args.rnti
    for ebn0, count in near:
        requested[("near", "DCI", ebn0)] = count
    if not requested:
        parser.error("nothing to measure")
    jobs = []
    for (kind, code, ebn0), count in requested.items():
        for start in range(0, count, CHUNK):
            jobs.append((kind, code, ebn0, start, min(CHUNK, count - start), sizes))

    start_time = time.time()
    tables = {key: np.zeros((2, 2), dtype=np.int64) for key in requested}
    undetected = {key: np.zeros(2, dtype=np.int64) for key in requested}
    accepted = {key: np.zeros((2, 9), dtype=np.int64) for key in requested}
    reported = start_time
    with multiprocessing.Pool(args.processes) as pool:
        for done, (key, table, wrong, rntis) in enumerate(pool.imap_unordered(run_job, jobs), 1):
            tables[key] += table
            undetected[key] += wrong
            accepted[key] += rntis
            if time.time() - reported > 300:
                reported = time.time()
                print("%d of %d jobs, %.0f s" % (done, len(jobs), reported - start_time), file=sys.stderr)
    elapsed = time.time() - start_time
    for key, count in requested.items():
        if tables[key].sum() != count:
            raise AssertionError("%s: %d trials for %d requested" % (key, tables[key].sum(), count))

    first, second = sizes
    rng = np.random.default_rng(2024)
    print("command: python3 model/error_rate.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:]))
    print("%d decodings in %.0f s with %d processes" % (2 * sum(requested.values()), elapsed, args.processes))
    print()
    print(".. generated by model/error_rate.py")
    print()
    rows = []
    for code, code_points in points.items():
        log2n, a, dci, rnti = CODES[code]
        for ebn0, count in code_points:
            key = ("channel", code, ebn0)
            table = tables[key]
            errors = (int(table[1].sum()), int(table[:, 1].sum()))
            rows.append(["%s, N = %d, A = %d" % (code, 1 << log2n, a), "%.2f" % ebn0, count,
                         errors[0], interval(errors[0], count), errors[1], interval(errors[1], count),
                         int(table[1, 0]), int(table[0, 1]), number(sign_test(int(table[1, 0]), int(table[0, 1]))),
                         "%d, %d" % tuple(undetected[key])])
    header = ["code", "Eb/N0 (dB)", "codewords",
              "errors, L = %d" % first, "BLER, L = %d (95%% interval)" % first,
              "errors, L = %d" % second, "BLER, L = %d (95%% interval)" % second,
              "right at L = %d only" % second, "right at L = %d only" % first, "sign test p",
              "decoded with a wrong payload (L = %d, L = %d)" % sizes]
    if rows:
        print(list_table("Block error rate at L = %d and L = %d" % sizes, (14, 7, 8, 7, 16, 7, 16, 8, 8, 7, 10),
                         header, rows))
    else:
        print("block error rate: not measured")
    print()

    rows = []
    for (kind, code, ebn0), count in requested.items():
        if kind == "channel":
            continue
        log2n, a, dci, rnti = CODES[code]
        table = tables[(kind, code, ebn0)]
        alarms = (int(table[1].sum()), int(table[:, 1].sum()))
        rows.append(["%s, N = %d, A = %d" % (code, 1 << log2n, a), INPUTS[kind], "%.2f" % ebn0, count,
                     alarms[0], number(upper_bound(alarms[0], count)),
                     alarms[1], number(upper_bound(alarms[1], count))])
    if rows:
        header = ["code", "input", "Eb/N0 (dB)", "inputs",
                  "DECODED, L = %d" % first, "95%% upper bound, L = %d" % first,
                  "DECODED, L = %d" % second, "95%% upper bound, L = %d" % second]
        print(list_table("False alarms at L = %d and L = %d" % sizes, (14, 18, 8, 8, 8, 10, 8, 10), header, rows))
    else:
        print("false alarms: not measured")
    print()

    rows = []
    for (kind, code, ebn0), count in requested.items():
        if kind not in ("noise", "rnti") or not CODES[code][2]:
            continue
        others = 0x10000 if kind == "noise" else 0xFFFF
        row = ["%s, N = %d, A = %d" % (code, 1 << CODES[code][0], CODES[code][1]), INPUTS[kind], count]
        for position in range(2):
            histogram = accepted[(kind, code, ebn0)][position]
            total = int(histogram @ np.arange(9))
            drawn = rng.multinomial(count, histogram / count, size=RESAMPLES) @ np.arange(9)
            low, high = np.percentile(drawn, [2.5, 97.5]) / (count * others)
            row += [int(count - histogram[0]), total, "%s (%s to %s)" % (number(total / (count * others)),
                                                                       number(low), number(high))]
        rows.append(row)
    if rows:
        header = ["code", "input", "inputs"]
        for size in sizes:
            header += ["inputs that some RNTI accepts, L = %d" % size, "RNTIs accepting, in all, L = %d" % size,
                       "false-alarm rate over all RNTIs, L = %d (95%% bootstrap)" % size]
        print(list_table("False alarms of DCI inputs over every receiving RNTI", (14, 16, 8, 8, 8, 14, 8, 8, 14),
                         header, rows))
        print()

    rows = []
    for code, code_points in points.items():
        if not code_points:
            continue
        ebn0s = [ebn0 for ebn0, _ in code_points]
        code_tables = [tables[("channel", code, ebn0)] for ebn0 in ebn0s]
        for target in targets:
            needed, spread, missed = gain(ebn0s, code_tables, target, rng)
            if None in needed:
                rows.append([code, number(target), "outside the points", "", "", ""])
                continue
            if spread is None:
                spread_text = "not resolved (%d of %d resamples miss the target)" % (missed, RESAMPLES)
            else:
                spread_text = "%.2f to %.2f" % spread
            rows.append([code, number(target), "%.2f" % needed[0], "%.2f" % needed[1],
                         "%.2f" % (needed[0] - needed[1]), spread_text])
    header = ["code", "BLER", "Eb/N0 at L = %d (dB)" % first, "Eb/N0 at L = %d (dB)" % second, "gain (dB)",
              "gain, 95% paired bootstrap (dB)"]
    if rows:
        print(list_table("Eb/N0 needed for a block error rate", (12, 8, 12, 12, 10, 18), header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
