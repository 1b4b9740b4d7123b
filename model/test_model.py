import math
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lory_model as model


def beat(samples, signs):
    return (signs, model.pack_samples(samples))


class ArcTable(unittest.TestCase):
    def test_values(self):
        self.assertEqual(model.ARC_TABLE,
                         [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0])

    def test_reciprocals(self):
        self.assertEqual(model.RECIPROCAL[1:], [65536, 32768, 21845, 16384, 13107, 10923])


class Normalize(unittest.TestCase):
    def test_shift_boundaries(self):
        self.assertEqual(model.normalize_shift([2097151]), 7)
        self.assertEqual(model.normalize_shift([2097120]), 7)
        self.assertEqual(model.normalize_shift([2097119]), 6)
        self.assertEqual(model.normalize_shift([-2097152]), 6)
        self.assertEqual(model.normalize_shift([32767, -32768]), 0)
        self.assertEqual(model.normalize_shift([32768]), 1)
        self.assertEqual(model.normalize_shift([-32769]), 1)

    def test_round_half_up(self):
        self.assertEqual(model.round_shift(2097151, 7), 16384)
        self.assertEqual(model.round_shift(2097119, 6), 32767)
        self.assertEqual(model.round_shift(-2097152, 6), -32768)
        self.assertEqual(model.round_shift(-3, 1), -1)
        self.assertEqual(model.round_shift(-1, 1), 0)
        self.assertEqual(model.round_shift(3, 1), 2)

    def test_word_layout(self):
        shift, words = model.unload([65536, -1], [-65537, 3])
        self.assertEqual(shift, 2)
        self.assertEqual(words, [0x4000C000, 0x00000001])


class Accumulate(unittest.TestCase):
    # Signs: pulses 0 and 3 positive, 1 and 2 negative.
    segment = [
        beat([(10, 3), (-20, 1), (30, 4), (-40, 1)], 0b10),
        beat([(50, 5), (-60, 9), (70, 2), (-128, 6)], 0b01),
    ]

    def test_two_beats_even_offset(self):
        tap_i, tap_q, saturated = model.accumulate(self.segment, 0, 4)
        self.assertEqual(tap_i, [0, -48, -90, 148, -20])
        self.assertEqual(tap_q, [-4, -3, -3, -14, 3])
        self.assertEqual(saturated, [False] * 5)
        self.assertEqual(model.window_of(tap_i, 0, 4), [0, -48, -90, 148])

    def test_two_beats_odd_offset(self):
        tap_i, _, _ = model.accumulate(self.segment, 1, 4)
        self.assertEqual(model.window_of(tap_i, 1, 4), [-48, -90, 148, -20])

    def test_head_delay(self):
        tap_i, tap_q, _ = model.accumulate(self.segment, 2, 4)
        self.assertEqual(tap_i, [-90, 148, -20, 68, 70])
        self.assertEqual(tap_q, [-3, -14, 3, 3, 2])

    def test_saturation(self):
        full = beat([(127, 0), (0, 0), (127, 0), (0, 0)], 0)
        tap_i, _, saturated = model.accumulate([full] * 8257, 0, 2)
        self.assertEqual(tap_i[0], model.ACC_MAX)
        self.assertTrue(saturated[0])
        tap_i, _, saturated = model.accumulate([full] * 8256, 0, 2)
        self.assertEqual(tap_i[0], 2097024)
        self.assertFalse(saturated[0])

    def test_saturation_recovers(self):
        up = beat([(127, 0), (0, 0), (127, 0), (0, 0)], 0)
        down = beat([(-128, 0), (0, 0), (-128, 0), (0, 0)], 0)
        tap_i, _, saturated = model.accumulate([up] * 8300 + [down], 0, 2)
        self.assertEqual(tap_i[0], model.ACC_MAX - 256)
        self.assertTrue(saturated[0])


