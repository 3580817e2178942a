#!/usr/bin/env python3
import argparse
import functools
import math
import multiprocessing
import pickle
import shlex
import sys
import time

import numpy as np

import pdec_model
from pdec_model import Codeword
from error_rate import (CODES, check_bounds, interval, list_table, number, other_rnti, parse_points, seed_of,
                        upper_bound)

# the tables ask for the same bounds at many limits
upper_bound = functools.lru_cache(maxsize=None)(upper_bound)

LIST_SIZE = 8
GAPS = 1024
CHUNK = 50
INPUTS = {"noise": "noise only", "near": "codeword for an RNTI that differs in bits 2:0 only"}


# trials

def make_word(kind, code, ebn0, index):
    log2n, a, dci, rnti = CODES[code]
    seed = seed_of(kind, code, ebn0, index)
    if kind == "channel":
        return Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0)
    if kind == "noise":
        return Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0, noise_only=True)
    return Codeword(log2n, a, dci, rnti, seed, ebn0=ebn0, encode_rnti=other_rnti(rnti, seed, near=True))


def same_when_checked(word, decoding):
    # with EARLY_STOP_EN the list is the same, so a result that does not stop early has the same slot and gap
    checked = word.decode(LIST_SIZE, checked=True)
    if checked.code == pdec_model.EARLY_STOP:
        return decoding.code == pdec_model.CRC_FAIL
    return (checked.status, checked.words, checked.gap) == (decoding.status, decoding.words, decoding.gap)


def run_job(job):
    kind, code, ebn0, start, count, check_all = job
    dci = CODES[code][2]
    sums = {
        "codewords": 0,
        "errors": 0,
        "wrong": 0,
        "checked": 0,
        "right": np.zeros(GAPS, dtype=np.int64),
        "right_other": np.zeros(GAPS, dtype=np.int64),
        "false": np.zeros(GAPS, dtype=np.int64),
        "any_rnti": np.zeros(GAPS, dtype=np.int64),
    }
    for index in range(start, start + count):
        word = make_word(kind, code, ebn0, index)
        decoding = word.decode(LIST_SIZE)
        decoded = decoding.code == pdec_model.DECODED
        sums["codewords"] += 1
        if kind == "channel":
            right = decoded and np.array_equal(decoding.payload, word.payload)
            if right:
                sums["right"][decoding.gap] += 1
                if decoding.slot != decoding.best:
                    sums["right_other"][decoding.gap] += 1
            else:
                sums["errors"] += 1
                sums["wrong"] += decoded
        elif decoded:
            sums["false"][decoding.gap] += 1
        if kind == "noise" and dci:
            for gap in rnti_gaps(decoding):
                sums["any_rnti"][gap] += 1
        if check_all or index == start and start == 0:
            if not same_when_checked(word, decoding):
                raise AssertionError("%s %s %.2f dB, codeword %d: checked result differs" % (kind, code, ebn0, index))
            sums["checked"] += 1
    return (kind, code, ebn0), sums


def rnti_gaps(decoding):
    # each active slot passes for the one RNTI whose 16 bits clear its syndrome, when the upper 8 bits are zero.
    # A receiver of that RNTI selects the least (metric, slot) of the slots that pass for it.
    metric = decoding.engine.metric
    best = {}
    for slot in range(decoding.list_size):
        value = decoding.syndromes[slot] ^ decoding.rnti
        if decoding.engine.active[slot] and value < 0x10000:
            if value not in best or (metric[slot], slot) < (metric[best[value]], best[value]):
                best[value] = slot
    floor = int(metric[decoding.best])
    return [int(metric[slot]) - floor for slot in best.values()]


def self_check():
    # a limit below the gap rejects the result and keeps its slot and payload, a limit equal to it does not
    seen = 0
    for index in range(20):
        word = make_word("near", "DCI", 6.0, index)
        free = word.decode(LIST_SIZE)
        if free.code != pdec_model.DECODED or free.gap == 0:
            continue
        at = word.decode(LIST_SIZE, gap_limit=free.gap)
        below = word.decode(LIST_SIZE, gap_limit=free.gap - 1)
        expected = (free.status & ~3) | pdec_model.CRC_FAIL | 4
        if (at.status, at.words) != (free.status, free.words) or (below.status, below.words) != (expected, free.words):
            raise AssertionError("near-RNTI codeword %d: the limit does not act on the gap %d" % (index, free.gap))
        seen += 1
    if not seen:
        raise AssertionError("no near-RNTI codeword at 6 dB was decoded for the self-check")
    word = make_word("channel", "DCI", 2.0, 0)
    if word.decode(LIST_SIZE, gap_limit=1023).status != word.decode(LIST_SIZE).status:
        raise AssertionError("GAP_LIMIT 1023 changes a result")


