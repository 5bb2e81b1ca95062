# Histogram engine reference model

import math
import re
from dataclasses import dataclass
from pathlib import Path

# package constants
def package_taps():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "hst_pkg.sv").read_text()
    found = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise RuntimeError("TAPS not found in the RTL package")
    return int(found.group(1))


TAPS = package_taps()
TAPS_MIN = 6
TAPS_MAX = 12
DRAIN = 10

LANES = 4
LOCAL_ZONES = 4
ZONES = LANES * LOCAL_ZONES
BINS = 512
PAIRS = BINS // 2
COARSE_BINS = 128
COUNT_MAX = 65535
FILTER_BITS = 28
SUM_BITS = 37
AMBIENT_BITS = 28
FIT_BITS = 29
GUARD_MAX = 32
FRAME_MODULO = 64
POSITION_MAX = 262143
AMPLITUDE_MAX = 65535
AMPLITUDE_CLIP = (1 << 24) - 1
RESULTS_PER_FRAME = 16

COARSE_PS = 250.0
FINE_PS = 62.5

# result stream order
STREAM_ORDER = [4 * lane + zone for zone in range(LOCAL_ZONES) for lane in range(LANES)]

# register offsets
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_WINDOW = 0x00C
ADDR_GUARD = 0x010
ADDR_LATENCY = 0x014
ADDR_THRESHOLD = 0x018
ADDR_LATE_COUNT = 0x01C
ADDR_HITS = 0x020
ADDR_BLANK = 0x030
ADDR_TAPS = 0x040
ADDR_OFFSET = 0x080
ADDR_GAIN = 0x0C0

ID_VALUE = 0x48535401
RESET_WINDOW = 256
RESET_GUARD = 16
RESET_LATENCY = 32
RESET_THRESHOLD = 64
RESET_GAIN = 0x0100
RESET_BLANK = 0
BLANK_MAX = BINS - 1

# pin word layout
PIN_VALID_SHIFT = 36
PIN_ZONE_SHIFT = 28
PIN_BITS = 40

# case file widths in hex digits
META_DIGITS = 8
CONFIG_DIGITS = 11
HITS_DIGITS = 10
RESULT_DIGITS = 12


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def reset_taps(taps=TAPS):
    check_tap_count(taps)
    return [min(i + 1, taps - i) for i in range(taps)]


def check_tap_count(taps):
    if not TAPS_MIN <= taps <= TAPS_MAX:
        raise ValueError(f"TAPS {taps} outside {TAPS_MIN} to {TAPS_MAX}")


# TDC pins

def pack_pins(lanes):
    if len(lanes) != LANES:
        raise ValueError("pin word needs one entry per lane")
    valid = zone_bits = bin_bits = 0
    for lane, hit in enumerate(lanes):
        if hit is None:
            continue
        zone, coarse = hit
        if not 0 <= zone < LOCAL_ZONES or not 0 <= coarse < COARSE_BINS:
            raise ValueError(f"lane {lane}: zone {zone} or coarse bin {coarse} out of range")
        valid |= 1 << lane
        zone_bits |= zone << (2 * lane)
        bin_bits |= coarse << (7 * lane)
    return valid << PIN_VALID_SHIFT | zone_bits << PIN_ZONE_SHIFT | bin_bits


def unpack_pins(word):
    if not 0 <= word < 1 << PIN_BITS:
        raise ValueError(f"pin word {word:#x} wider than {PIN_BITS} bits")
    lanes = []
    for lane in range(LANES):
        if word >> (PIN_VALID_SHIFT + lane) & 1:
            zone = word >> (PIN_ZONE_SHIFT + 2 * lane) & 3
            coarse = word >> (7 * lane) & 0x7F
            lanes.append((zone, coarse))
        else:
            lanes.append(None)
    return lanes


# sequencer timing

@dataclass(frozen=True)
class FrameTiming:
    window: int
    guard: int
    latency: int

    def start(self, phase):
        return phase * (self.window + max(self.guard, self.latency))

    def phase_of(self, cycle):
        for phase in range(4):
            first = self.start(phase)
            if first <= cycle <= first + self.window + self.guard - 1:
                return phase
        return None

    @property
    def last_guard(self):
        return self.start(3) + self.window + self.guard - 1

    @property
    def readout_start(self):
        return self.last_guard + 1 + DRAIN


