#!/bin/sh
# Runs every bench run of a design description with the gate checks bound in.
# Usage: SIM="simulator command" MODELS="model files" [DESIGN=design.json] sh tests/review/run_gate_checks.sh OUT_DIR [plusargs]
# GATE_RUNS keeps only the runs whose plusargs contain it, and GATE_PLUSARGS is added to each run.
set -u
out=$1
shift
design=${DESIGN:-design.json}
if [ ! -f "$design" ]; then
  echo "no design description $design"
  exit 1
fi
mkdir -p "$out"
python3 -c "
import json
d = json.load(open('$design'))
print('\n'.join(d['files'] + d['bench']['files']))" > "$out/files.f"
printf "%s\n" $MODELS >> "$out/files.f"
echo tests/review/gate_checks.sv >> "$out/files.f"
defines=$(python3 -c "
import json
d = json.load(open('$design'))
names = (d.get('defines') or []) + (d['bench'].get('defines') or [])
print(' '.join('-D' + n for n in dict.fromkeys(names)))") || exit 1
python3 -c "
import json
for p in json.load(open('$design'))['bench']['plusargs']:
    print(p)" | grep -F -- "${GATE_RUNS:-+}" > "$out/runs.txt"
if [ ! -s "$out/runs.txt" ]; then
  echo "no bench run matches '${GATE_RUNS:-}'"
  exit 1
fi
failed=0
while read -r run; do
  name=$(echo "$run" | tr ' +=,' '_..-' | sed 's/^\.//')
  $SIM -f "$out/files.f" -Itb -Irtl -DFUNCTIONAL -DUNIT_DELAY= $defines --top lory_aoa_tb \
    --timescale 1ns/1ps --threads 4 --cache "$out/cache" $run ${GATE_PLUSARGS:-} "$@" > "$out/$name.log" 2>&1
  status=$?
  bench=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1)
  review=$(grep '^REVIEW CHECKS:' "$out/$name.log" | tail -1)
  echo "$run | exit $status | ${bench:-no bench verdict} | ${review:-no review summary}"
  if [ $status -ne 0 ] || [ -z "$review" ] || ! echo "$review" | grep -q '^REVIEW CHECKS: 0 errors'; then
    failed=$((failed + 1))
    grep -m 5 'REVIEW CHECK ERROR' "$out/$name.log"
  fi
done < "$out/runs.txt"
echo "runs failing: $failed"
[ $failed -eq 0 ]
