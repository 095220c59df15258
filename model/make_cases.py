#!/usr/bin/env python3
# Karlo-TFM testbench vectors

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from karlo_model import (  # noqa: E402
    COLUMNS, COMMAND_BIST_START, COMMAND_CLEAR_ERRORS, COMMAND_CLEAR_THIN, COMMAND_FRAME_START,
    COSINE_BASE, CONFIG_REGISTERS, DATAPATHS, Engine, GATE_BEATS, GATE_SAMPLES, ID_VALUE,
    ID_VALUE_THIN, LANES, REG_BIST_FAIL, REG_COMMAND, REG_GATE_ERRORS, REG_HARMONIC, REG_ID,
    REG_LANE_ENABLE, REG_LOCK_THRESHOLD, REG_POWER_SHIFT, REG_SPACING_MAX, REG_SPACING_MIN,
    REG_SPACING_NOMINAL, REG_STATUS, REG_STEP, REG_THICKNESS_SCALE, REG_THIN_COUNT,
    REG_THIN_LIMIT, STATUS_BIST_DONE, STATUS_IDLE, TABLE_WORDS, THIN_CONFIG_REGISTERS,
    WINDOW_BASE, below_limit, cosine_table, hann_window, thin_count, unpack_result,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0x00
OP_APB_WRITE = 0x01
OP_APB_READ = 0x02
OP_APB_POLL = 0x03
OP_GATE = 0x04
OP_IDLE = 0x05
OP_WAIT_RESULTS = 0x06
OP_CORE_RESET = 0x07
OP_EXPECT_FROM = 0x08
OP_APB_RESET = 0x09
OP_BOTH_RESET = 0x0A
OP_READY_MODE = 0x0B
OP_PACING = 0x0C
OP_FIGURE_BEGIN = 0x0D
OP_INTERVAL_LIMIT = 0x0E
OP_REPORT_BIST = 0x0F
OP_APB_PARALLEL = 0x10
OP_ACCESS_RESET = 0x11
OP_OFFER = 0x12
OP_BIST_RACE = 0x13

# Timing estimates in clk cycles
CLK_NS = 7.35
APB_CYCLES = 20
LANE_CYCLES = 4206
RELEASE_CYCLES = 4100
COMMIT_CYCLES = 40
RESULT_CYCLES = 40
BIST_CYCLES = 12000
END_CYCLES = 10000
CONFIG_PAUSE = 200
RESET_NS = 100
ACCESS_RESET_STEPS = 100
ACCESS_RESET_STEP_PS = 1650

BASE_CONFIG = {
    REG_HARMONIC: 2,
    REG_SPACING_NOMINAL: 8000,
    REG_SPACING_MIN: 4000,
    REG_SPACING_MAX: 14000,
    REG_STEP: (3 << 8) | 16,
    REG_LOCK_THRESHOLD: 4_000_000,
    REG_POWER_SHIFT: 4,
    REG_THICKNESS_SCALE: 80_000_000,
    REG_LANE_ENABLE: 0xF,
}


class Random:
    def __init__(self, seed):
        self.state = (seed * 2654435761 + 0x9E3779B9) & 0xFFFFFFFF or 1
        for _ in range(4):
            self.next()

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def uniform(self):
        return self.next() / 2**32

    def noise(self):
        return sum(self.uniform() for _ in range(4)) - 2.0


# Synthetic gates

def resonance_gate(spacing, seed, harmonic=2, amplitude=9000.0, noise=150.0):
    random = Random(seed)
    amplitude *= 0.85 + 0.3 * random.uniform()
    onset = 32 + int(16 * random.uniform())
    decay = 100.0
    centre = harmonic + 3.5
    tones = []
    if spacing:
        for order in range(1, 64):
            frequency = order * spacing / 2**18
            if frequency >= 0.5:
                break
            weight = math.exp(-((order - centre) / 4.0) ** 2)
            tones.append((frequency, weight, 2 * math.pi * random.uniform()))

    samples = []
    for n in range(GATE_SAMPLES):
        value = 0.0
        t = n - onset
        if t >= 0 and tones:
            envelope = amplitude * math.exp(-t / decay)
            value = envelope * sum(w * math.cos(2 * math.pi * f * t + p) for f, w, p in tones)
        value += noise * random.noise()
        samples.append(max(-32768, min(32767, round(value))))
    return pack_words(samples)


def pack_words(samples):
    return [(samples[2 * b] & 0xFFFF) | ((samples[2 * b + 1] & 0xFFFF) << 16)
            for b in range(GATE_BEATS)]


# Put a full-scale spike of random sign in the last word, where a flat window keeps it
def spiked_gate(spacing, seed):
    words = resonance_gate(spacing, seed)
    random = Random(seed ^ 0x5A5A)
    high = 0x7FFF if random.next() & 1 else 0x8001
    low = 0x7FFF if random.next() & 1 else 0x8001
    words[-1] = (high << 16) | low
    return words


def noise_gate(seed, level=1500.0):
    return resonance_gate(0, seed, noise=level)


def map_thickness(line, column):
    return 10000 + 350 * math.sin(2 * math.pi * (column + 3 * line) / 96) + 120 * math.cos(line / 5)


def map_spacing(line, column, scale=80_000_000):
    return scale / map_thickness(line, column)


def garbage_words(seed, count):
    random = Random(seed)
    return [random.next() for _ in range(count)]


# Script builder with the model and a rough timing estimate

class Script:
    def __init__(self, name, seed, thin=False):
        self.name = name
        self.seed = seed
        self.words = []
        self.engine = Engine(thin=thin)
        self.now = 0
        self.lane_free = [0] * LANES
        self.lane_starts = [[] for _ in range(LANES)]
        self.result_times = []
        self.last_result = 0
        self.unsettled = []
        self.last_gate_end = 0
        self.after_core_reset = False

        # Results that reach the output while the bench's THIN_LIMIT stands
        self.counted_words = []
        self.settled = 0
        self.counting = True
        self.held_from = None
        self.held_words = []

    def emit(self, opcode, argument=0, *extra):
        self.words.append((opcode << 24) | (argument & 0xFFFFFF))
        self.words.extend(word & 0xFFFFFFFF for word in extra)

    # Register access

    def apb_write(self, address, data, error=None):
        self.check_quiet(address)
        expected = self.engine.apb_write(address, data)
        if error is not None and error != expected:
            raise AssertionError(f"{self.name}: write {address:#x} error {expected}")
        self.emit(OP_APB_WRITE, expected, address, data)
        self.now += APB_CYCLES

    def apb_read(self, address, data=None, mask=0xFFFFFFFF, either=False):
        value, error = self.engine.apb_read(address)
        if data is not None and (data & mask) != (value & mask):
            raise AssertionError(f"{self.name}: read {address:#x} gives {value:#x}")
        self.emit(OP_APB_READ, (int(either) << 1) | error, address, value & mask, mask)
        self.now += APB_CYCLES

    def apb_poll(self, address, data, mask, limit):
        self.emit(OP_APB_POLL, 0, address, data, mask, limit)
        self.now += BIST_CYCLES

    def apb_parallel(self, address, data, either=False):
        self.engine.apb_write(address, data)
        self.emit(OP_APB_PARALLEL, int(either) << 1, address, data)

    def configure(self, config):
        for address, value in config.items():
            self.apb_write(address, value, error=0)

    def load_tables(self, window=None, cosine=None, stride=1):
        for index, value in enumerate(window or hann_window()):
            if index % stride == 0:
                self.apb_write(WINDOW_BASE + 4 * index, value, error=0)
        for index, value in enumerate(cosine or cosine_table()):
            if index % stride == 0:
                self.apb_write(COSINE_BASE + 4 * index, value, error=0)

    def load_window(self, window):
        for index, value in enumerate(window):
            self.apb_write(WINDOW_BASE + 4 * index, value, error=0)

    # Overwrite every second word to keep the run short
    def spoil_tables(self, seed):
        self.load_tables(garbage_words(seed, TABLE_WORDS), garbage_words(seed + 1, TABLE_WORDS),
                         stride=2)

    def frame_start(self):
        self.apb_write(REG_COMMAND, COMMAND_FRAME_START, error=0)

    def setup(self, config=None, frame=True):
        self.configure(config or BASE_CONFIG)
        self.load_tables()
        if frame:
            self.frame_start()

    # Hold configuration and cosine writes until every accepted pixel has started
    def check_quiet(self, address):
        if address == REG_LANE_ENABLE or not (address in CONFIG_REGISTERS or COSINE_BASE <= address):
            return
        if not all(self.unsettled):
            raise AssertionError(f"{self.name}: write {address:#x} may meet a waiting pixel")
        if self.unsettled and self.now - self.last_gate_end < CONFIG_PAUSE:
            raise AssertionError(f"{self.name}: write {address:#x} too close to traffic")

    # Input traffic

    def gate(self, line, column, words, beats=GATE_BEATS, last=True):
        starts_gate = self.engine.partial is None
        produced = len(self.engine.results)
        self.engine.send_beats(line, column, words[:beats], last)
        self.emit(OP_GATE, (int(last) << 9) | beats, (line << 16) | (column << 8), *words[:beats])

        # Wait for a buffer credit of the lane
        start = self.now
        if starts_gate:
            starts = self.lane_starts[self.engine.started_lane]
            if len(starts) >= 2:
                start = max(start, starts[-2] + RELEASE_CYCLES)
        self.now = start + 2 * beats
        for gate, _ in self.engine.pixels[produced:]:
            self.pixel_timing(gate.lane)
        self.last_gate_end = self.now

    # Offer the first beat of the next gate, which must wait this long
    def offer(self, line, column, words, cycles):
        self.emit(OP_OFFER, cycles, (line << 16) | (column << 8), words[0])
        self.now += cycles

    # Start the BIST against a gate, which the model takes as ignored
    def bist_race(self, line, column, offset):
        words = resonance_gate(map_spacing(line, column), (self.seed << 20) ^ (line << 8) ^ column)
        produced = len(self.engine.results)
        self.engine.send_beats(line, column, words, True)
        self.emit(OP_BIST_RACE, offset, (line << 16) | (column << 8), *words)
        self.now += BIST_CYCLES
        for gate, _ in self.engine.pixels[produced:]:
            self.pixel_timing(gate.lane)
        self.last_gate_end = self.now

    def pixel_timing(self, lane):
        start = max(self.now + COMMIT_CYCLES, self.lane_free[lane])
        self.unsettled.append(self.lane_free[lane] <= self.now - 100)
        self.lane_free[lane] = start + LANE_CYCLES
        self.lane_starts[lane].append(start)
        done = max(start + LANE_CYCLES + RESULT_CYCLES, self.last_result + 2)
        self.last_result = done
        self.result_times.append(done)

    def resonance(self, line, column, spacing=None, **options):
        if spacing is None:
            spacing = map_spacing(line, column)
        seed = (self.seed << 20) ^ (line << 8) ^ column
        self.gate(line, column, resonance_gate(spacing, seed, **options))

    def idle(self, cycles):
        self.emit(OP_IDLE, cycles)
        self.now += cycles

    def pause(self):
        self.idle(CONFIG_PAUSE)

    def wait_results(self):
        if self.after_core_reset:
            raise AssertionError(f"{self.name}: WAIT_RESULTS after a core reset")
        count = len(self.engine.results)
        self.emit(OP_WAIT_RESULTS, count)
        if self.result_times:
            self.now = max(self.now, self.result_times[-1])
        self.unsettled = []
        self.settle()

    # Take the results that have certainly left into the thin-wall figure
    def settle(self):
        if self.counting:
            self.counted_words.extend(self.engine.results[self.settled:])
        self.settled = len(self.engine.results)

    # Drain by time where the result count is no longer exact
    def drain(self):
        busy = max(self.result_times[-1] if self.result_times else 0, self.now)
        cycles = int((busy - self.now) * 1.25) + 1000
        self.idle(cycles)
        self.unsettled = []

    # Resets

    def reset_timing(self):
        self.now += int(RESET_NS / CLK_NS) + 4
        self.lane_free = [self.now] * LANES
        self.lane_starts = [[] for _ in range(LANES)]
        self.result_times = []
        self.last_result = self.now
        self.unsettled = []

    # Drop the results in flight, and stop counting because the reset clears THIN_LIMIT
    def core_reset(self, both=False):
        self.counting = False
        self.emit(OP_BOTH_RESET if both else OP_CORE_RESET, RESET_NS)
        self.engine.core_reset()
        self.after_core_reset = True
        self.reset_timing()

    # Reset the core behind one access, which is not applied to the model
    def access_reset(self, address, data=None, offset_ps=0, write=False):
        local = address == REG_ID
        if data is None:
            data, _ = self.engine.apb_read(address)
        self.counting = False
        self.emit(OP_ACCESS_RESET, (RESET_NS << 8) | (int(local) << 1) | int(write), address, data, offset_ps)
        self.engine.core_reset()
        self.after_core_reset = True
        self.reset_timing()
        self.now += APB_CYCLES

    def apb_reset(self):
        self.emit(OP_APB_RESET, RESET_NS)
        self.engine.apb_reset()
        self.now += int(RESET_NS / CLK_NS)

    def expect_from(self):
        self.emit(OP_EXPECT_FROM, len(self.engine.results))

    # Output side and figures

    # Note the results queued while the output is held
    def ready_mode(self, mode):
        self.emit(OP_READY_MODE, mode)
        if mode == 1:
            self.held_from = len(self.engine.results)
        elif self.held_from is not None:
            self.held_words.extend(self.engine.results[self.held_from:])
            self.held_from = None

    def pacing(self, cycles):
        self.emit(OP_PACING, cycles)

    def figure_begin(self):
        self.emit(OP_FIGURE_BEGIN)

    def interval_limit(self, cycles):
        self.emit(OP_INTERVAL_LIMIT, cycles)

    def report_bist(self):
        self.emit(OP_REPORT_BIST)

    def end(self):
        self.emit(OP_END)
        if self.result_times:
            self.now = max(self.now, self.result_times[-1])
        self.now += END_CYCLES
        self.settle()

    # Files

    def script_text(self):
        return "".join(f"{word:08x}\n" for word in self.words)

    def expect_text(self):
        return "".join(f"{word:016x}\n" for word in self.engine.results)


# Runs

def run_workload():
    script = Script("workload", 1)
    script.setup()
    script.figure_begin()
    for column in range(8):
        for line in range(100, 104):
            script.resonance(line, column)
    script.end()
    return script


def run_partial():
    script = Script("partial", 2)
    script.setup()
    for column in range(8):
        script.resonance(200, column)
    script.end()
    return script


def run_idle():
    script = Script("idle", 3)
    script.setup(frame=False)
    script.idle(20000)
    script.apb_read(REG_STATUS, STATUS_IDLE, 0x1FF)
    script.end()
    return script


BIST_RACE_OFFSETS = 16


def run_mbist():
    script = Script("mbist", 4)
    script.configure(BASE_CONFIG)
    script.apb_read(REG_STATUS, STATUS_IDLE, 0x1FF)
    script.apb_write(REG_COMMAND, COMMAND_BIST_START, error=0)
    script.apb_poll(REG_STATUS, STATUS_BIST_DONE, STATUS_BIST_DONE, 4000)
    script.report_bist()
    script.apb_read(REG_BIST_FAIL, 0)
    script.load_tables()
    script.frame_start()
    lines = range(0xA5A4, 0xA5A8)
    for column in range(2):
        for line in lines:
            script.resonance(line, column)
    script.wait_results()

    # Send one pixel a lane at a time to idle lanes
    for column in range(2, 4):
        for line in lines:
            script.resonance(line, column)
            script.wait_results()

    # Load a flat window and end every gate with a spike
    script.load_window([0xFFFF] * TABLE_WORDS)
    for column in range(4, 6):
        for line in lines:
            script.gate(line, column, spiked_gate(map_spacing(line, column), (4 << 20) ^ (line << 8) ^ column))
    script.wait_results()

    # Start the BIST against a gate offered at each clk edge around the command's arrival
    # Every step reloads the tables, which a BIST that started has overwritten.
    # The gates' results stay out of the thin-wall figure, as in the bench.
    for offset in range(BIST_RACE_OFFSETS):
        script.load_tables()
        script.frame_start()
        script.apb_poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 100)
        script.counting = False
        script.bist_race(0xA5B0, offset, offset)
        script.wait_results()
        script.counting = True
    script.end()
    return script