def frame_timing(window, guard, latency):
    return FrameTiming(max(window, 1), min(guard, GUARD_MAX), latency)


# acceptance

@dataclass
class Acceptance:
    taken: list
    dropped: int
    dropped_zones: list
    lane_hits: list


def accept(pins, timing, readout_start=None):
    if readout_start is None:
        readout_start = timing.readout_start
    if readout_start < timing.readout_start:
        raise ValueError(f"readout cannot start before cycle {timing.readout_start}")

    taken = []
    dropped = 0
    dropped_zones = [False] * ZONES
    lane_hits = [0] * LANES
    seen = set()
    for cycle, word in pins:
        if cycle in seen:
            raise ValueError(f"two pin words for cycle {cycle}")
        seen.add(cycle)
        phase = timing.phase_of(cycle)
        for lane, hit in enumerate(unpack_pins(word)):
            if hit is None:
                continue
            zone, coarse = hit
            if phase is not None:
                taken.append((lane, zone, coarse, phase))
                lane_hits[lane] += 1
                continue

            # count the drop, flag it up to the last drain cycle
            dropped += 1
            if 0 <= cycle < timing.readout_start:
                dropped_zones[4 * lane + zone] = True
    return Acceptance(taken, dropped, dropped_zones, lane_hits)


# histogram and bank map

def fine_bin(coarse, phase):
    return 4 * coarse + 3 - phase


def bank_map(zone, coarse, q):
    bank = ((coarse & 3) + 2 * (q >> 1 & 1)) % 4
    address = (zone & 3) << 6 | (coarse >> 2 & 0x1F) << 1 | (q >> 1 & 1)
    half = q & 1
    return bank, address, half


def readout_word(zone, index):
    bank, address, _ = bank_map(zone, index >> 1, 2 * (index & 1))
    return bank, address


def empty_histogram():
    return [[0] * BINS for _ in range(ZONES)]


def add_hits(histogram, taken):
    for lane, zone, coarse, phase in taken:
        row = histogram[4 * lane + zone]
        fine = fine_bin(coarse, phase)
        row[fine] = min(row[fine] + 1, COUNT_MAX)


# matched filter and slice readout

def check_taps(taps):
    check_tap_count(len(taps))
    for tap in taps:
        if not -128 <= tap <= 127:
            raise ValueError(f"tap {tap} is not a signed byte")


def matched_filter(counts, taps):
    check_taps(taps)
    centre = (len(taps) - 1) // 2
    outputs = []
    for n in range(BINS):
        total = 0
        for i, tap in enumerate(taps):
            index = n + i - centre
            if 0 <= index < BINS:
                total += tap * counts[index]
        if not fits_signed(total, FILTER_BITS):
            raise OverflowError(f"filter output {total} exceeds {FILTER_BITS} bits")
        outputs.append(total)
    return outputs


@dataclass(frozen=True)
class ReadoutPair:
    zone: int
    index: int
    data0: int
    data1: int
    sat: bool


def slice_readout(zone_counts, taps):
    pairs = []
    for zone, counts in enumerate(zone_counts):
        outputs = matched_filter(counts, taps)
        for m in range(PAIRS):
            sat = counts[2 * m] == COUNT_MAX or counts[2 * m + 1] == COUNT_MAX
            pairs.append(ReadoutPair(zone, m, outputs[2 * m], outputs[2 * m + 1], sat))
    return pairs


# peak lane

# A blanked bin enters the lane as -2^27, below every filter output
BLANKED = -(1 << (FILTER_BITS - 1))


@dataclass(frozen=True)
class PeakSummary:
    total: int
    peak: int
    peak_bin: int
    below: int
    above: int
    saturated: bool
    at_blank: bool = False
    blank: int = RESET_BLANK


def check_blank(blank):
    if not 0 <= blank <= BLANK_MAX:
        raise ValueError(f"BLANK {blank} outside 0 to {BLANK_MAX}")


def lane_values(outputs, blank=RESET_BLANK):
    check_blank(blank)
    return [BLANKED if n < blank else value for n, value in enumerate(outputs)]


