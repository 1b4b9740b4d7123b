#!/usr/bin/env python3
import itertools
import math
import os
import sys
from collections import namedtuple

DEFAULT_WINDOW_TAPS = 24
ACC_MIN = -(1 << 21)
ACC_MAX = (1 << 21) - 1
WORD_MIN = -(1 << 15)
WORD_MAX = (1 << 15) - 1
MAX_SHIFT = 7
FLOOR_SHIFT = 26                # DETECT.floor counts in steps of 2^26 of summed power
SLOTS = 8
ANTENNAS = 6
GRID_POINTS = 256
GAP_COUNT_MAX = (1 << 16) - 1

ARC_TABLE = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
RECIPROCAL = [0] + [round(65536 / n) for n in range(1, 7)]

# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
SCHEDULE = 0x008
REFERENCE = 0x00C
FRAME_GAP = 0x010
DETECT = 0x014
SEARCH = 0x018
SHIFT0 = 0x01C
SHIFT1 = 0x020
RECORD_LO = 0x024
RECORD_HI = 0x028
COUNTS = 0x02C
INFO = 0x030
CIR_BASE = 0x2000
STEER_BASE = 0x4000

STATUS_MARKER_ERROR = 1 << 0
STATUS_OVERRUN = 1 << 1
STATUS_RECORD_OVERRUN = 1 << 2
STATUS_FRAME_ABANDONED = 1 << 3
STATUS_SATURATED = 1 << 4
STATUS_SCHEDULE_ERROR = 1 << 5
STATUS_FLOOR_REJECTED = 1 << 6
STATUS_STICKY_MASK = 0x7F

# Stimulus timing rules. Where the outcome would depend on pipeline depth or
# post-processing time, the model refuses the stimulus.
GAP_MARGIN = 8                  # no seg_start within this of FRAME_GAP
POST_OVERRUN_CERTAIN = 600      # slot L end after previous slot 7 end
POST_DONE = 1300                # previous record is out by then

Beat = namedtuple("Beat", "idle start end antenna offset signs data")


class StimulusError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def beat_samples(data):
    return [(signed(data >> (16 * k + 8), 8), signed(data >> (16 * k), 8)) for k in range(4)]


def pack_samples(samples):
    data = 0
    for k, (i, q) in enumerate(samples):
        data |= ((i & 0xFF) << (16 * k + 8)) | ((q & 0xFF) << (16 * k))
    return data


# ACCUMULATE

def saturating_sum(terms):
    prefix = list(itertools.accumulate(terms))
    if min(prefix) >= ACC_MIN and max(prefix) <= ACC_MAX:
        return prefix[-1], False
    acc = terms[0]
    saturated = False
    for term in terms[1:]:
        acc += term
        if acc > ACC_MAX or acc < ACC_MIN:
            acc = clamp(acc, ACC_MIN, ACC_MAX)
            saturated = True
    return acc, saturated


def segment_streams(segment):
    """Pulse weights and I and Q samples of a segment, in time order."""
    weights = []
    sample_i = []
    sample_q = []
    for signs, data in segment:
        weights.append(-1 if signs & 1 else 1)
        weights.append(-1 if signs & 2 else 1)
        for i, q in beat_samples(data):
            sample_i.append(i)
            sample_q.append(q)
    return weights, sample_i, sample_q


