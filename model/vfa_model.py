"""Bit-exact reference model of the Upington-VFA vector add and convert unit.

Values are handled as exact rationals and rounded once, explicitly, into the
destination format.  Element functions return ``(bits, flags)``, where flags
uses the ``wb_flags`` layout (NV bit 0, OF bit 1, UF bit 2, NX bit 3).
"""

from fractions import Fraction

# operation codes
ADD = 0
SUB = 1
CMPEQ = 2
CMPLT = 3
CMPLE = 4
CMPUN = 5
MIN = 6
MAX = 7
CVT = 8
HADD = 9
HMIN = 10
HMAX = 11

# format codes
FP64 = 0
FP32 = 1
FP16 = 2
BF16 = 3
E4M3 = 4
E5M2 = 5
INT64 = 8
INT32 = 9
INT16 = 10

# rounding modes
RNE = 0
RTZ = 1
RDN = 2
RUP = 3
RM_DEFAULT = 7

# flags
NV = 1
OF = 2
UF = 4
NX = 8

# CTRL fields
CTRL_RM_MASK = 0x3
CTRL_FZ = 0x4
CTRL_DN = 0x8
CTRL_SAT = 0x10

LANES = 8
LANE_BITS = 64
VECTOR_BITS = LANES * LANE_BITS

FORMAT_NAMES = {
    FP64: "FP64", FP32: "FP32", FP16: "FP16", BF16: "BF16", E4M3: "E4M3",
    E5M2: "E5M2", INT64: "INT64", INT32: "INT32", INT16: "INT16",
}


class FloatFormat:
    def __init__(self, code, exponent_bits, mantissa_bits, default_nan):
        self.code = code
        self.exponent_bits = exponent_bits
        self.mantissa_bits = mantissa_bits
        self.width = 1 + exponent_bits + mantissa_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.exponent_all_ones = (1 << exponent_bits) - 1
        self.mantissa_mask = (1 << mantissa_bits) - 1
        self.quiet_bit = 1 << (mantissa_bits - 1)
        self.sign_bit = 1 << (self.width - 1)
        self.default_nan = default_nan
        self.is_fp8 = code in (E4M3, E5M2)
        self.has_infinity = code != E4M3

        # E4M3 gives the all-ones exponent to normal numbers except S.1111.111
        if code == E4M3:
            self.emax = self.exponent_all_ones - self.bias
            self.max_bits = (self.exponent_all_ones << mantissa_bits) | (self.mantissa_mask - 1)
        else:
            self.emax = self.exponent_all_ones - 1 - self.bias
            self.max_bits = ((self.exponent_all_ones - 1) << mantissa_bits) | self.mantissa_mask
        self.max_significand = (self.max_bits & self.mantissa_mask) | (1 << mantissa_bits)
        self.max_finite = Fraction(self.max_significand) * _power_of_two(self.emax - mantissa_bits)
        self.min_normal = _power_of_two(self.emin)

    def infinity(self, sign):
        return (sign << (self.width - 1)) | (self.exponent_all_ones << self.mantissa_bits)

    def largest(self, sign):
        return (sign << (self.width - 1)) | self.max_bits

    def zero(self, sign):
        return sign << (self.width - 1)

    def fp8_nan(self, sign):
        return (sign << (self.width - 1)) | (self.exponent_all_ones << self.mantissa_bits) | self.mantissa_mask


class IntegerFormat:
    def __init__(self, code, width):
        self.code = code
        self.width = width
        self.minimum = -(1 << (width - 1))
        self.maximum = (1 << (width - 1)) - 1


def _power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


FLOAT_FORMATS = {
    FP64: FloatFormat(FP64, 11, 52, 0x7FF8000000000000),
    FP32: FloatFormat(FP32, 8, 23, 0x7FC00000),
    FP16: FloatFormat(FP16, 5, 10, 0x7E00),
    BF16: FloatFormat(BF16, 8, 7, 0x7FC0),
    E4M3: FloatFormat(E4M3, 4, 3, 0x7F),
    E5M2: FloatFormat(E5M2, 5, 2, 0x7E),
}
INTEGER_FORMATS = {
    INT64: IntegerFormat(INT64, 64),
    INT32: IntegerFormat(INT32, 32),
    INT16: IntegerFormat(INT16, 16),
}