def peak_lane(pairs, blank=RESET_BLANK):
    if len(pairs) != PAIRS:
        raise ValueError(f"a zone has {PAIRS} pairs, got {len(pairs)}")
    outputs = [value for pair in pairs for value in (pair.data0, pair.data1)]
    saturated = any(pair.sat for pair in pairs)

    # replace the blanked outputs, then sum and search the lane values
    values = lane_values(outputs, blank)
    total = sum(values)
    if not fits_signed(total, SUM_BITS):
        raise OverflowError(f"zone sum {total} exceeds {SUM_BITS} bits")
    peak_bin = values.index(max(values))
    peak = values[peak_bin]
    below = values[peak_bin - 1] if peak_bin > 0 else 0
    above = values[peak_bin + 1] if peak_bin < BINS - 1 else 0
    at_blank = blank > 0 and peak_bin == blank
    return PeakSummary(total, peak, peak_bin, below, above, saturated, at_blank, blank)


# fit unit

@dataclass(frozen=True)
class Fit:
    ambient: int
    above_ambient: int
    valid: bool
    edge: bool
    divisor: int
    quotient: int
    offset: int
    position: int
    amplitude: int


def fit_zone(summary, threshold, offset, gain):
    # Each blanked bin took 2^18 off the shifted sum, and adding it back
    # leaves the floor of the unblanked outputs' sum over 512
    ambient = to_signed((summary.total >> 9) + (summary.blank << 18), AMBIENT_BITS)
    above_ambient = summary.peak - ambient
    if not fits_signed(above_ambient, FIT_BITS):
        raise OverflowError(f"peak above ambient {above_ambient} exceeds {FIT_BITS} bits")
    valid = above_ambient >= threshold

    # A peak on BLANK > 0 has a blanked bin as its lower neighbour, so it
    # is an edge and its divisor is never formed
    edge = summary.peak_bin in (0, BINS - 1) or summary.at_blank

    # interpolate the vertex, skipped at an edge
    divisor = quotient = fraction = 0
    if not edge:
        divisor = 2 * summary.peak - summary.below - summary.above
        if divisor < 1:
            raise ArithmeticError(f"divisor {divisor} below 1 away from an edge")
        quotient = 128 * abs(summary.above - summary.below) // divisor
        if quotient > 128:
            raise ArithmeticError(f"quotient {quotient} above 128")
        fraction = quotient if summary.above > summary.below else -quotient

    position = 256 * summary.peak_bin + fraction + offset
    position = min(max(position, 0), POSITION_MAX)

    amplitude = 0
    if above_ambient > 0:
        amplitude = min(AMPLITUDE_MAX, min(above_ambient, AMPLITUDE_CLIP) * gain >> 8)
    return Fit(ambient, above_ambient, valid, edge, divisor, quotient, fraction,
               position, amplitude)


# result word

@dataclass(frozen=True)
class Result:
    zone: int
    valid: bool
    saturated: bool
    dropped: bool
    edge: bool
    amplitude: int
    frame: int
    position: int

    def pack(self):
        return (self.zone << 44 | int(self.valid) << 43 | int(self.saturated) << 42
                | int(self.dropped) << 41 | int(self.edge) << 40
                | self.amplitude << 24 | self.frame << 18 | self.position)

    @classmethod
    def unpack(cls, word):
        if not 0 <= word < 1 << 48:
            raise ValueError(f"result word {word:#x} wider than 48 bits")
        return cls(word >> 44 & 0xF, bool(word >> 43 & 1), bool(word >> 42 & 1),
                   bool(word >> 41 & 1), bool(word >> 40 & 1), word >> 24 & 0xFFFF,
                   word >> 18 & 0x3F, word & 0x3FFFF)


# register file