def run_registers(thin=False):
    script = Script("registers", 5, thin)
    identity = ID_VALUE_THIN if thin else ID_VALUE
    config = dict(CONFIG_REGISTERS)
    if thin:
        config.update(THIN_CONFIG_REGISTERS)

    # Check reset values
    status = [(REG_ID, identity), (REG_COMMAND, 0), (REG_STATUS, 0x1), (REG_GATE_ERRORS, 0),
              (REG_BIST_FAIL, 0)]
    if thin:
        status.append((REG_THIN_COUNT, 0))
    for address, value in status:
        script.apb_read(address, value)
    for address, (value, _) in config.items():
        script.apb_read(address, value)

    # Check masks with four patterns
    for pattern in (0xFFFFFFFF, 0x00000000, 0xA5A5A5A5, 0x5A5A5A5A):
        for address in config:
            script.apb_write(address, pattern, error=0)
        for address, (_, mask) in config.items():
            script.apb_read(address, pattern & mask)

    # Check command reads zero and byte lanes are ignored
    script.apb_write(REG_COMMAND, COMMAND_CLEAR_ERRORS, error=0)
    script.apb_read(REG_COMMAND, 0)
    script.apb_write(REG_LANE_ENABLE, 0x6, error=0)
    script.apb_read(REG_LANE_ENABLE | 0x2, 0x6)
    script.apb_read(REG_ID | 0x3, identity)

    # Check that the count ignores writes and takes its clear
    if thin:
        script.apb_read(REG_THIN_LIMIT | 0x2, 0x5A5A)
        script.apb_write(REG_THIN_COUNT, 0xFFFFFFFF, error=0)
        script.apb_read(REG_THIN_COUNT, 0)
        script.apb_write(REG_COMMAND, COMMAND_CLEAR_THIN, error=0)
        script.apb_read(REG_THIN_COUNT, 0)
        script.apb_read(REG_COMMAND, 0)
        script.apb_read(REG_THIN_LIMIT, 0x5A5A)

    # Check unmapped addresses
    first_unmapped = 0x040 if thin else 0x038
    for address in (first_unmapped, 0x100, 0x3FC, 0xC00, 0xFFC):
        script.apb_write(address, 0xFFFFFFFF, error=1)
        script.apb_read(address, 0)

    # Write both tables with data in every bit and read them back
    window = garbage_words(51, TABLE_WORDS)
    cosine = garbage_words(52, TABLE_WORDS)
    script.load_tables(window, cosine)
    for index in range(TABLE_WORDS):
        script.apb_read(WINDOW_BASE + 4 * index, window[index] & 0xFFFF)
    for index in range(TABLE_WORDS):
        script.apb_read(COSINE_BASE + 4 * index, cosine[index])

    script.apb_read(REG_ID, identity)
    script.end()
    return script