def format_width(fmt):
    if fmt in FLOAT_FORMATS:
        return FLOAT_FORMATS[fmt].width
    return INTEGER_FORMATS[fmt].width


# legality
FLOAT_CODES = (FP64, FP32, FP16, BF16, E4M3, E5M2)
ADD_CODES = (FP64, FP32, FP16, BF16)
LEGAL_FORMATS = {
    ADD: ADD_CODES, SUB: ADD_CODES, HADD: ADD_CODES,
    CMPEQ: FLOAT_CODES, CMPLT: FLOAT_CODES, CMPLE: FLOAT_CODES, CMPUN: FLOAT_CODES,
    MIN: FLOAT_CODES, MAX: FLOAT_CODES, HMIN: FLOAT_CODES, HMAX: FLOAT_CODES,
}
CONVERT_PAIRS = (
    (FP64, FP32), (FP32, FP64),
    (FP32, FP16), (FP16, FP32),
    (FP32, BF16), (BF16, FP32),
    (FP16, E4M3), (E4M3, FP16), (FP16, E5M2), (E5M2, FP16),
    (BF16, E4M3), (E4M3, BF16), (BF16, E5M2), (E5M2, BF16),
    (FP64, INT64), (INT64, FP64),
    (FP32, INT32), (INT32, FP32),
    (FP16, INT16), (INT16, FP16),
)
LEGAL_ROUNDING = (RNE, RTZ, RDN, RUP, RM_DEFAULT)


def is_legal(op, fmt, dst_fmt, rm):
    if rm not in LEGAL_ROUNDING:
        return False
    if op == CVT:
        return (fmt, dst_fmt) in CONVERT_PAIRS
    return fmt in LEGAL_FORMATS.get(op, ())


# operand decoding
ZERO = "zero"
FINITE = "finite"
INFINITY = "infinity"
QNAN = "qnan"
SNAN = "snan"


class Operand:
    __slots__ = ("kind", "sign", "magnitude", "bits")

    def __init__(self, kind, sign, magnitude, bits):
        self.kind = kind
        self.sign = sign
        self.magnitude = magnitude
        self.bits = bits

    @property
    def is_nan(self):
        return self.kind in (QNAN, SNAN)

    def signed_value(self):
        return -self.magnitude if self.sign else self.magnitude


def decode(fmt, bits, flush=False):
    """Classify an encoding; with ``flush`` a subnormal reads as a signed zero."""
    form = FLOAT_FORMATS[fmt]
    bits &= (1 << form.width) - 1
    sign = bits >> (form.width - 1)
    exponent = (bits >> form.mantissa_bits) & form.exponent_all_ones
    mantissa = bits & form.mantissa_mask

    if exponent == form.exponent_all_ones:
        if form.code == E4M3:
            if mantissa == form.mantissa_mask:
                return Operand(QNAN, sign, None, bits)
        elif mantissa == 0:
            return Operand(INFINITY, sign, None, bits)
        elif form.is_fp8 or mantissa & form.quiet_bit:
            return Operand(QNAN, sign, None, bits)
        else:
            return Operand(SNAN, sign, None, bits)

    if exponent == 0:
        if mantissa == 0:
            return Operand(ZERO, sign, Fraction(0), bits)
        if flush:
            return Operand(ZERO, sign, Fraction(0), form.zero(sign))
        return Operand(FINITE, sign, mantissa * _power_of_two(form.emin - form.mantissa_bits), bits)

    significand = mantissa | (1 << form.mantissa_bits)
    return Operand(FINITE, sign, significand * _power_of_two(exponent - form.bias - form.mantissa_bits), bits)


