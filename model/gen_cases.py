#!/usr/bin/env python3
import argparse
import bisect
import cmath
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lory_model as model
from lory_model import CTRL, DETECT, FRAME_GAP, REFERENCE, SCHEDULE, SEARCH

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEGMENT_GAP = 151                   # cycles from seg_end to the next seg_start
FRAME_MARGIN = 24                   # cycles beyond FRAME_GAP between frames
PULSE_SHAPE = ((-1, 0.15), (0, 1.0), (1, 0.15))


# ARRAY AND STEERING TABLE

# Antenna positions in half wavelengths, two rows of three.
POSITIONS = [(a % 3, a // 3) for a in range(model.ANTENNAS)]


def grid_direction(index, az_log2):
    az_count = 1 << az_log2
    el_count = model.GRID_POINTS >> az_log2
    azimuth = math.radians(-60 + 120 * ((index & (az_count - 1)) + 0.5) / az_count)
    elevation = math.radians(-50 + 100 * ((index >> az_log2) + 0.5) / el_count)
    return math.sin(azimuth) * math.cos(elevation), math.sin(elevation)


def array_phases(direction):
    u, v = direction
    return [math.pi * (x * u + y * v) for x, y in POSITIONS]


def steering_table(az_log2, amplitude):
    rows = []
    for g in range(model.GRID_POINTS):
        row = []
        for psi in array_phases(grid_direction(g, az_log2)):
            ci = model.clamp(round(amplitude * math.cos(-psi)), -128, 127)
            cq = model.clamp(round(amplitude * math.sin(-psi)), -128, 127)
            row.append((ci, cq))
        rows.append(row)
    return rows


# SIGNALS

def quantize(value):
    return model.clamp(int(math.floor(value + 0.5)), -128, 127)


def noise_beat(rng, sigma):
    samples = [(quantize(rng.gauss(0, sigma)), quantize(rng.gauss(0, sigma))) for _ in range(4)]
    return rng.randrange(4), model.pack_samples(samples)


def segment_beats(rng, count, offset, paths, noise, pulses=None, shape=PULSE_SHAPE):
    """Beats of one segment: (signs, data) each.

    paths holds (window tap, complex amplitude); the pulse on sample 2q reaches
    lag offset + tap with a short pulse shape around it."""
    if pulses is None:
        pulses = [rng.choice((1, -1)) for _ in range(2 * count)]
    samples = 4 * count
    real = [0.0] * samples
    imag = [0.0] * samples
    for tap, amplitude in paths:
        for spread, gain in shape:
            ar = amplitude.real * gain
            ai = amplitude.imag * gain
            base = offset + tap + spread
            for q, w in enumerate(pulses):
                n = 2 * q + base
                if 0 <= n < samples:
                    real[n] += w * ar
                    imag[n] += w * ai
    beats = []
    for b in range(count):
        quad = []
        for n in range(4 * b, 4 * b + 4):
            quad.append((quantize(real[n] + rng.gauss(0, noise)), quantize(imag[n] + rng.gauss(0, noise))))
        signs = (pulses[2 * b] < 0) | ((pulses[2 * b + 1] < 0) << 1)
        beats.append((signs, model.pack_samples(quad)))
    return beats


class Scene:
    """A source in one direction with a few paths, seen by all six antennas."""

    def __init__(self, rng, direction, paths, drift, noise, phase=None, gains=True, visits=None,
                 shape=PULSE_SHAPE):
        self.direction = direction
        self.shape = shape
        self.paths = paths                  # (tap, amplitude, direct)
        self.noise = noise
        self.phase = rng.uniform(-math.pi, math.pi) if phase is None else phase
        if visits is None:
            self.slot_phase = [self.phase + drift * s for s in range(model.SLOTS)]
        else:
            self.slot_phase = visit_phases(self.phase, *visits)
        self.gain = [rng.uniform(0.85, 1.15) if gains else 1.0 for _ in range(model.ANTENNAS)]
        self.scatter = [[rng.uniform(-math.pi, math.pi) for _ in paths] for _ in range(model.ANTENNAS)]

    def channel(self, antenna, slot):
        psi = array_phases(self.direction)[antenna]
        taps = []
        for k, (tap, amplitude, direct) in enumerate(self.paths):
            angle = (psi if direct else self.scatter[antenna][k]) + self.slot_phase[slot]
            taps.append((tap, amplitude * self.gain[antenna] * cmath.exp(1j * angle)))
        return taps


def visit_phases(phase, mid_slot, first_step, second_step):
    """Carrier phase per slot, linear between the reference visits."""
    phases = []
    for s in range(model.SLOTS):
        if s <= mid_slot:
            phases.append(phase + first_step * s / mid_slot)
        else:
            phases.append(phase + first_step + second_step * (s - mid_slot) / (model.SLOTS - 1 - mid_slot))
    return phases


# STIMULUS STREAM

class Stream:
    def __init__(self, rng, duty=True, filler_noise=6):
        self.rng = rng
        self.duty = duty
        self.filler_noise = filler_noise
        self.beats = []
        self.cycle = 0
        self.pending = 0
        self.trailing = 0
        self.last_end = None

    def idle(self, cycles):
        self.pending += cycles
        self.cycle += cycles

    def beat(self, signs, data, start=False, end=False, antenna=None, offset=None, exact=False):
        if self.duty and self.cycle % 16 == 15 and not exact:
            self.idle(1)
        if self.pending > 0xFFFF:
            raise ValueError("idle time too long for one line")
        if not start:
            antenna = self.rng.randrange(8)
            offset = self.rng.randrange(64)
        cycle = self.cycle
        self.beats.append(model.Beat(self.pending, int(start), int(end), antenna, offset, signs, data))
        self.pending = 0
        self.cycle += 1
        if end:
            self.last_end = cycle
        return cycle

    def filler_until(self, cycle):
        while self.cycle < cycle:
            self.beat(*noise_beat(self.rng, self.filler_noise))

    def idle_until(self, cycle):
        if self.cycle < cycle:
            self.idle(cycle - self.cycle)

    def segment(self, beats, antenna, offset, stray_start=None, pause=None, exact=False):
        last = len(beats) - 1
        for b, (signs, data) in enumerate(beats):
            if pause and pause[0] == b:
                self.idle(pause[1])
            if stray_start == b:
                self.beat(signs, data, start=True, antenna=antenna, offset=offset)
                continue
            self.beat(signs, data, start=(b == 0), end=(b == last), antenna=antenna, offset=offset,
                      exact=(exact and b == 0))

    def gap_exact(self, cycles, fill=True):
        """Puts the next beat exactly this many cycles after the last seg_end."""
        target = self.last_end + cycles
        require(self.cycle <= target, "gap of %d cycles already passed" % cycles)
        if fill:
            self.filler_until(target - 1)
        self.idle_until(target)

    def finish(self, trailing=2000):
        self.trailing = max(0, self.last_end + trailing - self.cycle)
        self.cycle += self.trailing


def emit_frame(stream, rng, schedule, scene, lengths, offsets, gap_fill=True, options=None):
    """Eight segments with SEGMENT_GAP cycles or more between them.

    options per slot: antenna (sent instead of the schedule's), skip, overrun
    (seg_start two cycles after the previous seg_end), stray_start (beat index),
    stray_end (cycles after seg_end), pause (idle cycles before a beat index),
    gap (cycles before seg_start), exact_gap (the same, with no duty idle
    before the seg_start beat), beats (given beats)."""
    options = options or {}
    for slot in range(model.SLOTS):
        option = options.get(slot, {})
        if option.get("skip"):
            continue
        antenna = schedule[slot]
        offset = offsets[slot]
        if "beats" in option:
            beats = option["beats"]
        else:
            beats = segment_beats(rng, lengths[slot], offset, scene.channel(antenna, slot), scene.noise,
                                  shape=scene.shape)
        exact = stream.last_end is not None and slot > 0 and "exact_gap" in option
        if exact:
            stream.gap_exact(option["exact_gap"], gap_fill)
        elif stream.last_end is not None and slot > 0:
            if option.get("overrun"):
                stream.idle_until(stream.last_end + 2)
            else:
                target = stream.last_end + option.get("gap", SEGMENT_GAP + rng.randrange(8))
                if gap_fill:
                    stream.filler_until(target)
                else:
                    stream.idle_until(target)
        stream.segment(beats, option.get("antenna", antenna), offset, option.get("stray_start"),
                       option.get("pause"), exact)
        if "stray_end" in option:
            stream.filler_until(stream.last_end + option["stray_end"])
            stream.beat(*noise_beat(rng, stream.filler_noise), end=True)


def frame_gap(stream, registers_gap, fill=True, extra=0):
    target = stream.last_end + registers_gap + FRAME_MARGIN + extra
    if fill:
        stream.filler_until(target)
    else:
        stream.idle_until(target)


def lead_in(stream, registers_gap):
    stream.idle(registers_gap + FRAME_MARGIN + 16)


# CASE FILES

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_model(writes, steering, stream, window_taps):
    return model.simulate(writes, steering, stream.beats, stream.trailing, window_taps)


def write_case(root, name, writes, steering, stream, window_taps):
    result = run_model(writes, steering, stream, window_taps)
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)

    lines = []
    for address, data in writes:
        lines += ["%08x" % address, "%08x" % data]
    lines.append("ffffffff")
    write_lines(os.path.join(directory, "regs.hex"), lines)

    write_lines(os.path.join(directory, "steer.hex"),
                ["%024x" % ((model.steer_word(row[3:]) << 48) | model.steer_word(row[:3])) for row in steering])

    lines = [model.stim_line(beat) for beat in stream.beats]
    if stream.trailing:
        lines.append("%024x" % ((stream.trailing << 80) | model.IDLE_ONLY_FLAG))
    lines.append("f" * 24)
    write_lines(os.path.join(directory, "stim.hex"), lines)

    write_lines(os.path.join(directory, "records.hex"),
                ["%016x" % record for record in result.records] + ["f" * 16])

    write_lines(os.path.join(directory, "cir.hex"),
                ["%012x" % ((antenna << 44) | (address << 32) | result.cir[(antenna, address)])
                 for antenna, address in sorted(result.cir)] + ["f" * 12])

    write_lines(os.path.join(directory, "final.hex"), ["%08x" % value for value in result.final_registers()])

    write_lines(os.path.join(directory, "rejected.hex"),
                ["%016x" % model.tap_mask(taps) for taps in result.frame_rejected] + ["f" * 16])

    checked, problems = model.check_case(directory, window_taps)
    if problems:
        raise AssertionError("%s: files do not reproduce: %s" % (name, "; ".join(problems)))
    return result


def default_writes(fields=None):
    fields = fields or {}
    writes = []
    for address in (SCHEDULE, REFERENCE, FRAME_GAP, DETECT, SEARCH):
        if address in fields:
            writes.append((address, fields[address]))
    writes.append((CTRL, 1))
    return writes


def reference_field(reference, mid_slot):
    return (mid_slot << 4) | reference


def random_lengths(rng, low=64, high=256):
    return [rng.randint(low, high) for _ in range(model.SLOTS)]


def require(condition, text):
    if not condition:
        raise AssertionError(text)


# CASES

def case_frames(rng, window_taps):
    writes = default_writes()
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, 256)

    az_log2 = 5
    targets = [(3 << az_log2) | 13, (5 << az_log2) | 20]
    offsets = [20, 37]
    first_taps = [10, 9]
    for k in range(2):
        direction = grid_direction(targets[k], az_log2)
        paths = [(first_taps[k], 36.0, True), (first_taps[k] + 3, 95.0, False),
                 (first_taps[k] + 8, 28.0, False), (first_taps[k] + 14, 16.0, False)]
        scene = Scene(rng, direction, paths, drift=0.35 * (1 - 2 * k), noise=5.0)
        if k:
            frame_gap(stream, 256)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 128, 256), [offsets[k]] * 8)
    stream.finish()

    # Copy the first frame's best vector to a later grid index, so that the
    # best power appears twice and the lower index must win.
    steering = steering_table(az_log2, 40)
    first = run_model(writes, steering, stream, window_taps)
    best = first.details[0]["index"]
    duplicate = 255 if best < 200 else 17
    require(duplicate > best, "tie index must follow the best index")
    steering[duplicate] = list(steering[best])
    result = run_model(writes, steering, stream, window_taps)
    detail = result.details[0]
    require(detail["ties"] == [best, duplicate], "frames: tie not formed %s" % detail["ties"])
    for k, detail in enumerate(result.details):
        require(not detail["no_path"] and detail["tap"] == first_taps[k],
                "frames: first path %d (no_path %d)" % (detail["tap"], detail["no_path"]))
    return writes, steering, stream


