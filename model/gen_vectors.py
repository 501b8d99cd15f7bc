import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from colcal_model import COLUMNS, LANES, OKAY, PIPELINE, Colcal, Pixel, pack_coef
from runs import cov_word

PADDING = 64
LANE_BASE = 0x0100
WINDOW_BASE = 0x0200
COEF_BASE = 0x1000
COV_BASE = 0x3000


def gain_code(gain):
    return int(round(gain * 8192))


def offset_code(offset):
    return int(round(offset * 32))


def clamp12(value):
    return min(max(int(round(value)), 0), 4095)


# STREAM

class Stream:
    """Pins per core cycle. A reference given for a pixel of cycle t is
    placed in cycle t + 8."""

    def __init__(self):
        self.pixels = []
        self.references = []

    def extend(self, length):
        while len(self.pixels) < length:
            self.pixels.append([Pixel() for _ in range(LANES)])
            self.references.append([(False, 0) for _ in range(LANES)])

    def pixel(self, cycle, k, data, line_start=False, die_start=False, reference=None):
        self.extend(cycle + PIPELINE + 1)
        self.pixels[cycle][k] = Pixel(True, line_start, die_start, data)
        if reference is not None:
            self.references[cycle + PIPELINE][k] = (True, reference)

    def finish(self):
        self.extend(len(self.pixels) + PADDING)


class Sensor:
    """True response of every column: raw = gain * scene + offset + noise.
    The reference of a position is the scene value plus noise, standing in
    for the previous die's corrected pixel."""

    def __init__(self, seed, gain_spread=0.02, offset_spread=8.0, noise=4.0):
        self.random = random.Random(seed)
        self.gain = [[1.0 + self.random.gauss(0, gain_spread) for _ in range(COLUMNS)]
                     for _ in range(LANES)]
        self.offset = [[self.random.gauss(0, offset_spread) for _ in range(COLUMNS)]
                       for _ in range(LANES)]
        self.noise = noise

    def raw(self, k, column, scene):
        value = self.gain[k][column] * scene + self.offset[k][column]
        return clamp12(value + self.random.gauss(0, self.noise))

    def reference(self, scene):
        return clamp12(scene + self.random.gauss(0, self.noise))

    def calibration(self, k, column, pivot):
        """Coefficient word near the column's inverse response."""
        gain = 1.0 / self.gain[k][column]
        offset = gain * (pivot - self.offset[k][column]) - pivot
        return pack_coef(gain_code(gain), offset_code(offset), 0)


def line(stream, sensor, k, start, line_index, scene, die_start=False, columns=COLUMNS,
         first_column=0, gaps=None, references=True):
    """One line of lane k from cycle start. scene(die_column, line) gives the
    scene value, gaps maps a column to idle cycles before it. Returns the
    cycle after the last pixel."""
    cycle = start
    for column in range(first_column, first_column + columns):
        if gaps:
            cycle += gaps.get(column, 0)
        value = scene(COLUMNS * k + (column % COLUMNS), line_index)
        raw = sensor.raw(k, column % COLUMNS, value)
        reference = sensor.reference(value) if references else None
        stream.pixel(cycle, k, raw, column == first_column and first_column == 0,
                     die_start and column == 0, reference)
        cycle += 1
    return cycle


# REGISTERS

def lane_registers(k, pivot=1900, quad=0, gain_limits=(0, 0x3FFF), offset_limits=(-4096, 4095)):
    base = LANE_BASE + 0x40 * k
    return [
        (base + 0x00, pivot),
        (base + 0x04, quad & 0xFFF),
        (base + 0x08, gain_limits[0] | (gain_limits[1] << 16)),
        (base + 0x0C, (offset_limits[0] & 0x1FFF) | ((offset_limits[1] & 0x1FFF) << 16)),
    ]


def window_registers(w, columns, lines, enable=True):
    base = WINDOW_BASE + 0x10 * w
    return [
        (base + 0x0, columns[0] | (columns[1] << 16)),
        (base + 0x4, lines[0] | (lines[1] << 16)),
        (base + 0x8, int(enable)),
    ]