def float_value(fmt, bits):
    """Exact value of a finite encoding as a Fraction (for tests and tools)."""
    operand = decode(fmt, bits)
    if operand.kind not in (ZERO, FINITE):
        raise ValueError("not a finite value")
    return operand.signed_value()


# rounding
def _round_increment(truncated, remainder, sign, rm, tie_to_even=True):
    """Decide whether a truncated magnitude is incremented.

    ``remainder`` is the discarded fraction of one unit, in [0, 1).
    """
    if remainder == 0:
        return 0
    if rm == RNE:
        if remainder > Fraction(1, 2):
            return 1
        if remainder < Fraction(1, 2):
            return 0
        if tie_to_even:
            return truncated & 1
        return 1
    if rm == RTZ:
        return 0
    if rm == RDN:
        return 1 if sign else 0
    return 0 if sign else 1


def _floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if _power_of_two(exponent) > value:
        exponent -= 1
    return exponent


def _overflow_result(form, sign, rm, saturate, default_nan):
    to_infinity = rm == RNE or (rm == RUP and not sign) or (rm == RDN and sign)
    if form.is_fp8 and saturate:
        return form.largest(sign)
    if form.code == E4M3:
        if to_infinity:
            return form.default_nan if default_nan else form.fp8_nan(sign)
        return form.largest(sign)
    return form.infinity(sign) if to_infinity else form.largest(sign)


def round_to_format(fmt, sign, magnitude, rm, flush=False, saturate=False, default_nan=False):
    """Round a nonzero exact magnitude with the given sign into ``fmt``."""
    form = FLOAT_FORMATS[fmt]
    magnitude = Fraction(magnitude)
    tiny = magnitude < form.min_normal

    if tiny and flush:
        return form.zero(sign), UF | NX

    exponent = max(_floor_log2(magnitude), form.emin)
    quantum_exponent = exponent - form.mantissa_bits
    scaled = magnitude / _power_of_two(quantum_exponent)
    truncated = scaled.numerator // scaled.denominator
    remainder = scaled - truncated
    significand = truncated + _round_increment(truncated, remainder, sign, rm)
    inexact = remainder != 0

    # carry out of the significand
    if significand >> (form.mantissa_bits + 1):
        significand >>= 1
        quantum_exponent += 1

    rounded = significand * _power_of_two(quantum_exponent)
    if rounded > form.max_finite:
        return _overflow_result(form, sign, rm, saturate, default_nan), OF | NX

    flags = NX if inexact else 0
    if tiny and inexact:
        flags |= UF
    if significand >> form.mantissa_bits:
        biased = quantum_exponent + form.mantissa_bits + form.bias
        bits = (biased << form.mantissa_bits) | (significand & form.mantissa_mask)
    else:
        bits = significand
    return (sign << (form.width - 1)) | bits, flags


def round_to_integer(fmt, sign, magnitude, rm):
    """Round a finite value to a signed integer format, saturating with NV."""
    form = INTEGER_FORMATS[fmt]
    magnitude = Fraction(magnitude)
    truncated = magnitude.numerator // magnitude.denominator
    remainder = magnitude - truncated
    rounded = truncated + _round_increment(truncated, remainder, sign, rm)
    value = -rounded if sign else rounded
    mask = (1 << form.width) - 1
    if value > form.maximum:
        return form.maximum & mask, NV
    if value < form.minimum:
        return form.minimum & mask, NV
    return value & mask, NX if remainder != 0 else 0


# NaN results
def quiet(fmt, bits):
    form = FLOAT_FORMATS[fmt]
    return bits | form.quiet_bit


def propagate_nan(fmt, a, b, default_nan):
    """NaN result of a two-operand operation with at least one NaN operand."""
    form = FLOAT_FORMATS[fmt]
    if default_nan:
        return form.default_nan
    source = a if a.is_nan else b
    return quiet(fmt, source.bits)


def _signaling_flags(*operands):
    return NV if any(operand.kind == SNAN for operand in operands) else 0