def standard_scene(rng, target, az_log2, first_tap, drift, strength=1.0, noise=5.0, visits=None):
    paths = [(first_tap, 50.0 * strength, True), (first_tap + 3, 95.0 * strength, False),
             (first_tap + 8, 28.0 * strength, False), (first_tap + 14, 16.0 * strength, False)]
    return Scene(rng, grid_direction(target, az_log2), paths, drift, noise, visits=visits)


def check_paths(name, result, taps):
    require(len(result.details) == len(taps), "%s: %d records" % (name, len(result.details)))
    for detail, tap in zip(result.details, taps):
        require(not detail["no_path"] and detail["tap"] == tap,
                "%s: frame %d first path %d (no_path %d), expected %d"
                % (name, detail["frame"], detail["tap"], detail["no_path"], tap))


def case_workload(rng, window_taps):
    schedule = [2, 5, 3, 0, 2, 1, 4, 2]
    writes = default_writes({SCHEDULE: model.pack_schedule(schedule), REFERENCE: reference_field(2, 4)})
    az_log2 = 5
    stream = Stream(rng)
    lead_in(stream, 256)
    targets = [(2 << az_log2) | 7, (6 << az_log2) | 25]
    for k, target in enumerate(targets):
        if k:
            frame_gap(stream, 256)
        scene = standard_scene(rng, target, az_log2, 11, drift=0.08, strength=0.7, noise=8.0)
        scene.shape = ((0, 1.0),)
        emit_frame(stream, rng, schedule, scene, [4096] * 8, [24 + 5 * k] * 8)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths("workload", result, [11, 11])
    require(result.final_registers()[2] == 0, "workload: status set")
    return writes, steering, stream


def case_offsets(rng, window_taps):
    schedule = [1, 4, 1, 0, 5, 2, 3, 1]
    writes = default_writes({SCHEDULE: model.pack_schedule(schedule), REFERENCE: reference_field(1, 2),
                               DETECT: (3 << 8) | 0x60, SEARCH: (9 << 8) | 4})
    az_log2 = 4
    stream = Stream(rng)
    lead_in(stream, 256)
    frames = [[0, 1, 2, 62, 63, 33, 8, 45],
              [63, 62, 2, 1, 0, 17, 50, 29],
              [rng.randrange(64) for _ in range(8)]]
    taps = [12, 14, 13]
    for k, offsets in enumerate(frames):
        if k:
            frame_gap(stream, 256)
        scene = standard_scene(rng, rng.randrange(256), az_log2, taps[k], drift=-0.2 + 0.15 * k)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 96, 256), offsets)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths("offsets", result, taps)
    return writes, steering, stream


def strong_beats(rng, count, offset, tap, amplitude):
    """A single noise-free path of full-scale samples."""
    return segment_beats(rng, count, offset, [(tap, amplitude)], 0.0, shape=((0, 1.0),))