class Cordic(unittest.TestCase):
    def test_rotation_gain(self):
        x, y = model.cordic_rotation(10000, 0, 0)
        self.assertEqual((x, y), (16470, 0))
        self.assertAlmostEqual(x / 10000, 1.6468, places=3)

    def test_rotation_quadrants(self):
        self.assertEqual(model.cordic_rotation(10000, 0, 0x4000), (0, 16472))
        self.assertEqual(model.cordic_rotation(10000, 0, 0x8000), (-16471, 1))
        self.assertEqual(model.cordic_rotation(10000, 0, 0xC000), (-1, -16471))
        for angle in range(0, 65536, 1024):
            x, y = model.cordic_rotation(10000, 0, angle)
            radians = angle / 65536 * 2 * math.pi
            self.assertLess(abs(x - 16467.6 * math.cos(radians)), 10, angle)
            self.assertLess(abs(y - 16467.6 * math.sin(radians)), 10, angle)

    def test_rotation_full_scale(self):
        x, y = model.cordic_rotation(-32768, -32768, 0)
        self.assertEqual((x, y), (-53958, -53962))
        self.assertLess(max(abs(x), abs(y)), 1 << 17)

    def test_vectoring(self):
        for x, y in [(30000, 0), (0, 30000), (-30000, 0), (0, -30000), (-32768, -32768),
                     (32767, -32768), (-32768, 5), (123, -4567)]:
            theta = model.cordic_vectoring(x, y)
            exact = math.atan2(y, x) / (2 * math.pi) * 65536
            error = (theta - exact + 32768) % 65536 - 32768
            self.assertLess(abs(error), 4, (x, y, theta))

    def test_drift_phases(self):
        phases, d1, d2 = model.drift_phases(0x7000, 0xF000, 0x7800, 3)
        self.assertEqual((d1, d2), (-32768, -30720))
        self.assertEqual(phases[0], 0)
        # phi_m misses D1 by one because R[3] is rounded down
        self.assertEqual(phases[3], (-32767) % 65536)
        self.assertEqual(phases[1], ((-32768 * 21845 + 32768) >> 16) % 65536)
        self.assertEqual(phases[7], (-32768 - 30720) % 65536)


class Finder(unittest.TestCase):
    def test_threshold(self):
        powers = [10, 10, 10, 10, 39, 40, 41, 500]
        self.assertEqual(model.first_path(powers, 2, 0x40), (6, False))

    def test_no_path_tie(self):
        powers = [10, 10, 10, 10, 7, 9, 9, 3]
        self.assertEqual(model.first_path(powers, 2, 0x40), (5, True))


class Floor(unittest.TestCase):
    step = 1 << 26

    @staticmethod
    def release_first_path(powers, noise_log2, scale):
        noise_taps = 1 << noise_log2
        noise = sum(powers[:noise_taps])
        for t in range(noise_taps, len(powers)):
            if powers[t] * (16 << noise_log2) > noise * scale:
                return t, False
        strongest = max(powers[noise_taps:])
        return powers.index(strongest, noise_taps), True

    def test_zero_floor_is_release(self):
        rng = random.Random(3)
        for _ in range(2000):
            width = rng.choice((4, 20, 34))
            powers = [rng.randrange(1 << width) for _ in range(24)]
            noise_log2 = rng.randrange(4)
            scale = rng.randrange(256)
            self.assertEqual(model.first_path(powers, noise_log2, scale, 0),
                             self.release_first_path(powers, noise_log2, scale))

    def test_on_the_floor(self):
        powers = [1, 1, 1, 1, 3 * self.step, 3 * self.step + 1, 5 * self.step]
        self.assertEqual(model.first_path(powers, 2, 0x10, 3), (5, False))
        self.assertEqual(model.first_path(powers, 2, 0x10, 0), (4, False))

    def test_both_compares(self):
        # the noise-scaled threshold is 4 steps: under a floor of 3 it
        # decides, over a floor of 5 the floor does
        noise = 4 * self.step
        powers = [noise] * 4 + [4 * self.step, 4 * self.step + 1, 5 * self.step, 5 * self.step + 1]
        self.assertEqual(model.first_path(powers, 2, 0x10, 3), (5, False))
        self.assertEqual(model.first_path(powers, 2, 0x10, 5), (7, False))
        self.assertEqual(model.first_path(powers, 2, 0x10, 6), (7, True))

    def test_floor_over_every_tap(self):
        powers = [0, 0, 7 * self.step, 9 * self.step, 9 * self.step, 2]
        self.assertEqual(model.first_path(powers, 1, 0x10, 9), (3, True))
        self.assertEqual(model.first_path(powers, 1, 0x10, 8), (3, False))

    def test_top_of_the_range(self):
        largest = 6 * 2 * 32768 * 32768
        self.assertEqual(largest, 192 * self.step)
        self.assertEqual(model.first_path([0, largest, largest - 1], 0, 0, 191), (1, False))
        self.assertEqual(model.first_path([0, largest, largest - 1], 0, 0, 192), (1, True))
        powers = [0, 255 * self.step, 255 * self.step + 1, (1 << 34) - 1]
        self.assertEqual(model.first_path(powers, 0, 0, 255), (2, False))

    def test_register_field(self):
        registers = model.Registers()
        self.assertEqual(registers.config()["floor"], 0)
        registers.write(model.DETECT, 0xFFFFFFFF)
        self.assertEqual(registers.detect, 0xFF03FF)
        registers.write(model.DETECT, 0x12A5_4321)
        config = registers.config()
        self.assertEqual((config["floor"], config["noise_log2"], config["scale"]), (0xA5, 3, 0x21))

    def test_snapshot_at_frame_start(self):
        registers = model.Registers()
        registers.write(model.DETECT, 0x070240)
        frame = model.Frame(0, 0, registers.config())
        registers.write(model.DETECT, 0x000240)
        self.assertEqual(frame.config["floor"], 7)


