import filecmp
import os

import pytest

import gen_vectors
from colcal_model import (COLUMNS, LANES, OKAY, SLVERR, DECERR, Colcal,
                          lane_sum, pack_coef, unpack_coef)
from gen_vectors import (Sensor, Stream, coef_write, cov_word, ctrl, fill_registers,
                         line, simulate, window_registers, P0, UNITY)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def flat(die_column, line_index):
    return 1500


def basic_registers(windows=((0, 2047), (0, 65535)), update_enable=True, offset_only=0,
                    p0=P0):
    regs = window_registers(0, *windows)
    regs += fill_registers(p0, UNITY)
    regs += ctrl(update_enable=update_enable, offset_only=offset_only)
    return regs


def outputs_of(expect, k):
    """(cycle, line start, die start, data) of every valid output of lane k."""
    found = []
    for cycle, word in enumerate(expect):
        if word >> (48 + k) & 1:
            found.append((cycle, bool(word >> (52 + k) & 1), bool(word >> (56 + k) & 1),
                          (word >> (12 * k)) & 0xFFF))
    return found


# LANES

def test_every_pixel_leaves_eight_cycles_later():
    sensor = Sensor(1)
    stream = Stream()
    line(stream, sensor, 0, 0, 0, flat, die_start=True, gaps={10: 3, 511: 7})
    line(stream, sensor, 0, 600, 1, flat)
    model, expect = simulate(basic_registers(update_enable=False), stream)
    inputs = [cycle for cycle, pixels in enumerate(stream.pixels) if pixels[0].valid]
    outputs = outputs_of(expect, 0)
    assert [cycle for cycle, _, _, _ in outputs] == [cycle + 8 for cycle in inputs]
    assert outputs[0][1] and outputs[0][2]
    assert outputs[COLUMNS][1] and not outputs[COLUMNS][2]
    for cycle in inputs:
        x = stream.pixels[cycle][0].data
        assert expect[cycle + 8] & 0xFFF == lane_sum(x, 8192, 0, 0, 0)[1]


def test_lane_waits_for_run_and_line_start():
    sensor = Sensor(2)
    stream = Stream()
    line(stream, sensor, 1, 0, 0, flat, columns=200, first_column=312)
    line(stream, sensor, 1, 300, 1, flat)
    line(stream, sensor, 2, 0, 0, flat, die_start=True)
    regs = window_registers(0, (0, 2047), (0, 65535)) + fill_registers(P0, UNITY)
    regs += ctrl(run=0x2, update_enable=False)
    model, expect = simulate(regs, stream)
    assert outputs_of(expect, 1)[0][0] == 308
    assert len(outputs_of(expect, 1)) == COLUMNS
    assert outputs_of(expect, 2) == []
    assert model.lanes[1].short == 0


def test_malformed_lines_are_counted():
    sensor = Sensor(3)
    stream = Stream()
    end = line(stream, sensor, 0, 0, 0, flat, die_start=True, columns=100)
    end = line(stream, sensor, 0, end, 1, flat)
    end = line(stream, sensor, 0, end, 1, flat, columns=3, first_column=COLUMNS)
    stream.pixels[end - 300][0].die_start = True
    line(stream, sensor, 0, end, 2, flat)
    model, expect = simulate(basic_registers(update_enable=False), stream)
    lane = model.lanes[0]
    assert (lane.short, lane.long, lane.die) == (1, 3, 1)
    assert model.irq_status & 2
    assert len(outputs_of(expect, 0)) == 100 + COLUMNS + COLUMNS
    assert model.axi_read(0x0120) == 1 | (3 << 8) | (1 << 16)


# ENGINE SCHEDULING

def run_lines(lines, skew=(0, 0, 0, 0), **options):
    sensor = Sensor(4)
    stream = Stream()
    for line_index in range(lines):
        for k in range(LANES):
            line(stream, sensor, k, COLUMNS * line_index + skew[k], line_index,
                 gen_vectors.two_levels, die_start=line_index == 0)
    return simulate(basic_registers(**options), stream)


