# Reference model checks

import math
import sys
from dataclasses import replace
from pathlib import Path

import numpy
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import karlo_model as km  # noqa: E402
import make_cases as mc  # noqa: E402

TABLE = km.cosine_table()
WINDOW = km.hann_window()

BASE = km.Config(harmonic=2, spacing_nominal=8000, spacing_min=4000, spacing_max=14000,
                 step_min=16, step_shift_max=3, lock_threshold=4_000_000, power_shift=4,
                 thickness_scale=80_000_000)


def gate(line, column, words, new_line=False):
    result = km.Gate(line, column, words, 0, 0, new_line)
    result.windowed = km.window_gate(km.unpack_words(words), WINDOW)
    return result


def run_line(lane, line, spacings, config, seed=1):
    results = []
    for column, spacing in enumerate(spacings):
        words = mc.resonance_gate(spacing, (seed << 20) ^ (line << 8) ^ column)
        results.append(lane.process(gate(line, column, words, column == 0), config, TABLE))
    return results


# Window and cosine

def test_window_rounds_down():
    assert km.window_gate([-1, 1, 32767, -32768], [1, 1, 65535, 65535]) == [-1, 0, 32766, -32768]


def test_window_is_symmetric():
    samples = list(range(-256, 256))
    weights = [n + 1 for n in range(256)]
    windowed = km.window_gate(samples, weights)
    assert windowed[3] == (samples[3] * 4) >> 16
    assert windowed[508] == (samples[508] * 4) >> 16


def test_cosine_table_entries():
    assert TABLE[0] == (((-1) & 0xFFFF) << 16) | 32767
    assert TABLE[128] & 0xFFFF == 23170
    assert TABLE[255] == (((-201) & 0xFFFF) << 16) | 201


@pytest.mark.parametrize("step, expected", [
    (0x0000, 65534),
    (0x2000, 46340),
    (0x4000, -6),
    (0x8000, -65534),
    (0xC000, 6),
    (0xFFFF, 65534),
])
def test_cosine_quadrant_edges(step, expected):
    assert km.coefficient(step, TABLE) == expected


def test_cosine_accuracy_over_every_step():
    worst = max(abs(km.coefficient(step, TABLE) / 32768 - 2 * math.cos(2 * math.pi * step / 65536))
                for step in range(65536))
    assert worst < 4e-4


def test_phase_step_wraps():
    assert km.phase_step(9, 14000) == (9 * 14000) >> 2
    assert km.phase_step(31, 65535) == ((31 * 65535) >> 2) & 0xFFFF


# Goertzel and bin power

@pytest.mark.parametrize("bin_index", [17, 64, 150])
def test_goertzel_matches_dft(bin_index):
    step = bin_index * 128
    samples = [round(8000 * math.cos(2 * math.pi * bin_index * n / 512 + 0.3))
               + round(300 * math.sin(2 * math.pi * 91 * n / 512)) for n in range(512)]
    coeff = km.coefficient(step, TABLE)
    s1, s2 = km.goertzel(samples, coeff)
    shift = 10
    power = km.bin_power(s1, s2, coeff, shift) * 4**shift
    reference = abs(numpy.fft.fft(samples)[bin_index]) ** 2
    assert abs(power - reference) / reference < 0.01


def test_goertzel_wraps_at_32_bits():
    s1, _ = km.goertzel([32767] * 512, 65534)
    assert -2**31 <= s1 < 2**31


def test_bin_power_saturates_and_clamps():
    assert km.bin_power(2**31 - 1, 0, 0, 0) == 32767 * 32767
    assert km.bin_power(-2**31, 0, 0, 0) == 32768 * 32768
    assert km.bin_power(1000, 1000, 65534, 0) == 2 * 1000**2 - ((65534 * 1000) >> 15) * 1000
    assert km.bin_power(0, 0, 0, 0) == 0
    assert km.bin_power(-32768 << 1, 32767 << 1, -131072, 1) == 0
    assert km.bin_power(-32768 << 1, -32768 << 1, -131072, 1) == 0xFFFFFFFF


