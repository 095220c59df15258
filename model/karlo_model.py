# Karlo-TFM reference model

import math
from dataclasses import dataclass, field

LANES = 4
DATAPATHS = 3
HARMONICS = 8
CONTEXTS = 4
GATE_BEATS = 256
GATE_SAMPLES = 512
TABLE_WORDS = 256
COLUMNS = 256

ID_VALUE = 0x4B540001
ID_VALUE_THIN = 0x4B540002

REG_ID = 0x000
REG_COMMAND = 0x004
REG_STATUS = 0x008
REG_LANE_ENABLE = 0x00C
REG_HARMONIC = 0x010
REG_SPACING_NOMINAL = 0x014
REG_SPACING_MIN = 0x018
REG_SPACING_MAX = 0x01C
REG_STEP = 0x020
REG_LOCK_THRESHOLD = 0x024
REG_POWER_SHIFT = 0x028
REG_THICKNESS_SCALE = 0x02C
REG_GATE_ERRORS = 0x030
REG_BIST_FAIL = 0x034
REG_THIN_LIMIT = 0x038
REG_THIN_COUNT = 0x03C
WINDOW_BASE = 0x400
COSINE_BASE = 0x800

COMMAND_FRAME_START = 1 << 0
COMMAND_BIST_START = 1 << 1
COMMAND_CLEAR_ERRORS = 1 << 2
COMMAND_CLEAR_THIN = 1 << 3

THIN_COUNT_MAX = 0xFFFF

# Writable registers: reset value and mask
CONFIG_REGISTERS = {
    REG_LANE_ENABLE: (0xF, 0xF),
    REG_HARMONIC: (0x1, 0x1F),
    REG_SPACING_NOMINAL: (0, 0xFFFF),
    REG_SPACING_MIN: (0, 0xFFFF),
    REG_SPACING_MAX: (0, 0xFFFF),
    REG_STEP: (0, 0x7FF),
    REG_LOCK_THRESHOLD: (0, 0xFFFFFFFF),
    REG_POWER_SHIFT: (0, 0x1F),
    REG_THICKNESS_SCALE: (0, 0xFFFFFFFF),
}

# Read-only registers: reset value
STATUS_REGISTERS = {
    REG_ID: ID_VALUE,
    REG_COMMAND: 0,
    REG_STATUS: 0x1,
    REG_GATE_ERRORS: 0,
    REG_BIST_FAIL: 0,
}

# Registers added in release 1.1
THIN_CONFIG_REGISTERS = {REG_THIN_LIMIT: (0, 0xFFFF)}
THIN_STATUS_REGISTERS = {REG_THIN_COUNT: 0}

STATUS_IDLE = 1 << 0
STATUS_BIST_RUNNING = 1 << 1
STATUS_BIST_DONE = 1 << 2
STATUS_BIST_PASSED = 1 << 3


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return min(max(value, low), high)


# Tables written by software

def hann_window():
    return [round(65535 * math.sin(math.pi * (n + 0.5) / GATE_SAMPLES) ** 2)
            for n in range(TABLE_WORDS)]


def cosine_table():
    cosine = [round(32767 * math.cos(math.pi * a / 512)) for a in range(TABLE_WORDS)]
    cosine.append(0)
    words = []
    for a in range(TABLE_WORDS):
        slope = cosine[a + 1] - cosine[a]
        words.append(((slope & 0xFFFF) << 16) | (cosine[a] & 0xFFFF))
    return words


# Window

def window_gate(samples, window):
    windowed = []
    for n, x in enumerate(samples):
        weight = window[min(n, GATE_SAMPLES - 1 - n)] & 0xFFFF
        windowed.append((x * weight) >> 16)
    return windowed


def unpack_words(words):
    samples = []
    for word in words:
        samples.append(signed(word, 16))
        samples.append(signed(word >> 16, 16))
    return samples


# Phase step and coefficient

def phase_step(harmonic, spacing):
    return ((harmonic * spacing) >> 2) & 0xFFFF


def coefficient(step, table):
    quadrant = (step >> 14) & 3
    u = step & 0x3FFF
    if quadrant in (1, 3):
        u = ~u & 0x3FFF
    address = u >> 6
    fraction = u & 0x3F
    word = table[address]
    base = signed(word, 16)
    slope = signed(word >> 16, 16)
    value = base + ((slope * fraction) >> 6)
    coeff = 2 * value if quadrant in (0, 3) else -2 * value
    return signed(coeff, 18)