class FloorRejected(unittest.TestCase):
    step = 1 << 26

    def test_never_with_a_zero_floor(self):
        rng = random.Random(5)
        for _ in range(2000):
            powers = [rng.randrange(1 << rng.choice((4, 20, 34))) for _ in range(24)]
            self.assertFalse(model.first_path_search(powers, rng.randrange(4), rng.randrange(256), 0)[2])

    def test_floor_under_the_first_crossing(self):
        powers = [1, 1, 1, 1, 3 * self.step + 1, 5 * self.step]
        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (4, False, False))

    def test_later_first_path(self):
        powers = [1, 1, 1, 1, 3 * self.step, 3 * self.step + 1]
        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (5, False, True))

    def test_fallback(self):
        powers = [0, 0, 7 * self.step, 9 * self.step, 9 * self.step, 2]
        self.assertEqual(model.first_path_search(powers, 1, 0x10, 9), (3, True, True))

    def test_under_the_threshold_only(self):
        # over the floor but not over the noise-scaled threshold: not set
        noise = 4 * self.step
        powers = [noise] * 4 + [4 * self.step, 3 * self.step, 4 * self.step + 1]
        self.assertEqual(model.first_path_search(powers, 2, 0x10, 2), (6, False, False))
        self.assertEqual(model.first_path_search(powers[:6], 2, 0x10, 2), (4, True, False))

    def test_taps_after_the_first_path(self):
        powers = [1, 1, 1, 1, 5 * self.step, 3 * self.step]
        self.assertEqual(model.first_path_search(powers, 2, 0x10, 3), (4, False, False))

    def test_noise_taps_never_set(self):
        powers = [3 * self.step, 1, 1, 1, 0, 5 * self.step]
        self.assertEqual(model.first_path_search(powers, 2, 0x10, 4), (5, False, False))

    def test_rejecting_taps(self):
        # every crossing under the floor before the first path, none after it
        powers = [1, 1, 1, 1, 3 * self.step, 0, 2 * self.step, 4 * self.step, 3 * self.step]
        self.assertEqual(model.first_path_rejects(powers, 2, 0x10, 3), (7, False, [4, 6]))
        self.assertEqual(model.first_path_rejects(powers, 2, 0x10, 4), (7, True, [4, 6, 7, 8]))
        self.assertEqual(model.first_path_rejects(powers, 2, 0x10, 0), (4, False, []))

    def test_rejecting_taps_agree_with_the_flag(self):
        rng = random.Random(9)
        for _ in range(2000):
            powers = [rng.randrange(1 << rng.choice((4, 28, 34))) for _ in range(24)]
            noise_log2, scale, floor = rng.randrange(4), rng.randrange(256), rng.randrange(256)
            tap, no_path, taps = model.first_path_rejects(powers, noise_log2, scale, floor)
            self.assertEqual(model.first_path_search(powers, noise_log2, scale, floor), (tap, no_path, bool(taps)))
            self.assertTrue(all((1 << noise_log2) <= t < (tap if not no_path else 24) or no_path for t in taps))

    def test_tap_mask(self):
        self.assertEqual(model.tap_mask([10, 11, 18, 19]), 0xC0C00)
        self.assertEqual(model.mask_taps(0xC0C00), [10, 11, 18, 19])
        self.assertEqual(model.mask_taps(0), [])

    def test_rejected_file(self):
        with tempfile.TemporaryDirectory() as directory:
            def write(name, lines):
                with open(os.path.join(directory, name), "w") as handle:
                    handle.write("\n".join(lines) + "\n")
            write("records.hex", ["f" * 16])
            write("cir.hex", ["f" * 12])
            write("final.hex", ["0"] * 4)
            write("rejected.hex", ["0000000000400000", "0000000000000000", "f" * 16])
            self.assertEqual(model.read_expected(directory)[3], [[22], []])
            write("rejected.hex", ["0000000000000001", "f" * 16])
            with self.assertRaises(ValueError):
                model.read_expected(directory)

    def test_frames_give_their_taps(self):
        cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
        result, problems = model.check_case(os.path.join(cases, "floor_reset"))
        self.assertEqual(problems, [])
        self.assertEqual(result.frame_rejected, [[10, 11, 18, 19], [10]])
        self.assertEqual([detail["rejecting"] for detail in result.details], result.frame_rejected)

    def test_write_one_to_clear(self):
        registers = model.Registers()
        registers.status = model.STATUS_FLOOR_REJECTED | model.STATUS_SATURATED
        registers.write(model.STATUS, 0x3F)
        self.assertEqual(registers.status, model.STATUS_FLOOR_REJECTED)
        registers.write(model.STATUS, 0x40)
        self.assertEqual(registers.status, 0)


