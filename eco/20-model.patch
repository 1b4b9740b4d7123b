diff -ruN a/model/lory_model.py b/model/lory_model.py
--- a/model/lory_model.py	2026-12-21 09:34:02.820544620 +0000
+++ b/model/lory_model.py	2026-12-21 09:34:02.860249362 +0000
@@ -43,7 +43,8 @@
 STATUS_FRAME_ABANDONED = 1 << 3
 STATUS_SATURATED = 1 << 4
 STATUS_SCHEDULE_ERROR = 1 << 5
-STATUS_STICKY_MASK = 0x3F
+STATUS_FLOOR_REJECTED = 1 << 6
+STATUS_STICKY_MASK = 0x7F
 
 # Stimulus timing rules. Where the outcome would depend on pipeline depth or
 # unload and post-processing time, the model refuses the stimulus.
@@ -189,19 +190,31 @@
             for t in range(taps)]
 
 
-def first_path(powers, noise_log2, scale, floor=0):
-    """Returns (tap, no_path)."""
+def first_path_search(powers, noise_log2, scale, floor=0):
+    """Returns (tap, no_path, floor_rejected).
+
+    floor_rejected tells that a tap compared before the first path was taken
+    crossed the noise-scaled threshold but not the floor."""
     taps = len(powers)
     noise_taps = 1 << noise_log2
     noise = sum(powers[:noise_taps])
+    rejected = False
     for t in range(noise_taps, taps):
-        if powers[t] << (4 + noise_log2) > noise * scale and powers[t] > floor << FLOOR_SHIFT:
-            return t, False
+        if powers[t] << (4 + noise_log2) > noise * scale:
+            if powers[t] > floor << FLOOR_SHIFT:
+                return t, False, rejected
+            rejected = True
     best = noise_taps
     for t in range(noise_taps, taps):
         if powers[t] > powers[best]:
             best = t
-    return best, True
+    return best, True, rejected
+
+
+def first_path(powers, noise_log2, scale, floor=0):
+    """Returns (tap, no_path)."""
+    tap, no_path, _ = first_path_search(powers, noise_log2, scale, floor)
+    return tap, no_path
 
 
 # CORDIC
@@ -426,24 +439,44 @@
 
 # POST-PROCESSING
 
-def post_process(cir, parity, config, shift_row, saturated, steering, window_taps=DEFAULT_WINDOW_TAPS):
-    """Record of one complete frame and the values behind it."""
+def antenna_slots(config):
     reference = config["reference"]
-    mid_slot = config["mid_slot"]
     slots = config["schedule"]
-    slot_of = {}
-    for a in range(ANTENNAS):
-        slot_of[a] = 0 if a == reference else slots.index(a, 1, 7)
+    return {a: 0 if a == reference else slots.index(a, 1, 7) for a in range(ANTENNAS)}
+
+
+def finder_windows(cir, parity, config, shift_row, window_taps=DEFAULT_WINDOW_TAPS):
+    """Aligned first-visit windows of the six antennas, their shifts and the frame shift.
+
+    The first visits are all unloaded when the last non-reference slot ends,
+    which is when the finder starts."""
+    slot_of = antenna_slots(config)
     shifts = [shift_row[slot_of[a]] for a in range(ANTENNAS)]
     frame_shift = max(shifts)
+    aligned = [[align(cir[(a, cir_address(parity, 0, t, window_taps))], shifts[a], frame_shift)
+                for t in range(window_taps)] for a in range(ANTENNAS)]
+    return aligned, shifts, frame_shift
+
+
+def finder_search(cir, parity, config, shift_row, window_taps=DEFAULT_WINDOW_TAPS):
+    """(tap, no_path, floor_rejected) of the first-path search."""
+    aligned, _, _ = finder_windows(cir, parity, config, shift_row, window_taps)
+    return first_path_search(tap_powers(aligned), config["noise_log2"], config["scale"], config["floor"])
+
+
+def post_process(cir, parity, config, shift_row, saturated, steering, window_taps=DEFAULT_WINDOW_TAPS):
+    """Record of one complete frame and the values behind it."""
+    reference = config["reference"]
+    mid_slot = config["mid_slot"]
+    slot_of = antenna_slots(config)
 
     def word(antenna, visit, tap):
         return cir[(antenna, cir_address(parity, visit, tap, window_taps))]
 