def set_tap_value(beats, offset, window_tap, target):
    """Shortens the segment and sets the I samples of its last beat so that
    the window tap ends exactly at target, without a clamp on the way."""
    j = (offset & 1) + window_tap
    depth = offset // 2 + (j >> 1)
    weights, sample_i, _ = model.segment_streams(beats)
    terms = model.tap_terms(weights, sample_i, offset // 2, j)
    total = 0
    for last, term in enumerate(terms):
        if total + 254 >= target:
            break
        total += term
    require(0 < target - total <= 254 and total < model.ACC_MAX, "tap value out of reach")
    beats = beats[:last + 1]
    need = target - total
    signs, data = beats[last]
    samples = model.beat_samples(data)
    first = min(need, 127)
    p = j & 1
    q = 2 * last - depth
    samples[p] = (weights[q] * first, samples[p][1])
    samples[p + 2] = (weights[q + 1] * (need - first), samples[p + 2][1])
    beats[last] = (signs, model.pack_samples(samples))
    return beats


def case_saturate(rng, window_taps):
    schedule = [4, 0, 1, 2, 3, 4, 5, 4]
    writes = default_writes({SCHEDULE: model.pack_schedule(schedule), REFERENCE: reference_field(4, 5),
                               DETECT: (1 << 8) | 0xC0, SEARCH: (12 << 8) | 5})
    az_log2 = 5
    stream = Stream(rng)
    lead_in(stream, 256)
    offset = 30
    tap = 12

    # slot 1: 8,800 full-scale beats drive window tap 12 to +2^21 - 1
    saturating = strong_beats(rng, 8800, offset, tap, 127.0)
    # slot 3: window tap 12 ends at 2,097,135, which needs shift 7 without saturating
    near = set_tap_value(strong_beats(rng, 8300, offset, tap, 127.0), offset, tap, 2097135)
    after, _, flags = model.accumulate(near, offset, window_taps)
    require(after[(offset & 1) + tap] == 2097135 and not any(flags), "saturate: tap value")

    scene = standard_scene(rng, (4 << az_log2) | 9, az_log2, tap, drift=0.1)
    lengths = random_lengths(rng, 64, 128)
    emit_frame(stream, rng, schedule, scene, lengths, [offset] * 8,
               options={1: {"beats": saturating}, 3: {"beats": near}})
    frame_gap(stream, 256)
    scene = standard_scene(rng, (1 << az_log2) | 22, az_log2, tap, drift=0.1)
    emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 128), [offset + 1] * 8)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    require(len(result.records) == 2, "saturate: records")
    first, second = [model.unpack_record(r) for r in result.records]
    require(first["saturated"] and first["shift"] == 7, "saturate: first record")
    require(not second["saturated"], "saturate: second record")
    require(result.shift_table[0][1] == 7 and result.shift_table[0][3] == 7, "saturate: shifts")
    require(result.cir[(0, tap)] >> 16 == 16384, "saturate: saturated word")
    require(result.cir[(2, tap)] >> 16 == 16384, "saturate: rounded word")
    return writes, steering, stream


def quadrant(word):
    i, q = model.split_word(word)
    return (i < 0) * 2 + ((i < 0) != (q < 0))


class AxisScene:
    """One noise-free full-scale path whose phase per antenna and slot is given."""

    def __init__(self, tap, phases):
        self.tap = tap
        self.phases = phases                # degrees, by (antenna, slot)
        self.noise = 0.0
        self.shape = ((0, 1.0),)

    def channel(self, antenna, slot):
        return [(self.tap, 127.0 * cmath.exp(1j * math.radians(self.phases[(antenna, slot)])))]


def axis_phases(schedule, reference, mid_slot):
    """Phasors close to the axes, one quadrant after the other, and reference
    visits 174.6 and -172.8 degrees apart."""
    phases = {}
    angle = 5.0
    for slot, antenna in enumerate(schedule):
        if antenna != reference:
            phases[(antenna, slot)] = angle
            angle += 92.0
    for slot in range(model.SLOTS):
        if slot <= mid_slot:
            phases[(reference, slot)] = -3.0 + 174.6 * slot / mid_slot
        else:
            phases[(reference, slot)] = 171.6 - 172.8 * (slot - mid_slot) / (model.SLOTS - 1 - mid_slot)
    return phases


def cordic_case(rng, window_taps, name, schedule, reference, mid_slot, steps, detect, search):
    writes = default_writes({SCHEDULE: model.pack_schedule(schedule),
                             REFERENCE: reference_field(reference, mid_slot),
                             DETECT: detect, SEARCH: search})
    az_log2 = search & 7
    stream = Stream(rng)
    lead_in(stream, 256)
    tap = 10
    for k, (first_step, second_step) in enumerate(steps):
        if k:
            frame_gap(stream, 256)
        paths = [(tap, 110.0, True), (tap + 4, 30.0, False), (tap + 9, 18.0, False)]
        # an ideal pulse keeps the taps beside the strong first path clean
        scene = Scene(rng, grid_direction(rng.randrange(model.GRID_POINTS), az_log2), paths, 0.0, 4.0,
                      phase=math.pi / 2 * k + 0.3, visits=(mid_slot, first_step, second_step),
                      shape=((0, 1.0),))
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 256), [rng.randrange(40)] * 8)

    # 136 beats at offset 20 put 257 pulses on window tap 10, 257 x 127 = 32,639
    frame_gap(stream, 256)
    emit_frame(stream, rng, schedule, AxisScene(tap, axis_phases(schedule, reference, mid_slot)),
               [136] * 8, [20] * 8)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths(name, result, [tap] * (len(steps) + 1))
    quadrants = set()
    peak = 0
    detail = result.details[-1]
    for antenna in range(model.ANTENNAS):
        for visit in range(3 if antenna == reference else 1):
            word = result.cir[(antenna, model.cir_address(detail["parity"], visit, tap, window_taps))]
            quadrants.add(quadrant(word))
            peak = max(peak, max(abs(v) for v in model.split_word(word)))
    require(quadrants == {0, 1, 2, 3} and peak > 32000, "%s: quadrants %s, peak %d" % (name, quadrants, peak))
    drifts = [d for detail in result.details for d in (detail["d1"], detail["d2"])]
    require(max(drifts) > 31000 and min(drifts) < -31000, "%s: drifts %s" % (name, drifts))
    require(len(set(d["power"] for d in result.details)) == len(result.details), "%s: beam saturates" % name)
    return writes, steering, stream


NEAR_PI = math.pi * 0.97


def case_cordic(rng, window_taps):
    steps = [(NEAR_PI, -NEAR_PI), (-NEAR_PI, NEAR_PI), (math.pi * 0.99, math.pi * 0.985),
             (-math.pi * 0.99, -math.pi * 0.985)]
    return cordic_case(rng, window_taps, "cordic", [3, 3, 5, 0, 4, 1, 2, 3], 3, 1, steps,
                       0x2C0, (11 << 8) | 6)


def case_cordic_m6(rng, window_taps):
    steps = [(NEAR_PI, -NEAR_PI), (-NEAR_PI, NEAR_PI), (math.pi * 0.99, math.pi * 0.985)]
    return cordic_case(rng, window_taps, "cordic_m6", [5, 4, 2, 0, 3, 1, 5, 5], 5, 6, steps,
                       0xA0, (10 << 8) | 3)


def case_markers(rng, window_taps):
    gap = 1600
    writes = default_writes({FRAME_GAP: gap, DETECT: (2 << 8) | 0x80})
    schedule = model.schedule_slots(0x163088)
    az_log2 = 5
    stream = Stream(rng)
    lead_in(stream, gap)
    plans = [
        ("ninth segment after a good frame", {}),
        ("antenna mismatch in slot 2", {2: {"antenna": 4}}),
        ("antenna mismatch in slot 0", {0: {"antenna": 5}}),
        ("seg_start inside slot 3", {3: {"stray_start": 30}}),
        ("seg_end after slot 4 without a segment", {4: {"stray_end": 40}}),
        ("overrun in slot 5", {5: {"overrun": True}}),
        ("slot 3 lost", {3: {"skip": True}}),
        ("slot 7 lost, abandoned", {7: {"skip": True}}),
        ("good frame", {}),
        ("good frame", {}),
    ]
    for k, (_, options) in enumerate(plans):
        if k:
            frame_gap(stream, gap)
        scene = standard_scene(rng, rng.randrange(256), az_log2, 10, drift=0.2)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 96), [16 + k] * 8, options=options)
        if k == 0:
            stream.filler_until(stream.last_end + model.POST_DONE + 100)
            ninth = segment_beats(rng, 64, 16, scene.channel(0, 7), scene.noise)
            stream.segment(ninth, 0, 16)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths("markers", result, [10, 10, 10])
    status = model.STATUS_MARKER_ERROR | model.STATUS_OVERRUN | model.STATUS_FRAME_ABANDONED
    require(result.final_registers()[2] == status, "markers: status %02x" % result.final_registers()[2])
    return writes, steering, stream


def case_antenna(rng, window_taps):
    """Antenna mismatches alone, so that a frame left open by one would show
    as abandoned when the next frame starts."""
    writes = default_writes({DETECT: (2 << 8) | 0x80})
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, 256)
    plans = [{}, {0: {"antenna": 3}}, {}, {3: {"antenna": 1}}, {1: {"antenna": 0}}, {7: {"antenna": 5}}, {}]
    for k, options in enumerate(plans):
        if k:
            frame_gap(stream, 256)
        scene = standard_scene(rng, rng.randrange(256), 5, 10, drift=0.2)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 96), [18 + k] * 8, options=options)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths("antenna", result, [10, 10, 10])
    require(result.final_registers()[2] == model.STATUS_MARKER_ERROR,
            "antenna: status %02x" % result.final_registers()[2])
    return writes, steering, stream


