#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

from list_decoder import ListDecoder
import polar_code

# list size of the block, as the RTL's LIST_SIZE default
LIST_SIZE = 6

LLR_SCALE = 4.0
LLR_MIN = -32
LLR_MAX = 31

DECODED = 0
CRC_FAIL = 1
EARLY_STOP = 2
HEADER_ERROR = 3

CAUSE_LOG2N = 0x10
CAUSE_PAYLOAD = 0x20
CAUSE_UNFROZEN = 0x40
CAUSE_CUT_SHORT = 0x80

LATENCY_BOUND = 2300
# the budgets count up to the edge that offers the status word; the interface counts the latency up to the first edge
# at which it can be taken, one more
TAKE_EDGE = 1

# reset value of GAP_LIMIT in the derivative's functional ECO (run record "Metric-gap limit at list size 8")
GAP_RESET = 35


# channel

def noise_sigma(ebn0_db, k, n):
    rate = k / n
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def channel_values(codeword, ebn0_db, k, rng, noise_only=False):
    n = len(codeword)
    symbol = 1.0 - 2.0 * np.asarray(codeword, dtype=np.float64)
    if ebn0_db is None:
        return np.where(symbol > 0, np.inf, -np.inf)
    sigma = noise_sigma(ebn0_db, k, n)
    received = sigma * rng.standard_normal(n)
    if not noise_only:
        received += symbol
    return 2.0 * received / sigma ** 2


def quantize(llr):
    scaled = np.clip(LLR_SCALE * np.asarray(llr, dtype=np.float64), LLR_MIN, LLR_MAX)
    return np.rint(scaled).astype(np.int32)


def random_payload(rng, a):
    return rng.integers(0, 2, a).astype(np.uint8)


# beats

