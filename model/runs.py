import random

from colcal_model import (EngineSettings, GAIN_UNITY, LFSR_SEED,
                          engine_update, fcompare, fromint,
                          ftofloat, lane_sum, lfsr_step, pack_coef, pack_cov,
                          unpack_coef, unpack_cov, unpack_diagonal)

LAMBDA_099 = (0x0FD71, 0x10296)
LAMBDA_6364 = (0x0FC00, 0x10410)
LAMBDA_0999 = (0x0FFBE, 0x10042)


def fixed(value):
    return fromint(int(round(value * (1 << 30))), 30)


def cov_word(p11, p12, p22):
    return pack_cov(fixed(p11), fixed(p12), fixed(p22))


def settings_for(lambda_pair, pivot, **options):
    return EngineSettings(pivot=pivot, lambda_code=lambda_pair[0],
                          mu_code=lambda_pair[1], **options)


class Column:
    """One column of one lane, updated at every sample."""

    def __init__(self, settings, p0=(1.0, 0.0, 1.0), gain=GAIN_UNITY, offset=0):
        self.settings = settings
        self.coef = pack_coef(gain, offset, 0)
        self.cov = cov_word(*p0)
        self.lfsr = LFSR_SEED
        self.lambda_value = fromint(settings.lambda_code, 16)
        self.updates = 0
        self.sclamp = 0
        self.ceiling = 0
        self.hold = 0
        self.gain_saturated = 0
        self.d_below_lambda = 0
        self.d_min = None

    def gain(self):
        return unpack_coef(self.coef)[0] / 8192

    def offset(self):
        return unpack_coef(self.coef)[1] / 32

    def output(self, x):
        """Corrected output in DN, unrounded, with the present coefficients."""
        gain, offset, _ = unpack_coef(self.coef)
        return lane_sum(x, gain, offset, self.settings.pivot, 0)[0] / 32

    def update(self, x, y):
        """Corrects x, updates the column against y, returns the rounded
        output of x as the lane gave it."""
        gain, offset, _ = unpack_coef(self.coef)
        s32, out, clip = lane_sum(x, gain, offset, self.settings.pivot, 0)
        result = engine_update(x, y, s32, self.coef, self.cov, self.settings, self.lfsr)
        self.lfsr = lfsr_step(self.lfsr)
        self.coef = result.coef_word
        self.cov = result.cov_word
        self.updates += 1
        self.sclamp += result.sclamp
        self.ceiling += result.ceiling
        self.hold += result.hold
        self.gain_saturated += result.gain_saturated
        if fcompare(result.d, self.lambda_value) < 0:
            self.d_below_lambda += 1
        d = ftofloat(result.d)
        if self.d_min is None or d < self.d_min:
            self.d_min = d
        return out

    def covariance(self):
        return tuple(ftofloat(value) for value in unpack_cov(self.cov))


class FloatColumn:
    """The same update in double precision, with the same guards. The
    ceiling compares the value with the largest value of the ceiling code."""

    def __init__(self, settings, p0=(1.0, 0.0, 1.0), gain=GAIN_UNITY, offset=0):
        self.settings = settings
        self.big_gain = 4096.0 * gain / 8192
        self.big_offset = offset / 32
        self.p = list(p0)
        self.lam = settings.lambda_code / 65536
        self.mu = settings.mu_code / 65536
        self.ceil11 = ftofloat(unpack_diagonal(settings.ceil_p11))
        self.ceil22 = ftofloat(unpack_diagonal(settings.ceil_p22))
        self.sclamp = 0

    def gain(self):
        return self.big_gain / 4096

    def offset(self):
        return self.big_offset

    def update(self, x, y):
        pivot = self.settings.pivot
        u1 = 0.0 if self.settings.offset_only else (x - pivot) / 4096
        e = y - (self.big_gain * (x - pivot) / 4096 + pivot + self.big_offset)
        p11, p12, p22 = self.p
        a1 = p11 * u1 + p12
        a2 = p12 * u1 + p22
        s = u1 * a1 + a2
        if s < 0:
            s = 0.0
            self.sclamp += 1
        d = self.lam + s
        k1 = a1 / d
        k2 = a2 / d
        if not self.settings.offset_only:
            self.big_gain += k1 * e
        self.big_offset += k2 * e
        ceiling = p11 >= self.ceil11 * (1 + 1 / 64) or p22 >= self.ceil22 * (1 + 1 / 64)
        mu = 1.0 if ceiling else self.mu
        if ceiling and self.settings.covariance_hold and s <= 1 - self.lam:
            return
        self.p = [(p11 - k1 * a1) * mu, (p12 - k1 * a2) * mu, (p22 - k2 * a2) * mu]


def clamp12(value):
    return min(max(int(round(value)), 1), 4094)


# FLAT AND TWO-LEVEL RUNS