def case_schedule(rng, window_taps):
    schedule = [0, 1, 2, 0, 3, 4, 4, 0]
    writes = default_writes({SCHEDULE: model.pack_schedule(schedule), REFERENCE: 0x70})
    stream = Stream(rng)
    lead_in(stream, 256)
    for k in range(2):
        if k:
            frame_gap(stream, 256)
        scene = standard_scene(rng, rng.randrange(256), 5, 10, drift=0.2)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 96), [12] * 8)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    require(not result.records and result.final_registers() == [0, 0, model.STATUS_SCHEDULE_ERROR, 0],
            "schedule: unexpected result")
    return writes, steering, stream


def case_frame_gap(rng, window_taps):
    gap = 300
    writes = default_writes({FRAME_GAP: gap, DETECT: (2 << 8) | 0x60})
    schedule = model.schedule_slots(0x163088)
    az_log2 = 5
    stream = Stream(rng)
    lead_in(stream, gap)
    for k in range(3):
        options = {}
        if k == 0:
            # a long pause inside a segment and a gap just under FRAME_GAP between two
            options = {2: {"pause": (50, 1000)}, 5: {"gap": gap - 20}}
        if k == 1:
            stream.idle_until(stream.last_end + 3000)
        if k == 2:
            frame_gap(stream, gap, fill=True, extra=6)
        scene = standard_scene(rng, rng.randrange(256), az_log2, 10, drift=0.2)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 128), [22] * 8,
                   gap_fill=(k != 1), options=options)
    stream.finish()
    steering = steering_table(az_log2, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_paths("frame_gap", result, [10, 10, 10])
    require(result.final_registers()[2] == 0, "frame_gap: status set")
    return writes, steering, stream


def impulse_beats(count, sample_index, value):
    """All samples zero except one; every pulse positive."""
    beats = []
    for b in range(count):
        quad = [(0, 0)] * 4
        if 4 * b <= sample_index < 4 * b + 4:
            quad[sample_index - 4 * b] = value
        beats.append((0, model.pack_samples(quad)))
    return beats


def case_noise(rng, window_taps):
    writes = default_writes({DETECT: (2 << 8) | 0xC0, SEARCH: 7})
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, 256)
    silent = Scene(rng, (0.0, 0.0), [], 0.0, 20.0)
    empty = Scene(rng, (0.0, 0.0), [], 0.0, 0.0)

    # noise only, then an impulse that gives every odd tap the same power, then zeros
    emit_frame(stream, rng, schedule, silent, random_lengths(rng, 64, 256), [8] * 8)
    frame_gap(stream, 256)
    options = {}
    for slot, antenna in enumerate(schedule):
        value = (90 - 10 * antenna, 20 * antenna - 50)
        options[slot] = {"beats": impulse_beats(64, 253, value)}
    emit_frame(stream, rng, schedule, silent, [64] * 8, [10] * 8, options=options)
    frame_gap(stream, 256)
    emit_frame(stream, rng, schedule, empty, random_lengths(rng, 64, 96), [41] * 8)
    stream.finish()
    steering = steering_table(7, 40)
    result = run_model(writes, steering, stream, window_taps)
    require(len(result.details) == 3 and all(d["no_path"] for d in result.details), "noise: paths found")
    tie = result.details[1]
    require(tie["tap"] == 5 and tie["powers"][5] == tie["powers"][7] == max(tie["powers"][4:]),
            "noise: tap tie %d" % tie["tap"])
    require(result.details[2]["tap"] == 4 and result.details[2]["power"] == 0, "noise: zero frame")
    return writes, steering, stream



# THRESHOLD CASES

def shaped_beats(offset, taps, count=16):
    """Beats whose window tap k ends at exactly taps[k] (I, Q).

    Every pulse is positive, so a sample at index n adds to each lag of its
    parity up to n. The sample at lag L is then the difference of the taps at
    L and L + 2."""
    samples = [[0, 0] for _ in range(4 * count)]
    width = len(taps)
    require(offset + width <= 4 * count, "shaped segment too short")
    for k in range(width):
        for part in range(2):
            later = taps[k + 2][part] if k + 2 < width else 0
            value = taps[k][part] - later
            require(-128 <= value <= 127, "shaped sample %d out of range" % value)
            samples[offset + k][part] = value
    return [(0, model.pack_samples([tuple(samples[4 * b + n]) for n in range(4)])) for b in range(count)]


def quarter_turns(value, turns):
    i, q = value
    for _ in range(turns % 4):
        i, q = -q, i
    return i, q


class ShapedScene:
    """The same window magnitudes on every antenna and slot, turned by quarter
    turns per antenna and slot, so that all six antennas give equal power."""

    def __init__(self, taps):
        self.taps = taps
        self.noise = 0.0
        self.shape = ((0, 1.0),)

    def beats(self, antenna, slot, offset):
        return shaped_beats(offset, [quarter_turns(v, antenna + slot) for v in self.taps])


def magnitude(value):
    return value[0] * value[0] + value[1] * value[1]


PAIR_POWERS = sorted((i * i + q * q, (i, q)) for i in range(128) for q in range(128))


def threshold_pairs(target):
    """(I, Q) with the largest power not above target, preferring exactly
    target, and the one with the smallest power above it."""
    index = bisect.bisect_right(PAIR_POWERS, (target, (128, 128)))
    require(0 < index < len(PAIR_POWERS), "threshold out of reach")
    return PAIR_POWERS[index - 1][1], PAIR_POWERS[index][1]