def beats_of(llr, frozen):
    beats = []
    for b in range(len(llr) // 8):
        lanes = 0
        flags = 0
        for i in range(8):
            lanes |= (int(llr[8 * b + i]) & 0x3F) << (6 * i)
            flags |= int(frozen[8 * b + i]) << i
        beats.append((lanes, flags))
    return beats


def beat_llrs(lanes):
    values = []
    for i in range(8):
        field = (lanes >> (6 * i)) & 0x3F
        values.append(field - 64 if field & 0x20 else field)
    return values


# result words

def status_word(code, log2n, a, dci, slot=0, cause=0, gap=0):
    return ((code & 3) | ((gap & 1) << 2) | (cause & 0xF0) | ((slot & 7) << 8) | ((dci & 1) << 11) |
            ((log2n & 0xF) << 12) | ((a & 0xFF) << 16))


def payload_words(payload):
    words = []
    for start in range(0, len(payload), 32):
        word = 0
        for t, bit in enumerate(payload[start:start + 32]):
            word |= int(bit) << (31 - t)
        words.append(word)
    return words


class Result:
    def __init__(self, status, words=(), detail=None):
        self.status = status
        self.words = list(words)
        self.detail = detail

    @property
    def code(self):
        return self.status & 3


# decoding of one accepted codeword, as the block does it

class Decoding:
    def __init__(self, log2n, a, dci, rnti, llr, frozen, list_size=8, metric_width=10, record=False,
                 all_active=False, checked=False, gap_limit=None):
        self.log2n = log2n
        self.a = a
        self.k = a + polar_code.CRC_LENGTH
        self.dci = dci
        self.rnti = rnti
        self.frozen = np.asarray(frozen, dtype=np.uint8)
        self.list_size = list_size
        # no limit is the metric's own maximum (1,023 at METRIC_WIDTH 10), which no gap exceeds
        self.gap_limit = (1 << metric_width) - 1 if gap_limit is None else gap_limit
        self.gap = None
        self.gap_rejected = False
        # the final revision checks a DCI codeword only, and only with EARLY_STOP_EN set at its start
        self.checked = bool(checked and dci)
        self.plan = polar_code.ParityPlan(self.k, dci, rnti) if self.checked else None
        decoder = ListDecoder(list_size, metric_width, fixed=True, record=record, all_active=all_active)
        self.engine = decoder.decode(llr, frozen, self.plan)
        if self.engine.stop_bit is not None:
            self.stop()
            return
        self.traceback_walk()
        self.select()

    def stop(self):
        self.code = EARLY_STOP
        self.slot = 0
        self.payload = None
        self.syndromes = None
        self.status = status_word(EARLY_STOP, self.log2n, self.a, self.dci)
        self.words = []

    def traceback_walk(self):
        # walk the interleaver table from its end, one memory word per valid entry
        k = self.k
        offset = polar_code.INTERLEAVER_SIZE - k
        words = self.engine.traceback
        size = self.list_size
        sequence = np.zeros((size, k), dtype=np.uint8)
        slot = np.arange(size)
        index = k
        for entry in reversed(polar_code.INTERLEAVER_TABLE):
            if entry < offset:
                continue
            index -= 1
            word = words[index]
            field = np.array([(word >> (4 * s)) & 0xF for s in slot])
            sequence[:, entry - offset] = field & 1
            slot = field >> 1
        self.sequence = sequence
        direct = np.zeros((size, k), dtype=np.uint8)
        order = polar_code.interleaver(k)
        direct[:, order] = self.engine.paths
        if not np.array_equal(direct, sequence):
            raise AssertionError("traceback walk disagrees with the decoded paths")
        self.syndromes = [polar_code.syndrome(sequence[s], self.dci, self.rnti) for s in range(size)]

    def select(self):
        metric = self.engine.metric
        active = self.engine.active
        passing = [s for s in range(self.list_size) if active[s] and self.syndromes[s] == 0]
        if passing:
            self.code = DECODED
            candidates = passing
        else:
            self.code = CRC_FAIL
            candidates = [s for s in range(self.list_size) if active[s]]
        self.slot = min(candidates, key=lambda s: (metric[s], s))

        # gap over the smallest metric of the active slots, dead slots of a checked codeword included
        self.best = min((s for s in range(self.list_size) if active[s]), key=lambda s: (metric[s], s))
        self.gap = int(metric[self.slot]) - int(metric[self.best])
        if self.code == DECODED and self.gap > self.gap_limit:
            self.code = CRC_FAIL
            self.gap_rejected = True

        if self.checked:
            alive = [s for s in range(self.list_size) if self.engine.alive[s]]
            if alive != passing or not passing:
                raise AssertionError("alive slots %s differ from the passing slots %s" % (alive, passing))
        self.payload = self.sequence[self.slot, :self.a]
        self.status = status_word(self.code, self.log2n, self.a, self.dci, self.slot, gap=self.gap_rejected)
        self.words = payload_words(self.payload)

    def result(self):
        return Result(self.status, self.words, self)


# input framing, as seen at the ports

class Framing:
    def __init__(self, list_size=8, metric_width=10, final=False):
        self.list_size = list_size
        self.metric_width = metric_width
        self.final = final
        self.early_stop_en = 0
        self.gap_limit = None
        self.loading = None
        self.stray = 0
        self.results = []

    def header_error(self, header, cause):
        log2n, a, rnti, dci = header
        self.results.append(Result(status_word(HEADER_ERROR, log2n, a, dci, cause=cause)))

    def beat(self, lanes, flags, first=False, header=None):
        if first:
            if self.loading:
                self.header_error(self.loading["header"], CAUSE_CUT_SHORT)
                self.loading = None
            log2n, a, rnti, dci = header
            cause = 0
            if not 5 <= log2n <= 9:
                cause |= CAUSE_LOG2N
            k = (a + 24) & 0x1FF
            if not 1 <= a <= polar_code.MAX_PAYLOAD or (5 <= log2n <= 9 and k > (1 << log2n)):
                cause |= CAUSE_PAYLOAD
            if cause:
                self.header_error(header, cause)
                return
            self.loading = {"header": header, "beats": [], "unfrozen": 0}
        elif not self.loading:
            self.stray += 1
            return

        load = self.loading
        load["beats"].append((lanes, flags))
        load["unfrozen"] += 8 - bin(flags & 0xFF).count("1")
        log2n, a, rnti, dci = load["header"]
        if len(load["beats"]) < (1 << log2n) // 8:
            return
        self.loading = None
        if load["unfrozen"] != a + 24:
            self.header_error(load["header"], CAUSE_UNFROZEN)
            return
        llr = []
        frozen = []
        for lanes_b, flags_b in load["beats"]:
            llr.extend(beat_llrs(lanes_b))
            frozen.extend((flags_b >> i) & 1 for i in range(8))
        decoding = Decoding(log2n, a, dci, rnti, np.array(llr), np.array(frozen, dtype=np.uint8),
                            self.list_size, self.metric_width, checked=self.final and self.early_stop_en,
                            gap_limit=self.gap_limit)
        self.results.append(decoding.result())


# codewords for tests

class Codeword:
    def __init__(self, log2n, a, dci, rnti, seed, ebn0=None, noise_only=False, encode_rnti=None,
                 payload=None):
        rng = np.random.default_rng(seed)
        self.log2n = log2n
        self.a = a
        self.k = a + polar_code.CRC_LENGTH
        self.dci = dci
        self.rnti = rnti
        self.frozen = polar_code.frozen_flags(log2n, self.k)
        self.payload = random_payload(rng, a) if payload is None else np.asarray(payload, dtype=np.uint8)
        rnti_sent = rnti if encode_rnti is None else encode_rnti
        self.codeword = polar_code.encode(self.payload, self.frozen, dci, rnti_sent)
        self.values = channel_values(self.codeword, ebn0, self.k, rng, noise_only)
        self.llr = quantize(self.values)
        self.beats = beats_of(self.llr, self.frozen)

    @property
    def header(self):
        return (self.log2n, self.a, self.rnti, self.dci)

    def decode(self, list_size=8, metric_width=10, record=False, all_active=False, checked=False, gap_limit=None):
        return Decoding(self.log2n, self.a, self.dci, self.rnti, self.llr, self.frozen, list_size, metric_width,
                        record, all_active, checked, gap_limit)


# trace for unit tests

def sign_magnitude(sign, magnitude):
    return ("-" if sign else "+") + str(int(magnitude))


def write_trace(args):
    os.makedirs(args.out, exist_ok=True)
    word = Codeword(args.log2n, args.payload, args.dci, args.rnti, args.seed, ebn0=args.ebn0)
    decoding = word.decode(args.list, args.metric_width, record=True)
    engine = decoding.engine
    command = "model/pdec_model.py trace " + " ".join(sys.argv[2:])

    with open(os.path.join(args.out, "chan.hex"), "w") as handle:
        for b in range(128):
            if b < len(word.beats):
                lanes, flags = word.beats[b]
                handle.write("%016x\n" % ((flags << 48) | lanes))
            else:
                handle.write("%016x\n" % 0)

    with open(os.path.join(args.out, "tb.hex"), "w") as handle:
        for value in engine.traceback:
            handle.write("%08x\n" % value)

    with open(os.path.join(args.out, "final.txt"), "w") as handle:
        handle.write("# generated by %s\n" % command)
        handle.write("log2n %d\npayload %d\nk %d\ndci %d\nrnti %04x\n" % (word.log2n, word.a, word.k, word.dci,
                                                                         word.rnti))
        handle.write("list_size %d\nmetric_width %d\ninfo_count %d\n" % (args.list, args.metric_width,
                                                                        engine.info_count))
        handle.write("# slot metric active syndrome\n")
        for slot in range(args.list):
            handle.write("slot %d %d %d %06x\n" % (slot, engine.metric[slot], engine.active[slot],
                                                   decoding.syndromes[slot]))
        handle.write("selected %d\n" % decoding.slot)
        handle.write("status %08x\n" % decoding.status)
        for index, value in enumerate(decoding.words):
            handle.write("word %d %08x\n" % (index, value))
        sent = payload_words(word.payload)
        handle.write("payload_sent %s\n" % " ".join("%08x" % value for value in sent))

    with open(os.path.join(args.out, "leaves.txt"), "w") as handle:
        handle.write("# generated by %s\n" % command)
        handle.write("# leaf F: index, llr per slot, metric per slot after the leaf\n")
        handle.write("# leaf I k: index, information bit k, llr per slot before the prune, then per survivor slot"
                     " its metric, parent and decision\n")
        k = 0
        for record in engine.leaves:
            llr = " ".join(sign_magnitude(s, m) for s, m in zip(record.sign, record.magnitude))
            metric = " ".join(str(int(m)) for m in record.metric)
            if record.frozen:
                handle.write("%d F llr %s metric %s\n" % (record.index, llr, metric))
            else:
                parent = " ".join(str(int(p)) for p in record.parent)
                decision = " ".join(str(int(d)) for d in record.decision)
                handle.write("%d I %d llr %s metric %s parent %s decision %s\n" % (record.index, k, llr, metric,
                                                                                  parent, decision))
                k += 1
    print("%s: status %08x, selected slot %d, %d information bits" % (args.out, decoding.status, decoding.slot,
                                                                     engine.info_count))
    return 0


# self-checks

def run_checks(args):
    failures = 0

    polar_code.check_permutation(polar_code.INTERLEAVER_TABLE, polar_code.INTERLEAVER_SIZE)
    print("interleaver table: permutation of 0..163")
    polar_code.check_crc_order(polar_code.INTERLEAVER_TABLE, polar_code.INTERLEAVER_SIZE)
    print("interleaver table: every CRC bit follows the payload bits it depends on, K = 24 to 164")
    reordered = list(polar_code.INTERLEAVER_TABLE)
    reordered[0], reordered[-1] = reordered[-1], reordered[0]
    try:
        polar_code.check_crc_order(reordered, polar_code.INTERLEAVER_SIZE)
        print("FAIL: a table with p23 decoded first passed the CRC order check")
        failures += 1
    except ValueError as error:
        print("CRC order check rejects a table with p23 decoded first (%s)" % error)
    broken = list(polar_code.INTERLEAVER_TABLE)
    broken[5] = broken[6]
    try:
        polar_code.check_permutation(broken, polar_code.INTERLEAVER_SIZE)
        print("FAIL: a table with a repeated entry passed the permutation check")
        failures += 1
    except ValueError:
        print("interleaver check rejects a table with a repeated entry")

    kernel = np.array([[1, 0], [1, 1]], dtype=np.uint8)
    generator = kernel
    for _ in range(4):
        generator = np.kron(generator, kernel)
    rng = np.random.default_rng(5)
    for _ in range(8):
        u = rng.integers(0, 2, 32).astype(np.uint8)
        if not np.array_equal(polar_code.polar_transform(u), u.astype(int) @ generator % 2):
            print("FAIL: the polar transform differs from u F^(x)5")
            failures += 1
            break

    for k in range(25, 165):
        pattern = polar_code.interleaver(k)
        if sorted(pattern) != list(range(k)):
            print("FAIL: interleaver pattern for K = %d is not a permutation" % k)
            failures += 1

    count = 0
    for log2n in range(5, 10):
        n = 1 << log2n
        for a in sorted({1, 8, 20, 32, 64, 100, 140}):
            if a + 24 > n:
                continue
            for dci in (0, 1):
                word = Codeword(log2n, a, dci, 0x1234 + a, seed=1000 * log2n + a + dci)
                decoding = word.decode(args.list, args.metric_width)
                count += 1
                if decoding.code != DECODED or not np.array_equal(decoding.payload, word.payload):
                    print("FAIL: noiseless N = %d, A = %d, dci = %d gave status %08x" % (n, a, dci,
                                                                                          decoding.status))
                    failures += 1
    print("noiseless codewords: %d decoded" % count)

    failures += check_final_results(args)
    failures += check_final_cycles()
    failures += check_gap(args)

    word = Codeword(7, 40, 1, 0x1111, seed=7, encode_rnti=0x2222)
    if word.decode(args.list, args.metric_width).code != CRC_FAIL:
        print("FAIL: a codeword for another RNTI was not reported as CRC_FAIL")
        failures += 1
    else:
        print("codeword for another RNTI: CRC_FAIL")

    if failures:
        print("model checks: %d failed" % failures)
        return 1
    print("model checks: all passed")
    return 0


def final_check_words():
    # valid codewords at 1 dB, noise only and another RNTI, for a few sizes, and PBCH which is never checked
    words = []
    for log2n, a in ((5, 1), (6, 20), (7, 40), (8, 100), (9, 140)):
        for index in range(8):
            seed = 30000 + 100 * log2n + index
            rnti = 0x0F0F + index
            words.append(("valid", Codeword(log2n, a, 1, rnti, seed, ebn0=1.0)))
            words.append(("noise", Codeword(log2n, a, 1, rnti, seed, ebn0=1.0, noise_only=True)))
            words.append(("rnti", Codeword(log2n, a, 1, rnti, seed, ebn0=1.0, encode_rnti=rnti ^ 0x8421)))
    for index in range(4):
        words.append(("pbch", Codeword(9, 32, 0, 0, 31000 + index, ebn0=-1.0)))
    return words


def check_final_results(args):
    # a checked codeword gives the base's result, except that a CRC failure becomes an early stop
    failures = 0
    codes = {}
    stops = {"payload": 0, "crc": 0}
    for kind, word in final_check_words():
        base = word.decode(args.list, args.metric_width)
        final = word.decode(args.list, args.metric_width, checked=True)
        expected = (base.status, base.words)
        if word.dci and base.code == CRC_FAIL:
            expected = (status_word(EARLY_STOP, word.log2n, word.a, word.dci), [])
        codes[(kind, final.code)] = codes.get((kind, final.code), 0) + 1
        if final.code == EARLY_STOP:
            stops[final.plan.bits[final.engine.stop_bit][0]] += 1
        if (final.status, final.words) != expected:
            print("FAIL: %s N = %d, A = %d gave status %08x, the base %08x" % (kind, 1 << word.log2n, word.a,
                                                                           final.status, base.status))
            failures += 1
        elif word.dci and final.code == CRC_FAIL:
            print("FAIL: %s N = %d, A = %d ended CRC_FAIL when checked" % (kind, 1 << word.log2n, word.a))
            failures += 1
        elif kind in ("noise", "rnti") and final.code != EARLY_STOP:
            print("FAIL: %s N = %d, A = %d did not stop early" % (kind, 1 << word.log2n, word.a))
            failures += 1
    names = ("DECODED", "CRC_FAIL", "EARLY_STOP")
    for kind in ("valid", "noise", "rnti", "pbch"):
        counts = ", ".join("%d %s" % (codes[(kind, code)], names[code]) for code in range(3) if (kind, code) in codes)
        print("checked %s codewords: %s" % (kind, counts))
    print("early stops at a payload bit %d, at a CRC bit %d" % (stops["payload"], stops["crc"]))
    if not failures:
        print("checked results equal the base's, with every CRC_FAIL of a DCI codeword an early stop")
    return failures


def gap_misses(args, decode):
    # the limit acts on a passing result alone, from one above its gap, and keeps its slot and payload
    misses = []
    near = Codeword(7, 40, 1, 0x0101, seed=40000, ebn0=6.0, encode_rnti=0x0100)
    noise = Codeword(7, 40, 1, 0x0101, seed=40001, ebn0=0.0, noise_only=True)
    pbch = Codeword(9, 32, 0, 0x0000, seed=40002, ebn0=2.0)
    for name, word in (("near-RNTI", near), ("noise-only", noise), ("PBCH", pbch)):
        base = decode(word, None, False)
        for checked in (False, True):
            free = decode(word, None, checked)
            if free.code == EARLY_STOP:
                continue
            # dead slots stay active, so EARLY_STOP_EN leaves the gap as it is
            if free.gap != base.gap:
                misses.append("%s codeword has the gap %d with EARLY_STOP_EN and %d without" % (name, free.gap,
                                                                                                 base.gap))
            for limit in sorted({0, max(free.gap - 1, 0), free.gap, 1023}):
                result = decode(word, limit, checked)
                expected = free.status
                if free.code == DECODED and free.gap > limit:
                    expected = (free.status & ~3) | CRC_FAIL | 4
                if (result.status, result.words, result.gap) != (expected, free.words, free.gap):
                    misses.append("%s codeword%s at limit %d gave %08x, expected %08x" % (
                        name, " with EARLY_STOP_EN" if checked else "", limit, result.status, expected))
    free = decode(near, None, False)
    if free.code != DECODED or free.gap == 0:
        misses.append("the near-RNTI codeword is not a passing result above the best slot")
    return misses


def check_gap(args):
    def model(word, limit, checked):
        return word.decode(args.list, args.metric_width, checked=checked, gap_limit=limit)

    def passes_one_above(word, limit, checked):
        return model(word, None if limit is None else limit + 1, checked)

    misses = gap_misses(args, model)
    for miss in misses:
        print("FAIL: " + miss)
    if not misses:
        print("gap limit: rejects a passing result one above its gap, at 0 and 1,023, with and without EARLY_STOP_EN")
    if gap_misses(args, passes_one_above):
        print("gap check rejects a rule that passes a gap one above the limit")
    else:
        print("FAIL: a rule that passes a gap one above the limit passed the gap check")
        misses.append("bad rule")
    return len(misses)


def check_final_cycles():
    failures = 0
    rows = latency_table()
    for n, k, base, full, stop, wait in rows:
        if n == 512 and k == polar_code.INTERLEAVER_SIZE and full != base:
            print("FAIL: a checked codeword at N = 512, K = 164 takes %d cycles, the base %d" % (full, base))
            failures += 1
        if n == 512 and full > rows[-1][2]:
            print("FAIL: a checked codeword at N = 512, K = %d takes %d cycles, more than K = 164" % (k, full))
            failures += 1
        if full + TAKE_EDGE > LATENCY_BOUND:
            print("FAIL: a checked codeword at N = %d, K = %d takes %d cycles" % (n, k, full + TAKE_EDGE))
            failures += 1
    if not failures:
        worst = max(row[3] for row in rows)
        print("checked latency: the base's at N = 512, K = 164, at most %d cycles for every N and K (%d counted to "
              "the first edge that can take the status word)" % (worst, worst + TAKE_EDGE))
    return failures


# frame error rate

def fer_job(job):
    log2n, a, dci, ebn0, seed, count = job
    widths = (8, 10, 12)
    errors = dict.fromkeys(["float", "differ8", "differ12", "saturated8", "saturated10"], 0)
    for index in range(count):
        word = Codeword(log2n, a, dci, 0x4321 if dci else 0, seed=(seed, index), ebn0=ebn0)
        outcome = {}
        for width in widths:
            decoding = word.decode(LIST_SIZE, width)
            outcome[width] = (decoding.status, tuple(decoding.words))
            if decoding.code != DECODED or not np.array_equal(decoding.payload, word.payload):
                errors[width] = errors.get(width, 0) + 1
            if decoding.engine.saturated:
                errors["saturated%d" % width] = errors.get("saturated%d" % width, 0) + 1
        errors["differ8"] += outcome[8] != outcome[10]
        errors["differ12"] += outcome[12] != outcome[10]
        if float_decode_fails(word, word.values):
            errors["float"] += 1
    return errors


def float_decode_fails(word, values):
    decoder = ListDecoder(LIST_SIZE, fixed=False)
    result = decoder.decode(values, word.frozen)
    order = polar_code.interleaver(word.k)
    sequence = np.zeros((LIST_SIZE, word.k), dtype=np.uint8)
    sequence[:, order] = result.paths
    passing = [s for s in range(LIST_SIZE) if result.active[s]
               and polar_code.syndrome(sequence[s], word.dci, word.rnti) == 0]
    if not passing:
        return True
    slot = min(passing, key=lambda s: (result.metric[s], s))
    return not np.array_equal(sequence[slot, :word.a], word.payload)


def run_fer(args):
    cases = [("DCI", 9, 140, 1, args.dci_points), ("PBCH", 9, 32, 0, args.pbch_points)]
    jobs = []
    for name, log2n, a, dci, points in cases:
        for point_index, ebn0 in enumerate(float(value) for value in points.split(",")):
            for part in range(args.jobs):
                seed = 100000 * (log2n + a) + 1000 * point_index + part
                jobs.append((log2n, a, dci, ebn0, seed, args.count // args.jobs))
    start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        outcomes = pool.map(fer_job, jobs)
    per_point = args.jobs * (args.count // args.jobs)
    print("| code | Eb/N0 (dB) | codewords | FER, W = 8 | FER, W = 10 | FER, W = 12 | FER, floating point |"
          " results unlike W = 10, W = 8 and 12 | saturated active metric, W = 8 and 10 |")
    index = 0
    for name, log2n, a, dci, points in cases:
        for ebn0 in (float(value) for value in points.split(",")):
            total = {}
            for outcome in outcomes[index:index + args.jobs]:
                for key, value in outcome.items():
                    total[key] = total.get(key, 0) + value
            index += args.jobs
            rate = [total.get(key, 0) / per_point for key in (8, 10, 12, "float")]
            print("| %s N = %d, A = %d | %.1f | %d | %.3f | %.3f | %.3f | %.3f | %d, %d | %d, %d |" % (
                name, 1 << log2n, a, ebn0, per_point, rate[0], rate[1], rate[2], rate[3], total["differ8"],
                total["differ12"], total.get("saturated8", 0), total.get("saturated10", 0)))
    print("elapsed %.0f s" % (time.time() - start))
    return 0


# cycle budget

def cycle_budget(log2n, a, pes=4, dependence=3, pipeline=6, tail=None):
    n = 1 << log2n
    k = a + polar_code.CRC_LENGTH
    steps = 0
    dependences = 0
    for stage in range(1, log2n + 1):
        nodes = n >> stage
        steps += 2 * nodes * max(1, (1 << (stage - 1)) // pes)
        if 4 <= stage < log2n:
            dependences += nodes
    words = -(-a // 32)
    output = 4 + words + 1 if tail is None else tail
    return [
        ("start after the last input beat", 3),
        ("SC steps", steps),
        ("step dependences (%d f steps, %d cycles each)" % (dependences, dependence), dependences * dependence),
        ("prunes", k),
        ("traceback (%d table entries and %d pipeline)" % (polar_code.INTERLEAVER_SIZE, pipeline),
         polar_code.INTERLEAVER_SIZE + pipeline),
        ("selection, %d payload words and status" % words, output),
    ]


def syndrome_ready(k):
    # formed four powers of x a cycle (the remainder one a cycle), added to the parities in the next cycle
    return k // 4 + k % 4 + 2


class TableWalk:
    # forward walk of the interleaver table, one entry a cycle, holding the entries of the next information bits
    # a lookup through the traceback's table takes three cycles, and it holds its place from the cycle it is issued
    def __init__(self, k, lookahead=2, lookup=3):
        self.offset = polar_code.INTERLEAVER_SIZE - k
        self.lookahead = lookahead
        self.lookup = lookup
        self.entry = 0
        self.cycle = 0
        self.held = []

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.held = [item for item in self.held if item[1] is None or item[1] >= self.cycle]
            if len(self.held) < self.lookahead and self.entry < polar_code.INTERLEAVER_SIZE:
                if polar_code.INTERLEAVER_TABLE[self.entry] >= self.offset:
                    self.held.append([self.cycle + self.lookup, None])
                self.entry += 1
            self.cycle += 1

    def take(self, cycle):
        # cycle at which the leaf finds its entry, from the cycle at which it would start
        while True:
            self.run_to(cycle)
            waiting = [item for item in self.held if item[1] is None]
            if waiting and waiting[0][0] <= cycle:
                waiting[0][1] = cycle
                return cycle
            cycle += 1


def leaf_schedule(log2n, frozen, k, walk=False, pes=4, dependence=3, lookahead=2, lookup=3):
    # cycle of every leaf from decoding start, with the forward walk of a checked codeword if asked
    n = 1 << log2n
    table = TableWalk(k, lookahead, lookup) if walk else None
    first_crc = None
    if walk:
        plan = polar_code.ParityPlan(k, 1, 0)
        first_crc = min(index for index, (kind, _, _) in enumerate(plan.bits) if kind == "crc")
    state = {"cycle": 0, "info": 0, "wait": 0}
    leaf_cycle = []
    prune_end = {}

    def leaf(position):
        if not frozen[position] and walk:
            found = table.take(state["cycle"])
            if state["info"] == first_crc:
                found = max(found, syndrome_ready(k))
            state["wait"] += found - state["cycle"]
            state["cycle"] = found
        leaf_cycle.append(state["cycle"])
        state["cycle"] += 1
        if not frozen[position]:
            state["cycle"] += 1
            prune_end[state["info"]] = state["cycle"]
            state["info"] += 1

    def node(stage, first):
        if stage == 1:
            leaf(first)
            leaf(first + 1)
            return
        if 4 <= stage < log2n:
            state["cycle"] += dependence
        cost = max(1, (1 << (stage - 1)) // pes)
        state["cycle"] += cost
        node(stage - 1, first)
        state["cycle"] += cost
        node(stage - 1, first + (1 << (stage - 1)))

    node(log2n, 0)
    if n != len(frozen) or state["info"] != k:
        raise ValueError("frozen flags do not fit N = %d, K = %d" % (n, k))
    return leaf_cycle, prune_end, state["cycle"], state["wait"]


def checked_latency(log2n, a, frozen, start=3, pipeline=6, selection=4, lookahead=2, lookup=3):
    # latency of a checked codeword that runs to the end, and of an early stop at each information bit
    k = a + polar_code.CRC_LENGTH
    words = -(-a // 32)
    _, prune_end, end, wait = leaf_schedule(log2n, frozen, k, walk=True, lookahead=lookahead, lookup=lookup)
    full = start + end + polar_code.INTERLEAVER_SIZE + pipeline + selection + words + 1
    # the base's delay from the last prune to the status word, less the traceback's walk of the table
    stop_delay = pipeline + selection + words + 1
    stops = {index: start + cycle + stop_delay for index, cycle in prune_end.items()}
    return full, stops, wait


def decoding_cycles(decoding):
    # from the last input beat to the status word
    if not decoding.checked:
        return sum(cycles for _, cycles in cycle_budget(decoding.log2n, decoding.a))
    full, stops, _ = checked_latency(decoding.log2n, decoding.a, decoding.frozen)
    if decoding.engine.stop_bit is None:
        return full
    return stops[decoding.engine.stop_bit]


def latency_table(adversarial=False):
    rows = []
    for log2n in range(5, 10):
        n = 1 << log2n
        for k in range(polar_code.CRC_LENGTH + 1, min(n, polar_code.INTERLEAVER_SIZE) + 1):
            a = k - polar_code.CRC_LENGTH
            if adversarial:
                frozen = np.ones(n, dtype=np.uint8)
                frozen[:k] = 0
            else:
                frozen = polar_code.frozen_flags(log2n, k)
            base = sum(cycles for _, cycles in cycle_budget(log2n, a))
            full, stops, wait = checked_latency(log2n, a, frozen)
            rows.append((n, k, base, full, max(stops.values()), wait))
    return rows


def print_latency_summary(rows):
    print("%6s %9s %10s %13s %17s %9s %10s" % ("N", "K", "base max", "checked max", "most added (K)", "most wait",
                                               "last stop"))
    for n in sorted({row[0] for row in rows}):
        group = [row for row in rows if row[0] == n]
        added = max(group, key=lambda row: (row[3] - row[2], row[1]))
        print("%6d %4d..%3d %10d %13d %11d (%3d) %9d %10d" % (
            n, group[0][1], group[-1][1], max(row[2] for row in group), max(row[3] for row in group),
            added[3] - added[2], added[1], max(row[5] for row in group), max(row[4] for row in group)))


def run_final_cycles(args):
    if args.summary:
        print_latency_summary(latency_table(args.first_positions))
        return 0
    print("%6s %4s %6s %8s %10s %6s" % ("N", "K", "base", "checked", "last stop", "wait"))
    worst = None
    for n, k, base, full, stop, wait in latency_table(args.first_positions):
        if args.all or n == 1 << args.log2n and k == args.payload + polar_code.CRC_LENGTH:
            print("%6d %4d %6d %8d %10d %6d" % (n, k, base, full, stop, wait))
        if worst is None or full > worst[3]:
            worst = (n, k, base, full, stop, wait)
    print("worst checked latency %d cycles at N = %d, K = %d (%d counted to the first edge that can take the status "
          "word), bound %d" % (worst[3], worst[0], worst[1], worst[3] + TAKE_EDGE, LATENCY_BOUND))
    return 0 if worst[3] + TAKE_EDGE <= LATENCY_BOUND else 1


def run_cycles(args):
    if args.final:
        return run_final_cycles(args)
    phases = cycle_budget(args.log2n, args.payload)
    for name, cycles in phases:
        print("%-50s %6d" % (name, cycles))
    total = sum(cycles for _, cycles in phases)
    print("%-50s %6d" % ("total, up to the edge that offers the status word", total))
    print("%-50s %6d" % ("latency, up to the first edge that can take it", total + TAKE_EDGE))
    print("%-50s %6d" % ("bound", LATENCY_BOUND))
    print("%-50s %6d" % ("margin", LATENCY_BOUND - total - TAKE_EDGE))
    return 0 if total + TAKE_EDGE <= LATENCY_BOUND else 1


def main():
    parser = argparse.ArgumentParser(prog="pdec_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="decode one codeword and write memory images and expected results")
    trace.add_argument("--log2n", type=int, default=9)
    trace.add_argument("--payload", type=int, default=140, help="A, payload bits")
    trace.add_argument("--dci", type=int, default=1)
    trace.add_argument("--rnti", type=lambda text: int(text, 16), default=0, help="RNTI in hex")
    trace.add_argument("--ebn0", type=float, default=None, help="Eb/N0 in dB; noiseless when left out")
    trace.add_argument("--seed", type=int, default=1)
    trace.add_argument("--list", type=int, default=LIST_SIZE, choices=range(6, 9))
    trace.add_argument("--metric-width", type=int, default=10)
    trace.add_argument("--out", required=True)

    check = commands.add_parser("check", help="self-checks of the model")
    check.add_argument("--list", type=int, default=LIST_SIZE, choices=range(6, 9))
    check.add_argument("--metric-width", type=int, default=10)

    fer = commands.add_parser("fer", help="frame error rate for metric widths 8, 10 and 12 and floating point")
    fer.add_argument("--dci-points", default="-0.5,0.0,0.5,1.0,2.0", help="Eb/N0 points in dB")
    fer.add_argument("--pbch-points", default="-1.5,-1.0,-0.5,0.0,1.0", help="Eb/N0 points in dB")
    fer.add_argument("--count", type=int, default=400, help="codewords a point")
    fer.add_argument("--jobs", type=int, default=4)

    cycles = commands.add_parser("cycles", help="cycle budget of one codeword")
    cycles.add_argument("--log2n", type=int, default=9)
    cycles.add_argument("--payload", type=int, default=140)
    cycles.add_argument("--final", action="store_true", help="checked codeword with the table walk and early stops")
    cycles.add_argument("--all", action="store_true", help="with --final, every N and K")
    cycles.add_argument("--summary", action="store_true", help="with --final, the extremes for each N")
    cycles.add_argument("--first-positions", action="store_true",
                        help="with --final, information bits on the first K positions instead of the construction")

    args = parser.parse_args()
    if args.command == "trace":
        return write_trace(args)
    if args.command == "check":
        return run_checks(args)
    if args.command == "fer":
        return run_fer(args)
    return run_cycles(args)


if __name__ == "__main__":
    sys.exit(main())
