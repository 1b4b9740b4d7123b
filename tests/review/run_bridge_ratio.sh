#!/bin/sh
# Runs the bridge at each clk period given, after the first argument (output folder).
# Usage: SIM="simulator command" MODELS="cell model files" sh tests/review/run_bridge_ratio.sh OUT_DIR PERIOD...
set -u
out=$1
shift
mkdir -p "$out"
printf "%s\n" rtl/lory_sync.sv rtl/lory_reset_sync.sv rtl/lory_clock_gate.sv rtl/lory_ahb_slave.sv \
  rtl/lory_bridge_core.sv $MODELS tests/review/bridge_ratio_tb.sv > "$out/files.f"
failed=0
for period in "$@"; do
  $SIM -f "$out/files.f" -DFUNCTIONAL -DUNIT_DELAY= --top bridge_ratio_tb --timescale 1ns/1ps \
    +period_ns=$period > "$out/bridge_$period.log" 2>&1
  status=$?
  grep '^BRIDGE RATIO' "$out/bridge_$period.log"
  if [ $status -ne 0 ] || ! grep -q '^BRIDGE RATIO DONE' "$out/bridge_$period.log" \
     || grep -q -i 'error' "$out/bridge_$period.log"; then
    echo "clk $period ns: FAILED, see $out/bridge_$period.log"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ]