def threshold_frame(window_taps, noise_log2, scale, noise_setting, tap_n, later=None, rising=False):
    """Window of one threshold frame.

    The noise taps rise to their last one, which weighs most in NOISE, and
    noise_setting gives their level and a trim of tap 0. tap_n is "at" (on
    the threshold, or just under it when no pair of integers hits it),
    "above" (the smallest power over it) or "under". later puts a tap just
    over the threshold at that tap, and rising makes every tap from N on
    weaker than the threshold and stronger than the one before it, so the
    fallback ends on the last tap."""
    noise_taps = 1 << noise_log2
    taps = [(1, 0)] * window_taps
    level, trim = noise_setting
    for t in range(noise_taps):
        weight = 2 if t == noise_taps - 1 else 1
        taps[t] = (weight * level, (weight * level) // 2 + t + (trim if t == 0 else 0))
    noise = sum(magnitude(taps[t]) for t in range(noise_taps))
    target = noise * scale / float(1 << (4 + noise_log2))
    if rising:
        for t in range(noise_taps, window_taps):
            taps[t] = (int(math.sqrt(target * (t + 1) / (window_taps + 1))), 0)
        return taps
    at, above = threshold_pairs(int(math.floor(target)))
    taps[noise_taps] = {"at": at, "above": above, "under": (at[0] // 2, at[1] // 2)}[tap_n]
    if later is not None:
        taps[later] = above
    return taps


def noise_level(window_taps, noise_log2, scale, power):
    """Largest noise level whose threshold stays under the given power,
    preferring one whose threshold a pair of integers hits exactly."""
    fits = []
    for setting in itertools.product(range(64, 1, -1), range(16)):
        taps = threshold_frame(window_taps, noise_log2, scale, setting, None, rising=True)
        noise = sum(magnitude(taps[t]) for t in range(1 << noise_log2))
        if noise * scale >= power << (4 + noise_log2):
            continue
        fits.append(setting)
        if noise * scale % (1 << (4 + noise_log2)) == 0:
            at, _ = threshold_pairs(noise * scale >> (4 + noise_log2))
            if magnitude(at) << (4 + noise_log2) == noise * scale:
                return setting
    require(fits, "no noise level fits")
    return fits[0]


def threshold_case(rng, window_taps, name, noise_log2, scale):
    writes = default_writes({DETECT: (noise_log2 << 8) | scale, SEARCH: (6 << 8) | 5})
    schedule = model.schedule_slots(0x163088)
    noise_taps = 1 << noise_log2
    stream = Stream(rng)
    lead_in(stream, 256)

    # High and low noise alternate, so that a threshold left over from the
    # previous frame or from part of the noise taps gives another first path.
    strong = noise_level(window_taps, noise_log2, scale, 12000)
    weak = noise_level(window_taps, noise_log2, scale, 1200)
    frames = [
        (threshold_frame(window_taps, noise_log2, scale, strong, "at", later=noise_taps + 1), noise_taps + 1, False),
        (threshold_frame(window_taps, noise_log2, scale, weak, "above"), noise_taps, False),
        (threshold_frame(window_taps, noise_log2, scale, strong, "at", later=noise_taps + 5), noise_taps + 5, False),
        (threshold_frame(window_taps, noise_log2, scale, strong, None, rising=True), window_taps - 1, True),
        (threshold_frame(window_taps, noise_log2, scale, weak, "above"), noise_taps, False),
        (threshold_frame(window_taps, noise_log2, scale, weak, "under", later=window_taps - 1), window_taps - 1, False),
    ]
    for k, (taps, _, _) in enumerate(frames):
        if k:
            frame_gap(stream, 256)
        scene = ShapedScene(taps)
        offsets = [8 + 3 * k + (s & 1) for s in range(model.SLOTS)]
        options = {s: {"beats": scene.beats(schedule[s], s, offsets[s])} for s in range(model.SLOTS)}
        emit_frame(stream, rng, schedule, scene, [16] * 8, offsets, options=options)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    require(len(result.details) == len(frames), "%s: %d records" % (name, len(result.details)))
    for detail, (_, tap, no_path) in zip(result.details, frames):
        require(detail["tap"] == tap and detail["no_path"] == no_path,
                "%s: frame %d first path %d (no_path %d), expected %d (%d)"
                % (name, detail["frame"], detail["tap"], detail["no_path"], tap, no_path))
        require(detail["frame_shift"] == 0, "%s: shifted window" % name)
    for k in (0, 2):
        detail = result.details[k]
        noise = sum(detail["powers"][:noise_taps])
        require(detail["powers"][noise_taps] << (4 + noise_log2) == noise * scale,
                "%s: frame %d not on the threshold" % (name, k))
    return writes, steering, stream


def case_threshold0(rng, window_taps):
    return threshold_case(rng, window_taps, "threshold0", 0, 0x20)


def case_threshold1(rng, window_taps):
    return threshold_case(rng, window_taps, "threshold1", 1, 0x50)


def case_threshold3(rng, window_taps):
    return threshold_case(rng, window_taps, "threshold3", 3, 0x90)



# SNAPSHOT CASES

SNAPSHOT_GAP = 170
SNAPSHOT_SEED = 14
SNAPSHOT_SETTINGS = [
    {DETECT: 0x240, SEARCH: (8 << 8) | 5},
    {DETECT: (1 << 8) | 0x30, SEARCH: (10 << 8) | 3},
]


def snapshot_case(rng, window_taps, settings):
    """Three frames whose next frame starts about 200 cycles after slot 7,
    while the record is still being computed."""
    fields = dict(SNAPSHOT_SETTINGS[settings])
    fields[FRAME_GAP] = SNAPSHOT_GAP
    writes = default_writes(fields)
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, SNAPSHOT_GAP)
    for k in range(3):
        if k:
            frame_gap(stream, SNAPSHOT_GAP)
        scene = standard_scene(rng, rng.randrange(64, 256), 5, 10, drift=0.25)
        emit_frame(stream, rng, schedule, scene, random_lengths(rng, 64, 96), [14 + k] * 8)
    stream.finish()
    steering = steering_table(5, 40)
    return writes, steering, stream


def case_snapshot(rng, window_taps):
    writes, steering, stream = snapshot_case(rng, window_taps, 0)
    first = run_model(writes, steering, stream, window_taps)
    other_writes, _, _ = snapshot_case(random.Random(SNAPSHOT_SEED), window_taps, 1)
    other = run_model(other_writes, steering, stream, window_taps)
    require(len(first.records) == len(other.records) == 3, "snapshot: records")
    require(all(a != b for a, b in zip(first.records, other.records)), "snapshot: settings do not show")
    require(first.cir == other.cir and first.final_registers() == other.final_registers(),
            "snapshot: settings change more than the records")
    return writes, steering, stream


def case_snapshot_next(rng, window_taps):
    return snapshot_case(rng, window_taps, 1)


# FLOOR CASES

FLOOR_STEP = 1 << model.FLOOR_SHIFT

# Each sum of two squares that one sample pair can carry, with its most even
# pair, so that a quarter turn keeps both parts within 8 bits.
PAIR_OF_POWER = {}
for _high in range(128):
    for _low in range(_high + 1):
        PAIR_OF_POWER.setdefault(_high * _high + _low * _low, (_high, _low))
PAIR_VALUES = sorted(PAIR_OF_POWER)


def detect_field(noise_log2, scale, floor=0):
    return (floor << 16) | (noise_log2 << 8) | scale


def pulse_count(beats, lag):
    """Pulses of a segment of this many beats whose sample at this lag lies
    inside the segment."""
    return (4 * beats - lag + 1) // 2


def split_total(total, antennas):
    """Sums of two squares, one per antenna, that add up to total, near an
    even share."""
    if antennas == 1:
        require(total in PAIR_OF_POWER, "%d is not a sum of two squares" % total)
        return [total]
    nearest = sorted(PAIR_VALUES, key=lambda v: (abs(v - total / antennas), v))
    for values in itertools.combinations_with_replacement(nearest[:12], antennas - 2):
        rest = total - sum(values)
        for second in nearest[:4000]:
            if rest - second in PAIR_OF_POWER:
                return list(values) + [second, rest - second]
    raise AssertionError("no split of %d over %d antennas" % (total, antennas))


def split_power(target, counts):
    """One sum of two squares per antenna, s_a, with sum(count_a^2 * s_a)
    equal to target, for at most two distinct pulse counts."""
    largest = PAIR_VALUES[-1]
    groups = sorted(set(counts))
    sizes = [counts.count(c) for c in groups]
    if len(groups) == 1:
        require(target % groups[0] ** 2 == 0, "%d is not a multiple of %d squared" % (target, groups[0]))
        totals = [target // groups[0] ** 2]
    else:
        require(len(groups) == 2, "more than two pulse counts")
        (low, high), (low_size, high_size) = groups, sizes
        share = target * high_size / (low_size * low * low + high_size * high * high)
        options = []
        for high_total in range(high_size * largest + 1):
            rest = target - high * high * high_total
            if rest >= 0 and rest % (low * low) == 0 and rest // (low * low) <= low_size * largest:
                options.append((abs(high_total - share), [rest // (low * low), high_total]))
        require(options, "no totals for %d over counts %s" % (target, counts))
        totals = min(options)[1]
    values = {c: split_total(total, size) for c, total, size in zip(groups, totals, sizes)}
    return [values[c].pop() for c in counts]


def balance_pulses(rng, pulses, steps, terms):
    """Flips pulses until the correlation of the first terms pulses with the
    pulses steps later is 0 (or 1 when terms is odd)."""
    def correlation():
        return sum(pulses[p] * pulses[p + steps] for p in range(terms))

    value = correlation()
    while abs(value) > 1:
        k = rng.randrange(terms + steps)
        pulses[k] = -pulses[k]
        changed = correlation()
        if abs(changed) < abs(value):
            value = changed
        else:
            pulses[k] = -pulses[k]


def ideal_path_beats(rng, count, offset, paths, balance=None):
    """Noise-free beats of ideal pulses. paths holds (window tap, (I, Q)) with
    integer amplitudes, so window tap t ends at exactly its amplitude times
    pulse_count(count, offset + t), plus the correlation side lobes of the
    other paths on lags of its parity. balance (earlier tap, later tap) makes
    that correlation vanish between two paths of one parity."""
    pulses = [rng.choice((1, -1)) for _ in range(2 * count)]
    if balance is not None:
        early, late = balance
        require((late - early) % 2 == 0, "balanced paths must share a parity")
        balance_pulses(rng, pulses, (late - early) // 2, pulse_count(count, offset + late))
    samples = [[0, 0] for _ in range(4 * count)]
    for tap, (value_i, value_q) in paths:
        for q, w in enumerate(pulses):
            n = offset + tap + 2 * q
            if n < 4 * count:
                samples[n][0] += w * value_i
                samples[n][1] += w * value_q
    require(all(-128 <= v <= 127 for pair in samples for v in pair), "ideal path samples out of range")
    beats = []
    for b in range(count):
        signs = (pulses[2 * b] < 0) | ((pulses[2 * b + 1] < 0) << 1)
        beats.append((signs, model.pack_samples([tuple(samples[4 * b + n]) for n in range(4)])))
    return beats


def slot_of_antennas(schedule, reference):
    return {a: (0 if a == reference else schedule.index(a, 1, 7)) for a in range(model.ANTENNAS)}


def ideal_frame_options(rng, schedule, reference, count, offsets, powers, balance=None):
    """Per-slot beats of one frame. powers holds (window tap, target) pairs.
    Each target is the summed power of that tap, split over the six antennas
    as the finder reads them (the reference from slot 0), and is met exactly
    unless every antenna has the same pulse count, which rounds it to a
    multiple of that count squared. Every antenna and slot has its own
    quarter turns."""
    slot_of = slot_of_antennas(schedule, reference)
    values = {}
    for tap, target in powers:
        counts = [pulse_count(count, offsets[slot_of[a]] + tap) for a in range(model.ANTENNAS)]
        if len(set(counts)) == 1:
            target = round(target / counts[0] ** 2) * counts[0] ** 2
        values[tap] = split_power(target, counts)
    options = {}
    for slot, antenna in enumerate(schedule):
        paths = [(tap, quarter_turns(PAIR_OF_POWER[values[tap][antenna]], antenna + slot)) for tap, _ in powers]
        options[slot] = {"beats": ideal_path_beats(rng, count, offsets[slot], paths, balance)}
    return options


def floor_results(writes, steering, stream, window_taps, floor):
    """Model run of a case with its DETECT floor replaced."""
    changed = []
    for address, data in writes:
        if address == DETECT:
            data = (data & 0x3FF) | (floor << 16)
        changed.append((address, data))
    return run_model(changed, steering, stream, window_taps)


def check_floor_moves(name, writes, steering, stream, window_taps, frames):
    """The floor must change the first path or the no_path flag of the given frames."""
    plain = floor_results(writes, steering, stream, window_taps, 0)
    result = run_model(writes, steering, stream, window_taps)
    for k in frames:
        before = plain.details[k]
        after = result.details[k]
        require((before["tap"], before["no_path"]) != (after["tap"], after["no_path"]),
                "%s: frame %d, the floor does not show" % (name, k))
    return plain, result


EXACT_BEATS = 133       # 256 pulses reach window taps 10 and 11 at offsets 10 and 11


def on_floor_frame(stream, rng, schedule, floor):
    """Tap 10 exactly on the floor and tap 11 one over it. Offset 11 in
    slots 4 to 6 leaves antennas 3 to 5 with 255 pulses on tap 11, so that
    the sum can reach the floor plus 1."""
    offsets = [10, 10, 10, 10, 11, 11, 11, 10]
    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets, [(10, floor), (11, floor + 1)])
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)


def check_on_floor(name, plain, result, k, floor):
    detail = result.details[k]
    require(detail["powers"][10] == floor and detail["powers"][11] == floor + 1, "%s: frame %d powers" % (name, k))
    require(detail["tap"] == 11 and not detail["no_path"], "%s: frame %d first path %d" % (name, k, detail["tap"]))
    require(plain.details[k]["tap"] == 10, "%s: frame %d without a floor takes %d" % (name, k, plain.details[k]["tap"]))


def exact_case(rng, floor_field):
    writes = default_writes({DETECT: detect_field(0, 0xFF, floor_field), SEARCH: (9 << 8) | 5})
    stream = Stream(rng)
    lead_in(stream, 256)
    return writes, stream


def case_floor_exact(rng, window_taps):
    floor_field = 0x7B
    floor = floor_field * FLOOR_STEP
    writes, stream = exact_case(rng, floor_field)
    schedule = model.schedule_slots(0x163088)
    on_floor_frame(stream, rng, schedule, floor)

    # taps 10 and 11 on the floor, every other tap weaker
    frame_gap(stream, 256)
    offsets = [10] * 8
    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets, [(10, floor), (11, floor)])
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
    stream.finish()

    steering = steering_table(5, 40)
    plain, result = check_floor_moves("floor_exact", writes, steering, stream, window_taps, [0, 1])
    require(len(result.details) == 2, "floor_exact: records")
    check_on_floor("floor_exact", plain, result, 0, floor)
    tie = result.details[1]
    require(tie["powers"][10] == tie["powers"][11] == floor == max(tie["powers"][1:]), "floor_exact: frame 1 powers")
    require(tie["tap"] == 10 and tie["no_path"], "floor_exact: frame 1 fallback %d" % tie["tap"])
    require(plain.details[1]["tap"] == 10 and result.records[1] == plain.records[1] | (1 << 56),
            "floor_exact: frame 1 differs from the frame without a floor in more than no_path")
    return writes, steering, stream


def case_floor_high(rng, window_taps):
    """The first frame of floor_exact with the top bit of the floor set."""
    floor_field = 0x8B
    floor = floor_field * FLOOR_STEP
    writes, stream = exact_case(rng, floor_field)
    on_floor_frame(stream, rng, model.schedule_slots(0x163088), floor)
    stream.finish()
    steering = steering_table(5, 40)
    plain, result = check_floor_moves("floor_high", writes, steering, stream, window_taps, [0])
    require(len(result.details) == 1, "floor_high: records")
    check_on_floor("floor_high", plain, result, 0, floor)
    return writes, steering, stream


SIDE_LOBE_SHAPE = ((-2, 0.2), (-1, 0.5), (0, 1.0), (1, 0.5), (2, 0.2))
PATHS_FLOOR = 5
PATHS_NOISE_LOG2 = 2
PATHS_SCALE = 0x30


def side_lobe_scene(rng, target, first_tap, strength=44.0, early=None):
    """A strong first path whose pulse has side lobes one and two taps
    earlier, two later paths and, if given, a weak path at (tap, amplitude)."""
    paths = [(first_tap, strength, True), (first_tap + 4, 0.5 * strength, False),
             (first_tap + 9, 0.3 * strength, False)]
    if early is not None:
        paths.append((early[0], early[1] * strength, False))
    return Scene(rng, grid_direction(target, 5), paths, 0.2, 4.0, shape=SIDE_LOBE_SHAPE)


def case_floor_paths(rng, window_taps):
    writes = default_writes({DETECT: detect_field(PATHS_NOISE_LOG2, PATHS_SCALE, PATHS_FLOOR)})
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, 256)
    emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 12),
               [128] * 8, [rng.randrange(4, 12)] * 8)
    frame_gap(stream, 256)
    emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 14, early=(10, 0.2)),
               [128] * 8, [rng.randrange(4, 12)] * 8)

    # A strong path on noise tap 2 puts the noise-scaled threshold over the
    # floor. Tap 9 lies between the two and is not taken, tap 13 is over both.
    frame_gap(stream, 256)
    floor = PATHS_FLOOR * FLOOR_STEP
    offsets = [10] * 8
    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets,
                                  [(2, 19 * FLOOR_STEP // 2), (9, floor + floor // 5), (13, 2 * floor)],
                                  balance=(9, 13))
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
    stream.finish()

    steering = steering_table(5, 40)
    plain, result = check_floor_moves("floor_paths", writes, steering, stream, window_taps, [0, 1])
    check_paths("floor_paths", result, [12, 14, 13])
    for k in range(2):
        require(plain.details[k]["tap"] == 10, "floor_paths: frame %d without a floor takes %d"
                % (k, plain.details[k]["tap"]))
    powers = result.details[2]["powers"]
    noise = sum(powers[:1 << PATHS_NOISE_LOG2]) * PATHS_SCALE
    over_noise = [p << (4 + PATHS_NOISE_LOG2) > noise for p in powers]
    require(powers[9] > floor and not any(over_noise[4:13]) and over_noise[13],
            "floor_paths: frame 2 powers %s" % powers[4:14])
    require(min(t for t in range(4, window_taps) if powers[t] > floor) == 9, "floor_paths: frame 2 floor alone")
    return writes, steering, stream


def case_floor_top(rng, window_taps):
    """The noise case with a lower scale and the highest floor: every frame
    falls back exactly as in the noise case."""
    writes, steering, stream = case_noise(rng, window_taps)
    noise = run_model(writes, steering, stream, window_taps)
    writes = default_writes({DETECT: detect_field(2, 0x10, 0xFF), SEARCH: 7})
    _, result = check_floor_moves("floor_top", writes, steering, stream, window_taps, [0, 1])
    require(result.records == noise.records, "floor_top: records differ from the noise case")
    return writes, steering, stream


FLOOR_SNAPSHOT_SEED = 19
FLOOR_SNAPSHOT_FLOORS = [1, PATHS_FLOOR]


def floor_snapshot_case(rng, window_taps, settings):
    """The snapshot timing with side-lobe frames and one of two floors."""
    writes = default_writes({FRAME_GAP: SNAPSHOT_GAP,
                             DETECT: detect_field(PATHS_NOISE_LOG2, PATHS_SCALE, FLOOR_SNAPSHOT_FLOORS[settings])})
    schedule = model.schedule_slots(0x163088)
    stream = Stream(rng)
    lead_in(stream, SNAPSHOT_GAP)
    for k in range(3):
        if k:
            frame_gap(stream, SNAPSHOT_GAP)
        emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 11 + k),
                   [112] * 8, [rng.randrange(4, 12)] * 8)
    stream.finish()
    steering = steering_table(5, 40)
    return writes, steering, stream