class Registers:
    def __init__(self, taps=TAPS):
        check_tap_count(taps)
        self.tap_count = taps
        self.run = False
        self.once = False
        self.busy = False
        self.frame = 0
        self.late_flag = False
        self.sat_flag = False
        self.window = RESET_WINDOW
        self.guard = RESET_GUARD
        self.latency = RESET_LATENCY
        self.threshold = RESET_THRESHOLD
        self.late_count = 0
        self.hits = [0] * LANES
        self.taps = reset_taps(taps)
        self.offsets = [0] * ZONES
        self.gains = [RESET_GAIN] * ZONES
        self.blank = RESET_BLANK

    def read(self, address):
        address &= 0xFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return int(self.run)
        if address == ADDR_STATUS:
            return (1 | int(self.busy) << 1 | self.frame << 8
                    | int(self.late_flag) << 16 | int(self.sat_flag) << 17)
        if address == ADDR_WINDOW:
            return self.window
        if address == ADDR_GUARD:
            return self.guard
        if address == ADDR_LATENCY:
            return self.latency
        if address == ADDR_THRESHOLD:
            return self.threshold
        if address == ADDR_LATE_COUNT:
            return self.late_count
        if ADDR_HITS <= address < ADDR_HITS + 4 * LANES:
            return self.hits[(address - ADDR_HITS) >> 2]
        if address == ADDR_BLANK:
            return self.blank
        if ADDR_TAPS <= address < ADDR_TAPS + TAPS_MAX:
            first = address - ADDR_TAPS
            word = 0
            for b in range(4):
                if first + b < self.tap_count:
                    word |= (self.taps[first + b] & 0xFF) << (8 * b)
            return word
        if ADDR_OFFSET <= address < ADDR_OFFSET + 4 * ZONES:
            return self.offsets[(address - ADDR_OFFSET) >> 2] & 0xFFFF
        if ADDR_GAIN <= address < ADDR_GAIN + 4 * ZONES:
            return self.gains[(address - ADDR_GAIN) >> 2]
        return 0

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        merged = self.read(address) & ~mask | data & mask

        if address == ADDR_CTRL:
            self.run = bool(merged & 1)
            self.once |= bool(data & mask & 2)
        elif address == ADDR_STATUS:
            cleared = data & mask
            if cleared >> 16 & 1:
                self.late_flag = False
            if cleared >> 17 & 1:
                self.sat_flag = False
        elif address == ADDR_WINDOW:
            self.window = merged & 0xFFFF
        elif address == ADDR_GUARD:
            self.guard = min(merged & 0x3F, GUARD_MAX)
        elif address == ADDR_LATENCY:
            self.latency = merged & 0x3F
        elif address == ADDR_THRESHOLD:
            self.threshold = merged & 0xFFFFFF
        elif address == ADDR_LATE_COUNT:
            if strobe & 0xF:
                self.late_count = 0
        elif address == ADDR_BLANK:
            self.blank = merged & BLANK_MAX
        elif ADDR_TAPS <= address < ADDR_TAPS + TAPS_MAX:
            first = address - ADDR_TAPS
            for b in range(4):
                if first + b < self.tap_count:
                    self.taps[first + b] = to_signed(merged >> (8 * b), 8)
        elif ADDR_OFFSET <= address < ADDR_OFFSET + 4 * ZONES:
            self.offsets[(address - ADDR_OFFSET) >> 2] = to_signed(merged, 16)
        elif ADDR_GAIN <= address < ADDR_GAIN + 4 * ZONES:
            self.gains[(address - ADDR_GAIN) >> 2] = merged & 0xFFFF


# engine

@dataclass(frozen=True)
class FrameCopy:
    threshold: int
    taps: tuple
    offsets: tuple
    gains: tuple
    blank: int
    frame: int
    dropped_zones: tuple