def run_backpressure():
    script = Script("backpressure", 6)
    script.setup()
    lines = range(0xFFFC, 0x10000)

    # Stretch the output at random
    script.ready_mode(2)
    for column in range(2):
        for line in lines:
            script.resonance(line, column)
    script.wait_results()

    # Queue two pixels a line with the output held
    script.ready_mode(1)
    for column in range(2, 4):
        for line in lines:
            script.resonance(line, column)
    script.idle(9000)
    script.ready_mode(0)

    # Allow one pixel to refill, then hold every lane to its pixel time
    for line in lines:
        script.resonance(line, 4)
    script.interval_limit(4206)
    for column in range(5, 8):
        for line in lines:
            script.resonance(line, column)
    script.end()
    return script


def run_malformed():
    script = Script("malformed", 7)
    script.setup()
    script.pacing(2)

    def clean(line, column):
        return resonance_gate(map_spacing(line, column), (7 << 20) ^ (line << 8) ^ column)

    # Interleave three lines, each with one malformed gate
    script.gate(500, 0, clean(500, 0))
    script.gate(501, 0, clean(501, 0))
    script.gate(502, 0, clean(502, 0), beats=1)
    script.gate(500, 1, clean(500, 1), beats=200)
    script.gate(501, 1, clean(501, 1), last=False)
    script.gate(502, 1, clean(502, 1))
    script.gate(500, 2, clean(500, 2))
    script.gate(501, 2, clean(501, 2))
    script.gate(502, 2, clean(502, 2))
    script.pacing(0)

    # Read the count and clear it
    script.pause()
    script.apb_read(REG_GATE_ERRORS, 3)
    script.apb_write(REG_COMMAND, COMMAND_CLEAR_ERRORS, error=0)
    script.apb_read(REG_GATE_ERRORS, 0)

    # Count again after the clear
    script.gate(500, 3, clean(500, 3), beats=255)
    script.gate(501, 3, clean(501, 3))
    script.pause()
    script.apb_read(REG_GATE_ERRORS, 1)
    script.end()
    return script