def test_comb_energy_truncates_each_power():
    assert km.comb_energy([7] * 8) == 0
    assert km.comb_energy([15] * 8) == 8


# Candidates and fit

DATAPATH_COUNTS = (3, 4, 5)


def test_datapaths_in_range():
    assert km.DATAPATHS in DATAPATH_COUNTS


@pytest.mark.parametrize("datapaths, center, expected", [
    (3, 3000, [4000, 4256, 4512]),
    (3, 8000, [7744, 8000, 8256]),
    (3, 20000, [13488, 13744, 14000]),
    (4, 3000, [4000, 4256, 4512, 4768]),
    (4, 8000, [7616, 7872, 8128, 8384]),
    (4, 20000, [13232, 13488, 13744, 14000]),
    (5, 3000, [4000, 4256, 4512, 4768, 5024]),
    (5, 8000, [7488, 7744, 8000, 8256, 8512]),
    (5, 20000, [12976, 13232, 13488, 13744, 14000]),
])
def test_center_clamp(datapaths, center, expected):
    assert km.candidates(center, 3, BASE, datapaths)[1] == expected


@pytest.mark.parametrize("datapaths, expected", [
    (3, (4032, [4000, 4032, 4064])),
    (4, (4048, [4000, 4032, 4064, 4096])),
    (5, (4064, [4000, 4032, 4064, 4096, 4128])),
])
def test_clamp_at_minimum_step(datapaths, expected):
    assert km.candidates(4000, 0, BASE, datapaths) == expected


def test_model_uses_configured_datapaths():
    assert len(km.candidates(8000, 3, BASE)[1]) == km.DATAPATHS
    assert km.candidates(8000, 3, BASE) == km.candidates(8000, 3, BASE, km.DATAPATHS)


# Peak at 300 between 100 and 250 with h = 16: frac = 150 * 128 // 250 = 76, offset = 9
@pytest.mark.parametrize("energies, spacings, clamped", [
    ([100, 300, 250], [7984, 8000, 8016], 8000),
    ([100, 300, 250, 50], [7968, 8000, 8032, 8064], 8016),
    ([20, 100, 300, 250, 50], [7936, 7968, 8000, 8032, 8064], 8000),
])
def test_interior_fit_by_hand(energies, spacings, clamped):
    fit = km.comb_fit(energies, spacings, clamped, 0, replace(BASE, lock_threshold=200))
    assert (fit.lock, fit.spacing, fit.next_center, fit.next_width) == (1, 8009, 8009, 0)


FIT_CASES = {
    3: dict(spacings=[7744, 8000, 8256], edge=[300, 250, 100], weak=[190, 150, 100],
            tie=[50, 300, 300], weak_spacing=7744, tie_peak=1),
    4: dict(spacings=[7616, 7872, 8128, 8384], edge=[300, 250, 100, 50],
            weak=[190, 150, 100, 50], tie=[50, 300, 300, 50], weak_spacing=7616, tie_peak=1),
    5: dict(spacings=[7488, 7744, 8000, 8256, 8512], edge=[300, 250, 100, 50, 20],
            weak=[190, 150, 100, 50, 20], tie=[50, 50, 300, 300, 50], weak_spacing=7488,
            tie_peak=2),
}


@pytest.mark.parametrize("datapaths", DATAPATH_COUNTS)
def test_fit_outcomes(datapaths):
    case = FIT_CASES[datapaths]
    config = replace(BASE, lock_threshold=200)
    spacings = case["spacings"]

    # Check a strong edge peak away from the limits
    edge = km.comb_fit(case["edge"], spacings, 8000, 2, config)
    assert (edge.lock, edge.spacing, edge.next_center, edge.next_width) == (0, spacings[0],
                                                                            spacings[0], 3)

    # Check that a weak peak keeps the clamped center
    weak = km.comb_fit(case["weak"], spacings, 8000, 3, config)
    assert (weak.lock, weak.spacing, weak.next_center, weak.next_width) == (
        0, case["weak_spacing"], 8000, 3)

    # Check that a tie takes the lower index and a full half step
    tie = km.comb_fit(case["tie"], spacings, 8000, 1, config)
    assert tie.peak == case["tie_peak"]
    assert tie.spacing == spacings[case["tie_peak"]] + ((128 * 32) >> 7)