class Engine:
    def __init__(self, taps=TAPS):
        self.registers = Registers(taps)
        self.timing = None
        self.histogram = empty_histogram()
        self.dropped_zones = [False] * ZONES
        self.readout = None
        self.fits = None

    def write(self, address, data, strobe=0xF):
        self.registers.write(address, data, strobe)

    def read(self, address):
        return self.registers.read(address)

    def begin_frame(self):
        if self.timing is not None:
            raise RuntimeError("a frame is already being acquired")
        registers = self.registers
        registers.once = False
        registers.busy = True
        registers.hits = [0] * LANES
        self.timing = frame_timing(registers.window, registers.guard, registers.latency)
        self.histogram = empty_histogram()
        self.dropped_zones = [False] * ZONES
        return self.timing

    def acquire(self, pins, readout_start=None):
        if self.timing is None:
            raise RuntimeError("no frame is being acquired")
        acceptance = accept(pins, self.timing, readout_start)
        add_hits(self.histogram, acceptance.taken)

        # update counters and flags
        registers = self.registers
        registers.late_count = min(registers.late_count + acceptance.dropped, COUNT_MAX)
        registers.late_flag |= acceptance.dropped > 0
        for lane in range(LANES):
            registers.hits[lane] = (registers.hits[lane] + acceptance.lane_hits[lane]) & 0xFFFFFF
        for zone in range(ZONES):
            self.dropped_zones[zone] |= acceptance.dropped_zones[zone]
        return acceptance

    def end_frame(self):
        if self.timing is None:
            raise RuntimeError("no frame is being acquired")
        registers = self.registers

        # load the frame copy at readout start
        copy = FrameCopy(registers.threshold, tuple(registers.taps),
                         tuple(registers.offsets), tuple(registers.gains),
                         registers.blank, registers.frame, tuple(self.dropped_zones))
        registers.frame = (registers.frame + 1) % FRAME_MODULO
        self.timing = None

        # read out, filter and fit
        self.readout = []
        fits = {}
        results = {}
        for lane in range(LANES):
            zone_counts = self.histogram[4 * lane:4 * lane + 4]
            pairs = slice_readout(zone_counts, list(copy.taps))
            self.readout.append(pairs)
            for zone in range(LOCAL_ZONES):
                number = 4 * lane + zone
                summary = peak_lane(pairs[zone * PAIRS:(zone + 1) * PAIRS], copy.blank)
                fit = fit_zone(summary, copy.threshold, copy.offsets[number], copy.gains[number])
                fits[number] = (summary, fit)
                results[number] = Result(number, fit.valid, summary.saturated,
                                         copy.dropped_zones[number], fit.edge,
                                         fit.amplitude, copy.frame, fit.position)
        self.fits = fits
        registers.busy = False

        ordered = [results[zone] for zone in STREAM_ORDER]
        registers.sat_flag |= any(result.saturated for result in ordered)
        return [result.pack() for result in ordered]

    def run_frame(self, pins, readout_start=None):
        self.begin_frame()
        self.acquire(pins, readout_start)
        return self.end_frame()


def window_pins(timing, subframes):
    if len(subframes) != 4:
        raise ValueError("a frame has four sub-frames")
    pins = []
    for phase, words in enumerate(subframes):
        if len(words) > timing.window:
            raise ValueError(f"sub-frame {phase} has more words than window cycles")
        first = timing.start(phase)
        pins.extend((first + i, word) for i, word in enumerate(words) if word)
    return pins


# photon source

def coarse_bin(tof_ps, phase):
    coarse = math.floor((tof_ps + FINE_PS * phase) / COARSE_PS)
    return coarse if 0 <= coarse < COARSE_BINS else None


# Only random() is guaranteed to repeat across Python versions for a given
# seed, so the draws below are built on it alone.

def poisson(rng, mean):
    count = 0
    while mean > 0:
        chunk = min(mean, 64.0)
        mean -= chunk
        limit = math.exp(-chunk)
        product = rng.random()
        while product > limit:
            count += 1
            product *= rng.random()
    return count


def gaussian(rng):
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    return radius * math.cos(2.0 * math.pi * rng.random())


def shuffle(rng, items):
    for i in range(len(items) - 1, 0, -1):
        j = int(rng.random() * (i + 1))
        items[i], items[j] = items[j], items[i]


def return_bins(tof_ps, phase, count):
    coarse = coarse_bin(tof_ps, phase)
    return [] if coarse is None else [coarse] * count


def photon_bins(rng, phase, window, tof_ps=None, signal_rate=0.0, ambient_rate=0.0,
                jitter_ps=0.0):
    bins = []

    # draw the target return
    if tof_ps is not None:
        for _ in range(poisson(rng, signal_rate * window)):
            arrival = tof_ps + jitter_ps * gaussian(rng) if jitter_ps else tof_ps
            coarse = coarse_bin(arrival, phase)
            if coarse is not None:
                bins.append(coarse)

    # draw uniform ambient over the range
    for _ in range(poisson(rng, ambient_rate * window)):
        coarse = coarse_bin(rng.random() * COARSE_BINS * COARSE_PS, phase)
        if coarse is not None:
            bins.append(coarse)
    return bins