def tap_terms(weights, samples, head, j):
    """c_j(b) for every beat b of the segment."""
    p = j & 1
    depth = head + (j >> 1)
    terms = []
    for b in range(len(samples) // 4):
        q = 2 * b - depth
        w0 = weights[q] if q >= 0 else 0
        w1 = weights[q + 1] if q + 1 >= 0 else 0
        terms.append(w0 * samples[4 * b + p] + w1 * samples[4 * b + p + 2])
    return terms


def accumulate(segment, offset, window_taps=DEFAULT_WINDOW_TAPS):
    """Bank state after a segment, given as (signs, data) per beat.

    Returns I and Q values and clamp flags of the W + 1 physical taps."""
    head = offset // 2
    weights, sample_i, sample_q = segment_streams(segment)
    tap_i = []
    tap_q = []
    tap_saturated = []
    for j in range(window_taps + 1):
        value_i, clamp_i = saturating_sum(tap_terms(weights, sample_i, head, j))
        value_q, clamp_q = saturating_sum(tap_terms(weights, sample_q, head, j))
        tap_i.append(value_i)
        tap_q.append(value_q)
        tap_saturated.append(clamp_i or clamp_q)
    return tap_i, tap_q, tap_saturated


def window_of(taps, offset, window_taps=DEFAULT_WINDOW_TAPS):
    first = offset & 1
    return taps[first:first + window_taps]


# UNLOAD

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def normalize_shift(values):
    for shift in range(MAX_SHIFT + 1):
        if all(WORD_MIN <= round_shift(v, shift) <= WORD_MAX for v in values):
            return shift
    raise AssertionError("no shift fits")


def unload(window_i, window_q):
    shift = normalize_shift(window_i + window_q)
    words = [((round_shift(i, shift) & 0xFFFF) << 16) | (round_shift(q, shift) & 0xFFFF)
             for i, q in zip(window_i, window_q)]
    return shift, words


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def cir_address(parity, visit, tap, window_taps=DEFAULT_WINDOW_TAPS):
    return parity * 128 + visit * window_taps + tap


# FIRST-PATH FINDER

def align(word, shift, frame_shift):
    i, q = split_word(word)
    return i >> (frame_shift - shift), q >> (frame_shift - shift)


def tap_powers(aligned_windows):
    taps = len(aligned_windows[0])
    return [sum(i * i + q * q for i, q in (window[t] for window in aligned_windows))
            for t in range(taps)]


def first_path_rejects(powers, noise_log2, scale, floor=0):
    """Returns (tap, no_path, rejecting taps).

    The rejecting taps are those compared before the first path was taken
    that crossed the noise-scaled threshold but not the floor. The compare of
    each sets floor_rejected."""
    taps = len(powers)
    noise_taps = 1 << noise_log2
    noise = sum(powers[:noise_taps])
    rejecting = []
    for t in range(noise_taps, taps):
        if powers[t] << (4 + noise_log2) > noise * scale:
            if powers[t] > floor << FLOOR_SHIFT:
                return t, False, rejecting
            rejecting.append(t)
    best = noise_taps
    for t in range(noise_taps, taps):
        if powers[t] > powers[best]:
            best = t
    return best, True, rejecting


def first_path_search(powers, noise_log2, scale, floor=0):
    """Returns (tap, no_path, floor_rejected)."""
    tap, no_path, rejecting = first_path_rejects(powers, noise_log2, scale, floor)
    return tap, no_path, bool(rejecting)


def tap_mask(taps):
    return sum(1 << t for t in taps)


def mask_taps(mask):
    return [t for t in range(mask.bit_length()) if mask >> t & 1]


def first_path(powers, noise_log2, scale, floor=0):
    """Returns (tap, no_path)."""
    tap, no_path, _ = first_path_search(powers, noise_log2, scale, floor)
    return tap, no_path


# CORDIC

def _check_width(*values):
    for v in values:
        if not -(1 << 17) <= v < (1 << 17):
            raise AssertionError("CORDIC value outside 18 bits: %d" % v)


def cordic_vectoring(x, y):
    z0 = 0
    if x < 0:
        x, y = -x, -y
        z0 = 0x8000
    z = 0
    for i, arc in enumerate(ARC_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + arc
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - arc
        _check_width(x, y)
    return (z0 + z) % 65536


def cordic_rotation(x, y, angle):
    u = angle % 65536
    quadrant = ((u + 0x2000) % 65536) >> 14
    z = ((u - quadrant * 0x4000 + 0x8000) % 65536) - 0x8000
    x, y = [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]
    for i, arc in enumerate(ARC_TABLE):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - arc
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + arc
        _check_width(x, y)
    return x, y


# DRIFT CORRECTOR

def drift_phases(theta0, theta1, theta2, mid_slot):
    d1 = signed(theta1 - theta0, 16)
    d2 = signed(theta2 - theta1, 16)
    phases = []
    for s in range(SLOTS):
        if s <= mid_slot:
            phases.append(((s * d1 * RECIPROCAL[mid_slot] + 32768) >> 16) % 65536)
        else:
            step = ((s - mid_slot) * d2 * RECIPROCAL[SLOTS - 1 - mid_slot] + 32768) >> 16
            phases.append((d1 + step) % 65536)
    return phases, d1, d2


def correct_phasor(phasor, phase):
    return cordic_rotation(phasor[0], phasor[1], (-phase) % 65536)


# STEERING SEARCH

def sat16(value):
    return clamp(value, WORD_MIN, WORD_MAX)


def beam_round(value, beam_shift):
    if beam_shift == 0:
        return sat16(value)
    return sat16((value + (1 << (beam_shift - 1))) >> beam_shift)


def beam_power(phasors, coefficients, beam_shift):
    beam_i = 0
    beam_q = 0
    for (x, y), (ci, cq) in zip(phasors, coefficients):
        beam_i += ci * x - cq * y
        beam_q += ci * y + cq * x
    bi = beam_round(beam_i, beam_shift)
    bq = beam_round(beam_q, beam_shift)
    return bi * bi + bq * bq


def steering_search(phasors, table, beam_shift):
    """Returns (index, power, all powers)."""
    powers = [beam_power(phasors, table[g], beam_shift) for g in range(GRID_POINTS)]
    best = 0
    index = 0
    for g, power in enumerate(powers):
        if power > best:
            best = power
            index = g
    return index, best, powers


# RECORD

def pack_record(no_path, saturated, frame_shift, tap, index, power, az_log2):
    status = (frame_shift << 2) | (int(saturated) << 1) | int(no_path)
    elevation = index >> az_log2
    azimuth = index & ((1 << az_log2) - 1)
    return (status << 56) | (tap << 48) | (elevation << 40) | (azimuth << 32) | power


def unpack_record(record):
    return {
        "status": record >> 56,
        "no_path": (record >> 56) & 1,
        "saturated": (record >> 57) & 1,
        "shift": (record >> 58) & 7,
        "tap": (record >> 48) & 0xFF,
        "elevation": (record >> 40) & 0xFF,
        "azimuth": (record >> 32) & 0xFF,
        "power": record & 0xFFFFFFFF,
    }


# STEERING TABLE

def steer_word(coefficients):
    """Three (I, Q) lanes into one 48-bit word."""
    word = 0
    for lane, (ci, cq) in enumerate(coefficients):
        word |= (((ci & 0xFF) << 8) | (cq & 0xFF)) << (16 * lane)
    return word


def steer_lanes(word):
    return [(signed(word >> (16 * lane + 8), 8), signed(word >> (16 * lane), 8)) for lane in range(3)]


def empty_steering():
    return [[(0, 0)] * ANTENNAS for _ in range(GRID_POINTS)]


# SCHEDULE

def schedule_slots(schedule):
    return [(schedule >> (3 * s)) & 7 for s in range(SLOTS)]


def pack_schedule(antennas):
    return sum((a & 7) << (3 * s) for s, a in enumerate(antennas))


def schedule_valid(slots, reference, mid_slot):
    if reference > 5 or not 1 <= mid_slot <= 6:
        return False
    if slots[0] != reference or slots[mid_slot] != reference or slots[7] != reference:
        return False
    others = [slots[s] for s in range(1, 7) if s != mid_slot]
    return sorted(others) == sorted(a for a in range(ANTENNAS) if a != reference)


def slot_visit(slot, mid_slot):
    if slot == mid_slot:
        return 1
    if slot == SLOTS - 1:
        return 2
    return 0


def last_other_slot(mid_slot):
    return 5 if mid_slot == 6 else 6


def overrun_limit(window_taps=DEFAULT_WINDOW_TAPS):
    """Latest seg_start after a seg_end that still meets the running unload."""
    return 2 * window_taps + 5


# SRAM TIMING
# Cycles count from the seg_end beat of slot L at the pins. Mainline has one CIR
# SRAM for each antenna; the cost-down derivative keeps antennas 2m and 2m + 1
# in SRAM m.

CIR_SINGLE = 1
CIR_PAIRS = 2

FINDER_FIRST_ASK = 10           # after 2W, the finder's read of antenna 0 of tap 0
FINDER_COMPARE_DELAY = 7        # read data in 3 cycles, alignment, two squarer stages, sum
READ_DATA_DELAY = 3

FinderRead = namedtuple("FinderRead", "tap antenna asked granted")


def cir_sram(antenna, antennas_per_sram=CIR_SINGLE):
    return antenna // antennas_per_sram


def unload_write_cycles(end_cycle, window_taps=DEFAULT_WINDOW_TAPS):
    """Cycles of an unload's W writes, from its own seg_end beat."""
    return range(end_cycle + window_taps + 7, end_cycle + 2 * window_taps + 7)


def sram_writes(closes, window_taps=DEFAULT_WINDOW_TAPS, antennas_per_sram=CIR_SINGLE):
    """(SRAM, cycle) pairs written by the unloads of segments that close at
    the given (seg_end cycle, antenna) pairs."""
    return {(cir_sram(antenna, antennas_per_sram), cycle)
            for end_cycle, antenna in closes for cycle in unload_write_cycles(end_cycle, window_taps)}


def finder_walk(slot_end, closes=(), window_taps=DEFAULT_WINDOW_TAPS, antennas_per_sram=CIR_SINGLE):
    """Reads of the finder and the cycle of each tap's compare, for the search
    that slot L's seg_end beat in cycle slot_end starts.

    closes holds (seg_end cycle, antenna) of the segments that end after slot
    L. A read is refused in every cycle in which an unload writes its SRAM and
    is asked again in the next, and every later read and compare waits for it.
    Returns the compare cycles of taps 0 to W - 1 and the reads in order."""
    written = sram_writes(closes, window_taps, antennas_per_sram)
    ask = slot_end + 2 * window_taps + FINDER_FIRST_ASK
    reads = []
    compares = []
    for tap in range(window_taps):
        for antenna in range(ANTENNAS):
            granted = ask
            while (cir_sram(antenna, antennas_per_sram), granted) in written:
                granted += 1
            reads.append(FinderRead(tap, antenna, ask, granted))
            ask = granted + 1
        compares.append(granted + FINDER_COMPARE_DELAY)
    return compares, reads


def finder_compare_cycles(slot_end, closes=(), window_taps=DEFAULT_WINDOW_TAPS, antennas_per_sram=CIR_SINGLE):
    return finder_walk(slot_end, closes, window_taps, antennas_per_sram)[0]


def finder_reads(slot_end, closes=(), window_taps=DEFAULT_WINDOW_TAPS, antennas_per_sram=CIR_SINGLE):
    return finder_walk(slot_end, closes, window_taps, antennas_per_sram)[1]


def refused_reads(reads):
    return [read for read in reads if read.granted > read.asked]


def bridge_grant(antenna, request_cycle, window_taps=DEFAULT_WINDOW_TAPS, closes=(), reads=(),
                 antennas_per_sram=CIR_SINGLE):
    """First cycle from request_cycle in which a bridge read of a CIR word of
    this antenna gets its SRAM: no unload writes it and no finder read is
    granted on it. Read data follows READ_DATA_DELAY cycles later."""
    sram = cir_sram(antenna, antennas_per_sram)
    busy = sram_writes(closes, window_taps, antennas_per_sram)
    for read in reads:
        if cir_sram(read.antenna, antennas_per_sram) == sram:
            busy.update((sram, cycle) for cycle in range(read.asked, read.granted + 1))
    cycle = request_cycle
    while (sram, cycle) in busy:
        cycle += 1
    return cycle


# REGISTERS

class Registers:
    def __init__(self, window_taps=DEFAULT_WINDOW_TAPS):
        self.window_taps = window_taps
        self.ctrl = 0
        self.status = 0
        self.schedule = 0x163088
        self.reference = 0
        self.mid_slot = 3
        self.frame_gap = 256
        self.detect = 0x240
        self.search = 0x805
        self.steering = empty_steering()

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.ctrl = data & 1
        elif address == STATUS:
            self.status &= ~(data & STATUS_STICKY_MASK)
        elif address == SCHEDULE:
            self.schedule = data & 0xFFFFFF
        elif address == REFERENCE:
            self.reference = data & 7
            mid_slot = (data >> 4) & 7
            if mid_slot not in (0, 7):
                self.mid_slot = mid_slot
        elif address == FRAME_GAP:
            self.frame_gap = data & 0xFFFF
        elif address == DETECT:
            self.detect = data & 0xFF03FF
        elif address == SEARCH:
            self.search = data & 0xF07
        elif address in (SHIFT0, SHIFT1, RECORD_LO, RECORD_HI, COUNTS, INFO):
            pass
        elif STEER_BASE <= address < STEER_BASE + GRID_POINTS * 32 and (address & 0x1F) < 24 and address % 4 == 0:
            grid = (address - STEER_BASE) >> 5
            antenna = (address & 0x1F) >> 2
            row = list(self.steering[grid])
            row[antenna] = (signed(data >> 8, 8), signed(data, 8))
            self.steering[grid] = row
        else:
            raise StimulusError("write to 0x%04x gets an ERROR response" % address)

    def config(self):
        return {
            "schedule": schedule_slots(self.schedule),
            "reference": self.reference,
            "mid_slot": self.mid_slot,
            "scale": self.detect & 0xFF,
            "noise_log2": (self.detect >> 8) & 3,
            "floor": (self.detect >> 16) & 0xFF,
            "az_log2": self.search & 7,
            "beam_shift": (self.search >> 8) & 0xF,
        }


# POST-PROCESSING

def antenna_slots(config):
    reference = config["reference"]
    slots = config["schedule"]
    return {a: 0 if a == reference else slots.index(a, 1, 7) for a in range(ANTENNAS)}


def finder_windows(cir, parity, config, shift_row, window_taps=DEFAULT_WINDOW_TAPS):
    """Aligned first-visit windows of the six antennas, their shifts and the frame shift.

    The first visits are all unloaded when the last non-reference slot ends,
    which is when the finder starts."""
    slot_of = antenna_slots(config)
    shifts = [shift_row[slot_of[a]] for a in range(ANTENNAS)]
    frame_shift = max(shifts)
    aligned = [[align(cir[(a, cir_address(parity, 0, t, window_taps))], shifts[a], frame_shift)
                for t in range(window_taps)] for a in range(ANTENNAS)]
    return aligned, shifts, frame_shift


def finder_search(cir, parity, config, shift_row, window_taps=DEFAULT_WINDOW_TAPS):
    """(tap, no_path, rejecting taps) of the first-path search."""
    aligned, _, _ = finder_windows(cir, parity, config, shift_row, window_taps)
    return first_path_rejects(tap_powers(aligned), config["noise_log2"], config["scale"], config["floor"])


def post_process(cir, parity, config, shift_row, saturated, steering, window_taps=DEFAULT_WINDOW_TAPS):
    """Record of one complete frame and the values behind it."""
    reference = config["reference"]
    mid_slot = config["mid_slot"]
    slot_of = antenna_slots(config)

    def word(antenna, visit, tap):
        return cir[(antenna, cir_address(parity, visit, tap, window_taps))]

    aligned, shifts, frame_shift = finder_windows(cir, parity, config, shift_row, window_taps)
    powers = tap_powers(aligned)
    tap, no_path, rejecting = first_path_rejects(powers, config["noise_log2"], config["scale"], config["floor"])

    thetas = [cordic_vectoring(*split_word(word(reference, v, tap))) for v in range(3)]
    phases, d1, d2 = drift_phases(thetas[0], thetas[1], thetas[2], mid_slot)
    corrected = [correct_phasor(aligned[a][tap], phases[slot_of[a]]) for a in range(ANTENNAS)]

    index, power, grid_powers = steering_search(corrected, steering, config["beam_shift"])
    record = pack_record(no_path, saturated, frame_shift, tap, index, power, config["az_log2"])
    detail = {
        "parity": parity, "shifts": shifts, "frame_shift": frame_shift, "powers": powers,
        "tap": tap, "no_path": no_path, "floor_rejected": bool(rejecting),
        "rejecting": rejecting, "thetas": thetas, "d1": d1, "d2": d2,
        "phases": phases, "windows": aligned, "aligned": [aligned[a][tap] for a in range(ANTENNAS)],
        "corrected": corrected, "index": index, "power": power, "grid_powers": grid_powers,
        "ties": [g for g, p in enumerate(grid_powers) if p == power],
    }
    return record, detail


# FRAME CONTROL

class Frame:
    def __init__(self, number, parity, config):
        self.number = number
        self.parity = parity
        self.config = config
        self.next_slot = 0
        self.failed = False
        self.saturated = False
        self.end_cycle = None
        self.record = None
        self.search_rejects = None      # rejecting taps of a search that has started


class Segment:
    def __init__(self, slot, antenna, offset):
        self.slot = slot
        self.antenna = antenna
        self.offset = offset
        self.beats = []


class LoryModel:
    def __init__(self, registers, window_taps=DEFAULT_WINDOW_TAPS):
        self.registers = registers
        self.window_taps = window_taps
        self.state = "wait"
        self.frame = None
        self.segment = None
        self.frames_started = 0
        self.last_marker = None
        self.last_unload_end = None
        self.previous_complete = None
        self.shift_table = [[0] * SLOTS for _ in range(2)]
        self.cir = {}
        self.records = []
        self.details = []
        self.frame_rejected = []
        self.events = []
        self.status = 0
        self.cycle = 0

    # events and failures
    def event(self, text):
        self.events.append((self.cycle, text))

    def cut_search(self):
        """A frame that stops between its finder start and its record.

        How far its search got depends on pipeline timing, so the stimulus is
        refused where that search would set floor_rejected."""
        frame = self.frame
        if frame is not None and frame.search_rejects and frame.record is None:
            raise StimulusError("cycle %d: frame %d stops in a search that sets floor_rejected"
                                % (self.cycle, frame.number))

    def fail(self, bit, text):
        if self.frame is not None and self.frame.saturated:
            raise StimulusError("cycle %d: a frame with a saturated segment fails" % self.cycle)
        self.cut_search()
        if self.segment is not None and self.segment.beats:
            if any(accumulate(self.segment.beats, self.segment.offset, self.window_taps)[2]):
                raise StimulusError("cycle %d: a saturated segment is discarded" % self.cycle)
        self.status |= bit
        self.event(text)
        if self.frame is not None:
            self.frame.failed = True
        self.segment = None
        self.state = "wait"

    def gap_expired(self, cycle):
        if self.segment is not None:
            return False
        if self.last_marker is None:
            elapsed = None
        else:
            elapsed = min(cycle - self.last_marker - 1, GAP_COUNT_MAX)
        frame_gap = self.registers.frame_gap
        if elapsed is None:
            if cycle <= frame_gap + GAP_MARGIN:
                raise StimulusError("cycle %d: first seg_start too early for the gap counter" % cycle)
            return True
        if abs(elapsed - frame_gap) <= GAP_MARGIN:
            raise StimulusError("cycle %d: seg_start %d cycles after a marker, too close to FRAME_GAP"
                                % (cycle, elapsed))
        return elapsed > frame_gap

    # segment start
    def take(self, beat, slot):
        config = self.frame.config
        if beat.antenna != config["schedule"][slot]:
            self.fail(STATUS_MARKER_ERROR, "antenna %d in slot %d, expected %d"
                      % (beat.antenna, slot, config["schedule"][slot]))
            return
        if self.last_unload_end is not None:
            distance = self.cycle - self.last_unload_end
            if distance <= overrun_limit(self.window_taps):
                self.fail(STATUS_OVERRUN, "overrun: seg_start %d cycles after seg_end" % distance)
                return
        self.segment = Segment(slot, beat.antenna, beat.offset)

    def start_frame(self, beat):
        if self.state == "frame" and not self.frame.failed:
            if self.frame.saturated:
                raise StimulusError("cycle %d: a frame with a saturated segment is abandoned" % self.cycle)
            self.cut_search()
            self.status |= STATUS_FRAME_ABANDONED
            self.event("frame %d abandoned" % self.frame.number)
        parity = self.frames_started & 1
        self.frame = Frame(self.frames_started, parity, self.registers.config())
        self.frames_started += 1
        self.frame_rejected.append([])
        self.state = "frame"
        self.event("frame %d starts, parity %d" % (self.frame.number, parity))
        config = self.frame.config
        if not schedule_valid(config["schedule"], config["reference"], config["mid_slot"]):
            self.status |= STATUS_SCHEDULE_ERROR
            self.frame.failed = True
            self.state = "wait"
            self.event("schedule error")
            return
        self.take(beat, 0)

    def on_start(self, beat):
        expired = self.gap_expired(self.cycle)
        if not self.registers.ctrl:
            if self.state == "frame":
                self.cut_search()
            self.segment = None
            self.state = "wait"
            self.event("seg_start dropped, disabled")
        elif expired:
            self.start_frame(beat)
        elif self.state == "frame" and self.segment is not None:
            self.fail(STATUS_MARKER_ERROR, "seg_start in an open segment")
        elif self.state == "frame":
            self.take(beat, self.frame.next_slot)
        elif self.state == "complete":
            finished = self.frame.end_cycle
            if self.frame.record is not None and self.cycle - finished < POST_DONE:
                raise StimulusError("cycle %d: ninth segment before the record is out" % self.cycle)
            self.status |= STATUS_MARKER_ERROR
            self.event("ninth segment")
        self.last_marker = self.cycle
        return self.segment is not None

    # segment end
    def close_segment(self):
        segment = self.segment
        frame = self.frame
        config = frame.config
        window_taps = self.window_taps
        tap_i, tap_q, tap_saturated = accumulate(segment.beats, segment.offset, window_taps)
        window_i = window_of(tap_i, segment.offset, window_taps)
        window_q = window_of(tap_q, segment.offset, window_taps)
        window_saturated = window_of(tap_saturated, segment.offset, window_taps)
        saturated = any(window_saturated)
        shift, words = unload(window_i, window_q)
        visit = slot_visit(segment.slot, config["mid_slot"])
        for k, word in enumerate(words):
            self.cir[(segment.antenna, cir_address(frame.parity, visit, k, window_taps))] = word
        self.shift_table[frame.parity][segment.slot] = shift
        if saturated:
            self.status |= STATUS_SATURATED
            frame.saturated = True
        self.event("slot %d antenna %d offset %d beats %d shift %d%s"
                   % (segment.slot, segment.antenna, segment.offset, len(segment.beats), shift,
                      " saturated" if saturated else ""))
        self.segment = None
        self.last_unload_end = self.cycle
        frame.next_slot = segment.slot + 1

        if segment.slot == last_other_slot(config["mid_slot"]):
            self.finder_start()
            if not frame.failed:
                _, _, frame.search_rejects = finder_search(self.cir, frame.parity, config,
                                                           self.shift_table[frame.parity], window_taps)
        if segment.slot == SLOTS - 1 and self.state == "frame":
            self.state = "complete"
            frame.end_cycle = self.cycle
            self.finish_frame()

    def finder_start(self):
        previous = self.previous_complete
        if previous is None or previous.record is None:
            return
        distance = self.cycle - previous.end_cycle
        if distance < POST_OVERRUN_CERTAIN:
            self.fail(STATUS_OVERRUN, "post-processing overrun, %d cycles after slot 7" % distance)
        elif distance < POST_DONE:
            raise StimulusError("cycle %d: finder start %d cycles after the previous slot 7"
                                % (self.cycle, distance))

    def finish_frame(self):
        frame = self.frame
        if frame.failed:
            return
        record, detail = post_process(self.cir, frame.parity, frame.config,
                                      self.shift_table[frame.parity], frame.saturated,
                                      self.registers.steering, self.window_taps)
        frame.record = record
        detail["frame"] = frame.number
        detail["cycle"] = self.cycle
        if detail["floor_rejected"]:
            self.status |= STATUS_FLOOR_REJECTED
            self.frame_rejected[frame.number] = detail["rejecting"]
            self.event("floor_rejected")
        self.records.append(record)
        self.details.append(detail)
        self.previous_complete = frame
        self.event("record %016x" % record)

    def on_end(self, beat):
        self.last_marker = self.cycle
        if self.state == "frame" and self.segment is not None:
            self.close_segment()
        elif self.state == "frame":
            self.fail(STATUS_MARKER_ERROR, "seg_end without a segment")

    # beat stream
    def step(self, beat):
        self.cycle += beat.idle
        taken = False
        if beat.start:
            taken = self.on_start(beat)
        if self.segment is not None:
            self.segment.beats.append((beat.signs, beat.data))
        if beat.end:
            if taken:
                self.close_segment()
            else:
                self.on_end(beat)
        self.cycle += 1

    def run(self, beats, trailing_idle=0):
        for beat in beats:
            self.step(beat)
        self.cycle += trailing_idle
        if self.previous_complete is not None and self.previous_complete.record is not None:
            if self.cycle - self.previous_complete.end_cycle < POST_DONE:
                raise StimulusError("trailing idle too short for the last record")
        return self

    # results
    def shift_register(self, parity):
        return sum(s << (3 * slot) for slot, s in enumerate(self.shift_table[parity]))

    def final_registers(self):
        counts = len(self.records) & 0xFFFF
        return [self.shift_register(0), self.shift_register(1),
                (self.registers.status | self.status) & STATUS_STICKY_MASK, counts]


def simulate(writes, steering_rows, beats, trailing_idle, window_taps=DEFAULT_WINDOW_TAPS):
    registers = Registers(window_taps)
    for grid, row in enumerate(steering_rows):
        registers.steering[grid] = list(row)
    for address, data in writes:
        registers.write(address, data)
    return LoryModel(registers, window_taps).run(beats, trailing_idle)


# CASE FILES

SENTINEL_STIM = (1 << 96) - 1
REJECTED_END = (1 << 64) - 1
IDLE_ONLY_FLAG = 1 << 66


def stim_line(beat):
    value = ((beat.idle & 0xFFFF) << 80) | (int(beat.start) << 79) | (int(beat.end) << 78)
    value |= ((beat.antenna & 7) << 75) | ((beat.offset & 0x3F) << 69) | ((beat.signs & 3) << 67)
    value |= beat.data & ((1 << 64) - 1)
    return "%024x" % value


def parse_stim_line(value):
    if value == SENTINEL_STIM:
        return "end", None
    idle = (value >> 80) & 0xFFFF
    if value & IDLE_ONLY_FLAG:
        return "idle", idle
    return "beat", Beat(idle, (value >> 79) & 1, (value >> 78) & 1, (value >> 75) & 7,
                        (value >> 69) & 0x3F, (value >> 67) & 3, value & ((1 << 64) - 1))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(directory):
    words = read_hex(os.path.join(directory, "regs.hex"))
    writes = []
    for k in range(0, len(words), 2):
        if words[k] == 0xFFFFFFFF:
            break
        writes.append((words[k], words[k + 1]))
    else:
        raise ValueError("regs.hex has no sentinel")
    steer = read_hex(os.path.join(directory, "steer.hex"))
    if len(steer) != GRID_POINTS:
        raise ValueError("steer.hex must hold %d lines" % GRID_POINTS)
    rows = [steer_lanes(v & ((1 << 48) - 1)) + steer_lanes(v >> 48) for v in steer]
    beats = []
    trailing_idle = 0
    ended = False
    for value in read_hex(os.path.join(directory, "stim.hex")):
        kind, item = parse_stim_line(value)
        if kind == "end":
            ended = True
            break
        if trailing_idle:
            raise ValueError("stim.hex continues after an idle-only line")
        if kind == "idle":
            trailing_idle = item
        else:
            beats.append(item)
    if not ended:
        raise ValueError("stim.hex has no sentinel")
    return writes, rows, beats, trailing_idle


def read_expected(directory):
    def until_sentinel(name, sentinel):
        values = read_hex(os.path.join(directory, name))
        if sentinel not in values:
            raise ValueError("%s has no sentinel" % name)
        return values[:values.index(sentinel)]

    records = until_sentinel("records.hex", (1 << 64) - 1)
    cir = {}
    for value in until_sentinel("cir.hex", (1 << 48) - 1):
        cir[(value >> 44, (value >> 32) & 0xFFF)] = value & 0xFFFFFFFF
    final = read_hex(os.path.join(directory, "final.hex"))
    if len(final) != 4:
        raise ValueError("final.hex must hold 4 lines")
    rejected = until_sentinel("rejected.hex", REJECTED_END)
    if any(mask & 1 for mask in rejected):
        raise ValueError("rejected.hex sets floor_rejected at tap 0, which is always a noise tap")
    return records, cir, final, [mask_taps(mask) for mask in rejected]


def check_case(directory, window_taps=DEFAULT_WINDOW_TAPS, verbose=False):
    writes, rows, beats, trailing_idle = read_case(directory)
    model = simulate(writes, rows, beats, trailing_idle, window_taps)
    records, cir, final, rejected = read_expected(directory)
    if verbose:
        for cycle, text in model.events:
            print("%8d  %s" % (cycle, text))
    problems = []
    if model.records != records:
        first = next((k for k, (a, b) in enumerate(zip(model.records, records)) if a != b),
                     min(len(model.records), len(records)))
        problems.append("records differ from record %d (model %d records, file %d)"
                        % (first, len(model.records), len(records)))
    if model.cir != cir:
        problems.append("CIR words differ")
    if model.final_registers() != final:
        problems.append("final registers differ")
    if model.frame_rejected != rejected:
        problems.append("floor_rejected of the frames differs")
    return model, problems


def main(argv):
    import argparse
    parser = argparse.ArgumentParser(description="Run the model on case directories and compare.")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--window-taps", type=int, default=DEFAULT_WINDOW_TAPS)
    parser.add_argument("--events", action="store_true", help="print the frame-control events")
    args = parser.parse_args(argv)
    failed = 0
    for directory in args.cases:
        name = os.path.basename(os.path.normpath(directory))
        try:
            model, problems = check_case(directory, args.window_taps, args.events)
        except (OSError, ValueError, StimulusError) as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
            continue
        if problems:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("PASS %s: %d records, %d cycles" % (name, len(model.records), model.cycle))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