# element operations
def add(fmt, a_bits, b_bits, rm, flush=False, default_nan=False, subtract=False):
    form = FLOAT_FORMATS[fmt]
    a = decode(fmt, a_bits, flush)
    b = decode(fmt, b_bits, flush)

    if a.is_nan or b.is_nan:
        return propagate_nan(fmt, a, b, default_nan), _signaling_flags(a, b)

    b_sign = b.sign ^ (1 if subtract else 0)

    # infinities
    if a.kind == INFINITY and b.kind == INFINITY:
        if a.sign != b_sign:
            return form.default_nan, NV
        return form.infinity(a.sign), 0
    if a.kind == INFINITY:
        return form.infinity(a.sign), 0
    if b.kind == INFINITY:
        return form.infinity(b_sign), 0

    total = a.signed_value() + (-b.magnitude if b_sign else b.magnitude)
    if total == 0:
        if a.sign == b_sign:
            return form.zero(a.sign), 0
        return form.zero(1 if rm == RDN else 0), 0
    return round_to_format(fmt, 1 if total < 0 else 0, abs(total), rm, flush)


def subtract(fmt, a_bits, b_bits, rm, flush=False, default_nan=False):
    return add(fmt, a_bits, b_bits, rm, flush, default_nan, subtract=True)


def _order_key(operand, signed_zero=True):
    # infinities outside every finite value, -0 just below +0 when asked
    if operand.kind == INFINITY:
        return (-1 if operand.sign else 1, 0, 0)
    if operand.kind == ZERO:
        if not signed_zero:
            return (0, 0, 0)
        return (0, 0, -1 if operand.sign else 1)
    return (0, operand.signed_value(), 0)


def compare(op, fmt, a_bits, b_bits, flush=False):
    """CMPEQ, CMPLT, CMPLE or CMPUN; the result is all ones or zero."""
    form = FLOAT_FORMATS[fmt]
    ones = (1 << form.width) - 1
    a = decode(fmt, a_bits, flush)
    b = decode(fmt, b_bits, flush)
    flags = _signaling_flags(a, b)

    if a.is_nan or b.is_nan:
        if op in (CMPLT, CMPLE):
            flags = NV
        return (ones if op == CMPUN else 0), flags

    left = _order_key(a, signed_zero=False)
    right = _order_key(b, signed_zero=False)
    if op == CMPEQ:
        result = left == right
    elif op == CMPLT:
        result = left < right
    elif op == CMPLE:
        result = left <= right
    else:
        result = False
    return (ones if result else 0), flags


def minmax(fmt, a_bits, b_bits, maximum, flush=False, default_nan=False):
    """minimumNumber (``maximum`` false) or maximumNumber, -0 below +0."""
    a = decode(fmt, a_bits, flush)
    b = decode(fmt, b_bits, flush)
    flags = _signaling_flags(a, b)

    if a.is_nan and b.is_nan:
        return propagate_nan(fmt, a, b, default_nan), flags
    if a.is_nan:
        return b.bits, flags
    if b.is_nan:
        return a.bits, flags

    left = _order_key(a)
    right = _order_key(b)
    if maximum:
        return (b.bits if right > left else a.bits), flags
    return (b.bits if right < left else a.bits), flags


def convert(src_fmt, dst_fmt, a_bits, rm, flush=False, default_nan=False, saturate=False):
    """Convert one element between the formats of a legal convert pair."""
    if src_fmt in INTEGER_FORMATS:
        return _convert_from_integer(src_fmt, dst_fmt, a_bits, rm)
    if dst_fmt in INTEGER_FORMATS:
        return _convert_to_integer(src_fmt, dst_fmt, a_bits, rm, flush)
    return _convert_float(src_fmt, dst_fmt, a_bits, rm, flush, default_nan, saturate)


def _convert_from_integer(src_fmt, dst_fmt, a_bits, rm):
    source = INTEGER_FORMATS[src_fmt]
    value = a_bits & ((1 << source.width) - 1)
    if value >> (source.width - 1):
        value -= 1 << source.width
    if value == 0:
        return 0, 0
    return round_to_format(dst_fmt, 1 if value < 0 else 0, abs(value), rm)