LIMIT_CASES = {
    3: dict(low=[4000, 4256, 4512], low_center=4256, narrow=[4000, 4032, 4064],
            narrow_center=4032, high=[13488, 13744, 14000], high_center=13744),
    4: dict(low=[4000, 4256, 4512, 4768], low_center=4384, narrow=[4000, 4032, 4064, 4096],
            narrow_center=4048, high=[13232, 13488, 13744, 14000], high_center=13616),
    5: dict(low=[4000, 4256, 4512, 4768, 5024], low_center=4512,
            narrow=[4000, 4032, 4064, 4096, 4128], narrow_center=4064,
            high=[12976, 13232, 13488, 13744, 14000], high_center=13488),
}


@pytest.mark.parametrize("datapaths", DATAPATH_COUNTS)
def test_at_limit_rule(datapaths):
    case = LIMIT_CASES[datapaths]
    config = replace(BASE, lock_threshold=200)
    falling = [300, 100, 80, 50, 40][:datapaths]
    rising = falling[::-1]

    narrowing = km.comb_fit(falling, case["low"], case["low_center"], 3, config)
    assert (narrowing.lock, narrowing.next_center, narrowing.next_width) == (0, 4000, 2)
    locked = km.comb_fit(falling, case["narrow"], case["narrow_center"], 0, config)
    assert (locked.lock, locked.spacing, locked.next_width) == (1, 4000, 0)
    high = km.comb_fit(rising, case["high"], case["high_center"], 3, config)
    assert (high.lock, high.spacing, high.next_width) == (0, 14000, 2)
    without = km.comb_fit(falling, case["low"], case["low_center"], 3, config,
                          at_limit_rule=False)
    assert (without.lock, without.next_width) == (0, 3)


def test_thickness_division():
    assert km.thickness(0, 80_000_000) == (0xFFFF, 1)
    assert km.thickness(1000, 80_000_000) == (0xFFFF, 1)
    assert km.thickness(8000, 80_000_000) == (10000, 0)
    assert km.thickness(7, 65535 * 7 + 6) == (65535, 0)
    assert km.thickness(7, 65536 * 7) == (0xFFFF, 1)


# Lane behaviour on synthetic gates

def test_clean_line_locks_within_one_percent():
    truth = [80_000_000 / mc.map_thickness(5, c) for c in range(6)]
    results = run_line(km.Lane(0), 5, truth, BASE)
    assert results[0].width == BASE.step_shift_max
    for result, spacing in list(zip(results, truth))[3:]:
        assert result.lock == 1
        assert abs(result.thickness - 80_000_000 / spacing) / (80_000_000 / spacing) < 0.01


def test_noise_widens_to_maximum():
    lane = km.Lane(0)
    run_line(lane, 9, [8200.0] * 3, BASE)
    widths = []
    for column in range(3, 8):
        result = lane.process(gate(9, column, mc.noise_gate(column)), BASE, TABLE)
        widths.append(result.width)
        assert result.lock == 0
    assert widths[-1] == BASE.step_shift_max


HIGH = replace(BASE, harmonic=17, spacing_nominal=5100, spacing_min=5000, spacing_max=5200,
               step_min=8, step_shift_max=1)


def test_high_harmonic_follows_configuration_rules():
    registers = mc.HIGH_HARMONIC_CONFIG
    assert HIGH.harmonic == registers[mc.REG_HARMONIC] >= 16
    assert (HIGH.spacing_min, HIGH.spacing_max) == (registers[mc.REG_SPACING_MIN],
                                                    registers[mc.REG_SPACING_MAX])
    assert (HIGH.harmonic + 7) * HIGH.spacing_max < 2**17
    assert HIGH.spacing_max * (HIGH.harmonic + 5) < HIGH.spacing_min * (HIGH.harmonic + 6)
    assert HIGH.spacing_max - HIGH.spacing_min >= 4 * (HIGH.step_min << HIGH.step_shift_max)


