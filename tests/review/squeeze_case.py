#!/usr/bin/env python3
"""Copy a test case with every gap inside a frame cut to a set number of cycles.

Each seg_start of slots 1 to 7 that follows a seg_end within LIMIT cycles is moved to GAP cycles after it, and the
filler beats between them are dropped. Later beats move up by the same amount. With GAP of
2W + 6 or more the segments are still taken, so the model's expected files stay valid."""
import argparse
import os
import shutil

END_LINE = "f" * 24
IDLE_ONLY = 1 << 66

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("destination")
parser.add_argument("--gap", type=int, required=True)
parser.add_argument("--limit", type=int, default=400)
parser.add_argument("--slots", type=int, default=8, help="segments a frame; slot 0 keeps its gap")
arguments = parser.parse_args()

os.makedirs(arguments.destination, exist_ok=True)
for name in os.listdir(arguments.source):
    if name != "stim.hex":
        shutil.copy(os.path.join(arguments.source, name), arguments.destination)

lines = [line.strip() for line in open(os.path.join(arguments.source, "stim.hex")) if line.strip()]
beats = []
for line in lines:
    if line == END_LINE:
        break
    value = int(line, 16)
    beats.append(value)

# Absolute cycle of each beat
cycles = []
cycle = -1
for value in beats:
    cycle += ((value >> 80) & 0xFFFF) + 1
    cycles.append(cycle)

output = []
squeezed = 0
starts = 0
skip_until = None
index = 0
last_end_cycle = None
last_end_output = None
while index < len(beats):
    value = beats[index]
    start = (value >> 79) & 1
    end = (value >> 78) & 1
    idle_only = value == ((value >> 80) << 80) | IDLE_ONLY and (value & ((1 << 80) - 1)) == IDLE_ONLY
    starts += start
    if end and not idle_only:
        last_end_cycle = cycles[index]
        output.append(value)
        last_end_output = len(output) - 1
        # look for the next seg_start close behind
        following = index + 1
        while following < len(beats) and not ((beats[following] >> 79) & 1):
            if (beats[following] >> 78) & 1:
                break
            following += 1
        if (following < len(beats) and (beats[following] >> 79) & 1
                and starts % arguments.slots != 0
                and cycles[following] - last_end_cycle <= arguments.limit):
            starts += 1
            moved = beats[following] & ((1 << 80) - 1)
            output.append(((arguments.gap - 1) << 80) | moved)
            squeezed += 1
            index = following + 1
            continue
        index += 1
        continue
    output.append(value)
    index += 1

with open(os.path.join(arguments.destination, "stim.hex"), "w") as handle:
    for value in output:
        handle.write("%024x\n" % value)
    handle.write(END_LINE + "\n")
print(f"{arguments.destination}: {squeezed} gaps cut to {arguments.gap} cycles, {len(beats)} lines to {len(output)}")
