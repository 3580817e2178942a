import numpy as np

LLR_MAX = 127


class LeafRecord:
    def __init__(self, index, frozen, sign, magnitude):
        self.index = index
        self.frozen = frozen
        self.sign = sign
        self.magnitude = magnitude
        self.metric = None
        self.parent = None
        self.decision = None
        self.alive = None
        self.order_changed = False


class DecodeResult:
    def __init__(self, metric, active, traceback, paths, leaves, info_count):
        self.metric = metric
        self.active = active
        self.traceback = traceback
        self.paths = paths
        self.leaves = leaves
        self.info_count = info_count
        self.parity = None
        self.alive = None
        self.stop_bit = None
        self.stop_leaf = None


class EarlyStop(Exception):
    pass


class ListDecoder:
    def __init__(self, list_size=8, metric_width=10, fixed=True, all_active=False, record=False):
        self.list_size = list_size
        self.metric_width = metric_width
        self.metric_max = (1 << metric_width) - 1
        # fixed point is bit exact to the block, floating point is for comparison only
        self.fixed = fixed
        self.all_active = all_active
        self.record = record

    def decode(self, channel, frozen, checks=None):
        size = self.list_size
        self.length = len(channel)
        self.log2n = self.length.bit_length() - 1
        self.frozen = np.asarray(frozen, dtype=np.uint8)
        if self.fixed:
            value = np.asarray(channel, dtype=np.int32)
            sign = (value < 0).astype(np.uint8)
            magnitude = np.abs(value).astype(np.int32)
            self.sign = {self.log2n: np.tile(sign, (size, 1))}
            self.magnitude = {self.log2n: np.tile(magnitude, (size, 1))}
            self.metric = np.zeros(size, dtype=np.int64)
        else:
            self.value = {self.log2n: np.tile(np.asarray(channel, dtype=np.float64), (size, 1))}
            self.metric = np.zeros(size, dtype=np.float64)
        self.beta_left = {}
        self.active = np.zeros(size, dtype=bool)
        self.active[0] = True
        if self.all_active:
            self.active[:] = True
        self.paths = np.zeros((size, 0), dtype=np.uint8)
        self.traceback = []
        self.leaves = []
        self.leaf_index = 0
        self.order_pending = False
        self.saturated = False
        self.checks = checks
        self.stop_leaf = None
        if checks is not None:
            self.parity = np.full(size, checks.preload, dtype=np.int64)
            self.alive = self.active.copy()
        try:
            self.node(self.log2n)
        except EarlyStop:
            pass
        result = DecodeResult(self.metric.copy(), self.active.copy(), self.traceback, self.paths,
                              self.leaves, len(self.traceback))
        result.saturated = self.saturated
        if checks is not None:
            result.parity = self.parity.copy()
            result.alive = self.alive.copy()
            if self.stop_leaf is not None:
                result.stop_bit = len(self.traceback) - 1
                result.stop_leaf = self.stop_leaf
        return result

    # node functions
    def f_step(self, stage):
        half = 1 << (stage - 1)
        if self.fixed:
            sign = self.sign[stage]
            magnitude = self.magnitude[stage]
            self.sign[stage - 1] = sign[:, :half] ^ sign[:, half:]
            self.magnitude[stage - 1] = np.minimum(magnitude[:, :half], magnitude[:, half:])
        else:
            value = self.value[stage]
            a = value[:, :half]
            b = value[:, half:]
            self.value[stage - 1] = np.sign(a) * np.sign(b) * np.minimum(np.abs(a), np.abs(b))

    def g_step(self, stage, partial):
        half = 1 << (stage - 1)
        if self.fixed:
            sign_a = self.sign[stage][:, :half] ^ partial
            sign_b = self.sign[stage][:, half:]
            magnitude_a = self.magnitude[stage][:, :half]
            magnitude_b = self.magnitude[stage][:, half:]
            same = sign_a == sign_b
            b_larger = magnitude_b >= magnitude_a
            self.magnitude[stage - 1] = np.where(same, np.minimum(magnitude_a + magnitude_b, LLR_MAX),
                                                 np.abs(magnitude_b - magnitude_a))
            self.sign[stage - 1] = np.where(same | b_larger, sign_b, sign_a).astype(np.uint8)
        else:
            value = self.value[stage]
            self.value[stage - 1] = value[:, half:] + value[:, :half] * (1.0 - 2.0 * partial)

    def node(self, stage):
        if stage == 0:
            return self.leaf()
        self.f_step(stage)
        left = self.node(stage - 1)
        self.beta_left[stage - 1] = left
        self.g_step(stage, self.beta_left[stage - 1])
        right = self.node(stage - 1)
        left = self.beta_left[stage - 1]
        return np.concatenate((left ^ right, right), axis=1)

    # leaves and pruning
    def leaf(self):
        index = self.leaf_index
        self.leaf_index += 1
        size = self.list_size
        if self.fixed:
            sign = self.sign[0][:, 0].copy()
            magnitude = self.magnitude[0][:, 0].astype(np.int64)
        else:
            value = self.value[0][:, 0]
            sign = (value < 0).astype(np.uint8)
            magnitude = np.abs(value)
        record = LeafRecord(index, int(self.frozen[index]), sign, magnitude) if self.record else None

        if self.frozen[index]:
            self.metric = self.add_penalty(self.metric, np.where(sign == 1, magnitude, 0))
            if record:
                record.metric = self.metric.copy()
                self.leaves.append(record)
            if self.fixed:
                self.order_pending = self.order_pending or self.out_of_order()
                self.saturated = self.saturated or bool(np.any(self.active & (self.metric >= self.metric_max)))
            return np.zeros((size, 1), dtype=np.uint8)

        candidate_metric = np.empty(2 * size, dtype=self.metric.dtype)
        candidate_metric[0::2] = self.add_penalty(self.metric, np.where(sign == 0, 0, magnitude))
        candidate_metric[1::2] = self.add_penalty(self.metric, np.where(sign == 1, 0, magnitude))
        candidate_active = np.repeat(self.active, 2)
        candidate = np.arange(2 * size)
        rank = np.lexsort((candidate, candidate_metric, ~candidate_active))
        survivor = rank[:size]
        parent = survivor >> 1
        decision = (survivor & 1).astype(np.uint8)
        reference = candidate_metric[survivor[0]]
        if self.fixed:
            metric = (candidate_metric[survivor] - reference) & self.metric_max
        else:
            metric = candidate_metric[survivor] - reference
        word = 0
        for slot in range(size):
            word |= (int(parent[slot]) << (4 * slot + 1)) | (int(decision[slot]) << (4 * slot))
        self.traceback.append(word)

        if record:
            record.parent = parent.copy()
            record.decision = decision.copy()
            record.metric = metric.copy()
            record.order_changed = self.order_pending
            self.leaves.append(record)
        self.order_pending = False

        self.active = candidate_active[survivor]
        if self.checks is not None:
            self.check_parity(parent, decision)
            if record:
                record.alive = self.alive.copy()
        self.metric = metric
        self.saturated = self.saturated or bool(np.any(self.active & (metric >= self.metric_max)))
        self.paths = np.concatenate((self.paths[parent], decision[:, None]), axis=1)
        if self.fixed:
            for stage in self.sign:
                self.sign[stage] = self.sign[stage][parent]
                self.magnitude[stage] = self.magnitude[stage][parent]
        else:
            for stage in self.value:
                self.value[stage] = self.value[stage][parent]
        for stage in self.beta_left:
            self.beta_left[stage] = self.beta_left[stage][parent]
        if self.checks is not None and not np.any(self.alive):
            self.stop_leaf = index
            raise EarlyStop()
        return decision[:, None].copy()

    # distributed CRC checks of the final revision
    # alive flags follow the survivors but never enter the ranking above, so the list stays the base's
    def check_parity(self, parent, decision):
        kind, value, _ = self.checks.bits[len(self.traceback) - 1]
        parity = self.parity[parent]
        self.alive = self.alive[parent]
        if kind == "payload":
            self.parity = parity ^ np.where(decision == 1, value, 0)
            return
        agree = decision == ((parity >> value) & 1)
        self.alive = self.alive & agree
        self.parity = parity

    def add_penalty(self, metric, penalty):
        if self.fixed:
            return np.minimum(metric + penalty, self.metric_max)
        return metric + penalty

    def out_of_order(self):
        live = self.metric[self.active]
        return bool(np.any(live[1:] < live[:-1]))
