"""Self-checks of the reference model and the cycle schedule."""

import argparse
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import polar_model as model  # noqa: E402
import schedule  # noqa: E402


# Floating-point reference

class FloatListDecoder(model.ListDecoder):
    channel = staticmethod(lambda llrs: np.asarray(llrs, dtype=np.float64))
    f = staticmethod(lambda a, b: np.where((a < 0) ^ (b < 0), -1.0, 1.0) * np.minimum(np.abs(a), np.abs(b)))
    g = staticmethod(lambda a, b, bits: b + np.where(bits != 0, -a, a))
    normalise = staticmethod(lambda totals, valid: np.where(valid, totals - totals[valid].min(), 0.0))


def transform_matrix(n):
    kernel = np.array([[1, 0], [1, 1]], dtype=np.int64)
    matrix = np.array([[1]], dtype=np.int64)
    for _ in range(n):
        matrix = np.kron(matrix, kernel)
    return matrix


# (a) noiseless frames

def test_encoder_is_kronecker_power():
    rng = np.random.default_rng(1)
    for n in (1, 2, 3, 6):
        bits = rng.integers(0, 2, 1 << n)
        assert (model.encode(bits) == bits @ transform_matrix(n) % 2).all()


def test_noiseless_frames_decode_exactly():
    rng = np.random.default_rng(2)
    for n, information_bits in ((6, 0), (6, 20), (6, 64), (7, 64), (8, 100), (9, 256), (10, 512)):
        frozen = model.construct_frozen(n, information_bits)
        bits = np.zeros(1 << n, dtype=np.int64)
        bits[~frozen] = rng.integers(0, 2, information_bits)
        codeword = model.encode(bits)
        llrs = np.where(codeword == 0, 50, -50)
        for list_size in (6, 8):
            result = model.decode(llrs, frozen, list_size)
            assert (result.bits == bits).all(), (n, information_bits, list_size)
            assert (result.codeword == codeword).all()
            signed = result.soft != 0
            assert (model.hard_decision(result.soft)[signed] == codeword[signed]).all()


# (b) frame error rate against the floating-point decoder

FER_FRAMES = 300
FER_SNR_DB = -1.5
FER_SCALE = 6.0


def frame_errors(n=8, information_bits=128, frames=FER_FRAMES, seed=21):
    frozen = model.construct_frozen(n, information_bits)
    rng = np.random.default_rng(seed)
    quantised = 0
    floating = 0
    for _ in range(frames):
        bits = np.zeros(1 << n, dtype=np.int64)
        bits[~frozen] = rng.integers(0, 2, information_bits)
        codeword = model.encode(bits)
        real, llrs = model.awgn_llrs(codeword, FER_SNR_DB, FER_SCALE, rng)
        quantised += bool((model.decode(llrs, frozen).codeword != codeword).any())
        floating += bool((FloatListDecoder(8).decode(real, frozen).codeword != codeword).any())
    return quantised, floating


def test_frame_error_rate_near_floating_point():
    quantised, floating = frame_errors()
    print(f"frame errors in {FER_FRAMES} frames at Es/N0 {FER_SNR_DB} dB: quantised {quantised}, floating point {floating}")
    # same noise for both, so the margin only has to cover the quantisation loss
    assert 5 <= floating <= FER_FRAMES // 2, "SNR point outside the useful range"
    assert quantised <= 1.2 * floating + 3


# (c) hand-worked cases

def test_sort_key_and_tie_rule():
    decoder = model.ListDecoder(8)
    metric = np.array([5, 3, 3, 7, 3, 0, 9, 9])
    valid = np.array([True, True, True, True, True, False, True, True])
    # 5 is invalid although its metric is lowest; 1, 2, 4 tie and go in index order
    assert list(decoder._sort(metric, valid)) == [1, 2, 4, 0, 3, 6, 7, 5]