def test_served_lane_rotates_per_line():
    model, expect = run_lines(6)
    assert [lane.updates for lane in model.lanes] == [2 * COLUMNS, 2 * COLUMNS, COLUMNS, COLUMNS]
    assert model.served == 1


def test_skewed_lane_is_served_from_lane_zero_line_starts():
    # the last 10 pixels of lane 3's line 2 fall into the period of lane 0's
    # line 3, and lane 0 starts no line after line 3
    model, expect = run_lines(4, skew=(0, 0, 0, 10))
    assert model.lanes[3].updates == 10 + COLUMNS
    assert model.lanes[0].updates == COLUMNS


def test_no_update_without_update_enable_or_window():
    model, expect = run_lines(4, update_enable=False)
    assert sum(lane.updates for lane in model.lanes) == 0
    model, expect = run_lines(4, windows=((0, 2047), (10, 20)))
    assert sum(lane.updates for lane in model.lanes) == 0


def test_offset_only_keeps_gain_word():
    model, expect = run_lines(4, offset_only=0x4, p0=cov_word(0.5, 0.2, 0.25))
    assert all(unpack_coef(word)[0] == 8192 for word in model.coef[2])
    assert any(unpack_coef(word)[1] != 0 for word in model.coef[2])
    assert any(unpack_coef(word)[0] != 8192 for word in model.coef[1])


def test_clipped_candidates_keep_their_words():
    sensor = Sensor(5, noise=0.0)
    stream = Stream()
    line(stream, sensor, 0, 0, 0, lambda column, line_index: 4095 if column < 256 else 2000,
         die_start=True)
    model, expect = simulate(basic_registers(), stream)
    bright = [column for column in range(256) if stream.pixels[column][0].data in (0, 4095)]
    assert model.lanes[0].clip >= len(bright) > 0
    for column in bright:
        assert model.coef[0][column] == UNITY
        assert model.cov[0][column] == P0
    assert model.lanes[0].updates + model.lanes[0].clip == COLUMNS


# REGISTERS

def test_memory_access_refused_while_updates_enabled():
    model = Colcal()
    assert model.axi_write(*coef_write(0, 3, 0x1234)) == OKAY
    assert model.axi_read(0x100C) == 0x1234
    model.axi_write(0x0004, 0x10)
    assert model.axi_write(*coef_write(0, 3, 0x5678)) == SLVERR
    assert model.axi_write(0x0014, 1) == SLVERR
    assert model.axi_read(0x100C) == 0x1234
    assert model.axi_write(0x5000, 0) == DECERR


def test_fill_sets_words_and_interrupt():
    model = Colcal()
    for address, data in fill_registers(0x12345678, pack_coef(100, -5, 0)):
        model.axi_write(address, data)
    assert all(word == 0x12345678 for memory in model.cov for word in memory)
    assert all(unpack_coef(word) == (100, -5, 0) for memory in model.coef for word in memory)
    assert model.axi_read(0x000C) == 1


# VECTORS

@pytest.mark.parametrize("name", list(gen_vectors.CASES))
def test_committed_vectors_are_current(name, tmp_path):
    committed = os.path.join(CASES_DIRECTORY, name)
    assert os.path.isdir(committed), f"{committed} is missing"
    model, length = gen_vectors.write_case(str(tmp_path), name)
    for file_name in ("regs.hex", "stim.hex", "expect.hex", "mem.hex", "status.hex", "length.hex"):
        assert filecmp.cmp(os.path.join(committed, file_name),
                           os.path.join(tmp_path, name, file_name), shallow=False), file_name
    with open(os.path.join(committed, "stim.hex")) as handle:
        stim = handle.read().split()
    with open(os.path.join(committed, "expect.hex")) as handle:
        expect = handle.read().split()
    assert len(stim) == len(expect) == length
    assert all(len(word) == 28 for word in stim)
    assert all(len(word) == 15 for word in expect)
    limit = 80000 if name == "workload" else 10000
    assert length <= limit