def engine_registers(lambda_code=0x0FD71, mu_code=0x10296, ceil_p11=0x5FF, ceil_p22=0x5FF):
    return [(0x0020, lambda_code), (0x0024, mu_code), (0x0028, ceil_p11 | (ceil_p22 << 16))]


def fill_registers(cov, coef=None):
    registers = [(0x0018, cov)]
    if coef is None:
        return registers + [(0x0014, 1)]
    return registers + [(0x001C, coef), (0x0014, 3)]


def coef_write(k, column, word):
    return (COEF_BASE + 0x800 * k + 4 * column, word)


def cov_write(k, column, word):
    return (COV_BASE + 0x800 * k + 4 * column, word)


def ctrl(run=0xF, update_enable=True, offset_only=0):
    return [(0x0004, run | (int(update_enable) << 4) | (offset_only << 8))]


P0 = cov_word(0.5, 0.0, 0.25)
UNITY = pack_coef(8192, 0, 0)


# CASES

def two_levels(die_column, line_index):
    return 1400 + 1000 * (((die_column >> 5) + (line_index >> 1)) & 1)


def workload():
    """72 lines per lane in two dies of 36 lines, all four lanes back to
    back. A window covers whole lines 4 to 31 of every die."""
    sensor = Sensor(11)
    regs = []
    for k in range(LANES):
        regs += lane_registers(k, pivot=1900, quad=(0, 24, -40, 8)[k])
    regs += window_registers(0, (0, 2047), (4, 31))
    regs += engine_registers()
    regs += fill_registers(P0, UNITY)
    for k in range(LANES):
        for column in range(COLUMNS):
            regs.append(coef_write(k, column, sensor.calibration(k, column, 1900)))
    regs += ctrl()

    stream = Stream()
    cycle = 0
    for line_number in range(72):
        line_index = line_number % 36
        for k in range(LANES):
            line(stream, sensor, k, cycle, line_index, two_levels, die_start=line_index == 0)
        cycle += COLUMNS
    return regs, stream


def engine():
    """Guards: s clamp on lane 0 (indefinite P loaded), ceiling and hold on
    lane 1 (flat scene at the pivot, P above the ceiling), gain limits on
    lane 2, offset limits and offset-only mode on lane 3."""
    sensor = Sensor(12, gain_spread=0.05, offset_spread=20.0, noise=3.0)
    regs = []
    regs += lane_registers(0, pivot=1000)
    regs += lane_registers(1, pivot=2000)
    regs += lane_registers(2, pivot=1800, gain_limits=(gain_code(0.99), gain_code(1.01)))
    regs += lane_registers(3, pivot=1800, offset_limits=(offset_code(-4.0), offset_code(4.0)))
    regs += window_registers(0, (0, 2047), (1, 17))
    regs += engine_registers(ceil_p11=0x500, ceil_p22=0x500)
    regs += fill_registers(P0, UNITY)
    indefinite = cov_word(1.0, -1.9, 1.0)
    wound_up = cov_word(32.0, 0.0, 0.005)
    wound_up_wide = cov_word(32.0, 0.0, 0.5)
    for column in range(0, COLUMNS, 2):
        regs.append(cov_write(0, column, indefinite))
    for column in range(0, COLUMNS, 3):
        regs.append(cov_write(1, column, wound_up))
    for column in range(1, COLUMNS, 3):
        regs.append(cov_write(1, column, wound_up_wide))
    regs += ctrl(offset_only=0x8)

    def scene(die_column, line_index):
        k = die_column // COLUMNS
        if k == 0:
            return 2300 if (die_column >> 3) & 1 else 1600
        if k == 1:
            return 2000
        return 1300 + 1200 * ((die_column >> 4) & 1)

    stream = Stream()
    cycle = 0
    for line_index in range(18):
        for k in range(LANES):
            line(stream, sensor, k, cycle, line_index, scene, die_start=line_index == 0)
        cycle += COLUMNS
    return regs, stream