# Give the widest comb exactly the span S_min to S_max, so both walls meet an edge
# candidate on their first pixel, and keep S_max / S_min below (h0 + 6) / (h0 + 5).
# A wider range lets a comb at (m + 1) / m times a wall spacing win and lock there.
TRACKING_LIMITS = {3: (7488, 8512, 4), 4: (7616, 8384, 3), 5: (7488, 8512, 3)}

TRACKING_CONFIG = dict(BASE_CONFIG)
TRACKING_CONFIG.update({
    REG_SPACING_MIN: TRACKING_LIMITS[DATAPATHS][0],
    REG_SPACING_MAX: TRACKING_LIMITS[DATAPATHS][1],
    REG_STEP: (TRACKING_LIMITS[DATAPATHS][2] << 8) | 16,
})


# Use a high first harmonic, where (h0 + 7) * S_max must stay below 2**17 and
# S_max / S_min below 23/22. The comb's main lobe is about 50 wide here, so the steps are small.
HIGH_HARMONIC_CONFIG = {
    REG_HARMONIC: 17,
    REG_SPACING_NOMINAL: 5100,
    REG_SPACING_MIN: 5000,
    REG_SPACING_MAX: 5200,
    REG_STEP: (1 << 8) | 8,
}


def run_tracking():
    script = Script("tracking", 8)
    script.setup(TRACKING_CONFIG)
    spacing_min = TRACKING_CONFIG[REG_SPACING_MIN]
    spacing_max = TRACKING_CONFIG[REG_SPACING_MAX]

    # Lose lock on noise, then relock after a step
    noise_line = [8200.0] * 2 + [None] * 4 + [8300.0] * 4
    # Step the spacing within a locked line
    step_line = [7800.0] * 3 + [8150.0] * 5
    # Put walls within half a maximum step of the limits
    low_wall = [spacing_min + 6.0] * 6
    high_wall = [spacing_max - 40.0] * 6

    plans = {600: noise_line, 601: step_line, 602: low_wall, 603: high_wall}
    for column in range(max(len(plan) for plan in plans.values())):
        for line, plan in plans.items():
            if column >= len(plan):
                continue
            seed = (8 << 20) ^ (line << 8) ^ column
            if plan[column] is None:
                script.gate(line, column, noise_gate(seed))
            else:
                script.gate(line, column, resonance_gate(plan[column], seed))
    script.wait_results()

    # Track four lines on every lane with h0 = 17
    script.configure(HIGH_HARMONIC_CONFIG)
    first = len(script.engine.results)
    lines = range(0x9C40, 0x9C44)
    for column in range(4):
        for line in lines:
            spacing = 5070 + 20 * (line - lines[0]) + 2 * column
            seed = (8 << 20) ^ (line << 8) ^ column
            script.gate(line, column, resonance_gate(spacing, seed, harmonic=17))
    check_locked(script, first, lines, from_column=2)
    script.wait_results()

    # Replace the least recently used context of a full lane
    # Seven new lines go to lane 0 alone, then the last four come back in
    # order. The line map still holds those four, so each must resume from
    # its own context, which the lane keeps only if it replaced the least
    # recently used context at every new line.
    script.apb_write(REG_LANE_ENABLE, 0x1, error=0)
    lines = range(0x9C50, 0x9C57)
    for column, returned in ((0, lines), (1, lines[3:])):
        for line in returned:
            spacing = 5090 + 4 * (line - lines[0])
            seed = (8 << 20) ^ (line << 8) ^ column
            script.gate(line, column, resonance_gate(spacing, seed, harmonic=17))
    check_resumed(script, lines[3:], column=1)
    script.end()
    return script


