"""Bit-exact reference model of the polar list decoder, its encoder and its stream formats."""

import math

import numpy as np

CHANNEL_LIMIT = 63
LLR_LIMIT = 127
METRIC_LIMIT = 1023
SOFT_LIMIT = 127
LIST_SIZES = (6, 7, 8)


# Arithmetic

def saturate_channel(llrs):
    return np.clip(np.asarray(llrs, dtype=np.int64), -CHANNEL_LIMIT, CHANNEL_LIMIT)


def f_min_sum(a, b):
    # sign(0) counts as positive, and a zero minimum gives zero either way
    sign = np.where((a < 0) ^ (b < 0), -1, 1)
    return sign * np.minimum(np.abs(a), np.abs(b))


def g_combine(a, b, bits):
    return np.clip(b + np.where(bits != 0, -a, a), -LLR_LIMIT, LLR_LIMIT)


def hard_decision(llrs):
    return (np.asarray(llrs) < 0).astype(np.int64)


def normalise(totals, valid):
    floor = totals[valid].min()
    return np.where(valid, np.minimum(totals - floor, METRIC_LIMIT), 0)


# Encoder

def encode(u):
    x = np.asarray(u, dtype=np.int64) & 1
    size = 1
    while size < len(x):
        blocks = x.reshape(-1, 2, size)
        blocks[:, 0, :] ^= blocks[:, 1, :]
        size *= 2
    return x


# Decoder

class ListDecoder:
    """Successive-cancellation list decoder, vectorised over the list.

    Node state is kept per stage as one array per logical path, so a clone at an
    information leaf is a row gather over every stage.
    """

    def __init__(self, list_size=8):
        if list_size not in LIST_SIZES:
            raise ValueError(f"list size {list_size} outside 6..8")
        self.list_size = list_size

    def decode(self, channel_llrs, frozen):
        frozen = np.asarray(frozen, dtype=bool)
        n = int(math.log2(len(frozen)))
        if 1 << n != len(frozen) or len(channel_llrs) != len(frozen):
            raise ValueError("length must be a power of two matching the mask")
        size = self.list_size

        self.frozen = frozen
        self.alpha = [None] * (n + 1)
        self.beta = [None] * (n + 1)
        self.left = [None] * (n + 1)
        self.alpha[n] = np.tile(self.channel(channel_llrs), (size, 1))
        self.metric = np.zeros(size, dtype=self.alpha[n].dtype)
        self.valid = np.zeros(size, dtype=bool)
        self.valid[0] = True
        self.decided = np.zeros((size, len(frozen)), dtype=np.int64)

        self._node(n, 0)

        codewords = self.beta[n]
        best = self._best_path()
        return DecodeResult(
            bits=self.decided[best].copy(),
            codeword=codewords[best].copy(),
            codewords=codewords.copy(),
            metrics=self.metric.copy(),
            valid=self.valid.copy(),
            best=best,
            soft=soft_values(codewords, self.metric, self.valid, best),
        )

    def _node(self, stage, first_leaf):
        if stage == 0:
            self._leaf(first_leaf)
            return
        half = 1 << (stage - 1)

        llrs = self.alpha[stage]
        self.alpha[stage - 1] = self.f(llrs[:, :half], llrs[:, half:])
        self._node(stage - 1, first_leaf)
        self.left[stage] = self.beta[stage - 1]

        # the left subtree may have cloned paths, so every stage is re-read here
        llrs = self.alpha[stage]
        self.alpha[stage - 1] = self.g(llrs[:, :half], llrs[:, half:], self.left[stage])
        self._node(stage - 1, first_leaf + half)

        right = self.beta[stage - 1]
        self.beta[stage] = np.concatenate([self.left[stage] ^ right, right], axis=1)

    def _leaf(self, index):
        llr = self.alpha[0][:, 0]
        penalty_zero = np.where(llr < 0, np.abs(llr), 0)
        penalty_one = np.where(llr < 0, 0, np.abs(llr))

        if self.frozen[index]:
            totals = self.metric + penalty_zero
            bits = np.zeros(self.list_size, dtype=np.int64)
        else:
            candidate_metric = np.stack([self.metric + penalty_zero, self.metric + penalty_one], axis=1).reshape(-1)
            candidate_valid = np.repeat(self.valid, 2)
            chosen = self._sort(candidate_metric, candidate_valid)[: self.list_size]
            parents = chosen // 2
            bits = chosen % 2
            totals = candidate_metric[chosen]
            self.valid = candidate_valid[chosen]
            self._clone(parents)

        self.decided[:, index] = bits
        self.beta[0] = bits[:, None].copy()
        self.metric = self.normalise(totals, self.valid)

    # arithmetic hooks, replaced by the floating-point reference in the tests
    channel = staticmethod(saturate_channel)
    f = staticmethod(f_min_sum)
    g = staticmethod(g_combine)
    normalise = staticmethod(normalise)

    @staticmethod
    def _sort(metric, valid):
        return np.lexsort((np.arange(len(metric)), metric, ~valid))

    def _clone(self, parents):
        for stage_arrays in (self.alpha, self.beta, self.left):
            for stage, array in enumerate(stage_arrays):
                if array is not None:
                    stage_arrays[stage] = array[parents]
        self.decided = self.decided[parents]

    def _best_path(self):
        metric = np.where(self.valid, self.metric, np.inf)
        return int(np.argmin(metric))