def lane_slots(rng, zone_bins, window):
    hits = [(zone, coarse) for zone, bins in enumerate(zone_bins) for coarse in bins]
    shuffle(rng, hits)

    # keep one timestamp a cycle, as the lane does
    hits = hits[:window]
    cycles = list(range(window))
    shuffle(rng, cycles)
    slots = [None] * window
    for cycle, hit in zip(cycles, hits):
        slots[cycle] = hit
    return slots


def subframe_words(lane_slot_lists):
    window = len(lane_slot_lists[0])
    return [pack_pins([slots[i] for slots in lane_slot_lists]) for i in range(window)]


# case files

@dataclass
class Case:
    window: int
    config: list
    hits: list
    results: list

    @property
    def frames(self):
        return len(self.results)


def write_hex(path, values, digits):
    limit = 1 << (4 * digits)
    lines = []
    for value in values:
        if not 0 <= value < limit:
            raise ValueError(f"{path}: {value:#x} does not fit {digits} hex digits")
        lines.append(f"{value:0{digits}x}\n")
    Path(path).write_text("".join(lines))


def read_hex(path, digits):
    text = Path(path).read_text()
    if not text.endswith("\n"):
        raise ValueError(f"{path}: missing final newline")
    pattern = re.compile(f"[0-9a-fA-F]{{{digits}}}")
    values = []
    for number, line in enumerate(text[:-1].split("\n"), 1):
        if not pattern.fullmatch(line):
            raise ValueError(f"{path}:{number}: not {digits} hex digits: {line!r}")
        values.append(int(line, 16))
    return values


def write_case(case, folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "meta.hex", [case.frames, case.window, len(case.config)], META_DIGITS)
    write_hex(folder / "config.hex", [address << 32 | data for address, data in case.config],
              CONFIG_DIGITS)
    words = [word for frame in case.hits for subframe in frame for word in subframe]
    write_hex(folder / "hits.hex", words, HITS_DIGITS)
    write_hex(folder / "results.hex", [word for frame in case.results for word in frame],
              RESULT_DIGITS)


def read_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex", META_DIGITS)
    if len(meta) != 3:
        raise ValueError(f"{folder}: meta.hex has {len(meta)} lines, expected 3")
    frames, window, config_lines = meta
    if frames < 1 or window < 1:
        raise ValueError(f"{folder}: {frames} frames of window {window}")

    config = read_hex(folder / "config.hex", CONFIG_DIGITS)
    if len(config) != config_lines:
        raise ValueError(f"{folder}: config.hex has {len(config)} lines, meta says {config_lines}")
    config = [(line >> 32, line & 0xFFFFFFFF) for line in config]

    words = read_hex(folder / "hits.hex", HITS_DIGITS)
    if len(words) != frames * 4 * window:
        raise ValueError(f"{folder}: hits.hex has {len(words)} lines, expected {frames * 4 * window}")
    hits = [[words[(4 * f + p) * window:(4 * f + p + 1) * window] for p in range(4)]
            for f in range(frames)]

    results = read_hex(folder / "results.hex", RESULT_DIGITS)
    if len(results) != frames * RESULTS_PER_FRAME:
        raise ValueError(f"{folder}: results.hex has {len(results)} lines, "
                         f"expected {frames * RESULTS_PER_FRAME}")
    results = [results[f * RESULTS_PER_FRAME:(f + 1) * RESULTS_PER_FRAME] for f in range(frames)]
    return Case(window, config, hits, results)


def replay_case(case, taps=TAPS):
    engine = Engine(taps)
    for address, data in case.config:
        engine.write(address, data)
    timing = frame_timing(engine.registers.window, engine.registers.guard,
                          engine.registers.latency)
    if timing.window != case.window:
        raise ValueError(f"configuration gives WINDOW {timing.window}, meta says {case.window}")

    frames = []
    for subframes in case.hits:
        timing = engine.begin_frame()
        engine.acquire(window_pins(timing, subframes))
        frames.append(engine.end_frame())
    return frames


def check_case(folder, taps=TAPS):
    case = read_case(folder)
    expected = replay_case(case, taps)
    mismatches = []
    for f, (got, want) in enumerate(zip(case.results, expected)):
        for i, (word, model) in enumerate(zip(got, want)):
            if word != model:
                mismatches.append(f"frame {f} word {i}: file {word:012x}, model {model:012x}")
    return case, mismatches