def case_floor_snapshot(rng, window_taps):
    writes, steering, stream = floor_snapshot_case(rng, window_taps, 0)
    low = run_model(writes, steering, stream, window_taps)
    other_writes, _, _ = floor_snapshot_case(random.Random(FLOOR_SNAPSHOT_SEED), window_taps, 1)
    high = run_model(other_writes, steering, stream, window_taps)
    plain = floor_results(writes, steering, stream, window_taps, 0)
    for k in range(3):
        taps = [r.details[k]["tap"] for r in (plain, low, high)]
        require(taps == [9 + k, 10 + k, 11 + k], "floor_snapshot: frame %d first paths %s" % (k, taps))
    require(low.cir == high.cir and low.final_registers() == high.final_registers(),
            "floor_snapshot: the floor changes more than the records")
    return writes, steering, stream


def case_floor_snapshot_next(rng, window_taps):
    return floor_snapshot_case(rng, window_taps, 1)


# FLOOR REJECTED CASES
# DETECT.floor 0x7B with one noise tap and scale 15.9, as in floor_exact, and
# the exact powers of that case.

REJECT_FLOOR = 0x7B


def exact_powers_frame(stream, rng, powers, balance=None):
    schedule = model.schedule_slots(0x163088)
    if stream.last_end is not None:
        frame_gap(stream, 256)
    offsets = [10] * 8
    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets, powers, balance)
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)