class DecodeResult:
    def __init__(self, bits, codeword, codewords, metrics, valid, best, soft):
        self.bits = bits
        self.codeword = codeword
        self.codewords = codewords
        self.metrics = metrics
        self.valid = valid
        self.best = best
        self.soft = soft


def soft_values(codewords, metrics, valid, best):
    hard = codewords[best]
    disagree = (codewords != hard[None, :]) & valid[:, None]
    distance = np.where(disagree, (metrics - metrics[best])[:, None], SOFT_LIMIT)
    magnitude = np.minimum(distance.min(axis=0), SOFT_LIMIT)
    return np.where(hard != 0, -magnitude, magnitude)


def decode(channel_llrs, frozen, list_size=8):
    return ListDecoder(list_size).decode(channel_llrs, frozen)


# Code construction

def construct_frozen(n, information_bits, design_snr_db=-1.0):
    """Bhattacharyya-bound construction at a design Es/N0 (BPSK, AWGN).

    The K most reliable positions carry information; ties go to the higher index.
    """
    size = 1 << n
    z = np.array([math.exp(-(10.0 ** (design_snr_db / 10.0)))])

    # the root split decides the top index bit, so each level interleaves
    for _ in range(n):
        children = np.empty(2 * z.size)
        children[0::2] = 2.0 * z - z * z
        children[1::2] = z * z
        z = children

    order = np.lexsort((-np.arange(size), z))
    frozen = np.ones(size, dtype=bool)
    frozen[order[:information_bits]] = False
    return frozen


# Stream packing

def pack_bytes(values):
    data = np.asarray(values, dtype=np.int64) & 0xFF
    words = []
    for start in range(0, len(data), 8):
        word = 0
        for lane, byte in enumerate(data[start : start + 8]):
            word |= int(byte) << (8 * lane)
        words.append(word)
    return words


def descriptor_word(tag, n, information_bits):
    return (tag & 0xFFFF) | ((n & 0xF) << 16) | ((information_bits & 0xFFF) << 20)


def top_frame_words(tag, n, information_bits, frozen, channel_llrs):
    words = [descriptor_word(tag, n, information_bits)]
    flags = np.asarray(frozen, dtype=np.int64)
    for start in range(0, len(flags), 64):
        word = 0
        for bit, flag in enumerate(flags[start : start + 64]):
            word |= int(flag) << bit
        words.append(word)
    words += pack_bytes(channel_llrs)
    return words


def partition_frame_words(tag, n, information_bits, frozen, channel_llrs):
    seven_bit = saturate_channel(channel_llrs) & 0x7F
    channel_bytes = (np.asarray(frozen, dtype=np.int64) << 7) | seven_bit
    return [descriptor_word(tag, n, information_bits)] + pack_bytes(channel_bytes)


def soft_words(soft):
    return pack_bytes(soft)


# Channel

def awgn_llrs(codeword, snr_db, scale, rng):
    """BPSK over AWGN at Es/N0 snr_db, LLRs scaled and saturated to signed 8 bits."""
    symbols = 1.0 - 2.0 * np.asarray(codeword, dtype=np.float64)
    sigma = math.sqrt(1.0 / (2.0 * 10.0 ** (snr_db / 10.0)))
    received = symbols + sigma * rng.standard_normal(len(symbols))
    llrs = 2.0 * received / (sigma * sigma)
    return llrs, np.clip(np.rint(llrs * scale), -128, 127).astype(np.int64)