# Goertzel recurrence and bin power

def goertzel(samples, coeff):
    s1 = 0
    s2 = 0
    for y in samples:
        s0 = y + ((coeff * s1) >> 15) - s2
        s0 = signed(s0, 32)
        s2 = s1
        s1 = s0
    return s1, s2


def bin_power(s1, s2, coeff, shift):
    a = saturate(s1 >> shift, -32768, 32767)
    b = saturate(s2 >> shift, -32768, 32767)
    m = (coeff * a) >> 15
    return saturate(a * a + b * b - m * b, 0, 0xFFFFFFFF)


def comb_energy(powers):
    return sum(power >> 3 for power in powers) & 0xFFFFFFFF


# Configuration captured at pixel start

@dataclass
class Config:
    harmonic: int = 1
    spacing_nominal: int = 0
    spacing_min: int = 0
    spacing_max: int = 0
    step_min: int = 0
    step_shift_max: int = 0
    lock_threshold: int = 0
    power_shift: int = 0
    thickness_scale: int = 0

    @classmethod
    def from_registers(cls, registers):
        step = registers[REG_STEP]
        return cls(
            harmonic=registers[REG_HARMONIC] & 0x1F,
            spacing_nominal=registers[REG_SPACING_NOMINAL] & 0xFFFF,
            spacing_min=registers[REG_SPACING_MIN] & 0xFFFF,
            spacing_max=registers[REG_SPACING_MAX] & 0xFFFF,
            step_min=step & 0xFF,
            step_shift_max=(step >> 8) & 0x7,
            lock_threshold=registers[REG_LOCK_THRESHOLD],
            power_shift=registers[REG_POWER_SHIFT] & 0x1F,
            thickness_scale=registers[REG_THICKNESS_SCALE],
        )


# Candidates and comb fit

def clamp_center(center, width, config, datapaths=DATAPATHS):
    half_step = config.step_min << width
    low = config.spacing_min + (datapaths - 1) * half_step
    high = config.spacing_max - (datapaths - 1) * half_step
    return min(max(center, low), high)


def candidates(center, width, config, datapaths=DATAPATHS):
    half_step = config.step_min << width
    clamped = clamp_center(center, width, config, datapaths)
    spacings = [(clamped + (2 * j - datapaths + 1) * half_step) & 0xFFFF
                for j in range(datapaths)]
    return clamped, spacings


@dataclass
class Fit:
    lock: int
    spacing: int
    next_center: int
    next_width: int
    peak: int


def comb_fit(energies, spacings, clamped, width, config, at_limit_rule=True):
    datapaths = len(energies)
    half_step = config.step_min << width
    peak = energies.index(max(energies))
    strong = energies[peak] >= config.lock_threshold
    interior = 0 < peak < datapaths - 1
    at_limit = ((peak == 0 and spacings[0] == config.spacing_min)
                or (peak == datapaths - 1 and spacings[-1] == config.spacing_max))
    wider = min(width + 1, config.step_shift_max)
    spacing = spacings[peak]

    # Interpolate an interior peak
    if interior and strong:
        a = energies[peak - 1]
        b = energies[peak]
        c = energies[peak + 1]
        denominator = 2 * b - a - c
        fraction = (abs(c - a) * 128) // denominator
        offset = (fraction * half_step) >> 7
        if c > a:
            spacing += offset
        elif c < a:
            spacing -= offset
        spacing &= 0xFFFF
        return Fit(1, spacing, spacing, 0, peak)

    if strong and at_limit and at_limit_rule:
        if width == 0:
            return Fit(1, spacing, spacing, 0, peak)
        return Fit(0, spacing, spacing, width - 1, peak)

    if strong:
        return Fit(0, spacing, spacing, wider, peak)
    return Fit(0, spacing, clamped, wider, peak)


def thickness(spacing, scale):
    if spacing == 0:
        return 0xFFFF, 1
    quotient = scale // spacing
    if quotient > 0xFFFF:
        return 0xFFFF, 1
    return quotient, 0


# One pixel through a lane

@dataclass
class PixelResult:
    line: int
    column: int
    thickness: int
    saturated: int
    at_limit: int
    width: int
    lock: int
    spacing: int = 0
    energies: list = field(default_factory=list)
    spacings: list = field(default_factory=list)