def check_resumed(script, lines, column):
    for word in script.engine.results:
        result = unpack_result(word)
        if result["line"] in lines and result["column"] == column and result["width"] != 0:
            raise AssertionError(f"{script.name}: line {result['line']:#x} column {column} "
                                 f"searched at width {result['width']}, not from its context")


def check_locked(script, first, lines, from_column):
    for word in script.engine.results[first:]:
        result = unpack_result(word)
        if result["line"] in lines and result["column"] >= from_column and not result["lock"]:
            raise AssertionError(f"{script.name}: line {result['line']:#x} column "
                                 f"{result['column']} is not locked")


OFFER_CYCLES = 1000


def run_enables():
    script = Script("enables", 9)
    config = dict(BASE_CONFIG)
    config[REG_LANE_ENABLE] = 0x1
    script.setup(config)
    lines = range(700, 704)

    # Send four lines to one lane
    for column in range(2):
        for line in lines:
            script.resonance(line, column)

    # Switch to three lanes while lane 0 still works
    script.pause()
    script.apb_write(REG_LANE_ENABLE, 0xE, error=0)
    for column in range(2, 4):
        for line in lines:
            script.resonance(line, column)

    # Return line 700 to lane 0, which still holds it
    script.pause()
    script.apb_write(REG_LANE_ENABLE, 0x1, error=0)
    for column in range(4, 6):
        script.resonance(700, column)
    script.wait_results()

    # Hold a first beat of line 7 while lane 0 has no credit
    words = [resonance_gate(map_spacing(7, column), (script.seed << 20) ^ (7 << 8) ^ column)
             for column in range(5)]
    script.gate(7, 0, words[0])
    script.gate(7, 1, words[1])
    script.offer(7, 2, words[2], OFFER_CYCLES)
    script.gate(7, 2, words[2])

    # Write the enables while the next one waits, which sends line 7 to lane 1
    script.offer(7, 3, words[3], OFFER_CYCLES)
    script.apb_parallel(REG_LANE_ENABLE, 0x2)
    script.gate(7, 3, words[3])
    script.gate(7, 4, words[4])
    script.wait_results()

    # Hold a first beat of line 8 while no lane is enabled, with the engine idle
    words = resonance_gate(map_spacing(8, 0), (script.seed << 20) ^ (8 << 8))
    script.apb_write(REG_LANE_ENABLE, 0x0, error=0)
    script.offer(8, 0, words, OFFER_CYCLES)
    script.apb_read(REG_STATUS, STATUS_IDLE, STATUS_IDLE)
    script.apb_parallel(REG_LANE_ENABLE, 0x4)
    script.gate(8, 0, words)
    script.end()
    return script