@pytest.mark.parametrize("truth", [5070, 5090, 5110, 5130])
def test_high_harmonic_line_locks(truth):
    lane = km.Lane(0)
    results = []
    for column in range(5):
        words = mc.resonance_gate(truth + 2 * column, (12 << 20) ^ column, harmonic=17)
        results.append(lane.process(gate(17, column, words, column == 0), HIGH, TABLE))
    for column, result in list(enumerate(results))[2:]:
        assert result.lock == 1
        assert abs(result.spacing - (truth + 2 * column)) <= 10


# Wall configuration per datapath count. The widest comb spans exactly S_min to S_max,
# so a wall near a limit meets an edge candidate on the first pixel. S_max / S_min also
# stays below (h0 + 6) / (h0 + 5), because a comb at (m + 1) / m times the wall spacing
# lines up one harmonic with the wall and, up to that ratio, passes the lock threshold.
WALL_LIMITS = {3: (7488, 8512, 4), 4: (7616, 8384, 3), 5: (7488, 8512, 3)}
WALL_OFFSETS = (6, 40, 100)

LIMITS = replace(BASE, spacing_min=WALL_LIMITS[km.DATAPATHS][0],
                 spacing_max=WALL_LIMITS[km.DATAPATHS][1],
                 step_shift_max=WALL_LIMITS[km.DATAPATHS][2])

WALLS = ([LIMITS.spacing_min + offset for offset in WALL_OFFSETS]
         + [LIMITS.spacing_max - offset for offset in WALL_OFFSETS])


@pytest.mark.parametrize("datapaths", DATAPATH_COUNTS)
def test_wall_limits_follow_configuration_rules(datapaths):
    spacing_min, spacing_max, width = WALL_LIMITS[datapaths]
    harmonic = BASE.harmonic
    assert spacing_max - spacing_min == 2 * (datapaths - 1) * (BASE.step_min << width)
    assert spacing_max * (harmonic + 5) < spacing_min * (harmonic + 6)
    assert (harmonic + 7) * spacing_max < 2**17
    assert max(WALL_OFFSETS) < BASE.step_min << width


@pytest.mark.parametrize("spacing", WALLS)
def test_walls_at_limits_lock(spacing):
    results = run_line(km.Lane(0), 3, [float(spacing)] * 8, LIMITS)
    assert results[0].width == LIMITS.step_shift_max
    assert results[-1].lock == 1
    assert abs(results[-1].spacing - spacing) <= 8


@pytest.mark.parametrize("spacing", WALLS)
def test_walls_never_lock_without_limit_rule(spacing):
    results = run_line(km.Lane(0, at_limit_rule=False), 3, [float(spacing)] * 12, LIMITS)
    assert not any(result.lock for result in results)
    assert {result.width for result in results} == {LIMITS.step_shift_max}
    assert {result.spacing for result in results} <= {LIMITS.spacing_min, LIMITS.spacing_max}


def test_least_recently_used_ages():
    entries = km.reset_entries()
    expected = {10: [0, 1, 2, 3], 11: [1, 0, 2, 3], 12: [2, 1, 0, 3], 13: [3, 2, 1, 0]}
    for line, ages in expected.items():
        index = km.choose_entry(entries, line)
        entries[index].valid = True
        entries[index].line = line
        km.touch_entry(entries, index)
        assert [e.age for e in entries] == ages

    steps = [(11, 1, [3, 0, 2, 1]), (14, 0, [0, 1, 3, 2]), (12, 2, [1, 2, 0, 3]),
             (15, 3, [2, 3, 1, 0])]
    for line, chosen, ages in steps:
        index = km.choose_entry(entries, line)
        assert index == chosen
        entries[index].valid = True
        entries[index].line = line
        km.touch_entry(entries, index)
        assert [e.age for e in entries] == ages
    assert [e.line for e in entries] == [14, 11, 12, 15]