# losses

def lost(sums, limit):
    return int(sums["right"][limit + 1:].sum())


def bler(sums):
    return sums["errors"] / sums["codewords"]


def bracket(points, sums, target):
    # neighbouring points whose rates at limit 1023 bracket the target, and the slope of log10 BLER between them
    for index in range(len(points) - 1):
        high = bler(sums[points[index]])
        low = bler(sums[points[index + 1]])
        if high >= target > low > 0:
            step = points[index + 1] - points[index]
            return (points[index], points[index + 1]), (math.log10(high) - math.log10(low)) / step
    return None, None


def loss_db(sums, limit, slope, bound=True):
    count = lost(sums, limit)
    n = sums["codewords"]
    added = upper_bound(count, n) if bound else count / n
    return math.log10(1.0 + added / bler(sums)) / slope


def bins(histogram, edges):
    counts = []
    for low, high in zip(edges, edges[1:]):
        counts.append(int(histogram[low:high].sum()))
    return counts


def edge_name(low, high):
    if high - low == 1:
        return str(low)
    if high >= GAPS:
        return "%d to 1023" % low
    return "%d to %d" % (low, high - 1)


def limit_rows(first, last, chosen, cells):
    # consecutive limits whose cells are alike share a row, the chosen limit has its own
    rows = []
    for limit in list(range(first, last + 1)) + [1023]:
        row = cells(limit)
        alone = limit in (chosen, 1023)
        if rows and not alone and not rows[-1][2] and rows[-1][1] == row and rows[-1][0][-1] == limit - 1:
            rows[-1][0].append(limit)
        else:
            rows.append([[limit], row, alone])
    table = []
    for limits, row, _ in rows:
        name = str(limits[0]) if len(limits) == 1 else "%d to %d" % (limits[0], limits[-1])
        if limits[0] == chosen:
            name += " (chosen)"
        table.append([name] + row)
    return table


def run(args, requested):
    jobs = []
    for (kind, code, ebn0), count in requested.items():
        for start in range(0, count, CHUNK):
            jobs.append((kind, code, ebn0, start, min(CHUNK, count - start), kind != "channel"))
    start_time = time.time()
    sums = {}
    reported = start_time
    with multiprocessing.Pool(args.processes) as pool:
        for done, (key, part) in enumerate(pool.imap_unordered(run_job, jobs), 1):
            if key not in sums:
                sums[key] = part
            else:
                for name, value in part.items():
                    sums[key][name] = sums[key][name] + value
            if time.time() - reported > 300:
                reported = time.time()
                print("%d of %d jobs, %.0f s" % (done, len(jobs), reported - start_time), file=sys.stderr)
    for key, count in requested.items():
        if sums[key]["codewords"] != count:
            raise AssertionError("%s: %d trials for %d requested" % (key, sums[key]["codewords"], count))
    return sums, time.time() - start_time


def main():
    parser = argparse.ArgumentParser(prog="gap_limit.py")
    parser.add_argument("--dci", default="0.25:4000,0.75:10000,1.0:10000,1.25:40000,1.5:40000",
                        help="EBN0:COUNT points for N = 512, A = 140")
    parser.add_argument("--pbch", default="-0.25:4000,0.25:6000,0.75:20000,1.25:60000",
                        help="EBN0:COUNT points for N = 512, A = 32")
    parser.add_argument("--near", default="3:700,4:700,5:700,6:700",
                        help="EBN0:COUNT points of DCI codewords for an RNTI that differs in bits 2:0 only")
    parser.add_argument("--noise", type=int, default=5000, help="noise-only inputs for each code")
    parser.add_argument("--noise-ebn0", type=float, default=0.0)
    parser.add_argument("--target", type=float, default=0.01, help="block error rate at which the loss is bounded")
    parser.add_argument("--report", type=float, default=0.1, help="another block error rate, reported only")
    parser.add_argument("--most-loss", type=float, default=0.02, help="loss in dB allowed at the target")
    parser.add_argument("--limits", type=int, nargs=2, default=[32, 255], help="smallest and largest limit")
    parser.add_argument("--processes", type=int, default=4, choices=range(1, 7))
    parser.add_argument("--save", help="file for the run's sums, so that --load can print the tables again")
    parser.add_argument("--load", help="print the tables from the sums of an earlier run instead of running")
    args = parser.parse_args()
    check_bounds()

    if args.load:
        with open(args.load, "rb") as handle:
            saved = pickle.load(handle)
        points, requested, sums = saved["points"], saved["requested"], saved["sums"]
        command, elapsed, processes = saved["command"], saved["elapsed"], saved["processes"]
    else:
        points = {"DCI": parse_points(args.dci, "dci"), "PBCH": parse_points(args.pbch, "pbch")}
        near = parse_points(args.near, "near", least=1)
        requested = {}
        for code, code_points in points.items():
            for ebn0, count in code_points:
                requested[("channel", code, ebn0)] = count
            if args.noise:
                requested[("noise", code, args.noise_ebn0)] = args.noise
        for ebn0, count in near:
            requested[("near", "DCI", ebn0)] = count
        self_check()
        sums, elapsed = run(args, requested)
        command = "python3 model/gap_limit.py " + " ".join(shlex.quote(arg) for arg in sys.argv[1:])
        processes = args.processes
        if args.save:
            with open(args.save, "wb") as handle:
                pickle.dump({"points": points, "requested": requested, "sums": sums, "command": command,
                             "elapsed": elapsed, "processes": processes}, handle)
    return report(args, points, requested, sums, command, elapsed, processes)


