#!/bin/sh
# tests/mutants/prove.sh PROOF TASK, from the repository root
set -eu
proof=$1
task=$2
work=build/mutants

# MUTATED COPIES
for patch in tests/mutants/*.patch; do
    name=$(basename "$patch" .patch)
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/"
    patch -s -p1 -d "$work/$name" < "$patch"
    for module in lory_first_path lory_frame_control; do
        sed "s/^module $module /module ${module}_mutant /" "$work/$name/rtl/$module.sv" > "$work/$name/${module}_mutant.sv"
    done
done

# PROOF
# Only PASS is a proof. A time-out or an error ends with a status other than 0.
timeout "${PROOF_TIMEOUT_S:-1800}" sby -f -d "$work/$proof-$task" "tests/mutants/$proof.sby" "$task"
