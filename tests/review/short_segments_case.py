#!/usr/bin/env python3
"""A case of short segments, one beat long among them.

The expected files come from the reference model, so the bench checks every CIR word. The model
refuses gaps under OVERRUN_SAFE, so the case is written with safe gaps, and squeeze_case.py then
moves each seg_start to 2W + 6 cycles after the seg_end before it, the earliest that is taken."""
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import gen_cases as cases
import lory_model as model

window_taps = model.DEFAULT_WINDOW_TAPS
rng = random.Random(7)
writes = cases.default_writes()
schedule = model.schedule_slots(0x163088)
stream = cases.Stream(rng)
cases.lead_in(stream, 256)
az_log2 = 5
plans = [[1, 1, 1, 1, 1, 1, 1, 1], [1, 2, 3, 4, 1, 2, 3, 1], [2, 1, 4, 1, 3, 1, 2, 1]]
for k, lengths in enumerate(plans):
    if k:
        cases.frame_gap(stream, 256, extra=1400)
    scene = cases.standard_scene(rng, rng.randrange(256), az_log2, 10, drift=0.2, strength=4.0)
    cases.emit_frame(stream, rng, schedule, scene, lengths, [17 + 9 * k] * 8, gap_fill=False)
stream.finish()
steering = cases.steering_table(az_log2, 40)
root = sys.argv[1]
result = cases.write_case(root, "review_short", writes, steering, stream, window_taps)
print("review_short: %d records, %d CIR words" % (len(result.records), len(result.cir)))