def test_new_line_mark_restarts_tracking():
    words = mc.resonance_gate(8100.0, 99)
    widths = []
    for honour in (True, False):
        lane = km.Lane(0, honour_new_line=honour)
        run_line(lane, 4, [8100.0] * 4, BASE)
        widths.append(lane.process(gate(4, 9, words, new_line=True), BASE, TABLE).width)
    assert widths[0] == BASE.step_shift_max
    assert widths[1] < BASE.step_shift_max



def test_lowered_maximum_width_limits_a_context():
    lane = km.Lane(0)
    run_line(lane, 5, [None] * 3, BASE)
    narrow = replace(BASE, step_shift_max=1)
    result = lane.process(gate(5, 3, mc.resonance_gate(8100.0, 77)), narrow, TABLE)
    assert result.width == 1
    assert all(narrow.spacing_min <= spacing <= narrow.spacing_max for spacing in result.spacings)


# Engine dealing, gates and results

def loaded_engine(config=None, **options):
    engine = km.Engine(**options)
    registers = config or mc.BASE_CONFIG
    for address, value in registers.items():
        engine.apb_write(address, value)
    for index, value in enumerate(WINDOW):
        engine.apb_write(km.WINDOW_BASE + 4 * index, value)
    for index, value in enumerate(TABLE):
        engine.apb_write(km.COSINE_BASE + 4 * index, value)
    engine.apb_write(km.REG_COMMAND, km.COMMAND_FRAME_START)
    return engine


def test_change_saturates_on_17_bits():
    assert km.line_change(2000, 40000) == -32768
    assert km.line_change(40000, 2000) == 32767
    assert km.line_change(65535, 0) == 32767
    assert km.line_change(0, 65535) == -32768
    assert km.line_change(100, 150) == -50


def test_result_layout():
    pixel = km.PixelResult(0x1234, 0x56, 0x789A, 1, 0, 5, 1)
    word = km.pack_result(pixel, -32768, 1, 1)
    assert word == 0x1234_56_789A_8000_00 | 0b10110111
    assert km.unpack_result(word)["change"] == -32768


def test_round_robin_and_line_map():
    engine = loaded_engine()
    words = mc.resonance_gate(8000.0, 5)
    for line in (1, 2, 3, 4, 5, 1, 6):
        engine.send_beats(line, 0, words, True)
    lanes = [(g.line, g.lane, g.new_line) for g, _ in engine.pixels]
    assert lanes == [(1, 0, True), (2, 1, True), (3, 2, True), (4, 3, True),
                     (5, 0, True), (1, 1, True), (6, 2, True)]


def test_disabled_lane_moves_line():
    engine = loaded_engine()
    words = mc.resonance_gate(8000.0, 5)
    engine.send_beats(7, 0, words, True)
    engine.apb_write(km.REG_LANE_ENABLE, 0x6)
    engine.send_beats(7, 1, words, True)
    engine.send_beats(8, 1, words, True)
    assert [(g.lane, g.new_line) for g, _ in engine.pixels] == [(0, True), (1, True), (2, True)]


def test_gate_shapes():
    engine = loaded_engine()
    words = mc.resonance_gate(8000.0, 5)
    engine.send_beats(1, 0, words[:200], True)
    engine.send_beats(1, 1, words, False)
    engine.send_beats(1, 2, words[:100], False)
    engine.send_beats(1, 3, words[100:], True)
    errors = [(g.column, g.error) for g, _ in engine.pixels]
    assert errors == [(0, 1), (1, 1), (2, 0)]
    assert engine.pixels[0][0].words[200:] == [0] * 56
    assert engine.apb_read(km.REG_GATE_ERRORS) == (2, 0)