def check_rejected(name, result, expected):
    """First path, no_path and floor_rejected of every frame."""
    require(len(result.details) == len(expected), "%s: %d records" % (name, len(result.details)))
    for k, (detail, (tap, no_path, rejected)) in enumerate(zip(result.details, expected)):
        require((detail["tap"], detail["no_path"], detail["floor_rejected"]) == (tap, no_path, rejected),
                "%s: frame %d gives tap %d, no_path %d, floor_rejected %d" % (name, k, detail["tap"],
                                                                            detail["no_path"],
                                                                            detail["floor_rejected"]))
    require([bool(taps) for taps in result.frame_rejected] == [r for _, _, r in expected],
            "%s: frames %s" % (name, result.frame_rejected))


def case_floor_under(rng, window_taps):
    """The floor under the first crossing: the bit is never set."""
    floor = REJECT_FLOOR * FLOOR_STEP
    writes, stream = exact_case(rng, REJECT_FLOOR - 1)
    schedule = model.schedule_slots(0x163088)

    # tap 10 one floor step over the floor, taken
    on_floor_frame(stream, rng, schedule, floor)

    # every tap under the threshold, tap 11 over the floor: the fallback
    exact_powers_frame(stream, rng, [(0, 10 * FLOOR_STEP), (11, floor)])
    stream.finish()

    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("floor_under", result, [(10, False, False), (11, True, False)])
    require(result.final_registers()[2] == 0, "floor_under: status set")
    return writes, steering, stream


def case_floor_over(rng, window_taps):
    """The floor over the first crossing: set with a later first path and
    with the fallback, not set where the first crossing is over the floor,
    and set again."""
    floor = REJECT_FLOOR * FLOOR_STEP
    writes, stream = exact_case(rng, REJECT_FLOOR)
    schedule = model.schedule_slots(0x163088)
    on_floor_frame(stream, rng, schedule, floor)
    exact_powers_frame(stream, rng, [(10, floor), (11, floor)])
    exact_powers_frame(stream, rng, [(10, floor + FLOOR_STEP)])
    exact_powers_frame(stream, rng, [(10, floor), (13, floor + FLOOR_STEP)])
    stream.finish()

    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("floor_over", result, [(11, False, True), (10, True, True), (10, False, False),
                                          (13, False, True)])
    require(result.final_registers()[2] == model.STATUS_FLOOR_REJECTED, "floor_over: status")
    return writes, steering, stream


def case_floor_clear(rng, window_taps):
    """One frame whose search sets the bit at one compare only, tap 10 on
    the floor, and takes tap 11."""
    writes, stream = exact_case(rng, REJECT_FLOOR)
    on_floor_frame(stream, rng, model.schedule_slots(0x163088), REJECT_FLOOR * FLOOR_STEP)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("floor_clear", result, [(11, False, True)])
    powers = result.details[0]["powers"]
    noise = powers[0] * 0xFF
    require([t for t in range(1, window_taps) if powers[t] << 4 > noise and powers[t] <= REJECT_FLOOR * FLOOR_STEP]
            == [10], "floor_clear: more than one compare sets the bit")
    return writes, steering, stream


def case_floor_reset(rng, window_taps):
    """A fallback frame whose search sets the bit at taps 10 and 11 and then
    runs to the last tap, and a frame with a later first path."""
    floor = REJECT_FLOOR * FLOOR_STEP
    writes, stream = exact_case(rng, REJECT_FLOOR)
    exact_powers_frame(stream, rng, [(10, floor), (11, floor)])
    exact_powers_frame(stream, rng, [(10, floor), (13, floor + FLOOR_STEP)])
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("floor_reset", result, [(10, True, True), (13, False, True)])
    return writes, steering, stream


def case_floor_stall(rng, window_taps):
    """One frame whose search sets the bit at tap 22 only and takes tap 23,
    with slot 7 a one-beat segment that starts SEGMENT_GAP cycles after slot
    6, so that its unload refuses the finder's reads of the reference antenna
    from tap 21 on and moves the setting compare later."""
    floor = REJECT_FLOOR * FLOOR_STEP
    writes, stream = exact_case(rng, REJECT_FLOOR)
    schedule = model.schedule_slots(0x163088)
    offsets = [10] * 8
    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets,
                                  [(22, floor - FLOOR_STEP), (23, floor + FLOOR_STEP)])
    options[7] = {"beats": options[7]["beats"][:1], "gap": SEGMENT_GAP}
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("floor_stall", result, [(23, False, True)])
    require(result.frame_rejected == [[22]], "floor_stall: rejecting taps %s" % result.frame_rejected)
    return writes, steering, stream


def segment_ends(stream):
    cycle = -1
    ends = []
    for beat in stream.beats:
        cycle += beat.idle + 1
        if beat.end:
            ends.append(cycle)
    return ends