def level_run(levels, count, lambda_pair, noise, true_gain=1.05, true_offset=-20.0,
              seed=1, ceiling=0x5FF, float_reference=True, pivot_offset=0, **options):
    """count updates of one column alternating over the scene levels (DN).
    The raw pixel is true_gain * level + true_offset plus noise, the
    reference is the level plus noise, and the pivot is the mean raw level
    less pivot_offset.
    Returns the column, its double precision twin, and the mean gain and
    mean output error per level over the second half of the run."""
    rng = random.Random(seed)
    raw = [true_gain * level + true_offset for level in levels]
    pivot = int(round(sum(raw) / len(raw))) - pivot_offset
    settings = settings_for(lambda_pair, pivot, ceil_p11=ceiling, ceil_p22=ceiling, **options)
    column = Column(settings)
    twin = FloatColumn(settings) if float_reference else None
    gain_sum = 0.0
    twin_gain_sum = 0.0
    error_sum = [0.0] * len(levels)
    error_count = [0] * len(levels)
    for index in range(count):
        which = index % len(levels)
        x = clamp12(raw[which] + rng.gauss(0, noise))
        y = clamp12(levels[which] + rng.gauss(0, noise))
        column.update(x, y)
        if twin:
            twin.update(x, y)
        if index >= count // 2:
            gain_sum += column.gain()
            if twin:
                twin_gain_sum += twin.gain()
            for level_index, level in enumerate(levels):
                error_sum[level_index] += column.output(clamp12(raw[level_index])) - level
                error_count[level_index] += 1
    half = count - count // 2
    return {
        "column": column,
        "twin": twin,
        "mean_gain": gain_sum / half,
        "twin_mean_gain": twin_gain_sum / half if twin else None,
        "level_error": [total / number for total, number in zip(error_sum, error_count)],
        "ideal_gain": least_squares_gain(levels, true_gain, noise),
        "correlation": correlation(twin.p) if twin else None,
    }


def correlation(p):
    return p[1] / (p[0] * p[2]) ** 0.5


def least_squares_gain(levels, true_gain, noise):
    """Slope of reference on raw pixel, including the attenuation by the
    pixel's own noise."""
    mean = sum(levels) / len(levels)
    spread = sum((level - mean) ** 2 for level in levels) / len(levels)
    if spread == 0:
        return None
    return true_gain * spread / (true_gain ** 2 * spread + noise ** 2)


# CHAINED DIES

def chained_dies(levels, dies, per_die, lambda_pair, noise, seed=2, offset_only=False,
                 gain_min=0, gain_max=0x3FFF, p0=(1.0, 0.0, 1.0), report=()):
    """Die after die of one column. Position p of a die sees the scene level
    levels[p % len(levels)]; the reference of die D is die D-1's corrected
    output at the same position, and die 0's is the level plus noise. The
    sensor is ideal (unity gain, zero offset), so any drift is the fit's own.
    Returns {die: (gain, output error per level)} for the dies in report."""
    rng = random.Random(seed)
    pivot = int(round(sum(levels) / len(levels)))
    settings = settings_for(lambda_pair, pivot, offset_only=offset_only,
                            gain_min=gain_min, gain_max=gain_max)
    column = Column(settings, p0)
    reference = [clamp12(levels[p % len(levels)] + rng.gauss(0, noise)) for p in range(per_die)]
    figures = {}
    for die in range(1, dies + 1):
        outputs = []
        for position in range(per_die):
            x = clamp12(levels[position % len(levels)] + rng.gauss(0, noise))
            outputs.append(column.update(x, reference[position]))
        reference = outputs
        if die in report:
            figures[die] = (column.gain(), [column.output(level) - level for level in levels])
    return column, figures


# OFFSET STEP AND DRIFT

def offset_step(flat_updates, after_updates, step, lambda_pair=LAMBDA_099, level=2000,
                noise=2.0, seed=3, **options):
    """A flat run with x at the pivot, then the raw level steps by step DN.
    Returns the column and the output error (DN, mean over blocks of 10
    updates) after the step, one value per block."""
    rng = random.Random(seed)
    settings = settings_for(lambda_pair, level, ceil_p11=0x5FF, ceil_p22=0x5FF, **options)
    column = Column(settings)
    for index in range(flat_updates):
        column.update(clamp12(level + rng.gauss(0, noise)), clamp12(level + rng.gauss(0, noise)))
    ceiling_before_step = column.ceiling
    errors = []
    block = []
    for index in range(after_updates):
        column.update(clamp12(level + step + rng.gauss(0, noise)), clamp12(level + rng.gauss(0, noise)))
        block.append(column.output(level + step) - level)
        if len(block) == 10:
            errors.append(sum(block) / 10)
            block = []
    return column, ceiling_before_step, errors


def settling_updates(errors, step, fraction):
    """Updates until the block-mean error first falls below fraction * step."""
    for index, error in enumerate(errors):
        if abs(error) < abs(step) * fraction:
            return 10 * (index + 1)
    return None