def qualifier():
    """Windows that cross lane boundaries, cover every line of two columns,
    and overlap. Every lane starts a few cycles after
    the one before, and some references are missing."""
    sensor = Sensor(13)
    regs = []
    for k in range(LANES):
        regs += lane_registers(k, pivot=1900)
    regs += window_registers(0, (500, 530), (2, 5))
    regs += window_registers(1, (1023, 1024), (0, 65535))
    regs += window_registers(2, (1600, 1700), (8, 10))
    regs += window_registers(3, (1650, 1800), (9, 12))
    regs += engine_registers()
    regs += fill_registers(P0, UNITY)
    regs += ctrl()

    stream = Stream()
    skew = (0, 3, 7, 12)
    for line_index in range(17):
        for k in range(LANES):
            missing = line_index == 9 and k == 3
            line(stream, sensor, k, COLUMNS * line_index + skew[k], line_index, two_levels,
                 die_start=line_index == 0, references=not missing)
    return regs, stream


def gaps():
    """Idle cycles right after the last pixel of a line and inside lines,
    different on every lane."""
    sensor = Sensor(14)
    choice = random.Random(15)
    regs = []
    for k in range(LANES):
        regs += lane_registers(k, pivot=1900, quad=(-16, 0, 16, 32)[k])
    regs += window_registers(0, (0, 2047), (1, 11))
    regs += engine_registers()
    regs += fill_registers(P0, UNITY)
    regs += ctrl()

    stream = Stream()
    cycles = [0] * LANES
    for line_index in range(14):
        for k in range(LANES):
            inside = {choice.randrange(1, COLUMNS): choice.choice((1, 2, 5, 9, 40))
                      for _ in range(3)}
            cycles[k] = line(stream, sensor, k, cycles[k], line_index, two_levels,
                             die_start=line_index == 0, gaps=inside)
            cycles[k] += (0, 1, 3, 17, 60)[(line_index + k) % 5]
    return regs, stream


def malformed():
    """Lane 1 gets short lines, lane 2 long lines and a die start without a
    line start, lane 3 starts mid-die and is skewed. Only lanes 0, 2 and 3
    are in windows, so the lane with short lines is never updated."""
    sensor = Sensor(16)
    regs = []
    for k in range(LANES):
        regs += lane_registers(k, pivot=1900)
    regs += window_registers(0, (0, 511), (0, 65535))
    regs += window_registers(1, (1024, 2047), (0, 65535))
    regs += engine_registers()
    regs += fill_registers(P0, UNITY)
    regs += ctrl()

    stream = Stream()
    for line_index in range(16):
        start = COLUMNS * line_index + 8 * line_index
        line(stream, sensor, 0, start, line_index, two_levels, die_start=line_index == 0)

        if line_index in (3, 4, 10):
            line(stream, sensor, 1, start, line_index, two_levels,
                 die_start=line_index == 0, columns=(100, 3, 300)[(3, 4, 10).index(line_index)])
        else:
            line(stream, sensor, 1, start, line_index, two_levels, die_start=line_index == 0)

        end = line(stream, sensor, 2, start, line_index, two_levels, die_start=line_index == 0)
        if line_index in (5, 6):
            line(stream, sensor, 2, end, line_index, two_levels, columns=4, first_column=COLUMNS)
        if line_index == 8:
            stream.pixels[start + 200][2].die_start = True

        if line_index >= 2:
            die_start = line_index == 6
            line(stream, sensor, 3, start + 5, line_index, two_levels, die_start=die_start)
        elif line_index == 1:
            line(stream, sensor, 3, start + 5 + 300, line_index, two_levels,
                 columns=COLUMNS - 300, first_column=300)
    return regs, stream