def case_pair_stall(rng, window_taps):
    """The floor_stall frame, with slot 7 (the reference antenna 0) ending so
    that its unload's first write comes in the cycle in which the finder asks
    for antenna 1 of tap 22. Where one SRAM holds both antennas, that read and
    the compare of tap 22 wait for the whole unload. With an SRAM for each
    antenna the read of antenna 1 is granted and the compare keeps its cycle."""
    floor = REJECT_FLOOR * FLOOR_STEP
    rejecting = 22
    reference = 0
    pair = reference ^ 1
    asked = next(read.asked for read in model.finder_reads(0, (), window_taps)
                 if (read.tap, read.antenna) == (rejecting, pair))
    gap = asked - window_taps - 7

    writes, stream = exact_case(rng, REJECT_FLOOR)
    schedule = model.schedule_slots(0x163088)
    offsets = [10] * 8
    options = ideal_frame_options(rng, schedule, reference, EXACT_BEATS, offsets,
                                  [(rejecting, floor - FLOOR_STEP), (rejecting + 1, floor + FLOOR_STEP)])
    options[7] = {"beats": options[7]["beats"][:1], "exact_gap": gap}
    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    check_rejected("pair_stall", result, [(rejecting + 1, False, True)])
    require(result.frame_rejected == [[rejecting]], "pair_stall: rejecting taps %s" % result.frame_rejected)

    # the frame's slot 6 (slot L) and slot 7 as played
    ends = segment_ends(stream)
    require(len(ends) == model.SLOTS and ends[7] - ends[6] == gap,
            "pair_stall: slot 7 ends %d cycles after slot 6, not %d" % (ends[7] - ends[6], gap))
    slot_end = ends[6]
    closes = [(ends[7], reference)]
    fixed = model.finder_compare_cycles(slot_end, (), window_taps)
    paired = model.finder_compare_cycles(slot_end, closes, window_taps, model.CIR_PAIRS)
    single = model.finder_compare_cycles(slot_end, closes, window_taps, model.CIR_SINGLE)
    refused = model.refused_reads(model.finder_reads(slot_end, closes, window_taps, model.CIR_PAIRS))
    require(refused and (refused[0].tap, refused[0].antenna) == (rejecting, pair),
            "pair_stall: first refused read %s" % (refused[:1],))
    require(paired[rejecting] > fixed[rejecting] + 1,
            "pair_stall: the compare of tap %d stays in cycle %d" % (rejecting, paired[rejecting] - slot_end))
    single_refused = model.refused_reads(model.finder_reads(slot_end, closes, window_taps, model.CIR_SINGLE))
    require(single[rejecting] == fixed[rejecting] and all(read.antenna != pair for read in single_refused),
            "pair_stall: with an SRAM for each antenna the compare moves too")
    return writes, steering, stream


# UNLOAD BOUND CASES
# A seg_start up to 2W + 5 cycles after the previous seg_end meets the running
# unload. These cases put every gap of a frame exactly on one side of that
# bound, with segments of every length down to one beat.

SHORT_FRAME_EXTRA = 1100    # a frame this short must wait for the previous record


def segment_gaps(stream, longest=256):
    """Cycles from each seg_end beat to the seg_start beat that follows it in
    the same frame."""
    gaps = []
    cycle = -1
    last_end = None
    for beat in stream.beats:
        cycle += beat.idle + 1
        if beat.start and last_end is not None and cycle - last_end <= longest:
            gaps.append(cycle - last_end)
            last_end = None
        if beat.end:
            last_end = cycle
    return gaps


def bound_frame(stream, rng, schedule, lengths, offsets, gaps):
    """One frame whose slot s starts exactly gaps[s] cycles after slot s - 1 ends."""
    if stream.last_end is not None:
        frame_gap(stream, 256, extra=SHORT_FRAME_EXTRA)
    scene = standard_scene(rng, rng.randrange(256), 5, 10, drift=0.2)
    options = {slot: {"exact_gap": gaps[slot]} for slot in range(1, model.SLOTS)}
    emit_frame(stream, rng, schedule, scene, lengths, offsets, options=options)


def case_gap_taken(rng, window_taps):
    """Every segment starts 2W + 6 cycles after the one before, long and
    one-beat segments alike, and every one is taken."""
    writes = default_writes()
    schedule = model.schedule_slots(0x163088)
    taken = model.overrun_limit(window_taps) + 1
    stream = Stream(rng)
    lead_in(stream, 256)
    plans = [
        (random_lengths(rng, 64, 128), [rng.randrange(4, 40)] * 8),
        ([1] * 8, [0, 1, 0, 1, 1, 0, 1, 0]),
        ([96, 1, 96, 1, 96, 1, 96, 1], [20, 0, 21, 1, 22, 0, 23, 1]),
        ([1, 2, 3, 4, 1, 2, 3, 1], [rng.randrange(6) for _ in range(model.SLOTS)]),
    ]
    for lengths, offsets in plans:
        bound_frame(stream, rng, schedule, lengths, offsets, [taken] * model.SLOTS)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    gaps = segment_gaps(stream)
    require(gaps == [taken] * len(plans) * (model.SLOTS - 1), "gap_taken: gaps %s" % gaps)
    require(len(result.records) == len(plans), "gap_taken: %d records" % len(result.records))
    require(not result.details[0]["no_path"] and result.details[0]["tap"] == 10, "gap_taken: first path")
    require(result.final_registers()[2] == 0, "gap_taken: status %02x" % result.final_registers()[2])
    one_beat = [value for (antenna, address), value in result.cir.items() if address % 128 >= window_taps]
    require(any(one_beat) and not all(one_beat), "gap_taken: one-beat windows")
    return writes, steering, stream


def case_gap_overrun(rng, window_taps):
    """A seg_start 2W + 5 cycles after the previous seg_end, in slot 3 after
    long segments and in slot 7 after a one-beat slot 6, when the finder has
    started. Both frames fail with an overrun, and the frames around them,
    every gap one cycle longer, give records."""
    writes = default_writes()
    schedule = model.schedule_slots(0x163088)
    limit = model.overrun_limit(window_taps)
    stream = Stream(rng)
    lead_in(stream, 256)
    plans = [
        (random_lengths(rng, 64, 96), None),
        (random_lengths(rng, 64, 96), 3),
        ([1] * 8, 7),
        (random_lengths(rng, 64, 96), None),
    ]
    for lengths, late in plans:
        gaps = [limit + 1] * model.SLOTS
        if late is not None:
            gaps[late] = limit
        bound_frame(stream, rng, schedule, lengths, [rng.randrange(8, 32)] * 8, gaps)
    stream.finish()
    steering = steering_table(5, 40)
    result = run_model(writes, steering, stream, window_taps)
    gaps = segment_gaps(stream)
    require(sorted(gaps) == [limit] * 2 + [limit + 1] * (len(plans) * (model.SLOTS - 1) - 2),
            "gap_overrun: gaps %s" % gaps)
    check_paths("gap_overrun", result, [10, 10])
    require([detail["frame"] for detail in result.details] == [0, 3], "gap_overrun: frames with records")
    require(result.final_registers()[2] == model.STATUS_OVERRUN,
            "gap_overrun: status %02x" % result.final_registers()[2])
    return writes, steering, stream


CASES = [
    ("frames", case_frames, 1),
    ("workload", case_workload, 2),
    ("offsets", case_offsets, 3),
    ("saturate", case_saturate, 4),
    ("cordic", case_cordic, 5),
    ("cordic_m6", case_cordic_m6, 6),
    ("markers", case_markers, 7),
    ("antenna", case_antenna, 15),
    ("schedule", case_schedule, 8),
    ("frame_gap", case_frame_gap, 9),
    ("noise", case_noise, 10),
    ("threshold0", case_threshold0, 11),
    ("threshold1", case_threshold1, 12),
    ("threshold3", case_threshold3, 13),
    ("snapshot", case_snapshot, SNAPSHOT_SEED),
    ("snapshot_next", case_snapshot_next, SNAPSHOT_SEED),
    ("floor_exact", case_floor_exact, 16),
    ("floor_high", case_floor_high, 18),
    ("floor_paths", case_floor_paths, 17),
    ("floor_top", case_floor_top, 10),
    ("floor_snapshot", case_floor_snapshot, FLOOR_SNAPSHOT_SEED),
    ("floor_snapshot_next", case_floor_snapshot_next, FLOOR_SNAPSHOT_SEED),
    ("floor_under", case_floor_under, 20),
    ("floor_over", case_floor_over, 21),
    ("floor_clear", case_floor_clear, 22),
    ("floor_reset", case_floor_reset, 23),
    ("floor_stall", case_floor_stall, 24),
    ("gap_taken", case_gap_taken, 25),
    ("gap_overrun", case_gap_overrun, 26),
    ("pair_stall", case_pair_stall, 27),
]


def main(argv):
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--window-taps", type=int, default=model.DEFAULT_WINDOW_TAPS)
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    args = parser.parse_args(argv)
    known = [name for name, _, _ in CASES]
    for name in args.names:
        if name not in known:
            parser.error("unknown case %s (known: %s)" % (name, ", ".join(known)))
    for name, build, seed in CASES:
        if args.names and name not in args.names:
            continue
        writes, steering, stream = build(random.Random(seed), args.window_taps)
        result = write_case(args.output, name, writes, steering, stream, args.window_taps)
        print("%-10s %3d records %7d cycles  status %02x" % (name, len(result.records), result.cycle,
                                                         result.final_registers()[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