def offset_drift(count, rate, lambda_pair=LAMBDA_0999, level=2000, noise=1.0, seed=4,
                 settle=5000, **options):
    """The raw level falls by rate DN per update after settle flat updates
    (x stays near the pivot). Returns the column and the mean output error
    over the last quarter of the drift."""
    rng = random.Random(seed)
    settings = settings_for(lambda_pair, level, **options)
    column = Column(settings)
    for index in range(settle):
        column.update(clamp12(level + rng.gauss(0, noise)), clamp12(level + rng.gauss(0, noise)))
    total = 0.0
    number = 0
    for index in range(count):
        raw = level - rate * index
        column.update(clamp12(raw + rng.gauss(0, noise)), clamp12(level + rng.gauss(0, noise)))
        if index >= count * 3 // 4:
            total += column.output(int(round(raw))) - level
            number += 1
    return column, total / number


# REPORT

def main():
    print("20,000 updates, lambda 63/64 and 0.999, 10 DN noise (2 DN for L4)")
    cases = [
        ("one level 2,000 DN, lambda 63/64", [2000], LAMBDA_6364, 10.0),
        ("one level 2,000 DN, lambda 0.99, 2 DN", [2000], LAMBDA_099, 2.0),
        ("one level 2,000 DN, lambda 0.999", [2000], LAMBDA_0999, 10.0),
        ("1,900 / 2,100 DN, lambda 63/64", [1900, 2100], LAMBDA_6364, 10.0),
        ("1,900 / 2,100 DN, lambda 0.999", [1900, 2100], LAMBDA_0999, 10.0),
        ("1,000 / 3,000 DN, lambda 63/64", [1000, 3000], LAMBDA_6364, 10.0),
        ("1,000 / 3,000 DN, lambda 0.999", [1000, 3000], LAMBDA_0999, 10.0),
    ]
    for name, levels, lambda_pair, noise in cases:
        for dither in (True, False):
            run = level_run(levels, 20000, lambda_pair, noise, covariance_dither=dither)
            report_level_run(f"{name}, pack dither {dither}", run)

    print("pivot below the mean raw level, lambda 63/64")
    for levels, offsets in (([1900, 2100], (100, 150, 250)), ([1000, 3000], (1000, 1500)),
                            ([2000], (250, 500))):
        for offset in offsets:
            run = level_run(levels, 20000, LAMBDA_6364, 10.0, pivot_offset=offset)
            report_level_run(f"{levels} pivot {offset} DN low, rho {run['correlation']:.2f}", run)

    print("chained dies, 250 updates per die, lambda 0.99, noise 10 DN")
    for name, levels, offset_only, p0 in (("one level, offset only", [2000], True, (1.0, 0.3, 1.0)),
                                          ("1,900 / 2,100 DN, both", [1900, 2100], False, (1.0, 0.0, 1.0)),
                                          ("1,000 / 3,000 DN, both", [1000, 3000], False, (1.0, 0.0, 1.0))):
        column, figures = chained_dies(levels, 300, 250, LAMBDA_099, 10.0, offset_only=offset_only,
                                       p0=p0, report=(1, 10, 100, 300))
        for die, (gain, errors) in figures.items():
            print(f"{name:30s} die {die:3d} gain {gain:.4f} level error {[round(e, 1) for e in errors]}")

    print("offset step of 20 DN after 5,000 flat updates, lambda 0.99")
    for hold in (True, False):
        column, ceiling, errors = offset_step(5000, 1500, 20, covariance_hold=hold)
        print(f"hold {hold!s:5s} ceiling before step {ceiling} to 1/e {settling_updates(errors, 20, 0.368)} "
              f"to 5% {settling_updates(errors, 20, 0.05)} P {[round(v, 5) for v in column.covariance()]}")

    print("offset drift, lambda 0.999, offset-only mode")
    for rate in (0.0005, 0.001, 0.002):
        for dither in (True, False):
            column, error = offset_drift(20000, rate, offset_only=True, coefficient_dither=dither)
            print(f"rate {rate} DN per update, dither {dither!s:5s} mean error {error:.2f} DN")


def report_level_run(name, run):
    column = run["column"]
    twin = run["twin"]
    ideal = run["ideal_gain"]
    print(f"{name}: d_min {column.d_min:.4f} below {column.d_below_lambda} "
          f"sclamp {column.sclamp} ceil {column.ceiling} hold {column.hold} "
          f"gain {run['mean_gain']:.4f} float {run['twin_mean_gain']:.4f} "
          f"ideal {ideal if ideal is None else round(ideal, 4)} "
          f"error {[round(e, 2) for e in run['level_error']]} "
          f"P {[round(v, 5) for v in column.covariance()]} float P {[round(v, 5) for v in twin.p]}")


if __name__ == "__main__":
    main()