def clip():
    """Bright and dark bands: raw pixels and references at 0 and 4,095 and
    sums that clip on both sides. Clipped columns keep their words."""
    sensor = Sensor(17, noise=2.0)
    regs = []
    for k in range(LANES):
        regs += lane_registers(k, pivot=2000)
    regs += window_registers(0, (0, 2047), (1, 15))
    regs += engine_registers()
    regs += fill_registers(P0, UNITY)
    for column in range(0, 64):
        regs.append(coef_write(0, column, pack_coef(gain_code(1.1), offset_code(20.0), 0)))
        regs.append(coef_write(1, column, pack_coef(gain_code(0.9), offset_code(-60.0), 0)))
    regs += ctrl()

    def scene(die_column, line_index):
        column = die_column % COLUMNS
        band = column >> 5
        if band == 0:
            return 3990
        if band == 1:
            return 30
        if band == 2:
            return 4200
        if band == 3:
            return -50
        return 1000 + 2000 * ((column >> 3) & 1)

    stream = Stream()
    for line_index in range(17):
        for k in range(LANES):
            line(stream, sensor, k, COLUMNS * line_index, line_index, scene,
                 die_start=line_index == 0)
    return regs, stream


CASES = {
    "workload": workload,
    "engine": engine,
    "qualifier": qualifier,
    "gaps": gaps,
    "malformed": malformed,
    "clip": clip,
}

STATUS_REGISTERS = [0x0008, 0x000C] + [LANE_BASE + 0x40 * k + offset
                                       for k in range(LANES)
                                       for offset in (0x10, 0x14, 0x18, 0x1C, 0x20)]


# MODEL RUN AND FILES

def simulate(regs, stream):
    model = Colcal()
    for address, data in regs:
        response = model.axi_write(address, data)
        if response != OKAY:
            raise ValueError(f"register write {address:04x} answered {response}")
    stream.finish()
    length = len(stream.pixels)
    expect = [0] * length
    for cycle in range(length - PIPELINE):
        outputs = model.cycle(stream.pixels[cycle], stream.references[cycle + PIPELINE])
        word = 0
        for k, (valid, line_start, die_start, data) in enumerate(outputs):
            word |= (die_start << (56 + k)) | (line_start << (52 + k)) | (valid << (48 + k))
            word |= data << (12 * k)
        expect[cycle + PIPELINE] = word
    return model, expect


def stim_words(stream):
    for pixels, references in zip(stream.pixels, stream.references):
        word = 0
        for k in range(LANES):
            pixel = pixels[k]
            ref_valid, ref_data = references[k]
            word |= ref_valid << (108 + k)
            word |= ref_data << (60 + 12 * k)
            word |= (pixel.valid and pixel.die_start) << (56 + k)
            word |= (pixel.valid and pixel.line_start) << (52 + k)
            word |= pixel.valid << (48 + k)
            word |= (pixel.data if pixel.valid else 0) << (12 * k)
        yield word


def write_lines(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width}x}\n")


def write_case(directory, name):
    regs, stream = CASES[name]()
    model, expect = simulate(regs, stream)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "regs.hex"), 12, [(a << 32) | d for a, d in regs])
    write_lines(os.path.join(folder, "stim.hex"), 28, stim_words(stream))
    write_lines(os.path.join(folder, "expect.hex"), 15, expect)
    memory = [word for k in range(LANES) for word in model.coef[k]]
    memory += [word for k in range(LANES) for word in model.cov[k]]
    write_lines(os.path.join(folder, "mem.hex"), 8, memory)
    write_lines(os.path.join(folder, "status.hex"), 12,
                [(address << 32) | model.axi_read(address) for address in STATUS_REGISTERS])
    write_lines(os.path.join(folder, "length.hex"), 1, [len(expect)])
    return model, len(expect)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gen_vectors.py OUTPUT_DIRECTORY")
    for name in CASES:
        model, length = write_case(sys.argv[1], name)
        updates = [lane.updates for lane in model.lanes]
        print(f"{name:10s} {length:6d} cycles, updates per lane {updates}")


if __name__ == "__main__":
    main()