def measure_pixel(windowed, center, width, config, cosine, datapaths=DATAPATHS,
                  at_limit_rule=True):
    clamped, spacings = candidates(center, width, config, datapaths)
    energies = []
    for spacing in spacings:
        powers = []
        for i in range(HARMONICS):
            step = phase_step(config.harmonic + i, spacing)
            coeff = coefficient(step, cosine)
            s1, s2 = goertzel(windowed, coeff)
            powers.append(bin_power(s1, s2, coeff, config.power_shift))
        energies.append(comb_energy(powers))
    fit = comb_fit(energies, spacings, clamped, width, config, at_limit_rule)
    return fit, energies, spacings


# Least-recently-used entries shared by the tracker and the line map

@dataclass
class Entry:
    valid: bool
    line: int
    age: int
    center: int = 0
    width: int = 0
    lane: int = 0


def reset_entries():
    return [Entry(False, 0, i) for i in range(CONTEXTS)]


def find_entry(entries, line):
    for index, entry in enumerate(entries):
        if entry.valid and entry.line == line:
            return index
    return None


def choose_entry(entries, line):
    index = find_entry(entries, line)
    if index is not None:
        return index
    for index, entry in enumerate(entries):
        if not entry.valid:
            return index
    return [entry.age for entry in entries].index(CONTEXTS - 1)


def touch_entry(entries, index):
    age = entries[index].age
    for entry in entries:
        if entry.age < age:
            entry.age += 1
    entries[index].age = 0


class Lane:
    def __init__(self, index, at_limit_rule=True, honour_new_line=True):
        self.index = index
        self.at_limit_rule = at_limit_rule
        self.honour_new_line = honour_new_line
        self.contexts = reset_entries()

    def process(self, gate, config, cosine):
        index = find_entry(self.contexts, gate.line)
        if index is not None and not (gate.new_line and self.honour_new_line):
            context = self.contexts[index]
            center = context.center
            width = min(context.width, config.step_shift_max)
        else:
            index = choose_entry(self.contexts, gate.line)
            context = self.contexts[index]
            context.valid = True
            context.line = gate.line
            center = config.spacing_nominal
            width = config.step_shift_max
        touch_entry(self.contexts, index)

        fit, energies, spacings = measure_pixel(
            gate.windowed, center, width, config, cosine,
            at_limit_rule=self.at_limit_rule)
        context.center = fit.next_center
        context.width = fit.next_width

        value, saturated = thickness(fit.spacing, config.thickness_scale)
        at_limit = int(fit.spacing in (config.spacing_min, config.spacing_max))
        return PixelResult(gate.line, gate.column, value, saturated, at_limit,
                           width, fit.lock, fit.spacing, energies, spacings)


# Result word and previous-line change

def pack_result(pixel, change, previous_valid, gate_error):
    word = (pixel.line & 0xFFFF) << 48
    word |= (pixel.column & 0xFF) << 40
    word |= (pixel.thickness & 0xFFFF) << 24
    word |= (change & 0xFFFF) << 8
    word |= pixel.saturated << 7
    word |= pixel.at_limit << 6
    word |= gate_error << 5
    word |= (pixel.width & 0x7) << 2
    word |= previous_valid << 1
    word |= pixel.lock
    return word


def unpack_result(word):
    return {
        "line": (word >> 48) & 0xFFFF,
        "column": (word >> 40) & 0xFF,
        "thickness": (word >> 24) & 0xFFFF,
        "change": signed(word >> 8, 16),
        "saturated": (word >> 7) & 1,
        "at_limit": (word >> 6) & 1,
        "gate_error": (word >> 5) & 1,
        "width": (word >> 2) & 7,
        "previous_valid": (word >> 1) & 1,
        "lock": word & 1,
    }


def line_change(current, previous):
    return saturate(current - previous, -32768, 32767)


# Thin-wall count of release 1.1

def below_limit(word, limit):
    result = unpack_result(word)
    return result["lock"] == 1 and result["thickness"] < (limit & 0xFFFF)


class ThinCounter:
    def __init__(self):
        self.limit = 0
        self.count = 0

    # One clk cycle: a clear in the same cycle as a counted result leaves zero
    def step(self, word=None, clear=False):
        if clear:
            self.count = 0
        elif word is not None and below_limit(word, self.limit):
            self.count = min(self.count + 1, THIN_COUNT_MAX)


def thin_count(words, limit):
    counter = ThinCounter()
    counter.limit = limit
    for word in words:
        counter.step(word)
    return counter.count


@dataclass
class PreviousEntry:
    valid: bool
    line: int
    thickness: int


