diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9d2922c..40e6751 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -905,6 +905,327 @@ def case_snapshot_next(rng, window_taps):
     return snapshot_case(rng, window_taps, 1)
 
 
+# FLOOR CASES
+
+FLOOR_STEP = 1 << model.FLOOR_SHIFT
+
+# Each sum of two squares that one sample pair can carry, with its most even
+# pair, so that a quarter turn keeps both parts within 8 bits.
+PAIR_OF_POWER = {}
+for _high in range(128):
+    for _low in range(_high + 1):
+        PAIR_OF_POWER.setdefault(_high * _high + _low * _low, (_high, _low))
+PAIR_VALUES = sorted(PAIR_OF_POWER)
+
+
+def detect_field(noise_log2, scale, floor=0):
+    return (floor << 16) | (noise_log2 << 8) | scale
+
+
+def pulse_count(beats, lag):
+    """Pulses of a segment of this many beats whose sample at this lag lies
+    inside the segment."""
+    return (4 * beats - lag + 1) // 2
+
+
+def split_total(total, antennas):
+    """Sums of two squares, one per antenna, that add up to total, near an
+    even share."""
+    if antennas == 1:
+        require(total in PAIR_OF_POWER, "%d is not a sum of two squares" % total)
+        return [total]
+    nearest = sorted(PAIR_VALUES, key=lambda v: (abs(v - total / antennas), v))
+    for values in itertools.combinations_with_replacement(nearest[:12], antennas - 2):
+        rest = total - sum(values)
+        for second in nearest[:4000]:
+            if rest - second in PAIR_OF_POWER:
+                return list(values) + [second, rest - second]
+    raise AssertionError("no split of %d over %d antennas" % (total, antennas))
+
+
+def split_power(target, counts):
+    """One sum of two squares per antenna, s_a, with sum(count_a^2 * s_a)
+    equal to target, for at most two distinct pulse counts."""
+    largest = PAIR_VALUES[-1]
+    groups = sorted(set(counts))
+    sizes = [counts.count(c) for c in groups]
+    if len(groups) == 1:
+        require(target % groups[0] ** 2 == 0, "%d is not a multiple of %d squared" % (target, groups[0]))
+        totals = [target // groups[0] ** 2]
+    else:
+        require(len(groups) == 2, "more than two pulse counts")
+        (low, high), (low_size, high_size) = groups, sizes
+        share = target * high_size / (low_size * low * low + high_size * high * high)
+        options = []
+        for high_total in range(high_size * largest + 1):
+            rest = target - high * high * high_total
+            if rest >= 0 and rest % (low * low) == 0 and rest // (low * low) <= low_size * largest:
+                options.append((abs(high_total - share), [rest // (low * low), high_total]))
+        require(options, "no totals for %d over counts %s" % (target, counts))
+        totals = min(options)[1]
+    values = {c: split_total(total, size) for c, total, size in zip(groups, totals, sizes)}
+    return [values[c].pop() for c in counts]
+
+
+def balance_pulses(rng, pulses, steps, terms):
+    """Flips pulses until the correlation of the first terms pulses with the
+    pulses steps later is 0 (or 1 when terms is odd)."""
+    def correlation():
+        return sum(pulses[p] * pulses[p + steps] for p in range(terms))
+
+    value = correlation()
+    while abs(value) > 1:
+        k = rng.randrange(terms + steps)
+        pulses[k] = -pulses[k]
+        changed = correlation()
+        if abs(changed) < abs(value):
+            value = changed
+        else:
+            pulses[k] = -pulses[k]
+
+
+def ideal_path_beats(rng, count, offset, paths, balance=None):
+    """Noise-free beats of ideal pulses. paths holds (window tap, (I, Q)) with
+    integer amplitudes, so window tap t ends at exactly its amplitude times
+    pulse_count(count, offset + t), plus the correlation side lobes of the
+    other paths on lags of its parity. balance (earlier tap, later tap) makes
+    that correlation vanish between two paths of one parity."""
+    pulses = [rng.choice((1, -1)) for _ in range(2 * count)]
+    if balance is not None:
+        early, late = balance
+        require((late - early) % 2 == 0, "balanced paths must share a parity")
+        balance_pulses(rng, pulses, (late - early) // 2, pulse_count(count, offset + late))
+    samples = [[0, 0] for _ in range(4 * count)]
+    for tap, (value_i, value_q) in paths:
+        for q, w in enumerate(pulses):
+            n = offset + tap + 2 * q
+            if n < 4 * count:
+                samples[n][0] += w * value_i
+                samples[n][1] += w * value_q
+    require(all(-128 <= v <= 127 for pair in samples for v in pair), "ideal path samples out of range")
+    beats = []
+    for b in range(count):
+        signs = (pulses[2 * b] < 0) | ((pulses[2 * b + 1] < 0) << 1)
+        beats.append((signs, model.pack_samples([tuple(samples[4 * b + n]) for n in range(4)])))
+    return beats
+
+
+def slot_of_antennas(schedule, reference):
+    return {a: (0 if a == reference else schedule.index(a, 1, 7)) for a in range(model.ANTENNAS)}
+
+
+def ideal_frame_options(rng, schedule, reference, count, offsets, powers, balance=None):
+    """Per-slot beats of one frame. powers holds (window tap, target) pairs.
+    Each target is the summed power of that tap, split over the six antennas
+    as the finder reads them (the reference from slot 0), and is met exactly
+    unless every antenna has the same pulse count, which rounds it to a
+    multiple of that count squared. Every antenna and slot has its own
+    quarter turns."""
+    slot_of = slot_of_antennas(schedule, reference)
+    values = {}
+    for tap, target in powers:
+        counts = [pulse_count(count, offsets[slot_of[a]] + tap) for a in range(model.ANTENNAS)]
+        if len(set(counts)) == 1:
+            target = round(target / counts[0] ** 2) * counts[0] ** 2
+        values[tap] = split_power(target, counts)
+    options = {}
+    for slot, antenna in enumerate(schedule):
+        paths = [(tap, quarter_turns(PAIR_OF_POWER[values[tap][antenna]], antenna + slot)) for tap, _ in powers]
+        options[slot] = {"beats": ideal_path_beats(rng, count, offsets[slot], paths, balance)}
+    return options
+
+
+def floor_results(writes, steering, stream, window_taps, floor):
+    """Model run of a case with its DETECT floor replaced."""
+    changed = []
+    for address, data in writes:
+        if address == DETECT:
+            data = (data & 0x3FF) | (floor << 16)
+        changed.append((address, data))
+    return run_model(changed, steering, stream, window_taps)
+
+
+def check_floor_moves(name, writes, steering, stream, window_taps, frames):
+    """The floor must change the first path or the no_path flag of the given frames."""
+    plain = floor_results(writes, steering, stream, window_taps, 0)
+    result = run_model(writes, steering, stream, window_taps)
+    for k in frames:
+        before = plain.details[k]
+        after = result.details[k]
+        require((before["tap"], before["no_path"]) != (after["tap"], after["no_path"]),
+                "%s: frame %d, the floor does not show" % (name, k))
+    return plain, result
+
+
+EXACT_BEATS = 133       # 256 pulses reach window taps 10 and 11 at offsets 10 and 11
+
+
+def on_floor_frame(stream, rng, schedule, floor):
+    """Tap 10 exactly on the floor and tap 11 one over it. Offset 11 in
+    slots 4 to 6 leaves antennas 3 to 5 with 255 pulses on tap 11, so that
+    the sum can reach the floor plus 1."""
+    offsets = [10, 10, 10, 10, 11, 11, 11, 10]
+    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets, [(10, floor), (11, floor + 1)])
+    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
+
+
+def check_on_floor(name, plain, result, k, floor):
+    detail = result.details[k]
+    require(detail["powers"][10] == floor and detail["powers"][11] == floor + 1, "%s: frame %d powers" % (name, k))
+    require(detail["tap"] == 11 and not detail["no_path"], "%s: frame %d first path %d" % (name, k, detail["tap"]))
+    require(plain.details[k]["tap"] == 10, "%s: frame %d without a floor takes %d" % (name, k, plain.details[k]["tap"]))
+
+
+def exact_case(rng, floor_field):
+    writes = default_writes({DETECT: detect_field(0, 0xFF, floor_field), SEARCH: (9 << 8) | 5})
+    stream = Stream(rng)
+    lead_in(stream, 256)
+    return writes, stream
+
+
+def case_floor_exact(rng, window_taps):
+    floor_field = 0x7B
+    floor = floor_field * FLOOR_STEP
+    writes, stream = exact_case(rng, floor_field)
+    schedule = model.schedule_slots(0x163088)
+    on_floor_frame(stream, rng, schedule, floor)
+
+    # taps 10 and 11 on the floor, every other tap weaker
+    frame_gap(stream, 256)
+    offsets = [10] * 8
+    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets, [(10, floor), (11, floor)])
+    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
+    stream.finish()
+
+    steering = steering_table(5, 40)
+    plain, result = check_floor_moves("floor_exact", writes, steering, stream, window_taps, [0, 1])
+    require(len(result.details) == 2, "floor_exact: records")
+    check_on_floor("floor_exact", plain, result, 0, floor)
+    tie = result.details[1]
+    require(tie["powers"][10] == tie["powers"][11] == floor == max(tie["powers"][1:]), "floor_exact: frame 1 powers")
+    require(tie["tap"] == 10 and tie["no_path"], "floor_exact: frame 1 fallback %d" % tie["tap"])
+    require(plain.details[1]["tap"] == 10 and result.records[1] == plain.records[1] | (1 << 56),
+            "floor_exact: frame 1 differs from the frame without a floor in more than no_path")
+    return writes, steering, stream
+
+
+def case_floor_high(rng, window_taps):
+    """The first frame of floor_exact with the top bit of the floor set."""
+    floor_field = 0x8B
+    floor = floor_field * FLOOR_STEP
+    writes, stream = exact_case(rng, floor_field)
+    on_floor_frame(stream, rng, model.schedule_slots(0x163088), floor)
+    stream.finish()
+    steering = steering_table(5, 40)
+    plain, result = check_floor_moves("floor_high", writes, steering, stream, window_taps, [0])
+    require(len(result.details) == 1, "floor_high: records")
+    check_on_floor("floor_high", plain, result, 0, floor)
+    return writes, steering, stream
+
+
+SIDE_LOBE_SHAPE = ((-2, 0.2), (-1, 0.5), (0, 1.0), (1, 0.5), (2, 0.2))
+PATHS_FLOOR = 5
+PATHS_NOISE_LOG2 = 2
+PATHS_SCALE = 0x30
+
+
+def side_lobe_scene(rng, target, first_tap, strength=44.0, early=None):
+    """A strong first path whose pulse has side lobes one and two taps
+    earlier, two later paths and, if given, a weak path at (tap, amplitude)."""
+    paths = [(first_tap, strength, True), (first_tap + 4, 0.5 * strength, False),
+             (first_tap + 9, 0.3 * strength, False)]
+    if early is not None:
+        paths.append((early[0], early[1] * strength, False))
+    return Scene(rng, grid_direction(target, 5), paths, 0.2, 4.0, shape=SIDE_LOBE_SHAPE)
+
+
+def case_floor_paths(rng, window_taps):
+    writes = default_writes({DETECT: detect_field(PATHS_NOISE_LOG2, PATHS_SCALE, PATHS_FLOOR)})
+    schedule = model.schedule_slots(0x163088)
+    stream = Stream(rng)
+    lead_in(stream, 256)
+    emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 12),
+               [128] * 8, [rng.randrange(4, 12)] * 8)
+    frame_gap(stream, 256)
+    emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 14, early=(10, 0.2)),
+               [128] * 8, [rng.randrange(4, 12)] * 8)
+
+    # A strong path on noise tap 2 puts the noise-scaled threshold over the
+    # floor. Tap 9 lies between the two and is not taken, tap 13 is over both.
+    frame_gap(stream, 256)
+    floor = PATHS_FLOOR * FLOOR_STEP
+    offsets = [10] * 8
+    options = ideal_frame_options(rng, schedule, 0, EXACT_BEATS, offsets,
+                                  [(2, 19 * FLOOR_STEP // 2), (9, floor + floor // 5), (13, 2 * floor)],
+                                  balance=(9, 13))
+    emit_frame(stream, rng, schedule, None, None, offsets, options=options)
+    stream.finish()
+
+    steering = steering_table(5, 40)
+    plain, result = check_floor_moves("floor_paths", writes, steering, stream, window_taps, [0, 1])
+    check_paths("floor_paths", result, [12, 14, 13])
+    for k in range(2):
+        require(plain.details[k]["tap"] == 10, "floor_paths: frame %d without a floor takes %d"
+                % (k, plain.details[k]["tap"]))
+    powers = result.details[2]["powers"]
+    noise = sum(powers[:1 << PATHS_NOISE_LOG2]) * PATHS_SCALE
+    over_noise = [p << (4 + PATHS_NOISE_LOG2) > noise for p in powers]
+    require(powers[9] > floor and not any(over_noise[4:13]) and over_noise[13],
+            "floor_paths: frame 2 powers %s" % powers[4:14])
+    require(min(t for t in range(4, window_taps) if powers[t] > floor) == 9, "floor_paths: frame 2 floor alone")
+    return writes, steering, stream
+
+
+def case_floor_top(rng, window_taps):
+    """The noise case with a lower scale and the highest floor: every frame
+    falls back exactly as in the noise case."""
+    writes, steering, stream = case_noise(rng, window_taps)
+    noise = run_model(writes, steering, stream, window_taps)
+    writes = default_writes({DETECT: detect_field(2, 0x10, 0xFF), SEARCH: 7})
+    _, result = check_floor_moves("floor_top", writes, steering, stream, window_taps, [0, 1])
+    require(result.records == noise.records, "floor_top: records differ from the noise case")
+    return writes, steering, stream
+
+
+FLOOR_SNAPSHOT_SEED = 19
+FLOOR_SNAPSHOT_FLOORS = [1, PATHS_FLOOR]
+
+
+def floor_snapshot_case(rng, window_taps, settings):
+    """The snapshot timing with side-lobe frames and one of two floors."""
+    writes = default_writes({FRAME_GAP: SNAPSHOT_GAP,
+                             DETECT: detect_field(PATHS_NOISE_LOG2, PATHS_SCALE, FLOOR_SNAPSHOT_FLOORS[settings])})
+    schedule = model.schedule_slots(0x163088)
+    stream = Stream(rng)
+    lead_in(stream, SNAPSHOT_GAP)
+    for k in range(3):
+        if k:
+            frame_gap(stream, SNAPSHOT_GAP)
+        emit_frame(stream, rng, schedule, side_lobe_scene(rng, rng.randrange(256), 11 + k),
+                   [112] * 8, [rng.randrange(4, 12)] * 8)
+    stream.finish()
+    steering = steering_table(5, 40)
+    return writes, steering, stream
+
+
+def case_floor_snapshot(rng, window_taps):
+    writes, steering, stream = floor_snapshot_case(rng, window_taps, 0)
+    low = run_model(writes, steering, stream, window_taps)
+    other_writes, _, _ = floor_snapshot_case(random.Random(FLOOR_SNAPSHOT_SEED), window_taps, 1)
+    high = run_model(other_writes, steering, stream, window_taps)
+    plain = floor_results(writes, steering, stream, window_taps, 0)
+    for k in range(3):
+        taps = [r.details[k]["tap"] for r in (plain, low, high)]
+        require(taps == [9 + k, 10 + k, 11 + k], "floor_snapshot: frame %d first paths %s" % (k, taps))
+    require(low.cir == high.cir and low.final_registers() == high.final_registers(),
+            "floor_snapshot: the floor changes more than the records")
+    return writes, steering, stream
+
+
+def case_floor_snapshot_next(rng, window_taps):
+    return floor_snapshot_case(rng, window_taps, 1)
+
+
 CASES = [
     ("frames", case_frames, 1),
     ("workload", case_workload, 2),
@@ -922,6 +1243,12 @@ CASES = [
     ("threshold3", case_threshold3, 13),
     ("snapshot", case_snapshot, SNAPSHOT_SEED),
     ("snapshot_next", case_snapshot_next, SNAPSHOT_SEED),
+    ("floor_exact", case_floor_exact, 16),
+    ("floor_high", case_floor_high, 18),
+    ("floor_paths", case_floor_paths, 17),
+    ("floor_top", case_floor_top, 10),
+    ("floor_snapshot", case_floor_snapshot, FLOOR_SNAPSHOT_SEED),
+    ("floor_snapshot_next", case_floor_snapshot_next, FLOOR_SNAPSHOT_SEED),
 ]
 
 
diff --git a/model/lory_model.py b/model/lory_model.py
index ea2af6a..70f82b3 100644
--- a/model/lory_model.py
+++ b/model/lory_model.py
@@ -11,6 +11,7 @@ ACC_MAX = (1 << 21) - 1
 WORD_MIN = -(1 << 15)
 WORD_MAX = (1 << 15) - 1
 MAX_SHIFT = 7
+FLOOR_SHIFT = 26                # DETECT.floor counts in steps of 2^26 of summed power
 SLOTS = 8
 ANTENNAS = 6
 GRID_POINTS = 256
@@ -188,13 +189,13 @@ def tap_powers(aligned_windows):
             for t in range(taps)]
 
 
-def first_path(powers, noise_log2, scale):
+def first_path(powers, noise_log2, scale, floor=0):
     """Returns (tap, no_path)."""
     taps = len(powers)
     noise_taps = 1 << noise_log2
     noise = sum(powers[:noise_taps])
     for t in range(noise_taps, taps):
-        if powers[t] << (4 + noise_log2) > noise * scale:
+        if powers[t] << (4 + noise_log2) > noise * scale and powers[t] > floor << FLOOR_SHIFT:
             return t, False
     best = noise_taps
     for t in range(noise_taps, taps):
@@ -396,7 +397,7 @@ class Registers:
         elif address == FRAME_GAP:
             self.frame_gap = data & 0xFFFF
         elif address == DETECT:
-            self.detect = data & 0x3FF
+            self.detect = data & 0xFF03FF
         elif address == SEARCH:
             self.search = data & 0xF07
         elif address in (SHIFT0, SHIFT1, RECORD_LO, RECORD_HI, COUNTS, INFO):
@@ -417,6 +418,7 @@ class Registers:
             "mid_slot": self.mid_slot,
             "scale": self.detect & 0xFF,
             "noise_log2": (self.detect >> 8) & 3,
+            "floor": (self.detect >> 16) & 0xFF,
             "az_log2": self.search & 7,
             "beam_shift": (self.search >> 8) & 0xF,
         }
@@ -441,7 +443,7 @@ def post_process(cir, parity, config, shift_row, saturated, steering, window_tap
     aligned = [[align(word(a, 0, t), shifts[a], frame_shift) for t in range(window_taps)]
                for a in range(ANTENNAS)]
     powers = tap_powers(aligned)
-    tap, no_path = first_path(powers, config["noise_log2"], config["scale"])
+    tap, no_path = first_path(powers, config["noise_log2"], config["scale"], config["floor"])
 
     thetas = [cordic_vectoring(*split_word(word(reference, v, tap))) for v in range(3)]
     phases, d1, d2 = drift_phases(thetas[0], thetas[1], thetas[2], mid_slot)
diff --git a/model/test_model.py b/model/test_model.py
index b754927..d80e0d7 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,5 +1,6 @@
 import math
 import os
+import random
 import sys
 import unittest
 
@@ -134,6 +135,73 @@ class Finder(unittest.TestCase):
         self.assertEqual(model.first_path(powers, 2, 0x40), (5, True))
 
 
+class Floor(unittest.TestCase):
+    step = 1 << 26
+
+    @staticmethod
+    def release_first_path(powers, noise_log2, scale):
+        noise_taps = 1 << noise_log2
+        noise = sum(powers[:noise_taps])
+        for t in range(noise_taps, len(powers)):
+            if powers[t] * (16 << noise_log2) > noise * scale:
+                return t, False
+        strongest = max(powers[noise_taps:])
+        return powers.index(strongest, noise_taps), True
+
+    def test_zero_floor_is_release(self):
+        rng = random.Random(3)
+        for _ in range(2000):
+            width = rng.choice((4, 20, 34))
+            powers = [rng.randrange(1 << width) for _ in range(24)]
+            noise_log2 = rng.randrange(4)
+            scale = rng.randrange(256)
+            self.assertEqual(model.first_path(powers, noise_log2, scale, 0),
+                             self.release_first_path(powers, noise_log2, scale))
+
+    def test_on_the_floor(self):
+        powers = [1, 1, 1, 1, 3 * self.step, 3 * self.step + 1, 5 * self.step]
+        self.assertEqual(model.first_path(powers, 2, 0x10, 3), (5, False))
+        self.assertEqual(model.first_path(powers, 2, 0x10, 0), (4, False))
+
+    def test_both_compares(self):
+        # the noise-scaled threshold is 4 steps: under a floor of 3 it
+        # decides, over a floor of 5 the floor does
+        noise = 4 * self.step
+        powers = [noise] * 4 + [4 * self.step, 4 * self.step + 1, 5 * self.step, 5 * self.step + 1]
+        self.assertEqual(model.first_path(powers, 2, 0x10, 3), (5, False))
+        self.assertEqual(model.first_path(powers, 2, 0x10, 5), (7, False))
+        self.assertEqual(model.first_path(powers, 2, 0x10, 6), (7, True))
+
+    def test_floor_over_every_tap(self):
+        powers = [0, 0, 7 * self.step, 9 * self.step, 9 * self.step, 2]
+        self.assertEqual(model.first_path(powers, 1, 0x10, 9), (3, True))
+        self.assertEqual(model.first_path(powers, 1, 0x10, 8), (3, False))
+
+    def test_top_of_the_range(self):
+        largest = 6 * 2 * 32768 * 32768
+        self.assertEqual(largest, 192 * self.step)
+        self.assertEqual(model.first_path([0, largest, largest - 1], 0, 0, 191), (1, False))
+        self.assertEqual(model.first_path([0, largest, largest - 1], 0, 0, 192), (1, True))
+        powers = [0, 255 * self.step, 255 * self.step + 1, (1 << 34) - 1]
+        self.assertEqual(model.first_path(powers, 0, 0, 255), (2, False))
+
+    def test_register_field(self):
+        registers = model.Registers()
+        self.assertEqual(registers.config()["floor"], 0)
+        registers.write(model.DETECT, 0xFFFFFFFF)
+        self.assertEqual(registers.detect, 0xFF03FF)
+        registers.write(model.DETECT, 0x12A5_4321)
+        config = registers.config()
+        self.assertEqual((config["floor"], config["noise_log2"], config["scale"]), (0xA5, 3, 0x21))
+
+    def test_snapshot_at_frame_start(self):
+        registers = model.Registers()
+        registers.write(model.DETECT, 0x070240)
+        frame = model.Frame(0, 0, registers.config())
+        registers.write(model.DETECT, 0x000240)
+        self.assertEqual(frame.config["floor"], 7)
+
+
 class Steering(unittest.TestCase):
     def test_tie_goes_to_lowest(self):
         phasors = [(1000, -200)] * model.ANTENNAS