def run_resets():
    script = Script("resets", 10)
    script.setup()

    # Reset the APB side during a write with lanes busy
    for column in range(2):
        for line in (800, 801):
            script.resonance(line, column)
    script.apb_parallel(REG_LANE_ENABLE, 0xF)
    script.apb_reset()
    script.apb_read(REG_LANE_ENABLE, 0xF, either=True)
    script.resonance(802, 0)
    for line in (800, 801):
        script.resonance(line, 2)

    # Reset the APB side again during handshakes, then read other registers
    for count in range(6):
        script.apb_parallel(REG_LANE_ENABLE, 0xF)
        script.apb_reset()
        script.apb_read(REG_SPACING_MIN, BASE_CONFIG[REG_SPACING_MIN], either=True)
        script.apb_read(REG_SPACING_MAX, BASE_CONFIG[REG_SPACING_MAX])
    script.wait_results()

    # Overwrite the tables, then reset the core in the middle of a gate
    script.spoil_tables(101)
    script.resonance(810, 0)
    script.resonance(811, 0)
    script.resonance(810, 1)
    interrupted = resonance_gate(8000.0, 0x812)
    script.gate(812, 200, interrupted, beats=100, last=False)
    script.core_reset()
    script.apb_read(REG_LANE_ENABLE, 0xF, either=True)
    script.expect_from()
    script.gate(812, 200, interrupted[100:], beats=156)
    script.pause()
    script.setup()

    # Send traffic after the reload
    for column in range(2):
        for line in (820, 821):
            script.resonance(line, column)
    script.drain()

    # Overwrite the tables and reset both domains with lanes busy
    script.spoil_tables(103)
    script.resonance(830, 0)
    script.resonance(831, 0)
    script.core_reset(both=True)
    script.apb_read(REG_LANE_ENABLE, 0xF, either=True)
    script.expect_from()
    script.resonance(832, 201)
    script.pause()
    script.setup()
    for column in range(2):
        for line in (840, 841):
            script.resonance(line, column)
    script.drain()

    # Reset the core while a write crosses to it, at several points of the handshake
    for delay in (3, 5, 7, 9, 11, 13):
        script.apb_parallel(REG_LANE_ENABLE, 0xF, either=True)
        script.idle(delay)
        script.core_reset()
        script.apb_read(REG_SPACING_MIN, CONFIG_REGISTERS[REG_SPACING_MIN][0], either=True)
        script.idle(50)
        script.apb_read(REG_SPACING_MAX, CONFIG_REGISTERS[REG_SPACING_MAX][0])
        script.apb_read(REG_LANE_ENABLE, 0xF)

    # Sweep a core reset over reads and writes of HARMONIC and reads of ID,
    # in steps that are a multiple of neither clock period
    for step in range(ACCESS_RESET_STEPS):
        offset_ps = step * ACCESS_RESET_STEP_PS
        script.apb_write(REG_HARMONIC, 7, error=0)
        script.access_reset(REG_HARMONIC, offset_ps=offset_ps)
        script.idle(30)
        script.access_reset(REG_HARMONIC, 9, offset_ps, write=True)
        script.idle(30)
        if step % 4 == 0:
            script.access_reset(REG_ID, ID_VALUE_THIN, offset_ps)
            script.idle(30)
    script.expect_from()
    script.end()
    return script