@dataclass
class Gate:
    line: int
    column: int
    words: list
    error: int
    lane: int
    new_line: bool
    windowed: list = None


class Table:
    def __init__(self, name):
        self.name = name
        self.words = [0] * TABLE_WORDS
        self.defined = [False] * TABLE_WORDS

    def write(self, address, value):
        self.words[address] = value
        self.defined[address] = True

    def forget(self):
        self.defined = [False] * TABLE_WORDS

    # Try undefined words with their old contents and with a pattern
    def fills(self):
        if all(self.defined):
            return [list(self.words)]
        alternative = [word if defined else (0x5A5A5A5A ^ (index * 0x01030307)) & 0xFFFFFFFF
                       for index, (word, defined) in enumerate(zip(self.words, self.defined))]
        return [list(self.words), alternative]


class Engine:
    def __init__(self, at_limit_rule=True, honour_new_line=True, thin=False):
        self.at_limit_rule = at_limit_rule
        self.honour_new_line = honour_new_line
        self.thin = thin
        self.window = Table("window")
        self.cosine = Table("cosine")
        self.previous = [None] * COLUMNS
        self.results = []
        self.pixels = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.registers = {address: value for address, (value, _) in CONFIG_REGISTERS.items()}
        self.thin_counter = ThinCounter()
        self.gate_errors = 0
        self.bist_done = False
        self.frame_pending = False
        self.line_map = reset_entries()
        self.last_lane = LANES - 1
        self.lanes = [Lane(i, self.at_limit_rule, self.honour_new_line) for i in range(LANES)]
        self.partial = None
        self.window.forget()
        self.cosine.forget()

        # Keep previous-line entries as stale rather than invalid. The SRAM may still hold
        # them, so a result that depends on one is refused in finish().
        self.previous = [entry if entry is None or isinstance(entry, tuple) else ("stale", entry)
                         for entry in self.previous]

    # APB reset leaves the core running
    def apb_reset(self):
        pass

    # Register access

    def apb_write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if self.thin and address == REG_THIN_LIMIT:
            self.thin_counter.limit = data & THIN_CONFIG_REGISTERS[REG_THIN_LIMIT][1]
            return 0
        if self.thin and address in THIN_STATUS_REGISTERS:
            return 0
        if address in CONFIG_REGISTERS:
            self.registers[address] = data & CONFIG_REGISTERS[address][1]
            return 0
        if address == REG_COMMAND:
            self.command(data)
            return 0
        if WINDOW_BASE <= address < WINDOW_BASE + 4 * TABLE_WORDS:
            self.window.write((address - WINDOW_BASE) >> 2, data & 0xFFFF)
            return 0
        if COSINE_BASE <= address < COSINE_BASE + 4 * TABLE_WORDS:
            self.cosine.write((address - COSINE_BASE) >> 2, data)
            return 0
        if address in STATUS_REGISTERS:
            return 0
        return 1

    def apb_read(self, address):
        address &= 0xFFC
        if self.thin and address == REG_THIN_LIMIT:
            return self.thin_counter.limit, 0
        if self.thin and address == REG_THIN_COUNT:
            return self.thin_counter.count, 0
        if address in CONFIG_REGISTERS:
            return self.registers[address], 0
        if address == REG_ID:
            return (ID_VALUE_THIN if self.thin else ID_VALUE), 0
        if address == REG_COMMAND:
            return 0, 0
        if address == REG_STATUS:
            return self.status(), 0
        if address == REG_GATE_ERRORS:
            return self.gate_errors, 0
        if address == REG_BIST_FAIL:
            return 0, 0
        for table, base in ((self.window, WINDOW_BASE), (self.cosine, COSINE_BASE)):
            if base <= address < base + 4 * TABLE_WORDS:
                index = (address - base) >> 2
                if not table.defined[index]:
                    raise ModelError(f"{table.name}[{index}] read while undefined")
                return table.words[index], 0
        return 0, 1

    def status(self):
        value = STATUS_IDLE
        if self.bist_done:
            value |= STATUS_BIST_DONE | STATUS_BIST_PASSED
        return value

    def command(self, data):
        if data & COMMAND_FRAME_START:
            self.frame_pending = True
            if self.partial is None:
                self.apply_frame_start()
        if data & COMMAND_CLEAR_ERRORS:
            self.gate_errors = 0
        if self.thin and data & COMMAND_CLEAR_THIN:
            self.thin_counter.step(clear=True)
        if data & COMMAND_BIST_START:
            self.run_bist()

    def run_bist(self):
        self.bist_done = True
        self.window.forget()
        self.cosine.forget()
        self.previous = [None] * COLUMNS

    def apply_frame_start(self):
        self.frame_pending = False
        self.line_map = reset_entries()
        self.last_lane = LANES - 1
        self.previous = [PreviousEntry(False, 0, 0) for _ in range(COLUMNS)]

    # Input stream

    def send_beats(self, line, column, words, last):
        for position, word in enumerate(words):
            if self.partial is None:
                self.start_gate(line, column)
            self.partial["words"].append(word & 0xFFFFFFFF)
            final = last and position == len(words) - 1
            if final or len(self.partial["words"]) == GATE_BEATS:
                self.end_gate(final)

    def start_gate(self, line, column):
        enables = self.registers[REG_LANE_ENABLE]
        if enables == 0:
            raise ModelError("gate sent with every lane disabled")
        index = find_entry(self.line_map, line)
        if index is not None and enables >> self.line_map[index].lane & 1:
            lane = self.line_map[index].lane
            new_line = False
        else:
            lane = (self.last_lane + 1) % LANES
            while not enables >> lane & 1:
                lane = (lane + 1) % LANES
            self.last_lane = lane
            new_line = True
            index = choose_entry(self.line_map, line)
            self.line_map[index].valid = True
            self.line_map[index].line = line
            self.line_map[index].lane = lane
        touch_entry(self.line_map, index)
        self.started_lane = lane
        self.partial = {"line": line, "column": column, "lane": lane,
                        "new_line": new_line, "words": []}

    def end_gate(self, final):
        words = self.partial["words"]
        error = int(not (final and len(words) == GATE_BEATS))
        if error:
            self.gate_errors = min(self.gate_errors + 1, 0xFFFF)
        words = words + [0] * (GATE_BEATS - len(words))
        gate = Gate(self.partial["line"], self.partial["column"], words, error,
                    self.partial["lane"], self.partial["new_line"])
        self.partial = None
        self.commit(gate)
        if self.frame_pending:
            self.apply_frame_start()

    def commit(self, gate):
        config = Config.from_registers(self.registers)
        lane = self.lanes[gate.lane]
        samples = unpack_words(gate.words)
        snapshot = [(e.valid, e.line, e.age, e.center, e.width) for e in lane.contexts]

        # Check that undefined table words cannot change the result
        outcomes = []
        for window in self.window.fills():
            for cosine in self.cosine.fills():
                for entry, saved in zip(lane.contexts, snapshot):
                    entry.valid, entry.line, entry.age, entry.center, entry.width = saved
                gate.windowed = window_gate(samples, window)
                pixel = lane.process(gate, config, cosine)
                contexts = tuple((e.valid, e.line, e.age, e.center, e.width) for e in lane.contexts)
                outcomes.append((pixel, contexts))
        keys = {(p.thickness, p.saturated, p.at_limit, p.width, p.lock, p.spacing, contexts)
                for p, contexts in outcomes}
        if len(keys) != 1:
            raise ModelError(f"line {gate.line} column {gate.column} depends on undefined tables")
        self.finish(outcomes[-1][0], gate)

    def finish(self, pixel, gate):
        # Read the previous line, which must agree in every possible state
        entry = self.previous[pixel.column]
        readings = self.previous_readings(entry, pixel.line)
        outcomes = set()
        for reading in readings:
            if reading.valid and (reading.line + 1) & 0xFFFF == pixel.line:
                outcomes.add((line_change(pixel.thickness, reading.thickness), 1))
            else:
                outcomes.add((0, 0))
        if len(outcomes) != 1:
            raise ModelError(f"line {pixel.line} column {pixel.column} depends on an "
                             "undefined previous-line entry")
        change, previous_valid = outcomes.pop()

        # Write back and emit
        self.previous[pixel.column] = PreviousEntry(True, pixel.line, pixel.thickness)
        word = pack_result(pixel, change, previous_valid, gate.error)
        self.results.append(word)
        if self.thin:
            self.thin_counter.step(word)
        self.pixels.append((gate, pixel))

    @staticmethod
    def previous_readings(entry, line):
        if entry is None:
            return [PreviousEntry(False, 0, 0), PreviousEntry(True, (line - 1) & 0xFFFF, 0)]
        if isinstance(entry, tuple):
            return [PreviousEntry(False, 0, 0), entry[1]]
        return [entry]