def test_frame_start_waits_for_gate_boundary():
    engine = loaded_engine()
    words = mc.resonance_gate(8000.0, 5)
    engine.send_beats(1, 0, words, True)
    engine.send_beats(2, 0, words[:10], False)
    engine.apb_write(km.REG_COMMAND, km.COMMAND_FRAME_START)
    engine.send_beats(2, 0, words[10:], True)
    engine.send_beats(3, 0, words, True)
    results = [km.unpack_result(w) for w in engine.results]
    assert results[1]["previous_valid"] == 1 and results[2]["previous_valid"] == 0
    assert engine.pixels[2][0].lane == 0


def test_previous_line_change():
    engine = loaded_engine()
    for line in (10, 11):
        engine.send_beats(line, 4, mc.resonance_gate(8000.0 + 40 * line, line), True)
    first, second = (km.unpack_result(w) for w in engine.results)
    assert second["previous_valid"] == 1
    assert second["change"] == second["thickness"] - first["thickness"]


def test_undefined_tables_are_detected():
    engine = km.Engine()
    for address, value in mc.BASE_CONFIG.items():
        engine.apb_write(address, value)
    engine.apb_write(km.REG_COMMAND, km.COMMAND_FRAME_START)
    with pytest.raises(km.ModelError):
        engine.send_beats(1, 0, mc.resonance_gate(8000.0, 5), True)


def test_reset_configuration_gate_is_table_independent():
    engine = loaded_engine()
    engine.core_reset()
    engine.send_beats(1, 7, mc.resonance_gate(8000.0, 5), True)
    assert engine.results[-1] == (1 << 48) | (7 << 40) | (0xFFFF << 24) | 0xC1


def test_registers():
    engine = km.Engine()
    assert engine.apb_read(km.REG_ID) == (km.ID_VALUE, 0)
    assert engine.apb_read(km.REG_STATUS) == (1, 0)
    assert engine.apb_write(0x038, 1) == 1
    assert engine.apb_read(0xC00) == (0, 1)
    engine.apb_write(km.REG_STEP, 0xFFFFFFFF)
    assert engine.apb_read(km.REG_STEP) == (0x7FF, 0)


# Thin-wall count of release 1.1

def result_word(thickness, lock):
    return km.pack_result(km.PixelResult(5, 1, thickness, 0, 0, 0, lock), 0, 0, 0)


def test_thin_count_rule():
    words = [result_word(100, 1), result_word(99, 1), result_word(99, 0), result_word(0, 1),
             result_word(0x9000, 1), result_word(0xFFFF, 1)]
    assert km.thin_count(words, 0) == 0
    assert km.thin_count(words, 100) == 2
    assert km.thin_count(words, 101) == 3
    assert km.thin_count(words, 0x9001) == 4
    assert km.thin_count(words, 0xFFFF) == 4
    assert km.thin_count([result_word(0, 0)] * 5, 0xFFFF) == 0


def test_thin_clear_wins_in_same_cycle():
    counter = km.ThinCounter()
    counter.limit = 50
    for _ in range(3):
        counter.step(result_word(10, 1))
    counter.step(result_word(10, 1), clear=True)
    assert counter.count == 0
    counter.step(result_word(10, 1))
    assert counter.count == 1
    counter.step(clear=True)
    counter.step(result_word(10, 0))
    assert counter.count == 0


def test_thin_count_saturates():
    words = [result_word(7, 1)] * 0x10004
    assert km.thin_count(words, 8) == 0xFFFF
    counter = km.ThinCounter()
    counter.limit = 8
    counter.count = 0xFFFE
    counter.step(words[0])
    counter.step(words[0])
    assert counter.count == 0xFFFF
    counter.step(words[0], clear=True)
    assert counter.count == 0


def test_thin_registers():
    engine = km.Engine(thin=True)
    assert engine.apb_read(km.REG_ID) == (km.ID_VALUE_THIN, 0)
    assert engine.apb_read(km.REG_THIN_LIMIT) == (0, 0)
    assert engine.apb_read(km.REG_THIN_COUNT) == (0, 0)
    assert engine.apb_write(km.REG_THIN_LIMIT, 0xFFFFFFFF) == 0
    assert engine.apb_read(km.REG_THIN_LIMIT) == (0xFFFF, 0)
    assert engine.apb_write(km.REG_THIN_COUNT, 0x1234) == 0
    assert engine.apb_read(km.REG_THIN_COUNT) == (0, 0)
    assert engine.apb_write(0x040, 1) == 1
    assert engine.apb_read(0x040) == (0, 1)