-    aligned = [[align(word(a, 0, t), shifts[a], frame_shift) for t in range(window_taps)]
-               for a in range(ANTENNAS)]
+    aligned, shifts, frame_shift = finder_windows(cir, parity, config, shift_row, window_taps)
     powers = tap_powers(aligned)
-    tap, no_path = first_path(powers, config["noise_log2"], config["scale"], config["floor"])
+    tap, no_path, floor_rejected = first_path_search(powers, config["noise_log2"], config["scale"],
+                                                     config["floor"])
 
     thetas = [cordic_vectoring(*split_word(word(reference, v, tap))) for v in range(3)]
     phases, d1, d2 = drift_phases(thetas[0], thetas[1], thetas[2], mid_slot)
@@ -453,7 +486,7 @@
     record = pack_record(no_path, saturated, frame_shift, tap, index, power, config["az_log2"])
     detail = {
         "parity": parity, "shifts": shifts, "frame_shift": frame_shift, "powers": powers,
-        "tap": tap, "no_path": no_path, "thetas": thetas, "d1": d1, "d2": d2,
+        "tap": tap, "no_path": no_path, "floor_rejected": floor_rejected, "thetas": thetas, "d1": d1, "d2": d2,
         "phases": phases, "windows": aligned, "aligned": [aligned[a][tap] for a in range(ANTENNAS)],
         "corrected": corrected, "index": index, "power": power, "grid_powers": grid_powers,
         "ties": [g for g, p in enumerate(grid_powers) if p == power],
@@ -473,6 +506,7 @@
         self.saturated = False
         self.end_cycle = None
         self.record = None
+        self.search_rejects = None      # floor_rejected of a search that has started
 
 
 class Segment:
@@ -498,6 +532,7 @@
         self.cir = {}
         self.records = []
         self.details = []
+        self.frame_rejected = []
         self.events = []
         self.status = 0
         self.cycle = 0
@@ -506,9 +541,20 @@
     def event(self, text):
         self.events.append((self.cycle, text))
 
+    def cut_search(self):
+        """A frame that stops between its finder start and its record.
+
+        How far its search got depends on pipeline timing, so the stimulus is
+        refused where that search would set floor_rejected."""
+        frame = self.frame
+        if frame is not None and frame.search_rejects and frame.record is None:
+            raise StimulusError("cycle %d: frame %d stops in a search that sets floor_rejected"
+                                % (self.cycle, frame.number))
+
     def fail(self, bit, text):
         if self.frame is not None and self.frame.saturated:
             raise StimulusError("cycle %d: a frame with a saturated segment fails" % self.cycle)
+        self.cut_search()
         if self.segment is not None and self.segment.beats:
             if any(accumulate(self.segment.beats, self.segment.offset, self.window_taps)[2]):
                 raise StimulusError("cycle %d: a saturated segment is discarded" % self.cycle)
@@ -556,11 +602,13 @@
         if self.state == "frame" and not self.frame.failed:
             if self.frame.saturated:
                 raise StimulusError("cycle %d: a frame with a saturated segment is abandoned" % self.cycle)
+            self.cut_search()
             self.status |= STATUS_FRAME_ABANDONED
             self.event("frame %d abandoned" % self.frame.number)
         parity = self.frames_started & 1
         self.frame = Frame(self.frames_started, parity, self.registers.config())
         self.frames_started += 1
+        self.frame_rejected.append(False)
         self.state = "frame"
         self.event("frame %d starts, parity %d" % (self.frame.number, parity))
         config = self.frame.config
@@ -575,6 +623,8 @@
     def on_start(self, beat):
         expired = self.gap_expired(self.cycle)
         if not self.registers.ctrl:
+            if self.state == "frame":
+                self.cut_search()
             self.segment = None
             self.state = "wait"
             self.event("seg_start dropped, disabled")
@@ -621,6 +671,9 @@
 
         if segment.slot == last_other_slot(config["mid_slot"]):
             self.finder_start()
+            if not frame.failed:
+                _, _, frame.search_rejects = finder_search(self.cir, frame.parity, config,
+                                                           self.shift_table[frame.parity], window_taps)
         if segment.slot == SLOTS - 1 and self.state == "frame":
             self.state = "complete"
             frame.end_cycle = self.cycle
@@ -647,6 +700,10 @@
         frame.record = record
         detail["frame"] = frame.number
         detail["cycle"] = self.cycle
+        if detail["floor_rejected"]:
+            self.status |= STATUS_FLOOR_REJECTED
+            self.frame_rejected[frame.number] = True
+            self.event("floor_rejected")
         self.records.append(record)
         self.details.append(detail)
         self.previous_complete = frame
@@ -776,13 +833,16 @@
     final = read_hex(os.path.join(directory, "final.hex"))
     if len(final) != 4:
         raise ValueError("final.hex must hold 4 lines")
-    return records, cir, final
+    rejected = until_sentinel("rejected.hex", 0xF)
+    if any(flag > 1 for flag in rejected):
+        raise ValueError("rejected.hex holds a value other than 0 or 1")
+    return records, cir, final, [bool(flag) for flag in rejected]
 
 
 def check_case(directory, window_taps=DEFAULT_WINDOW_TAPS, verbose=False):
     writes, rows, beats, trailing_idle = read_case(directory)
     model = simulate(writes, rows, beats, trailing_idle, window_taps)
-    records, cir, final = read_expected(directory)
+    records, cir, final, rejected = read_expected(directory)
     if verbose:
         for cycle, text in model.events:
             print("%8d  %s" % (cycle, text))
@@ -796,6 +856,8 @@
         problems.append("CIR words differ")
     if model.final_registers() != final:
         problems.append("final registers differ")
+    if model.frame_rejected != rejected:
+        problems.append("floor_rejected of the frames differs")
     return model, problems
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-21 09:34:02.828544620 +0000
+++ b/model/test_model.py	2026-12-21 09:34:02.860451336 +0000
@@ -202,6 +202,51 @@
         self.assertEqual(frame.config["floor"], 7)
 
 
+class FloorRejected(unittest.TestCase):
+    step = 1 << 26
+
+    def test_never_with_a_zero_floor(self):
+        rng = random.Random(5)
+        for _ in range(2000):
+            powers = [rng.randrange(1 << rng.choice((4, 20, 34))) for _ in range(24)]
+            self.assertFalse(model.first_path_search(powers, rng.randrange(4), rng.randrange(256), 0)[2])
+
+    def test_floor_under_the_first_crossing(self):
+        powers = [1, 1, 1, 1, 3 * self.step + 1, 5 * self.step]
+        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (4, False, False))
+
+    def test_later_first_path(self):
+        powers = [1, 1, 1, 1, 3 * self.step, 3 * self.step + 1]
+        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (5, False, True))
+
+    def test_fallback(self):
+        powers = [0, 0, 7 * self.step, 9 * self.step, 9 * self.step, 2]
+        self.assertEqual(model.first_path_search(powers, 1, 0x10, 9), (3, True, True))
+
+    def test_under_the_threshold_only(self):
+        # over the floor but not over the noise-scaled threshold: not set
+        noise = 4 * self.step
+        powers = [noise] * 4 + [4 * self.step, 3 * self.step, 4 * self.step + 1]
+        self.assertEqual(model.first_path_search(powers, 2, 0x10, 2), (6, False, False))
+        self.assertEqual(model.first_path_search(powers[:6], 2, 0x10, 2), (4, True, False))
+
+    def test_taps_after_the_first_path(self):
+        powers = [1, 1, 1, 1, 5 * self.step, 3 * self.step]
+        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (4, False, False))
+
+    def test_noise_taps_never_set(self):
+        powers = [3 * self.step, 1, 1, 1, 0, 5 * self.step]
+        self.assertEqual(model.first_path_search(powers, 2, 0x10, 4), (5, False, False))
+
+    def test_write_one_to_clear(self):
+        registers = model.Registers()
+        registers.status = model.STATUS_FLOOR_REJECTED | model.STATUS_SATURATED
+        registers.write(model.STATUS, 0x3F)
+        self.assertEqual(registers.status, model.STATUS_FLOOR_REJECTED)
+        registers.write(model.STATUS, 0x40)
+        self.assertEqual(registers.status, 0)
+
+
 class Steering(unittest.TestCase):
     def test_tie_goes_to_lowest(self):
         phasors = [(1000, -200)] * model.ANTENNAS
