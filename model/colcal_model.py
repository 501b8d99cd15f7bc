MAG_BITS = 15
MAG_MAX = (1 << MAG_BITS) - 1
EXP_MIN = -128
EXP_MAX = 127

# F values are tuples (sign, mag, exp)
ZERO = (0, 0, 0)
LARGEST = (0, MAG_MAX, EXP_MAX)

TOFIX_MAX = (1 << 23) - 1
TOFIX_MIN = -(1 << 23)

RECIP_TABLE = [((1 << 23) // (129 + 2 * i) + 1) >> 1 for i in range(64)]


# NUMBER FORMAT

def fsaturate(sign, mag, exp):
    """Exponent range check. Above +127 the result is the largest magnitude
    with the same sign, below -128 it is zero."""
    if mag == 0:
        return ZERO
    if exp > EXP_MAX:
        return (sign, MAG_MAX, EXP_MAX)
    if exp < EXP_MIN:
        return ZERO
    return (sign, mag, exp)


def fnormalise(sign, value, exp):
    """Normalise the unsigned integer value * 2**exp to F.

    The leading one of value is moved to bit 14. Bits shifted out below bit 0
    are dropped (truncation toward zero of the magnitude), and a short value
    is shifted left with zeros. The exponent is then range checked."""
    if value == 0:
        return ZERO
    lead = value.bit_length() - 1
    if lead > MAG_BITS - 1:
        shift = lead - (MAG_BITS - 1)
        return fsaturate(sign, value >> shift, exp + shift)
    shift = (MAG_BITS - 1) - lead
    return fsaturate(sign, value << shift, exp - shift)


def fromint(value, point):
    """F of the signed integer value with point fraction bits, that is of
    value / 2**point. The magnitude is normalised and truncated to 15 bits."""
    if value < 0:
        return fnormalise(1, -value, -point)
    return fnormalise(0, value, -point)


def fneg(a):
    """Sign flip. Zero stays (0, 0, 0)."""
    if a[1] == 0:
        return ZERO
    return (a[0] ^ 1, a[1], a[2])


def fmul(a, b):
    """Product. The 30-bit magnitude product lies in [2**28, 2**30). If bit 29
    is set it is shifted right by 15, otherwise by 14, both truncated, and the
    exponent is exp_a + exp_b + shift. The sign is the XOR of the signs."""
    sign_a, mag_a, exp_a = a
    sign_b, mag_b, exp_b = b
    if mag_a == 0 or mag_b == 0:
        return ZERO
    product = mag_a * mag_b
    if product >> (2 * MAG_BITS - 1):
        shift = MAG_BITS
    else:
        shift = MAG_BITS - 1
    return fsaturate(sign_a ^ sign_b, product >> shift, exp_a + exp_b + shift)


def fadd(a, b):
    """Sum.

    If either operand is zero the other is returned. Otherwise the operand
    with the larger (exp, mag) is A (A is the first operand on a tie). Both
    magnitudes get two guard bits (17 bits). B's is shifted right by
    exp_A - exp_B, truncated (zero for a shift of 17 or more). With equal
    signs the two are added (18 bits at most), otherwise B is subtracted from
    A (never negative). The result has A's sign and exponent exp_A - 2 and is
    normalised by leading-zero count and truncated to 15 bits. An exact
    cancellation gives zero."""
    sign_a, mag_a, exp_a = a
    sign_b, mag_b, exp_b = b
    if mag_b == 0:
        return a
    if mag_a == 0:
        return b
    if (exp_b, mag_b) > (exp_a, mag_a):
        sign_a, mag_a, exp_a, sign_b, mag_b, exp_b = sign_b, mag_b, exp_b, sign_a, mag_a, exp_a
    wide_a = mag_a << 2
    wide_b = (mag_b << 2) >> (exp_a - exp_b)
    if sign_a == sign_b:
        total = wide_a + wide_b
    else:
        total = wide_a - wide_b
    return fnormalise(sign_a, total, exp_a - 2)


def fsub(a, b):
    """Difference a - b, as fadd(a, fneg(b))."""
    return fadd(a, fneg(b))


def fcompare(a, b):
    """-1, 0 or +1 as a < b, a == b, a > b (exact, on the F values)."""
    key_a = fkey(a)
    key_b = fkey(b)
    return (key_a > key_b) - (key_a < key_b)


def fkey(a):
    sign, mag, exp = a
    if mag == 0:
        return (0, 0, 0)
    if sign:
        return (-1, -exp, -mag)
    return (1, exp, mag)


def frecip(a):
    """Reciprocal.

    With mag = f * 2**14 (f in [1, 2)):
    - the table entry y0 = RECIP_TABLE[mag bits 13:8] is 1/f in Q0.15,
      y0 = round(2**22 / (129 + 2i)) = (2**23 // (129 + 2i) + 1) >> 1;
    - t = mag * y0 (30 bits); fy = t >> 14 is f * y0 in Q1.15, truncated;
    - c = 2**16 - fy is 2 - f * y0 in Q1.15 (16 bits, unsigned);
    - y1 = (y0 * c) >> 15 is 1/f in Q0.15, truncated; for every mag it lies
      in [2**14, 2**15 - 2], so it is already normalised;
    - the result is (sign, y1, -exp - 29), range checked.
    Zero gives the largest positive magnitude."""
    sign, mag, exp = a
    if mag == 0:
        return LARGEST
    y0 = RECIP_TABLE[(mag >> 8) & 63]
    fy = (mag * y0) >> 14
    c = (1 << 16) - fy
    y1 = (y0 * c) >> 15
    return fsaturate(sign, y1, -exp - 29)


def tofix(a, point):
    """floor(a * 2**point) as a signed integer, saturated to 24 bits
    (-2**23 to 2**23 - 1). The magnitude is negated first for a negative
    operand, so the shift truncates toward minus infinity."""
    sign, mag, exp = a
    if mag == 0:
        return 0
    shift = exp + point
    if shift > 10:
        return TOFIX_MIN if sign else TOFIX_MAX
    value = -mag if sign else mag
    if shift >= 0:
        value <<= shift
    else:
        value >>= -shift
    return max(TOFIX_MIN, min(TOFIX_MAX, value))


def ftofraction(a):
    """Exact value as (numerator, denominator), for tests and reports."""
    sign, mag, exp = a
    value = -mag if sign else mag
    if exp >= 0:
        return value << exp, 1
    return value, 1 << -exp


def ftofloat(a):
    """Value as a Python float, for reports only."""
    numerator, denominator = ftofraction(a)
    return numerator / denominator


# COVARIANCE WORD

DIAG_BITS = 11
DIAG_MASK = (1 << DIAG_BITS) - 1
DIAG_EXP_MAX = 31
DIAG_EXP_OFFSET = 34
CROSS_ZERO_EXP = 15
CROSS_ZERO = CROSS_ZERO_EXP << 5


def pack_diagonal(value, dither):
    """11-bit code of a diagonal element: exponent e in bits 10:6 and
    mantissa f in bits 5:0, value (64 + f) / 64 * 2**(e - 20).

    The 8 bits below the mantissa are rounded with the 8-bit dither:
    (mag + dither) >> 8 gives 64 to 128, and 128 becomes 64 with the
    exponent one up. e = exp + 34. Zero, a negative value and e below 0 give
    code 0. e above 31 gives code 0x7FF."""
    sign, mag, exp = value
    if mag == 0 or sign:
        return 0
    mantissa = (mag + dither) >> 8
    if mantissa == 128:
        mantissa = 64
        exp += 1
    stored_exp = exp + DIAG_EXP_OFFSET
    if stored_exp < 0:
        return 0
    if stored_exp > DIAG_EXP_MAX:
        return DIAG_MASK
    return (stored_exp << 6) | (mantissa - 64)


def unpack_diagonal(code):
    return ((0, (64 + (code & 63)) << 8, (code >> 6) - DIAG_EXP_OFFSET))


def cross_reference(code11, code22):
    """Exponent reference of p12: one above the mean of the stored diagonal
    exponents, rounded down. A positive definite P keeps |p12| below it."""
    return (((code11 >> 6) + (code22 >> 6)) >> 1) + 1


def pack_cross(value, reference, dither):
    """10-bit code of p12: sign in bit 9, r in bits 8:5 and mantissa f in
    bits 4:0, value (-1)**sign * (32 + f) / 32 * 2**(reference - r - 20).
    r = 15 is zero (the code written is 0x1E0).

    The 9 bits below the mantissa are rounded with the 9-bit dither:
    (mag + dither) >> 9 gives 32 to 64, and 64 becomes 32 with the exponent
    one up. r = reference - (exp + 34). r below 0 gives r = 0 and f = 31 with
    the sign kept. r above 14 gives zero."""
    sign, mag, exp = value
    if mag == 0:
        return CROSS_ZERO
    mantissa = (mag + dither) >> 9
    if mantissa == 64:
        mantissa = 32
        exp += 1
    relative = reference - (exp + DIAG_EXP_OFFSET)
    if relative < 0:
        return (sign << 9) | 31
    if relative >= CROSS_ZERO_EXP:
        return CROSS_ZERO
    return (sign << 9) | (relative << 5) | (mantissa - 32)


def unpack_cross(code, reference):
    relative = (code >> 5) & 15
    if relative == CROSS_ZERO_EXP:
        return ZERO
    return ((code >> 9) & 1, (32 + (code & 31)) << 9, reference - relative - DIAG_EXP_OFFSET)


def pack_cov(p11, p12, p22, dither=None):
    """32-bit covariance word: p11 code in bits 10:0, p22 code in bits 21:11,
    p12 code in bits 31:22. dither is the 16-bit LFSR value of the write-back:
    bits 7:0 round p11, bits 15:8 round p22, bits 12:4 round p12. p12 is
    packed against the reference of the rounded diagonal codes. Without a
    dither (None) every field is rounded to nearest, which the hardware never
    does."""
    if dither is None:
        dither11, dither22, dither12 = 0x80, 0x80, 0x100
    else:
        dither11, dither22, dither12 = dither & 0xFF, (dither >> 8) & 0xFF, (dither >> 4) & 0x1FF
    code11 = pack_diagonal(p11, dither11)
    code22 = pack_diagonal(p22, dither22)
    code12 = pack_cross(p12, cross_reference(code11, code22), dither12)
    return (code12 << 22) | (code22 << 11) | code11


def unpack_cov(word):
    """(p11, p12, p22) as F values from a 32-bit covariance word."""
    code11 = word & DIAG_MASK
    code22 = (word >> 11) & DIAG_MASK
    code12 = (word >> 22) & 0x3FF
    reference = cross_reference(code11, code22)
    return unpack_diagonal(code11), unpack_cross(code12, reference), unpack_diagonal(code22)


def cov_codes(word):
    """Stored p11 and p22 codes, as compared with CEIL."""
    return word & DIAG_MASK, (word >> 11) & DIAG_MASK


# DITHER

LFSR_SEED = 0xACE1


def lfsr_step(state):
    """One step of the 16-bit Fibonacci LFSR x^16 + x^14 + x^13 + x^11 + 1,
    shifting right: the new bit 15 is bit 0 ^ bit 2 ^ bit 3 ^ bit 5."""
    bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (bit << 15)


# COEFFICIENT WORD

OFFSET_BITS = 13
GAIN_UNITY = 1 << 13


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unpack_coef(word):
    """(gain, offset, spare): gain unsigned Q1.13 in 13:0, offset signed
    1/32 DN in 26:14, revision B bits 31:27."""
    return word & 0x3FFF, signed(word >> 14, OFFSET_BITS), (word >> 27) & 31


def pack_coef(gain, offset, spare):
    return ((spare & 31) << 27) | ((offset & 0x1FFF) << 14) | (gain & 0x3FFF)


# LANE ARITHMETIC

def lane_sum(x, gain, offset, pivot, quad):
    """Unrounded sum S32 in 1/32 DN, rounded and clipped output, clip flag.
    pivot is XC (12 bits unsigned), quad is QC (signed)."""
    ux = x - pivot
    square = (x * x) >> 12
    q32 = (quad * square) >> 8
    s32 = ((gain * ux) >> 8) + (pivot << 5) + offset + q32
    rounded = (s32 + 16) >> 5
    clip = rounded < 0 or rounded > 4095
    out = min(max(rounded, 0), 4095)
    return s32, out, clip


# UPDATE ENGINE

class EngineSettings:
    """Engine settings of one lane, as programmed. covariance_hold,
    coefficient_dither and covariance_dither are always on in the hardware
    and exist for the model's own studies; when a dither is off, the dropped
    bits are rounded to nearest instead."""

    def __init__(self, pivot=0, lambda_code=0x0FD71, mu_code=0x10296,
                 ceil_p11=0x5FF, ceil_p22=0x5FF, gain_min=0, gain_max=0x3FFF,
                 offset_min=-4096, offset_max=4095, offset_only=False,
                 covariance_hold=True, coefficient_dither=True,
                 covariance_dither=True):
        self.pivot = pivot
        self.lambda_code = lambda_code
        self.mu_code = mu_code
        self.ceil_p11 = ceil_p11
        self.ceil_p22 = ceil_p22
        self.gain_min = gain_min
        self.gain_max = gain_max
        self.offset_min = offset_min
        self.offset_max = offset_max
        self.offset_only = offset_only
        self.covariance_hold = covariance_hold
        self.coefficient_dither = coefficient_dither
        self.covariance_dither = covariance_dither


class Update:
    """Result of one update: new words, guard flags and the intermediate
    values for comparison with the RTL."""
    __slots__ = ("coef_word", "cov_word", "sclamp", "ceiling", "hold",
                 "gain_saturated", "offset_saturated", "u1", "e", "p11",
                 "p12", "p22", "a1", "a2", "s", "d", "r", "k1", "k2",
                 "gain_delta", "offset_delta", "gain_step", "offset_step")


def engine_update(x, y, s32, coef_word, cov_word, settings, lfsr):
    """One update of one column, in the order of the hardware.

    x and y are the pixel and reference (12 bits), s32 the lane's unrounded
    sum, coef_word and cov_word the column's stored words, lfsr the LFSR value
    of this write-back. Returns an Update."""
    result = Update()
    gain, offset, spare = unpack_coef(coef_word)

    # regressor and residual
    if settings.offset_only:
        u1 = ZERO
    else:
        u1 = fromint(x - settings.pivot, 12)
    e = fromint(32 * y - s32, 5)
    p11, p12, p22 = unpack_cov(cov_word)

    # gain vector
    a1 = fadd(fmul(p11, u1), p12)
    a2 = fadd(fmul(p12, u1), p22)
    s = fadd(fmul(u1, a1), a2)
    sclamp = s[0] == 1 and s[1] != 0
    if sclamp:
        s = ZERO
    d = fadd(fromint(settings.lambda_code, 16), s)
    r = frecip(d)
    k1 = fmul(a1, r)
    k2 = fmul(a2, r)

    # gain and offset
    gain_delta = fmul(k1, e)
    offset_delta = fmul(k2, e)
    if settings.coefficient_dither:
        gain_dither = lfsr & 0xFF
        offset_dither = (lfsr >> 8) & 0xFF
    else:
        gain_dither = 0x80
        offset_dither = 0x80
    gain_step = (tofix(gain_delta, 9) + gain_dither) >> 8
    offset_step = (tofix(offset_delta, 13) + offset_dither) >> 8

    gain_saturated = False
    if not settings.offset_only:
        gain += gain_step
        if gain > settings.gain_max:
            gain = settings.gain_max
            gain_saturated = True
        elif gain < settings.gain_min:
            gain = settings.gain_min
            gain_saturated = True
    offset += offset_step
    offset_saturated = False
    if offset > settings.offset_max:
        offset = settings.offset_max
        offset_saturated = True
    elif offset < settings.offset_min:
        offset = settings.offset_min
        offset_saturated = True

    # covariance
    code11, code22 = cov_codes(cov_word)
    ceiling = code11 > settings.ceil_p11 or code22 > settings.ceil_p22
    if ceiling:
        mu = fromint(1, 0)
    else:
        mu = fromint(settings.mu_code, 16)
    hold = (ceiling and settings.covariance_hold
            and fcompare(s, fromint(65536 - settings.lambda_code, 16)) <= 0)
    if hold:
        new_cov = cov_word
    else:
        new11 = fmul(fsub(p11, fmul(k1, a1)), mu)
        new12 = fmul(fsub(p12, fmul(k1, a2)), mu)
        new22 = fmul(fsub(p22, fmul(k2, a2)), mu)
        new_cov = pack_cov(new11, new12, new22, lfsr if settings.covariance_dither else None)

    result.coef_word = pack_coef(gain, offset, spare)
    result.cov_word = new_cov
    result.sclamp = sclamp
    result.ceiling = ceiling
    result.hold = hold
    result.gain_saturated = gain_saturated
    result.offset_saturated = offset_saturated
    result.u1 = u1
    result.e = e
    result.p11 = p11
    result.p12 = p12
    result.p22 = p22
    result.a1 = a1
    result.a2 = a2
    result.s = s
    result.d = d
    result.r = r
    result.k1 = k1
    result.k2 = k2
    result.gain_delta = gain_delta
    result.offset_delta = offset_delta
    result.gain_step = gain_step
    result.offset_step = offset_step
    return result


# BLOCK

LANES = 4
COLUMNS = 512
NUM_WINDOWS = 4
PIPELINE = 8

OKAY = 0
SLVERR = 2
DECERR = 3


def saturating_add(value, maximum):
    return min(value + 1, maximum)


class Lane:
    """Settings, counters and stream state of one lane."""

    def __init__(self):
        self.pivot = 0
        self.quad = 0
        self.gain_min = 0
        self.gain_max = 0x3FFF
        self.offset_min = -4096
        self.offset_max = 4095
        self.updates = 0
        self.clip = 0
        self.sclamp = 0
        self.ceiling = 0
        self.hold = 0
        self.gain_saturated = 0
        self.offset_saturated = 0
        self.short = 0
        self.long = 0
        self.die = 0
        self.running = False
        self.armed = False
        self.column = 0
        self.line = 0


class Window:
    def __init__(self):
        self.column_low = 0
        self.column_high = 0
        self.line_low = 0
        self.line_high = 0
        self.enable = False


class Pixel:
    """Pins of one lane in one cycle."""
    __slots__ = ("valid", "line_start", "die_start", "data")

    def __init__(self, valid=False, line_start=False, die_start=False, data=0):
        self.valid = valid
        self.line_start = line_start
        self.die_start = die_start
        self.data = data


class Colcal:
    """Register-visible state and stream behaviour of the block after both
    resets. AXI accesses are applied between streams, never during one.

    The model is sequential per pixel and writes an update to memory as soon
    as it is computed. That matches the hardware only while every line has
    at least 64 pixels, so that the engine's write-back lands before the lane
    reads the same column again."""

    def __init__(self, num_windows=NUM_WINDOWS):
        self.run = 0
        self.update_enable = False
        self.offset_only = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.fill_coef_enable = False
        self.fill_cov = 0
        self.fill_coef = 0x00002000
        self.lambda_code = 0x0FD71
        self.mu_code = 0x10296
        self.ceil_p11 = 0x5FF
        self.ceil_p22 = 0x5FF
        self.lanes = [Lane() for _ in range(LANES)]
        self.windows = [Window() for _ in range(num_windows)]
        self.coef = [[0] * COLUMNS for _ in range(LANES)]
        self.cov = [[0] * COLUMNS for _ in range(LANES)]
        self.lfsr = LFSR_SEED
        self.served = 0

    # REGISTERS

    def axi_write(self, address, data):
        """Apply one AXI write with all byte strobes. Returns the response."""
        address &= 0xFFFC
        if 0x1000 <= address < 0x5000:
            return self.memory_write(address, data)
        if address == 0x0004:
            self.set_ctrl(data)
        elif address == 0x000C:
            self.irq_status &= ~data & 0x7
        elif address == 0x0010:
            self.irq_enable = data & 0x7
        elif address == 0x0014:
            if data & 1 and self.update_enable:
                return SLVERR
            self.fill_coef_enable = bool(data & 2)
            if data & 1:
                self.fill()
        elif address == 0x0018:
            self.fill_cov = data
        elif address == 0x001C:
            self.fill_coef = data
        elif address == 0x0020:
            self.lambda_code = data & 0x1FFFF
        elif address == 0x0024:
            self.mu_code = data & 0x1FFFF
        elif address == 0x0028:
            self.ceil_p11 = data & 0x7FF
            self.ceil_p22 = (data >> 16) & 0x7FF
        elif 0x0100 <= address < 0x0200:
            self.lane_write((address - 0x0100) >> 6, address & 0x3F, data)
        elif 0x0200 <= address < 0x0200 + 0x10 * len(self.windows):
            self.window_write((address - 0x0200) >> 4, address & 0xF, data)
        elif address in (0x0000, 0x0008, 0x002C, 0x0030, 0x0034, 0x0038, 0x003C, 0x0040):
            pass
        else:
            return DECERR
        return OKAY

    def set_ctrl(self, data):
        run = data & 0xF
        for k in range(LANES):
            if not run >> k & 1:
                self.lanes[k].running = False
                self.lanes[k].armed = False
        self.run = run
        self.update_enable = bool(data & 0x10)
        self.offset_only = (data >> 8) & 0xF

    def lane_write(self, k, offset, data):
        lane = self.lanes[k]
        if offset == 0x00:
            lane.pivot = data & 0xFFF
        elif offset == 0x04:
            lane.quad = signed(data, 12)
        elif offset == 0x08:
            lane.gain_min = data & 0x3FFF
            lane.gain_max = (data >> 16) & 0x3FFF
        elif offset == 0x0C:
            lane.offset_min = signed(data, 13)
            lane.offset_max = signed(data >> 16, 13)
        elif offset == 0x10:
            lane.updates = 0
        elif offset == 0x14:
            lane.clip = 0
            lane.sclamp = 0
        elif offset == 0x18:
            lane.ceiling = 0
            lane.hold = 0
        elif offset == 0x1C:
            lane.gain_saturated = 0
            lane.offset_saturated = 0
        elif offset == 0x20:
            lane.short = 0
            lane.long = 0
            lane.die = 0

    def window_write(self, w, offset, data):
        window = self.windows[w]
        if offset == 0x0:
            window.column_low = data & 0x7FF
            window.column_high = (data >> 16) & 0x7FF
        elif offset == 0x4:
            window.line_low = data & 0xFFFF
            window.line_high = (data >> 16) & 0xFFFF
        elif offset == 0x8:
            window.enable = bool(data & 1)

    def memory_write(self, address, data):
        if self.update_enable:
            return SLVERR
        k, column, memory = self.memory_decode(address)
        memory[k][column] = data & 0xFFFFFFFF
        return OKAY

    def memory_decode(self, address):
        if address < 0x3000:
            offset = address - 0x1000
            memory = self.coef
        else:
            offset = address - 0x3000
            memory = self.cov
        return offset >> 11, (offset >> 2) & 0x1FF, memory

    def fill(self):
        for k in range(LANES):
            for column in range(COLUMNS):
                self.cov[k][column] = self.fill_cov
                if self.fill_coef_enable:
                    self.coef[k][column] = self.fill_coef
        self.irq_status |= 1

    def axi_read(self, address):
        """Register or memory read after the stream, when the engine is
        idle and no fill runs."""
        address &= 0xFFFC
        if 0x1000 <= address < 0x5000:
            k, column, memory = self.memory_decode(address)
            return memory[k][column]
        if address == 0x0000:
            return 0x434C0001
        if address == 0x0004:
            return self.run | (self.update_enable << 4) | (self.offset_only << 8)
        if address == 0x0008:
            running = sum(1 << k for k in range(LANES) if self.lanes[k].running)
            armed = sum(1 << k for k in range(LANES) if self.lanes[k].armed)
            return (running << 4) | (armed << 8) | (self.served << 12)
        if address == 0x000C:
            return self.irq_status
        if 0x0100 <= address < 0x0200:
            lane = self.lanes[(address - 0x0100) >> 6]
            offset = address & 0x3F
            if offset == 0x10:
                return lane.updates
            if offset == 0x14:
                return lane.clip | (lane.sclamp << 16)
            if offset == 0x18:
                return lane.ceiling | (lane.hold << 16)
            if offset == 0x1C:
                return lane.gain_saturated | (lane.offset_saturated << 16)
            if offset == 0x20:
                return lane.short | (lane.long << 8) | (lane.die << 16)
        raise ValueError(f"model does not read address {address:04x}")

    # STREAM

    def qualified(self, k, column, line):
        die_column = COLUMNS * k + column
        for window in self.windows:
            if (window.enable and window.column_low <= die_column <= window.column_high
                    and window.line_low <= line <= window.line_high):
                return True
        return False

    def settings(self, k):
        lane = self.lanes[k]
        return EngineSettings(pivot=lane.pivot, lambda_code=self.lambda_code,
                              mu_code=self.mu_code, ceil_p11=self.ceil_p11,
                              ceil_p22=self.ceil_p22, gain_min=lane.gain_min,
                              gain_max=lane.gain_max, offset_min=lane.offset_min,
                              offset_max=lane.offset_max,
                              offset_only=bool(self.offset_only >> k & 1))

    def accept(self, k, pixel):
        """Lane counters for one valid pixel. Returns (column, line, line
        start, die start) of the pixel, or None when it is dropped."""
        lane = self.lanes[k]
        die_start = pixel.die_start and pixel.line_start
        if not lane.running:
            if not (self.run >> k & 1 and pixel.line_start):
                return None
            lane.running = True
        elif pixel.line_start:
            if lane.column != COLUMNS - 1:
                lane.short = saturating_add(lane.short, 255)
                self.irq_status |= 2
        if pixel.line_start:
            lane.column = 0
            if die_start:
                lane.line = 0
                lane.armed = True
            else:
                lane.line = saturating_add(lane.line, 0xFFFF)
            return lane.column, lane.line, True, die_start
        if pixel.die_start:
            lane.die = saturating_add(lane.die, 255)
            self.irq_status |= 2
        if lane.column == COLUMNS - 1:
            lane.long = saturating_add(lane.long, 255)
            self.irq_status |= 2
            return None
        lane.column += 1
        return lane.column, lane.line, False, False

    def cycle(self, pixels, references):
        """One core cycle. pixels holds the four lanes' Pixel on the pins
        in this cycle, references the (ref_valid, ref_data) pairs that will
        be on the pins 8 cycles later. Returns the four lanes' output
        (valid, line start, die start, data) for 8 cycles later."""
        lane0 = pixels[0]
        if lane0.valid and lane0.line_start:
            if lane0.die_start:
                self.served = 0
            else:
                self.served = (self.served + 1) % LANES
        outputs = []
        for k in range(LANES):
            pixel = pixels[k]
            position = self.accept(k, pixel) if pixel.valid else None
            if position is None:
                outputs.append((False, False, False, 0))
                continue
            column, line, line_start, die_start = position
            lane = self.lanes[k]
            x = pixel.data
            coef_word = self.coef[k][column]
            gain, offset, _ = unpack_coef(coef_word)
            s32, out, clip = lane_sum(x, gain, offset, lane.pivot, lane.quad)
            outputs.append((True, line_start, die_start, out))

            ref_valid, y = references[k]
            if not (self.update_enable and self.served == k and lane.armed
                    and ref_valid and self.qualified(k, column, line)):
                continue
            if clip or x in (0, 4095) or y in (0, 4095):
                lane.clip = saturating_add(lane.clip, 0xFFFF)
                continue
            result = engine_update(x, y, s32, coef_word, self.cov[k][column],
                                   self.settings(k), self.lfsr)
            self.lfsr = lfsr_step(self.lfsr)
            self.coef[k][column] = result.coef_word
            self.cov[k][column] = result.cov_word
            lane.updates = saturating_add(lane.updates, 0xFFFF)
            lane.sclamp = min(lane.sclamp + result.sclamp, 0xFFFF)
            lane.ceiling = min(lane.ceiling + result.ceiling, 0xFFFF)
            lane.hold = min(lane.hold + result.hold, 0xFFFF)
            lane.gain_saturated = min(lane.gain_saturated + result.gain_saturated, 0xFFFF)
            lane.offset_saturated = min(lane.offset_saturated + result.offset_saturated, 0xFFFF)
        return outputs
