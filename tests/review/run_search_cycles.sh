#!/bin/sh
# Runs the search alone, as it stands and with each stage patch given, and compares the records
# and the cycles from start to record with those of the search as it stands.
# Usage: SIM="simulator command" MODELS="cell model files" sh tests/review/run_search_cycles.sh OUT_DIR [PATCH...]
set -u
out=$1
shift
mkdir -p "$out"
out=$(cd "$out" && pwd -P)

run() {
  name=$1
  source=$2
  printf "%s\n" rtl/lory_clock_gate.sv "$source" $MODELS tests/review/search_cycles_tb.sv > "$out/$name.f"
  $SIM -f "$out/$name.f" -DFUNCTIONAL -DUNIT_DELAY= --top search_cycles_tb --timescale 1ns/1ps \
    > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^SEARCH CYCLES DONE' "$out/$name.log"; then
    echo "$name: the run failed, see $out/$name.log"
    return 1
  fi
  grep '^SEARCH CYCLES: search' "$out/$name.log" | sed 's/ after .*//' > "$out/$name.records"
  cycles=$(grep '^SEARCH CYCLES: search' "$out/$name.log" | sed 's/.* after \([0-9]*\) cycles/\1/' | sort -u)
  echo "$name: $cycles cycles from start to record"
}

run base rtl/lory_steering.sv || exit 1
failed=0
for stage in "$@"; do
  name=$(basename "$stage" .patch)
  mkdir -p "$out/$name"
  if ! patch -s -o "$out/$name/lory_steering.sv" rtl/lory_steering.sv < "$stage"; then
    echo "$name: the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  if ! run "$name" "$out/$name/lory_steering.sv"; then
    failed=$((failed + 1))
  elif ! cmp -s "$out/base.records" "$out/$name.records"; then
    echo "$name: records differ from the search as it stands"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