def _convert_to_integer(src_fmt, dst_fmt, a_bits, rm, flush):
    destination = INTEGER_FORMATS[dst_fmt]
    mask = (1 << destination.width) - 1
    a = decode(src_fmt, a_bits, flush)
    if a.is_nan:
        return 0, NV
    if a.kind == INFINITY:
        return (destination.minimum if a.sign else destination.maximum) & mask, NV
    if a.kind == ZERO:
        return 0, 0
    return round_to_integer(dst_fmt, a.sign, a.magnitude, rm)


def convert_nan(src_fmt, dst_fmt, a):
    """Keep the sign and the leading mantissa bits, and set the quiet bit."""
    source = FLOAT_FORMATS[src_fmt]
    destination = FLOAT_FORMATS[dst_fmt]
    if dst_fmt == E4M3:
        return destination.fp8_nan(a.sign)
    mantissa = a.bits & source.mantissa_mask
    shift = destination.mantissa_bits - source.mantissa_bits
    mantissa = mantissa << shift if shift >= 0 else mantissa >> -shift
    mantissa |= destination.quiet_bit
    return destination.infinity(a.sign) | mantissa


def _convert_float(src_fmt, dst_fmt, a_bits, rm, flush, default_nan, saturate):
    destination = FLOAT_FORMATS[dst_fmt]
    a = decode(src_fmt, a_bits, flush)

    if a.is_nan:
        flags = NV if a.kind == SNAN else 0
        if default_nan:
            return destination.default_nan, flags
        return convert_nan(src_fmt, dst_fmt, a), flags

    if a.kind == INFINITY:
        if destination.is_fp8 and saturate:
            return destination.largest(a.sign), 0
        if dst_fmt == E4M3:
            return (destination.default_nan if default_nan else destination.fp8_nan(a.sign)), NV
        return destination.infinity(a.sign), 0

    if a.kind == ZERO:
        return destination.zero(a.sign), 0
    return round_to_format(dst_fmt, a.sign, a.magnitude, rm, flush, saturate, default_nan)


def element_op(op, fmt, dst_fmt, a_bits, b_bits, rm, flush=False, default_nan=False, saturate=False):
    """One element of an element-wise operation, with ``rm`` already resolved."""
    if op == ADD:
        return add(fmt, a_bits, b_bits, rm, flush, default_nan)
    if op == SUB:
        return add(fmt, a_bits, b_bits, rm, flush, default_nan, subtract=True)
    if op in (CMPEQ, CMPLT, CMPLE, CMPUN):
        return compare(op, fmt, a_bits, b_bits, flush)
    if op == MIN:
        return minmax(fmt, a_bits, b_bits, False, flush, default_nan)
    if op == MAX:
        return minmax(fmt, a_bits, b_bits, True, flush, default_nan)
    if op == CVT:
        return convert(fmt, dst_fmt, a_bits, rm, flush, default_nan, saturate)
    raise ValueError("not an element-wise operation: %r" % op)


# horizontal operations
def reduction_passes(fmt):
    elements_per_lane = LANE_BITS // FLOAT_FORMATS[fmt].width
    return 3 + elements_per_lane.bit_length() - 1


def lone_partial(fmt, bits, flush=False):
    """A partial whose partner is inactive, passed on unrounded and with no flag.

    It is read as an operand, so flush-to-zero turns a subnormal into a zero of
    its sign.  Every other encoding passes unchanged.
    """
    return decode(fmt, bits, flush).bits