def test_tie_rule_on_zero_llrs():
    # Every penalty is zero, so every candidate ties and the lower index wins.
    # After information leaves 62 and 63 the paths count in binary, newest bit last.
    n = 6
    frozen = np.ones(1 << n, dtype=bool)
    frozen[[62, 63]] = False
    result = model.decode(np.zeros(1 << n, dtype=np.int64), frozen)

    assert result.best == 0
    assert list(result.valid) == [True] * 4 + [False] * 4
    for path, (first, second) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1))):
        bits = np.zeros(1 << n, dtype=np.int64)
        bits[62], bits[63] = first, second
        assert (result.codewords[path] == model.encode(bits)).all(), path

    # u(63) flips every coded bit and all four metrics are 0, so every soft value is 0
    assert (result.soft == 0).all()


def test_saturation():
    assert list(model.saturate_channel([-128, -64, -63, 0, 63, 64, 127])) == [-63, -63, -63, 0, 63, 63, 63]
    a = np.array([100, -100, 100, -100, 0, -3, -3])
    b = np.array([100, -100, -100, 100, -5, -5, 5])
    assert list(model.f_min_sum(a, b)) == [100, 100, -100, -100, 0, 3, -3]
    bits = np.array([0, 0, 1, 1, 0, 0, 1])
    assert list(model.g_combine(a, b, bits)) == [127, -127, -127, 127, -5, -8, 8]
    assert list(model.normalise(np.array([1200, 1000, 2200, 0]), np.array([True, True, True, False]))) == [200, 0, 1023, 0]


def test_soft_values_and_packing():
    codewords = np.array([[0, 1, 0], [1, 1, 0], [0, 0, 0], [1, 1, 1]])
    metrics = np.array([0, 40, 200, 3])
    valid = np.array([True, True, True, False])
    # path 3 is invalid, so its disagreement on bit 2 does not count
    assert list(model.soft_values(codewords, metrics, valid, 0)) == [40, -127, 127]
    assert model.soft_words([-127, 0, 127, -1, 1, -63, 63, -128]) == [0x803FC101FF7F0081]

    assert model.descriptor_word(0x1234, 10, 512) == 0x200A1234
    flags = np.array([1, 0] * 32, dtype=bool)
    llrs = np.array([-1, -128, 127, 5] * 16)
    words = model.partition_frame_words(7, 6, 32, flags, llrs)
    assert words[0] == 0x02060007
    assert words[1] & 0xFFFFFFFF == 0x05BF41FF
    top = model.top_frame_words(7, 6, 32, flags, llrs)
    assert top[1] == 0x5555555555555555
    assert top[2] & 0xFFFFFFFF == 0x057F80FF


# (d) schedule

# polar_part (LIST_SIZE 6) in Verilator 5.046 with result_ready held high. The
# worst-mask interval is FIGURE frame_cycles of the partition bench:
#   verilator --binary --timing -Itb -Wno-fatal --top-module polar_part_tb \
#       tb/models/*.sv rtl/common/*.sv rtl/part/*.sv tb/polar_part_tb.sv
#   obj_dir/Vpolar_part_tb +test=workload
# The other figures came from a small bench around polar_part that sends each
# frame three times back to back and logs the cycle of the last channel word
# accepted and of each frame's first result beat.
# (n, mask, last word to first result, result to result after an equal frame)
RTL_FRAMES = {
    "worst mask": (10, schedule.worst_structured_mask(10, 512), 6981, 7038),
    "K=512": (10, model.construct_frozen(10, 512), 6981, 7038),
    "K=0": (10, model.construct_frozen(10, 0), 5445, 5502),
    "N=512 K=256": (9, model.construct_frozen(9, 256), 3283, 3303),
    "N=256 K=256": (8, model.construct_frozen(8, 256), 1929, 1930),
    "N=128 K=0": (7, model.construct_frozen(7, 0), 539, 531),
    "N=64 K=32": (6, model.construct_frozen(6, 32), 349, 337),
}