class Steering(unittest.TestCase):
    def test_tie_goes_to_lowest(self):
        phasors = [(1000, -200)] * model.ANTENNAS
        table = model.empty_steering()
        table[5] = [(100, 20)] * model.ANTENNAS
        table[9] = [(100, 20)] * model.ANTENNAS
        table[2] = [(10, 2)] * model.ANTENNAS
        index, power, powers = model.steering_search(phasors, table, 8)
        self.assertEqual(index, 5)
        self.assertEqual(powers[9], power)

    def test_all_zero(self):
        index, power, _ = model.steering_search([(0, 0)] * model.ANTENNAS, model.empty_steering(), 8)
        self.assertEqual((index, power), (0, 0))

    def test_beam_saturation(self):
        self.assertEqual(model.beam_round(5000000, 0), 32767)
        self.assertEqual(model.beam_round(-384, 8), -1)
        self.assertEqual(model.beam_round(-385, 8), -2)


class Record(unittest.TestCase):
    def test_fields(self):
        record = model.pack_record(True, True, 5, 12, 0xA7, 0x12345678, 5)
        self.assertEqual(record, 0x170C050712345678)


class OverrunBound(unittest.TestCase):
    def run_pair(self, distance, window_taps=model.DEFAULT_WINDOW_TAPS, first_beats=1):
        """Slots 0 and 1 of a frame, slot 1's seg_start this many cycles after slot 0's seg_end."""
        data = model.pack_samples([(3, -2)] * 4)
        beats = []
        for b in range(first_beats):
            beats.append(model.Beat(300 if b == 0 else 0, int(b == 0), int(b == first_beats - 1), 0, 1, 1, data))
        beats.append(model.Beat(distance - 1, 1, 1, 1, 1, 2, data))
        writes = [(model.CTRL, 1)]
        result = model.simulate(writes, model.empty_steering(), beats, 0, window_taps)
        overrun = bool(result.final_registers()[2] & model.STATUS_OVERRUN)
        taken = not result.frame.failed and result.frame.next_slot == 2
        return overrun, taken

    def test_limit_follows_the_window(self):
        self.assertEqual(model.overrun_limit(24), 53)
        self.assertEqual(model.overrun_limit(28), 61)
        self.assertEqual(model.overrun_limit(40), 85)

    def test_bound(self):
        for distance, expected in ((1, (True, False)), (2, (True, False)), (52, (True, False)),
                                   (53, (True, False)), (54, (False, True)), (55, (False, True)),
                                   (150, (False, True)), (151, (False, True))):
            with self.subTest(distance=distance):
                self.assertEqual(self.run_pair(distance), expected)

    def test_bound_after_a_long_segment(self):
        self.assertEqual(self.run_pair(53, first_beats=200), (True, False))
        self.assertEqual(self.run_pair(54, first_beats=200), (False, True))

    def test_bound_of_a_longer_window(self):
        self.assertEqual(self.run_pair(61, window_taps=28), (True, False))
        self.assertEqual(self.run_pair(62, window_taps=28), (False, True))

    def test_overrun_fails_the_frame(self):
        data = model.pack_samples([(3, -2)] * 4)
        beats = [model.Beat(300, 1, 1, 0, 1, 1, data), model.Beat(52, 1, 1, 1, 1, 2, data)]
        beats += [model.Beat(53, 1, 1, antenna, 1, 0, data) for antenna in (2, 0, 3, 4, 5, 0)]
        result = model.simulate([(model.CTRL, 1)], model.empty_steering(), beats, 2000)
        self.assertEqual(result.records, [])
        self.assertEqual(result.final_registers()[2], model.STATUS_OVERRUN)
        self.assertTrue(result.frame.failed)