def run_frames():
    script = Script("frames", 11)
    script.setup()

    # Start a frame with pixels still in the lanes
    for column in range(2):
        for line in (900, 901):
            script.resonance(line, column)
    script.pause()
    script.frame_start()

    # Repeat a one-line scan with the same line number
    for column in range(4):
        script.resonance(902, column)
    script.pause()
    script.frame_start()
    for column in range(4):
        script.resonance(902, column)
    script.wait_results()

    # Saturate the change at both limits
    script.apb_write(REG_THICKNESS_SCALE, 320_000_000, error=0)
    script.resonance(920, 10, 8000.0)
    script.pause()
    script.apb_write(REG_THICKNESS_SCALE, 16_000_000, error=0)
    script.resonance(921, 10, 8000.0)
    script.pause()
    script.apb_write(REG_THICKNESS_SCALE, 320_000_000, error=0)
    script.resonance(922, 10, 8000.0)
    script.pause()
    script.apb_write(REG_THICKNESS_SCALE, BASE_CONFIG[REG_THICKNESS_SCALE], error=0)

    # Queue the results of one column back to back
    script.ready_mode(1)
    for line in (930, 931, 932):
        script.resonance(line, 20)
    script.idle(5000)
    script.ready_mode(0)
    script.end()
    return script


# Lower K_max between two pixels of one line, after the first left its
# context at a wider search width than the new K_max allows
SEARCH_CASES = [
    ({REG_HARMONIC: 0, REG_SPACING_NOMINAL: 17000, REG_SPACING_MIN: 15601, REG_SPACING_MAX: 18720,
      REG_STEP: (7 << 8) | 6, REG_LOCK_THRESHOLD: 0xFFFFFFFF, REG_POWER_SHIFT: 8,
      REG_THICKNESS_SCALE: 400_000_000, REG_LANE_ENABLE: 0x1},
     {REG_STEP: 195, REG_LOCK_THRESHOLD: 1000}, 17000.0),
    ({REG_HARMONIC: 3, REG_SPACING_NOMINAL: 8448, REG_SPACING_MIN: 8148, REG_SPACING_MAX: 9163,
      REG_STEP: (6 << 8) | 1, REG_LOCK_THRESHOLD: 0xFFFFFFFF, REG_POWER_SHIFT: 9},
     {REG_STEP: 169, REG_LOCK_THRESHOLD: 3}, 9100.0),
]