def reduce(op, fmt, elements, active, rm, flush=False, default_nan=False, trace=None):
    """Reduce a vector's elements in the fixed pass order.

    ``elements`` and ``active`` are in vector order (element j is element
    j mod n of lane j div n).  Returns ``(bits, flags, any_active)``; an empty
    reduction gives +0 with no flag.  ``trace``, when a list, receives the
    flags of each pass.
    """
    width = FLOAT_FORMATS[fmt].width
    per_lane = LANE_BITS // width
    lanes = [
        [(elements[lane * per_lane + k], bool(active[lane * per_lane + k])) for k in range(per_lane)]
        for lane in range(LANES)
    ]
    flags = 0

    def combine(left, right):
        nonlocal pass_flags
        if left[1] and right[1]:
            if op == HADD:
                bits, result_flags = add(fmt, left[0], right[0], rm, flush, default_nan)
            else:
                bits, result_flags = minmax(fmt, left[0], right[0], op == HMAX, flush, default_nan)
            pass_flags |= result_flags
            return bits, True
        if left[1]:
            return lone_partial(fmt, left[0], flush), True
        if right[1]:
            return lone_partial(fmt, right[0], flush), True
        return 0, False

    # lanes four, two, then one apart
    for distance in (4, 2, 1):
        pass_flags = 0
        for lane in range(distance):
            lanes[lane] = [combine(lanes[lane][k], lanes[lane + distance][k]) for k in range(per_lane)]
        flags |= pass_flags
        if trace is not None:
            trace.append(pass_flags)

    # within lane 0
    held = per_lane
    while held > 1:
        half = held // 2
        pass_flags = 0
        lanes[0] = [combine(lanes[0][k], lanes[0][k + half]) for k in range(half)]
        flags |= pass_flags
        if trace is not None:
            trace.append(pass_flags)
        held = half

    bits, any_active = lanes[0][0]
    if not any_active:
        return 0, 0, False
    return bits, flags, True


# vector level
def resolve_rounding(rm, ctrl):
    return ctrl & CTRL_RM_MASK if rm == RM_DEFAULT else rm


def _field(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def _byte_mask(first_byte, count):
    return ((1 << count) - 1) << first_byte


def execute(op, fmt, dst_fmt, rm, zeroing, ctrl, pred, src_a, src_b):
    """One vector operation as seen at the writeback port.

    Returns ``(data, byte_enables, flags, illegal)`` with the 512-bit data and
    64-bit enables as integers, lane i in bits 64i+63 to 64i.
    """
    all_bytes = (1 << (VECTOR_BITS // 8)) - 1
    if not is_legal(op, fmt, dst_fmt, rm):
        return 0, (all_bytes if zeroing else 0), 0, True

    rounding = resolve_rounding(rm, ctrl)
    flush = bool(ctrl & CTRL_FZ)
    default_nan = bool(ctrl & CTRL_DN)
    saturate = bool(ctrl & CTRL_SAT)

    if op in (HADD, HMIN, HMAX):
        width = FLOAT_FORMATS[fmt].width
        count = VECTOR_BITS // width
        elements = [_field(src_a, j, width) for j in range(count)]
        active = [(pred >> (j * width // 8)) & 1 for j in range(count)]
        bits, flags, _ = reduce(op, fmt, elements, active, rounding, flush, default_nan)
        element_bytes = _byte_mask(0, width // 8)
        enables = all_bytes if zeroing else element_bytes
        return bits, enables, flags, False

    if op == CVT:
        container = max(format_width(fmt), format_width(dst_fmt))
    else:
        container = format_width(fmt)
    source_mask = (1 << format_width(fmt)) - 1
    container_bytes = container // 8
    count = VECTOR_BITS // container

    data = 0
    enables = 0
    flags = 0
    for j in range(count):
        first_byte = j * container_bytes
        if not (pred >> first_byte) & 1:
            if zeroing:
                enables |= _byte_mask(first_byte, container_bytes)
            continue
        a_bits = _field(src_a, j, container) & source_mask
        b_bits = _field(src_b, j, container) & source_mask
        bits, element_flags = element_op(op, fmt, dst_fmt, a_bits, b_bits, rounding, flush, default_nan, saturate)
        data |= bits << (j * container)
        enables |= _byte_mask(first_byte, container_bytes)
        flags |= element_flags
    return data, enables, flags, False