class FinderTiming(unittest.TestCase):
    taps = model.DEFAULT_WINDOW_TAPS

    def walk(self, closes=(), antennas_per_sram=model.CIR_SINGLE, slot_end=0):
        return (model.finder_compare_cycles(slot_end, closes, self.taps, antennas_per_sram),
                model.finder_reads(slot_end, closes, self.taps, antennas_per_sram))

    def test_compares_without_unloads(self):
        for antennas_per_sram in (model.CIR_SINGLE, model.CIR_PAIRS):
            compares, reads = self.walk((), antennas_per_sram)
            self.assertEqual(compares, [2 * self.taps + 22 + 6 * t for t in range(self.taps)])
            self.assertEqual(model.refused_reads(reads), [])
            self.assertEqual(reads[-1].asked, 8 * self.taps + 9)

    def test_cycles_follow_slot_l(self):
        closes = [(1000 + 151, 0)]
        self.assertEqual(self.walk(closes, model.CIR_PAIRS, 1000)[0],
                         [1000 + cycle for cycle in self.walk([(151, 0)], model.CIR_PAIRS)[0]])

    def test_floor_stall_in_both_sets(self):
        # slot 7 of floor_stall ends 151 cycles after slot 6: its writes meet
        # the read of antenna 0 at tap 21, and no read of antenna 1
        for antennas_per_sram in (model.CIR_SINGLE, model.CIR_PAIRS):
            compares, reads = self.walk([(151, 0)], antennas_per_sram)
            self.assertEqual(compares[22], 224)
            self.assertEqual(model.refused_reads(reads), [model.FinderRead(21, 0, 184, 206)])

    def test_pair_refused(self):
        compares, reads = self.walk([(160, 0)], model.CIR_PAIRS)
        self.assertEqual(compares[21:], [196, 226, 232])
        self.assertEqual(model.refused_reads(reads), [model.FinderRead(22, 1, 191, 215)])

    def test_mainline_rule_misses_the_pair(self):
        # the same segment with one antenna to an SRAM refuses antenna 0 at
        # tap 23 only, and the compare of tap 22 stays in cycle 202
        compares, reads = self.walk([(160, 0)], model.CIR_SINGLE)
        self.assertEqual(compares[21:], [196, 202, 227])
        self.assertEqual(model.refused_reads(reads), [model.FinderRead(23, 0, 196, 215)])

    def test_delay_of_a_run(self):
        # a run of W writes on SRAM j beginning as the finder asks for antenna
        # k of tap 5: W where k reads SRAM j, else W - ((first antenna of j -
        # k) mod 6), the first antenna being 2j for pairs and the run's own
        # antenna for mainline
        tap = 5
        for antennas_per_sram in (model.CIR_SINGLE, model.CIR_PAIRS):
            for antenna in range(model.ANTENNAS):
                for k in range(model.ANTENNAS):
                    start = 2 * self.taps + 10 + 6 * tap + k
                    compares, _ = self.walk([(start - self.taps - 7, antenna)], antennas_per_sram)
                    sram = model.cir_sram(antenna, antennas_per_sram)
                    first = sram * antennas_per_sram
                    if model.cir_sram(k, antennas_per_sram) == sram:
                        delay = self.taps
                    else:
                        delay = self.taps - (first - k) % 6
                    self.assertEqual(compares[-1] - (8 * self.taps + 16), delay, (antennas_per_sram, antenna, k))

    def test_pair_of_an_odd_antenna(self):
        # antenna 5's writes refuse the read of antenna 4 that comes first
        first = 2 * self.taps + 10 + 6 * 12 + 4
        end = first - self.taps - 7
        compares, reads = self.walk([(end, 5)], model.CIR_PAIRS)
        self.assertEqual(model.refused_reads(reads)[0], model.FinderRead(12, 4, first, first + self.taps))
        self.assertEqual(compares[12], 2 * self.taps + 22 + 6 * 12 + self.taps)
        compares, reads = self.walk([(end, 5)], model.CIR_SINGLE)
        self.assertEqual(model.refused_reads(reads)[0], model.FinderRead(12, 5, first + 1, first + self.taps))
        self.assertEqual(compares[12], 2 * self.taps + 22 + 6 * 12 + self.taps - 1)

    def test_latest_segment_that_moves(self):
        for antennas_per_sram in (model.CIR_SINGLE, model.CIR_PAIRS):
            for end, moved in ((7 * self.taps + 2, True), (7 * self.taps + 3, False)):
                compares, _ = self.walk([(end, 5)], antennas_per_sram)
                self.assertEqual(compares[-1] > 8 * self.taps + 16, moved)

    def test_each_refused_cycle_moves_the_rest(self):
        rng = random.Random(11)
        for _ in range(300):
            antennas_per_sram = rng.choice((model.CIR_SINGLE, model.CIR_PAIRS))
            closes = [(rng.randrange(40, 180), rng.randrange(6)) for _ in range(rng.randrange(1, 3))]
            compares, reads = self.walk(closes, antennas_per_sram)
            for tap in range(self.taps):
                stalled = sum(read.granted - read.asked for read in reads[:6 * tap + 6])
                self.assertEqual(compares[tap], 2 * self.taps + 22 + 6 * tap + stalled)
            for read in model.refused_reads(reads):
                written = model.sram_writes(closes, self.taps, antennas_per_sram)
                sram = model.cir_sram(read.antenna, antennas_per_sram)
                self.assertTrue(all((sram, cycle) in written for cycle in range(read.asked, read.granted)))
                self.assertNotIn((sram, read.granted), written)

    def test_bridge_wait(self):
        # The longest wait is the finder's reads of the SRAM just before an
        # unload's writes, the writes, and the refused reads after them: one
        # antenna on each side in mainline, both of a pair in the derivative.
        for antennas_per_sram, longest in ((model.CIR_SINGLE, self.taps + 2), (model.CIR_PAIRS, self.taps + 4)):
            worst = 0
            for end in range(2 * self.taps + 10 - self.taps - 7, 8 * self.taps + 10 - self.taps - 7):
                closes = [(end, 0)]
                _, reads = self.walk(closes, antennas_per_sram)
                for antenna in (0, 1):
                    for request in range(end + self.taps, end + self.taps + 8):
                        grant = model.bridge_grant(antenna, request, self.taps, closes, reads, antennas_per_sram)
                        worst = max(worst, grant - request)
            self.assertEqual(worst, longest)

    def test_bridge_waits_for_the_pair(self):
        closes = [(0, 4)]
        first = self.taps + 7
        for antenna, grant in ((4, first + self.taps), (5, first + self.taps), (3, first + 2)):
            self.assertEqual(model.bridge_grant(antenna, first + 2, self.taps, closes, (), model.CIR_PAIRS), grant)
        self.assertEqual(model.bridge_grant(5, first + 2, self.taps, closes, (), model.CIR_SINGLE), first + 2)


class Registers(unittest.TestCase):
    def test_mid_slot_write(self):
        registers = model.Registers()
        registers.write(model.REFERENCE, 0x72)
        self.assertEqual((registers.reference, registers.mid_slot), (2, 3))
        registers.write(model.REFERENCE, 0x15)
        self.assertEqual((registers.reference, registers.mid_slot), (5, 1))

    def test_default_schedule(self):
        slots = model.schedule_slots(0x163088)
        self.assertEqual(slots, [0, 1, 2, 0, 3, 4, 5, 0])
        self.assertTrue(model.schedule_valid(slots, 0, 3))
        self.assertFalse(model.schedule_valid([0, 1, 2, 0, 3, 4, 4, 0], 0, 3))


if __name__ == "__main__":
    unittest.main()