def run_search():
    script = Script("search", 12)
    script.setup({**BASE_CONFIG, **SEARCH_CASES[0][0]})
    for line, (config, lowered, spacing) in enumerate(SEARCH_CASES, start=800):
        script.configure(config)
        harmonic = config[REG_HARMONIC]
        seed = (12 << 20) ^ (line << 8)
        script.gate(line, 0, resonance_gate(spacing, seed, harmonic=harmonic, amplitude=600.0))
        script.wait_results()
        script.configure(lowered)
        script.gate(line, 1, resonance_gate(spacing, seed ^ 1, harmonic=harmonic))
        script.wait_results()
    for word in script.engine.results[1::2]:
        result = unpack_result(word)
        if result["width"] != 0:
            raise AssertionError(f"{script.name}: line {result['line']} searched at width {result['width']}")
    script.end()
    return script


RUNS = {
    "workload": run_workload,
    "partial": run_partial,
    "idle": run_idle,
    "mbist": run_mbist,
    "registers": run_registers,
    "backpressure": run_backpressure,
    "malformed": run_malformed,
    "tracking": run_tracking,
    "enables": run_enables,
    "resets": run_resets,
    "frames": run_frames,
    "search": run_search,
}


def summary(script):
    results = [unpack_result(word) for word in script.engine.results]
    locked = sum(r["lock"] for r in results)
    errors = sum(r["gate_error"] for r in results)
    widths = sorted({r["width"] for r in results})
    return (f"{len(results)} results ({locked} locked, {errors} gate errors, widths {widths}), "
            f"{len(script.words)} script words, about {script.now:,} cycles")


# Thin-wall count of release 1.1

THIN_NEW_SCRIPT = 1 << 0
THIN_CLEAR_SEARCH = 1 << 1

# The registers run has a release 1.1 script of its own, because ID and the decode change
THIN_OPTIONS = {"registers": THIN_NEW_SCRIPT, "backpressure": THIN_CLEAR_SEARCH}
THIN_SCRIPTS = {"registers": lambda: run_registers(thin=True)}


# Put one locked result exactly at the limit, some locked results below it and some
# above, and an unlocked one below it. Where a locked result lies above 0x7FFF, the
# limit goes there, so that a signed comparison shows. Every held result must count
# where the run searches for the clear cycle among them.
def choose_limit(words, held=()):
    results = [unpack_result(word) for word in words]
    locked = [r["thickness"] for r in results if r["lock"]]
    unlocked = [r["thickness"] for r in results if not r["lock"]]
    floor = max((r["thickness"] for r in map(unpack_result, held) if r["lock"]), default=-1)
    choices = []
    for limit in sorted(set(locked)):
        below = sum(value < limit for value in locked)
        if limit <= floor or below == 0 or not any(value < limit for value in unlocked):
            continue
        choices.append((limit < 0x8000, abs(2 * below - len(locked)), limit))
    if not choices:
        return 0
    return min(choices)[2]


def thin_text(name, script):
    options = THIN_OPTIONS.get(name, 0)
    limit = 0
    if name not in THIN_SCRIPTS:
        limit = choose_limit(script.counted_words, script.held_words)
    figure = thin_count(script.counted_words, limit)
    if options & THIN_CLEAR_SEARCH:
        if not all(below_limit(word, limit) for word in script.held_words
                   if unpack_result(word)["lock"]):
            raise AssertionError(f"{name}: a held locked result is not below {limit}")
    return "".join(f"{word:08x}\n" for word in (limit, figure, options)), limit, figure


def build(names, check):
    stale = []
    for name in names:
        script = RUNS[name]()
        thin, limit, figure = thin_text(name, script)
        files = {CASES / f"{name}.script.hex": script.script_text(),
                 CASES / f"{name}.expect.hex": script.expect_text(),
                 CASES / f"{name}.thin.hex": thin}
        if name in THIN_SCRIPTS:
            files[CASES / f"{name}.thin.script.hex"] = THIN_SCRIPTS[name]().script_text()
        for path, text in files.items():
            if check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path.name)
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{name}: {summary(script)}, THIN_LIMIT {limit} counts {figure}", flush=True)
    return stale


def main_check():
    return build(list(RUNS), check=True)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error("unknown run " + ", ".join(unknown))

    stale = build(arguments.runs or list(RUNS), arguments.check)
    if arguments.check:
        if stale:
            print("stale vectors: " + ", ".join(stale))
            return 1
        print("vectors match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
