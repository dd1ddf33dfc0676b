import functools
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import vfa_model as m  # noqa: E402


def fp64(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp16(value):
    return struct.unpack("<H", struct.pack("<e", value))[0]


def from_fp64(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def from_fp32(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def from_fp16(bits):
    return struct.unpack("<e", struct.pack("<H", bits))[0]


def random_normal(rng, fmt):
    form = m.FLOAT_FORMATS[fmt]
    exponent = rng.randint(1, form.exponent_all_ones - 1)
    return (rng.getrandbits(1) << (form.width - 1)) | (exponent << form.mantissa_bits) | rng.getrandbits(form.mantissa_bits)


# checks against the host's IEEE arithmetic

def test_fp64_add_matches_host():
    rng = random.Random(11)
    for _ in range(4000):
        a = random_normal(rng, m.FP64)
        b = random_normal(rng, m.FP64)
        if rng.random() < 0.3:
            b = (a ^ (1 << 63)) + rng.randint(-3, 3)
        expected = from_fp64(a) + from_fp64(b)
        if math.isinf(expected) or (expected != 0 and abs(expected) < 2.0 ** -1022):
            continue
        for op, value in ((m.ADD, expected), (m.SUB, from_fp64(a) - from_fp64(b))):
            if math.isinf(value) or (value != 0 and abs(value) < 2.0 ** -1022):
                continue
            bits, flags = m.element_op(op, m.FP64, 0, a, b, m.RNE)
            assert bits == fp64(value), (hex(a), hex(b), op)
            exact = m.float_value(m.FP64, a) + (m.float_value(m.FP64, b) * (1 if op == m.ADD else -1))
            assert bool(flags & m.NX) == (Fraction(value) != exact)


def test_fp32_add_matches_host():
    # the double sum of two FP32 values rounds once more to FP32 without a double-rounding error
    rng = random.Random(12)
    for _ in range(4000):
        a = random_normal(rng, m.FP32)
        b = random_normal(rng, m.FP32)
        if rng.random() < 0.3:
            b = (a ^ (1 << 31)) + rng.randint(-3, 3)
        total = from_fp32(a) + from_fp32(b)
        if total != 0 and not 2.0 ** -126 <= abs(total) < 3.4e38:
            continue
        assert m.add(m.FP32, a, b, m.RNE)[0] == fp32(total), (hex(a), hex(b))


def test_fp16_add_matches_host():
    rng = random.Random(13)
    for _ in range(4000):
        a = rng.getrandbits(16)
        b = rng.getrandbits(16)
        if m.decode(m.FP16, a).is_nan or m.decode(m.FP16, b).is_nan:
            continue
        total = from_fp16(a) + from_fp16(b)
        if math.isnan(total) or math.isinf(total) or abs(total) >= 65520:
            continue
        assert m.add(m.FP16, a, b, m.RNE)[0] == fp16(total), (hex(a), hex(b))


def test_narrowing_converts_match_host():
    rng = random.Random(14)
    for _ in range(3000):
        a = random_normal(rng, m.FP64)
        value = from_fp64(a)
        if abs(value) < 3.4e38:
            assert m.convert(m.FP64, m.FP32, a, m.RNE)[0] == fp32(value)
        b = rng.getrandbits(32)
        value = from_fp32(b)
        if not math.isnan(value) and abs(value) < 65520:
            assert m.convert(m.FP32, m.FP16, b, m.RNE)[0] == fp16(value), hex(b)


def test_integer_converts_match_host():
    rng = random.Random(15)
    for _ in range(3000):
        value = rng.randint(-(1 << 63), (1 << 63) - 1) >> rng.randint(0, 62)
        assert m.convert(m.INT64, m.FP64, value & ((1 << 64) - 1), m.RNE)[0] == fp64(float(value))
        number = rng.uniform(-1e6, 1e6)
        bits, flags = m.convert(m.FP64, m.INT64, fp64(number), m.RTZ)
        assert bits == int(number) & ((1 << 64) - 1)
        assert flags == (0 if number == int(number) else m.NX)
        bits, _ = m.convert(m.FP64, m.INT64, fp64(number), m.RDN)
        assert bits == math.floor(number) & ((1 << 64) - 1)
        bits, _ = m.convert(m.FP64, m.INT64, fp64(number), m.RNE)
        assert bits == round(number) & ((1 << 64) - 1)


# typed-in corner values

def check_ties():
    one = fp64(1.0)
    half_ulp = fp64(2.0 ** -53)
    assert m.add(m.FP64, one, half_ulp, m.RNE) == (one, m.NX)
    assert m.add(m.FP64, one, half_ulp, m.RTZ) == (one, m.NX)
    assert m.add(m.FP64, one, half_ulp, m.RDN) == (one, m.NX)
    assert m.add(m.FP64, one, half_ulp, m.RUP) == (one + 1, m.NX)
    odd = fp64(1.0 + 2.0 ** -52)
    assert m.add(m.FP64, odd, half_ulp, m.RNE) == (odd + 1, m.NX)
    minus_one = fp64(-1.0)
    assert m.add(m.FP64, minus_one, fp64(-(2.0 ** -53)), m.RNE) == (minus_one, m.NX)
    assert m.add(m.FP64, minus_one, fp64(-(2.0 ** -53)), m.RDN) == (minus_one + 1, m.NX)
    assert m.add(m.FP32, fp32(1.0), fp32(2.0 ** -24), m.RNE) == (fp32(1.0), m.NX)
    assert m.add(m.FP16, fp16(1.0), fp16(2.0 ** -11), m.RNE) == (fp16(1.0), m.NX)
    assert m.add(m.BF16, 0x3F80, 0x3B80, m.RNE) == (0x3F80, m.NX)
    assert m.add(m.BF16, 0x3F81, 0x3B80, m.RNE) == (0x3F82, m.NX)


def test_ties():
    check_ties()


def test_broken_tie_rounding_is_caught(monkeypatch):
    original = m._round_increment
    monkeypatch.setattr(m, "_round_increment", functools.partial(original, tie_to_even=False))
    with pytest.raises(AssertionError):
        check_ties()


def test_overflow_by_mode():
    largest = 0x7FEFFFFFFFFFFFFF
    ulp = fp64(2.0 ** 971)
    infinity = 0x7FF0000000000000
    assert m.add(m.FP64, largest, ulp, m.RNE) == (infinity, m.OF | m.NX)
    assert m.add(m.FP64, largest, ulp, m.RTZ) == (largest, m.OF | m.NX)
    assert m.add(m.FP64, largest, ulp, m.RDN) == (largest, m.OF | m.NX)
    assert m.add(m.FP64, largest, ulp, m.RUP) == (infinity, m.OF | m.NX)
    negative = largest | (1 << 63)
    assert m.subtract(m.FP64, negative, ulp, m.RDN) == (infinity | (1 << 63), m.OF | m.NX)
    assert m.subtract(m.FP64, negative, ulp, m.RUP) == (negative, m.OF | m.NX)
    # half an ulp above the largest rounds to it in RNE only when below the tie
    assert m.add(m.FP16, 0x7BFF, fp16(15.0), m.RNE) == (0x7BFF, m.NX)
    assert m.add(m.FP16, 0x7BFF, fp16(16.0), m.RNE) == (0x7C00, m.OF | m.NX)


def test_underflow_and_flush():
    smallest_normal = fp64(2.0 ** -1022)
    smallest = 1
    assert m.subtract(m.FP64, smallest_normal, smallest, m.RNE) == (smallest_normal - 1, 0)
    assert m.subtract(m.FP64, smallest_normal, smallest, m.RNE, flush=True) == (smallest_normal, 0)
    above = fp64(1.5 * 2.0 ** -1022)
    assert m.subtract(m.FP64, above, smallest_normal, m.RNE) == (fp64(2.0 ** -1023), 0)
    assert m.subtract(m.FP64, above, smallest_normal, m.RNE, flush=True) == (0, m.UF | m.NX)
    assert m.subtract(m.FP64, smallest_normal, above, m.RNE, flush=True) == (1 << 63, m.UF | m.NX)
    assert m.add(m.FP64, smallest, smallest, m.RNE, flush=True) == (0, 0)
    assert m.convert(m.FP64, m.FP32, fp64(2.0 ** -150), m.RNE) == (0, m.UF | m.NX)
    assert m.convert(m.FP64, m.FP32, fp64(2.0 ** -150 * 1.5), m.RNE) == (1, m.UF | m.NX)
    assert m.convert(m.FP64, m.FP32, fp64(2.0 ** -149), m.RNE) == (1, 0)
    # tiny before rounding even when it rounds up to the smallest normal
    assert m.convert(m.FP64, m.FP32, fp64(2.0 ** -126 * (1 - 2.0 ** -30)), m.RNE) == (0x00800000, m.UF | m.NX)
    assert m.add(m.FP64, fp64(1.0), fp64(-1.0), m.RNE) == (0, 0)
    assert m.add(m.FP64, fp64(1.0), fp64(-1.0), m.RDN) == (1 << 63, 0)
    assert m.add(m.FP64, 1 << 63, 1 << 63, m.RNE) == (1 << 63, 0)


def test_fp8_edges():
    e4m3_largest = 0x7E
    e4m3_nan = 0x7F
    assert m.convert(m.FP16, m.E4M3, fp16(448.0), m.RNE) == (e4m3_largest, 0)
    assert m.convert(m.FP16, m.E4M3, fp16(464.0), m.RNE) == (e4m3_largest, m.NX)
    assert m.convert(m.FP16, m.E4M3, fp16(480.0), m.RNE) == (e4m3_nan, m.OF | m.NX)
    assert m.convert(m.FP16, m.E4M3, fp16(480.0), m.RTZ) == (e4m3_largest, m.OF | m.NX)
    assert m.convert(m.FP16, m.E4M3, fp16(480.0), m.RNE, saturate=True) == (e4m3_largest, m.OF | m.NX)
    assert m.convert(m.FP16, m.E4M3, fp16(-480.0), m.RUP) == (0xFE, m.OF | m.NX)
    assert m.convert(m.FP16, m.E4M3, 0xFC00, m.RNE) == (0xFF, m.NV)
    assert m.convert(m.FP16, m.E4M3, 0xFC00, m.RNE, saturate=True) == (0xFE, 0)
    assert m.convert(m.E4M3, m.FP16, 0x7E, m.RNE) == (fp16(448.0), 0)
    assert m.convert(m.E4M3, m.FP16, 0x01, m.RNE) == (fp16(2.0 ** -9), 0)
    assert m.convert(m.FP16, m.E5M2, fp16(57344.0), m.RNE) == (0x7B, 0)
    assert m.convert(m.FP16, m.E5M2, fp16(61440.0), m.RNE) == (0x7C, m.OF | m.NX)
    assert m.convert(m.FP16, m.E5M2, fp16(61440.0), m.RNE, saturate=True) == (0x7B, m.OF | m.NX)
    assert m.convert(m.FP16, m.E5M2, fp16(59392.0), m.RNE) == (0x7B, m.NX)
    assert m.convert(m.FP16, m.E5M2, 0x7C00, m.RNE) == (0x7C, 0)
    assert m.convert(m.FP16, m.E5M2, 0x7C00, m.RNE, saturate=True) == (0x7B, 0)
    assert m.minmax(m.E5M2, 0x7D, 0x3C, True) == (0x3C, 0)


def test_integer_limits():
    assert m.convert(m.FP64, m.INT64, fp64(2.0 ** 63), m.RNE) == ((1 << 63) - 1, m.NV)
    assert m.convert(m.FP64, m.INT64, fp64(-(2.0 ** 63)), m.RNE) == (1 << 63, 0)
    assert m.convert(m.FP32, m.INT32, fp32(2147483520.0), m.RNE) == (2147483520, 0)
    assert m.convert(m.FP32, m.INT32, fp32(-2.0 ** 31), m.RNE) == (1 << 31, 0)
    assert m.convert(m.FP16, m.INT16, fp16(32768.0), m.RTZ) == (0x7FFF, m.NV)
    assert m.convert(m.FP16, m.INT16, fp16(-32768.0), m.RTZ) == (0x8000, 0)
    assert m.convert(m.FP16, m.INT16, fp16(-65504.0), m.RTZ) == (0x8000, m.NV)
    assert m.convert(m.FP16, m.INT16, 0x7E00, m.RNE) == (0, m.NV)
    assert m.convert(m.FP16, m.INT16, 0x7C00, m.RNE) == (0x7FFF, m.NV)
    assert m.convert(m.FP16, m.INT16, fp16(2.5), m.RNE) == (2, m.NX)
    assert m.convert(m.FP16, m.INT16, fp16(-2.5), m.RUP) == (0xFFFE, m.NX)
    assert m.convert(m.INT16, m.FP16, 0x7FFF, m.RNE) == (fp16(32768.0), m.NX)
    assert m.convert(m.INT16, m.FP16, 0x7FFF, m.RTZ) == (fp16(32752.0), m.NX)
    assert m.convert(m.INT32, m.FP32, 0x80000000, m.RNE) == (fp32(-2.0 ** 31), 0)
    assert m.convert(m.INT64, m.FP64, (1 << 63) - 1, m.RTZ) == (fp64(2.0 ** 63) - 1, m.NX)


def test_nans():
    a_snan = 0x7FF0000000000123
    b_qnan = 0xFFF8000000000456
    assert m.add(m.FP64, a_snan, b_qnan, m.RNE) == (0x7FF8000000000123, m.NV)
    assert m.subtract(m.FP64, fp64(1.0), b_qnan, m.RNE) == (b_qnan, 0)
    assert m.add(m.FP64, a_snan, b_qnan, m.RNE, default_nan=True) == (0x7FF8000000000000, m.NV)
    assert m.add(m.FP64, 0x7FF0000000000000, 0xFFF0000000000000, m.RNE) == (0x7FF8000000000000, m.NV)
    assert m.compare(m.CMPEQ, m.FP32, 0x7FC00000, 0x7FC00000) == (0, 0)
    assert m.compare(m.CMPLT, m.FP32, 0x7FC00000, 0) == (0, m.NV)
    assert m.compare(m.CMPUN, m.FP32, 0x7F800001, 0) == (0xFFFFFFFF, m.NV)
    assert m.compare(m.CMPEQ, m.FP32, 0x80000000, 0) == (0xFFFFFFFF, 0)
    assert m.compare(m.CMPLE, m.FP16, 0x0001, 0x8000, flush=True) == (0xFFFF, 0)
    assert m.minmax(m.FP32, 0x7F800001, fp32(2.0), False) == (fp32(2.0), m.NV)
    assert m.minmax(m.FP32, 0x80000000, 0, False) == (0x80000000, 0)
    assert m.minmax(m.FP32, 0, 0x80000000, True) == (0, 0)
    assert m.convert(m.FP32, m.FP16, 0x7F812345, m.RNE) == (0x7E09, m.NV)
    assert m.convert(m.FP16, m.FP32, 0xFD01, m.RNE) == (0xFFE02000, m.NV)
    assert m.convert(m.BF16, m.E4M3, 0x7FC1, m.RNE) == (0x7F, 0)
    assert m.convert(m.E5M2, m.BF16, 0xFD, m.RNE) == (0xFFE0, 0)


# vector level

def lanes(values, width):
    vector = 0
    for index, value in enumerate(values):
        vector |= value << (index * width)
    return vector


ALL = (1 << 64) - 1


def test_reduction_single_element():
    source = lanes([0, 0, 0, 0, fp64(1.0), 0, 0, 0], 64)
    data, enables, flags, illegal = m.execute(m.HADD, m.FP64, 0, 0, 1, 0, 0xFF << 32, source, 0)
    assert (data, enables, flags, illegal) == (fp64(1.0), ALL, 0, False)
    source = lanes([fp64(-5.0), 0, 0, 0, 0, 0, fp64(-3.0), 0], 64)
    data, _, _, _ = m.execute(m.HMAX, m.FP64, 0, 0, 1, 0, 0xFF | (0xFF << 48), source, 0)
    assert data == fp64(-3.0)


def test_reduction_flags_of_first_pass():
    source = lanes([fp64(1.0), 0, 0, 0, fp64(2.0 ** -60), 0, 0, 0], 64)
    trace = []
    elements = [fp64(1.0), 0, 0, 0, fp64(2.0 ** -60), 0, 0, 0]
    m.reduce(m.HADD, m.FP64, elements, [1] * 8, m.RNE, trace=trace)
    assert trace == [m.NX, 0, 0]
    assert m.execute(m.HADD, m.FP64, 0, 0, 1, 0, ALL, source, 0)[2] == m.NX


def test_reduction_merging_element_zero_inactive():
    source = lanes([fp32(1.0)] * 16, 32)
    pred = ALL & ~0xF
    data, enables, flags, _ = m.execute(m.HADD, m.FP32, 0, 0, 0, 0, pred, source, 0)
    assert (data, enables, flags) == (fp32(15.0), 0xF, 0)


def test_reduction_single_signaling_nan_passes_unchanged():
    snan = 0x7FF0000000000001
    source = lanes([0, 0, 0, 0, 0, 0, snan, 0], 64)
    for op in (m.HADD, m.HMIN, m.HMAX):
        data, _, flags, _ = m.execute(op, m.FP64, 0, 0, 1, 0, 0xFF << 48, source, 0)
        assert (data, flags) == (snan, 0)


def check_lone_subnormal():
    # FP32 element 3 alone reaches element 0 through every pass
    subnormal = 0x80000003
    source = lanes([fp32(1.0)] * 3 + [subnormal] + [fp32(2.0)] * 12, 32)
    pred = 1 << 12
    for op in (m.HADD, m.HMIN, m.HMAX):
        assert m.execute(op, m.FP32, 0, 0, 1, m.CTRL_FZ, pred, source, 0)[::2] == (0x80000000, 0)
        assert m.execute(op, m.FP32, 0, 0, 1, 0, pred, source, 0)[::2] == (subnormal, 0)
    source = lanes([0x3C] * 63 + [0x01], 8)
    assert m.execute(m.HMAX, m.E4M3, 0, 0, 1, m.CTRL_FZ, 1 << 63, source, 0)[::2] == (0, 0)
    assert m.execute(m.HMIN, m.E5M2, 0, 0, 1, m.CTRL_FZ | m.CTRL_DN, 1 << 63, source, 0)[::2] == (0, 0)

    # a lone NaN or infinity is not touched, and nothing active still gives +0
    for special in (0x7F800001, 0xFF800000):
        source = lanes([subnormal] * 15 + [special], 32)
        assert m.execute(m.HADD, m.FP32, 0, 0, 1, m.CTRL_FZ, 1 << 60, source, 0)[::2] == (special, 0)
    assert m.execute(m.HMIN, m.FP32, 0, 0, 1, m.CTRL_FZ, 0, source, 0)[::2] == (0, 0)


def test_lone_subnormal_under_flush():
    check_lone_subnormal()


def test_lone_subnormal_passed_unchanged_is_caught(monkeypatch):
    monkeypatch.setattr(m, "lone_partial", lambda fmt, bits, flush=False: bits)
    with pytest.raises(AssertionError):
        check_lone_subnormal()


def test_empty_reduction():
    source = lanes([fp16(1.0)] * 32, 16)
    assert m.execute(m.HADD, m.FP16, 0, 0, 1, 0, 0, source, 0) == (0, ALL, 0, False)
    assert m.execute(m.HMIN, m.E4M3, 0, 0, 0, 0, 0, source, 0) == (0, 1, 0, False)


def test_elementwise_predication():
    source_a = lanes([fp32(1.0)] * 16, 32)
    source_b = lanes([fp32(2.0)] * 16, 32)
    pred = 0x0F
    data, enables, _, _ = m.execute(m.ADD, m.FP32, 0, 0, 0, 0, pred, source_a, source_b)
    assert (data, enables) == (fp32(3.0), 0x0F)
    data, enables, _, _ = m.execute(m.ADD, m.FP32, 0, 0, 1, 0, pred, source_a, source_b)
    assert (data, enables) == (fp32(3.0), ALL)
    # pred bit of a non-lowest byte does not activate an element
    data, enables, _, _ = m.execute(m.ADD, m.FP32, 0, 0, 0, 0, 0x0E, source_a, source_b)
    assert (data, enables) == (0, 0)


def test_convert_containers():
    source = lanes([fp32(1.5)] * 16, 32)
    data, enables, _, _ = m.execute(m.CVT, m.FP32, m.FP16, 0, 1, 0, ALL, source, 0)
    assert data == lanes([fp16(1.5)] * 16, 32)
    assert enables == ALL
    source = lanes([fp32(1.5) | (0xABCD << 32)] * 8, 64)
    data, _, _, _ = m.execute(m.CVT, m.FP32, m.FP64, 0, 1, 0, ALL, source, 0)
    assert data == lanes([fp64(1.5)] * 8, 64)


def test_narrowing_convert_enables_by_container():
    source = lanes([fp64(1.5)] * 8, 64)
    expected = lanes([fp32(1.5)] * 8, 64)
    for zeroing in (0, 1):
        assert m.execute(m.CVT, m.FP64, m.FP32, 0, zeroing, 0, ALL, source, 0)[:2] == (expected, ALL)
        assert m.execute(m.CVT, m.FP64, m.FP32, 0, zeroing, 0, 0x0101010101010101, source, 0)[:2] == (expected, ALL)
    upper_half = 0xF0F0F0F0F0F0F0F0
    assert m.execute(m.CVT, m.FP64, m.FP32, 0, 0, 0, upper_half, source, 0)[:2] == (0, 0)
    assert m.execute(m.CVT, m.FP64, m.FP32, 0, 1, 0, upper_half, source, 0)[:2] == (0, ALL)


def test_default_rounding_from_ctrl():
    source_a = fp32(1.0)
    source_b = fp32(2.0 ** -24) | (1 << 31)
    ctrl_rdn = m.RDN
    data, _, flags, _ = m.execute(m.ADD, m.FP32, 0, 7, 1, ctrl_rdn, 0x0F, source_a, source_b)
    assert (data, flags) == (fp32(1.0 - 2.0 ** -24), 0)
    data, _, _, _ = m.execute(m.ADD, m.FP32, 0, 7, 1, 0, 0x0F, source_a, fp32(2.0 ** -24))
    assert data == fp32(1.0)


@pytest.mark.parametrize("op, fmt, dst_fmt, rm", [
    (12, m.FP64, 0, 0),
    (m.ADD, m.E4M3, 0, 0),
    (m.CMPEQ, m.INT32, 0, 0),
    (m.CVT, m.FP64, m.FP16, 0),
    (m.CVT, m.INT32, m.FP64, 0),
    (m.ADD, m.FP64, 0, 5),
    (m.ADD, 6, 0, 0),
])
def test_illegal(op, fmt, dst_fmt, rm):
    assert m.execute(op, fmt, dst_fmt, rm, 1, 0, ALL, ALL, ALL) == (0, (1 << 64) - 1, 0, True)
    assert m.execute(op, fmt, dst_fmt, rm, 0, 0, ALL, ALL, ALL) == (0, 0, 0, True)


# directed rounding against a table of every encoding

def neighbour_table(fmt):
    values = set()
    form = m.FLOAT_FORMATS[fmt]
    for bits in range(1 << form.width):
        operand = m.decode(fmt, bits)
        if operand.kind in (m.ZERO, m.FINITE):
            values.add(operand.signed_value())
    return sorted(values)


def expected_by_table(table, exact, rm):
    import bisect
    index = bisect.bisect_left(table, exact)
    if table[index] == exact:
        return exact
    below, above = table[index - 1], table[index]
    if rm == m.RTZ:
        return below if exact > 0 else above
    if rm == m.RDN:
        return below
    if rm == m.RUP:
        return above
    return below if exact - below < above - exact else above if exact - below > above - exact else None


@pytest.mark.parametrize("fmt", [m.FP16, m.BF16])
def test_directed_add_rounding_by_table(fmt):
    table = neighbour_table(fmt)
    form = m.FLOAT_FORMATS[fmt]
    rng = random.Random(16 + fmt)
    checked = 0
    while checked < 3000:
        a = rng.getrandbits(form.width)
        b = (a ^ form.sign_bit) + rng.randint(-40, 40) if rng.random() < 0.3 else rng.getrandbits(form.width)
        b &= (1 << form.width) - 1
        left, right = m.decode(fmt, a), m.decode(fmt, b)
        if left.kind not in (m.ZERO, m.FINITE) or right.kind not in (m.ZERO, m.FINITE):
            continue
        exact = left.signed_value() + right.signed_value()
        if exact == 0 or abs(exact) > form.max_finite:
            continue
        rm = rng.randrange(4)
        expected = expected_by_table(table, exact, rm)
        bits, flags = m.add(fmt, a, b, rm)
        got = m.float_value(fmt, bits)
        if expected is None:
            assert got in table and bits & 1 == 0
        else:
            assert got == expected, (hex(a), hex(b), rm)
        assert bool(flags & m.NX) == (got != exact)
        checked += 1


@pytest.mark.parametrize("dst_fmt", [m.E4M3, m.E5M2])
def test_directed_fp8_convert_by_table(dst_fmt):
    table = neighbour_table(dst_fmt)
    destination = m.FLOAT_FORMATS[dst_fmt]
    rng = random.Random(20 + dst_fmt)
    for _ in range(3000):
        a = rng.getrandbits(16)
        source = m.decode(m.FP16, a)
        if source.kind != m.FINITE or source.magnitude > destination.max_finite:
            continue
        rm = rng.randrange(4)
        expected = expected_by_table(table, source.signed_value(), rm)
        bits, _ = m.convert(m.FP16, dst_fmt, a, rm)
        got = m.float_value(dst_fmt, bits)
        if expected is None:
            assert got in table and bits & 1 == 0
        else:
            assert got == expected, (hex(a), rm)


# committed vector files

CASES = Path(__file__).resolve().parent / "cases"
CASE_FILES = ["workload.hex", "latency.hex", "special.hex", "reduce.hex", "random.hex", "illegal.hex"]


def decode_line(line):
    value = int(line, 16)
    fields = []
    for width in (4, 4, 4, 4, 4, 8, 8, 64, 512, 512, 512, 64, 4)[::-1]:
        fields.append(value & ((1 << width) - 1))
        value >>= width
    return fields[::-1]


@pytest.mark.parametrize("name", CASE_FILES)
def test_case_file_matches_model(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0].startswith("// generated by tests/gen_cases.py")
    assert lines[-1] == "f" * 426
    body = [line for line in lines[1:-1] if not line.startswith("//")]
    assert body
    for index, line in enumerate(body):
        assert len(line) == 426 and int(line, 16) >= 0
        op, fmt, dst_fmt, rm, zeroing, ctrl, tag, pred, a, b, data, enables, flags = decode_line(line)
        assert tag == index % 256
        if index % 7 == 0:
            assert m.execute(op, fmt, dst_fmt, rm, zeroing, ctrl, pred, a, b)[:3] == (data, enables, flags), index