def report(args, points, requested, sums, command, elapsed, processes):
    checked = sum(part["checked"] for part in sums.values())
    print("command: " + command)
    print("%d decodings, %d of them with EARLY_STOP_EN, in %.0f s with %d processes" % (
        sum(requested.values()) + checked, checked, elapsed, processes))
    print()

    # points, slopes and the choice
    channel = {code: {ebn0: sums[("channel", code, ebn0)] for ebn0, _ in code_points}
               for code, code_points in points.items()}
    judged = {}
    shown = {}
    for code in points:
        ebn0s = sorted(channel[code])
        judged[code] = bracket(ebn0s, channel[code], args.target)
        shown[code] = bracket(ebn0s, channel[code], args.report)
    first, last = args.limits
    chosen = None
    if all(pair is not None for pair, _ in judged.values()):
        for limit in range(first, last + 1):
            if all(loss_db(channel[code][ebn0], limit, slope) <= args.most_loss
                   for code, (pair, slope) in judged.items() for ebn0 in pair):
                chosen = limit
                break

    print(".. generated by model/gap_limit.py")
    print()
    rows = []
    for code, code_points in points.items():
        log2n, a, _, _ = CODES[code]
        for ebn0, count in code_points:
            part = channel[code][ebn0]
            right = part["right"]
            other = part["right_other"]
            largest = int(np.flatnonzero(right)[-1]) if right.any() else 0
            rows.append(["%s, N = %d, A = %d" % (code, 1 << log2n, a), "%.2f" % ebn0, count, part["errors"],
                         interval(part["errors"], count), part["wrong"], int(right.sum()), int(other.sum()),
                         int(other[1:].sum()), largest])
    print(list_table("Block error rate at GAP_LIMIT 1023 and the gaps of right results",
                     (14, 7, 8, 7, 16, 8, 8, 8, 8, 8),
                     ["code", "Eb/N0 (dB)", "codewords", "errors", "BLER (95% interval)",
                      "decoded with a wrong payload", "right results", "right from a slot other than the best",
                      "of these, gap above 0", "largest gap of a right result"], rows))
    print()

    rows = []
    for code in points:
        for target, (pair, slope) in ((args.report, shown[code]), (args.target, judged[code])):
            if pair is None:
                rows.append([code, number(target), "not bracketed", "", ""])
                continue
            rates = " and ".join("%s at %.2f dB" % (number(bler(channel[code][ebn0])), ebn0) for ebn0 in pair)
            rows.append([code, number(target), rates, "%.2f" % slope, "%.3f" % (10 ** (args.most_loss * slope) - 1)])
    print(list_table("Points that bracket each block error rate at GAP_LIMIT 1023, and the slope between them",
                     (8, 8, 30, 12, 14), ["code", "BLER", "bracketing points", "slope (decades a dB)",
                                          "relative rise of the BLER worth %s dB" % args.most_loss], rows))
    print()

    columns = []
    for code in points:
        for pair, slope in (shown[code], judged[code]):
            for ebn0 in pair or ():
                if (code, ebn0) not in [column[:2] for column in columns]:
                    columns.append((code, ebn0, slope))

    def loss_cells(limit):
        cells = []
        for code, ebn0, slope in columns:
            part = channel[code][ebn0]
            cells.append("%d, %.4f (%.4f)" % (lost(part, limit), loss_db(part, limit, slope, bound=False),
                                              loss_db(part, limit, slope)))
        return cells

    header = ["GAP_LIMIT"] + ["%s %.2f dB: lost, dB (95%% bound)" % column[:2] for column in columns]
    print(list_table("Right results that each limit rejects, and the loss in Eb/N0 at the bracketing slope",
                     [12] + [14] * len(columns), header, limit_rows(first, last, chosen, loss_cells)))
    print()

    if chosen is not None:
        rows = []
        for code, ebn0, slope in columns:
            part = channel[code][ebn0]
            count = part["codewords"]
            errors = part["errors"] + lost(part, chosen)
            rows.append(["%s %.2f dB" % (code, ebn0), count, interval(part["errors"], count), lost(part, chosen),
                         number(upper_bound(lost(part, chosen), count)), interval(errors, count), "%.2f" % slope,
                         "%.4f" % loss_db(part, chosen, slope, bound=False), "%.4f" % loss_db(part, chosen, slope)])
        print(list_table("Block error rate at GAP_LIMIT %d against 1023" % chosen, (12, 8, 16, 8, 10, 16, 8, 8, 8),
                         ["point", "codewords", "BLER at 1023 (95% interval)", "right results rejected",
                          "95% upper bound of their rate", "BLER at %d (95%% interval)" % chosen,
                          "slope (decades a dB)", "loss (dB)", "loss at the bound (dB)"], rows))
        print()

    false_keys = [key for key in requested if key[0] != "channel"]

    def false_cells(limit):
        cells = []
        for key in false_keys:
            count = int(sums[key]["false"][:limit + 1].sum())
            cells.append("%d (%s)" % (count, number(upper_bound(count, requested[key]))))
        return cells

    header = ["GAP_LIMIT"] + ["%s, %s, %.2f dB, %d inputs" % (code, INPUTS[kind], ebn0, requested[(kind, code, ebn0)])
                              for kind, code, ebn0 in false_keys]
    print(list_table("False detections (DECODED) at each limit, and the one-sided 95% bound of their rate",
                     [12] + [12] * len(false_keys), header, limit_rows(first, last, chosen, false_cells)))
    print()

    noise_keys = [key for key in false_keys if key[0] == "noise" and CODES[key[1]][2]]
    if noise_keys:
        rows = []
        for key in noise_keys:
            histogram = sums[key]["any_rnti"]
            for limit in ([chosen] if chosen else []) + [1023]:
                count = int(histogram[:limit + 1].sum())
                rows.append(["%s, %s, %.2f dB" % (key[1], INPUTS[key[0]], key[2]), requested[key], limit, count,
                             number(count / (requested[key] * 0x10000))])
        print(list_table("Noise-only DCI inputs over every receiving RNTI", (20, 8, 8, 10, 12),
                         ["input", "inputs", "GAP_LIMIT", "RNTIs accepting, in all", "rate over all RNTIs"], rows))
        print()

    edges = [0, 1, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40, 44, 48, 56, 64, 96, 127, 128, 129, 255, 256, GAPS]
    header = ["gap"]
    histograms = []
    for code in points:
        total = sum(channel[code][ebn0]["right_other"] for ebn0 in channel[code])
        histograms.append(total)
        header.append("%s, right results from another slot (%d)" % (code, int(total.sum())))
    for key in false_keys:
        if sums[key]["false"].any():
            histograms.append(sums[key]["false"])
            header.append("false detections, %s, %s, %.2f dB (%d)" % (key[1], INPUTS[key[0]], key[2],
                                                                      int(sums[key]["false"].sum())))
    for key in noise_keys:
        histograms.append(sums[key]["any_rnti"])
        header.append("%s, %s, accepted by some RNTI (%d)" % (key[1], INPUTS[key[0]],
                                                               int(sums[key]["any_rnti"].sum())))
    columns = [bins(histogram, edges) for histogram in histograms]
    rows = []
    for index, (low, high) in enumerate(zip(edges, edges[1:])):
        if any(column[index] for column in columns):
            rows.append([edge_name(low, high)] + [column[index] for column in columns])
    print(list_table("Gaps of right results from a slot other than the best, summed over the points, and of false "
                     "detections", [10] + [12] * len(columns), header, rows))
    print()

    if chosen is None:
        print("no limit chosen: no limit from %d to %d costs at most %s dB at every point that brackets a BLER of %g"
              % (first, last, args.most_loss, args.target))
        return 1
    print("chosen GAP_LIMIT %d: the smallest limit from %d to %d whose loss, at the one-sided 95%% bound of the "
          "rejected right results, is at most %s dB at every point that brackets a BLER of %g"
          % (chosen, first, last, args.most_loss, args.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