def test_thin_engine_counts_and_clears():
    engine = loaded_engine(thin=True)
    engine.apb_write(km.REG_THIN_LIMIT, 0xFFFF)
    for column in range(3):
        engine.send_beats(3, column, mc.resonance_gate(8000.0, column), True)
    locked = sum(km.unpack_result(word)["lock"] for word in engine.results)
    assert engine.apb_read(km.REG_THIN_COUNT) == (locked, 0)
    engine.apb_write(km.REG_COMMAND, km.COMMAND_CLEAR_ERRORS)
    assert engine.apb_read(km.REG_THIN_COUNT) == (locked, 0)
    engine.apb_write(km.REG_COMMAND, km.COMMAND_CLEAR_THIN)
    assert engine.apb_read(km.REG_THIN_COUNT) == (0, 0)
    engine.core_reset()
    assert engine.apb_read(km.REG_THIN_LIMIT) == (0, 0)


def read_words(name):
    return [int(text, 16) for text in (mc.CASES / name).read_text().split()]


@pytest.mark.parametrize("name", list(mc.RUNS))
def test_thin_files(name):
    limit, figure, options = read_words(f"{name}.thin.hex")
    expected = read_words(f"{name}.expect.hex")
    assert limit <= 0xFFFF
    if limit == 0:
        assert figure == 0
        return

    # Check that the limit separates locked results and passes an unlocked one
    results = [km.unpack_result(word) for word in expected]
    assert any(r["lock"] and r["thickness"] == limit for r in results)
    assert any(r["lock"] and r["thickness"] < limit for r in results)
    assert any(not r["lock"] and r["thickness"] < limit for r in results)
    # A core reset clears the limit, so resets counts only up to its first reset
    # The BIST race's results end mbist and stay out of its figure
    if name == "resets":
        assert 0 < figure < km.thin_count(expected, limit)
    elif name == "mbist":
        assert figure == km.thin_count(expected[:-mc.BIST_RACE_OFFSETS], limit)
    else:
        assert figure == km.thin_count(expected, limit)
    assert options & ~(mc.THIN_NEW_SCRIPT | mc.THIN_CLEAR_SEARCH) == 0


# Committed vectors

ARGUMENT_WORDS = {mc.OP_APB_WRITE: 2, mc.OP_APB_READ: 3, mc.OP_APB_POLL: 4, mc.OP_APB_PARALLEL: 2,
                  mc.OP_OFFER: 2, mc.OP_BIST_RACE: 1 + 256, mc.OP_ACCESS_RESET: 3}


@pytest.mark.parametrize("name, script", [(name, f"{name}.script.hex") for name in mc.RUNS]
                         + [(name, f"{name}.thin.script.hex") for name in mc.THIN_SCRIPTS])
def test_script_structure(name, script):
    words = [int(text, 16) for text in (mc.CASES / script).read_text().split()]
    expected = len((mc.CASES / f"{name}.expect.hex").read_text().split())
    position = 0
    while True:
        opcode = words[position] >> 24
        argument = words[position] & 0xFFFFFF
        assert opcode <= mc.OP_APB_PARALLEL or opcode in (mc.OP_ACCESS_RESET, mc.OP_OFFER, mc.OP_BIST_RACE)
        position += 1
        if opcode == mc.OP_END:
            break
        if opcode == mc.OP_GATE:
            assert 1 <= argument & 0x1FF <= 256
            assert words[position] & 0xFF == 0
            position += 1 + (argument & 0x1FF)
        elif opcode in (mc.OP_EXPECT_FROM, mc.OP_WAIT_RESULTS):
            assert argument <= expected
        else:
            position += ARGUMENT_WORDS.get(opcode, 0)
    assert position == len(words)


def test_vectors_match_model():
    assert mc.main_check() == []