def mixed_frames():
    constructed = model.construct_frozen
    upper = constructed(8, 128)
    upper[128:] = upper[128:][::-1]
    return [
        (6, constructed(6, 0)),
        (6, constructed(6, 64)),
        (10, schedule.worst_structured_mask(10, 512)),
        (8, constructed(8, 128)),
        (8, upper),
        (9, constructed(9, 200)),
        (7, constructed(7, 100)),
        (10, constructed(10, 300)),
        (6, constructed(6, 32)),
        (10, constructed(10, 512)),
    ]


# the same bench with these ten frames back to back: the first frame's
# latency, then the result-to-result intervals
RTL_MIXED = [253, 433, 6968, 1842, 1546, 3098, 979, 6330, 950, 6724]


def test_schedule_matches_rtl():
    for name, (n, mask, latency, interval) in RTL_FRAMES.items():
        partition = schedule.Partition([(n, mask)] * 2, 6).run()
        partition.check()
        assert (partition.latency(0), partition.interval(1)) == (latency, interval), (name, partition.latency(0), partition.interval(1))


def test_schedule_mixed_frames_match_rtl():
    frames = mixed_frames()
    partition = schedule.Partition(frames, 6).run()
    figures = [partition.latency(0)] + [partition.interval(index) for index in range(1, len(frames))]
    assert figures == RTL_MIXED, figures


def test_schedule_never_double_books():
    cases = [(6, model.construct_frozen(6, 32)), (7, model.construct_frozen(7, 0)), (8, model.construct_frozen(8, 256))]
    cases += [(10, mask) for mask in schedule.structured_masks(10, 512).values()]
    for n, frozen in cases:
        partition = schedule.Partition([(n, frozen)] * 2, 8).run()
        partition.check()

        # independent recount: one entry per macro and cycle, none lost
        recount = {}
        for slot in partition.reservations.table.values():
            for macro in slot:
                recount[macro] = recount.get(macro, 0) + 1
        for macro, count in recount.items():
            assert count == sum(value for (_, name, _), value in partition.reservations.counts.items() if name == macro)

        if n == 10:
            assert partition.interval(1) <= schedule.TARGET_CYCLES, partition.interval(1)
            assert partition.latency(0) <= schedule.TARGET_CYCLES, partition.latency(0)


def test_double_booking_is_caught():
    reservations = schedule.Reservations()
    reservations.book(5, schedule.SUM_MEMORY, "spine reads", "read", 0, 0)
    try:
        reservations.book(5, schedule.SUM_MEMORY, "subtree half writes", "write", 4, 0)
    except schedule.DoubleBooking:
        return
    raise AssertionError("second access in one cycle accepted")


# Runner and fault injection

def sabotage(name):
    """Break one rule on purpose; the named test must then fail."""
    if name == "tie":
        model.ListDecoder._sort = staticmethod(lambda metric, valid: np.lexsort((-np.arange(len(metric)), metric, ~valid)))
    elif name == "saturation":
        model.g_combine = lambda a, b, bits: np.clip(b + np.where(bits != 0, -a, a), -128, 127)
    elif name == "encoder":
        model.encode = _bit_reversed_encode
    elif name == "quantisation":
        model.ListDecoder.channel = staticmethod(lambda llrs: np.clip(np.asarray(llrs, dtype=np.int64), -3, 3))
    elif name == "schedule":
        schedule.MetricSort.clone = property(lambda self: self.pipeline[1])
    else:
        raise ValueError(name)


def _bit_reversed_encode(bits):
    x = _encode(bits)
    width = int(np.log2(len(x)))
    return x[[schedule.bit_reverse(index, width) for index in range(len(x))]]


_encode = model.encode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sabotage", choices=["tie", "saturation", "encoder", "quantisation", "schedule"])
    arguments = parser.parse_args()
    if arguments.sabotage:
        sabotage(arguments.sabotage)

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
