#!/bin/sh
# Proves the plan's claims on the finder's compare cone and the register decode of the routed
# netlist, and the spare mapping in floor_rejected_patch.v, against the RTL's functions.
# Usage: sh tests/review/check_floor_cones.sh NETLIST OUT_DIR [plant]
set -u
netlist=$1
out=$2
plant=${3:-}
here=$(dirname "$0")
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# CONES
python3 "$here/finder_cone.py" "$netlist" --module cone \
  --net 'd_above=\u_finder/_3848_' --net 'cut_a1=\u_finder/_3630_' --net 'cut_a2=\u_finder/_3846_' \
  --net 'noise_valid=\u_finder/_3854_' --net 'low_or=\u_finder/_3609_' > "$out/cone_finder.v" || exit 1
python3 "$here/finder_cone.py" "$netlist" --module cone_tied \
  --net 'cut_a1=\u_finder/_3630_' --net 'cut_a2=\u_finder/_3846_' --net 'hold_b1=\u_finder/_3847_' \
  --net 'noise_valid=\u_finder/_3854_' --net 'low_or=\u_finder/_3609_' \
  --tie _0107_ --tie _0108_ --tie _0109_ --tie _0110_ --tie _0111_ --tie _0112_ --tie _0113_ --tie _0114_ \
  > "$out/cone_tied.v" || exit 1
python3 "$here/finder_cone.py" "$netlist" --module cone_regs \
  --net 'status_write=\u_regs/_0265_' --net 'index_status=\u_regs/_0476_' --net 'read_bit=_1304_' \
  > "$out/cone_regs.v" || exit 1

define=""
[ "$plant" = plant ] && define="-DPLANT_FAULT"

# PROOFS
failed=0
for pair in "finder_compare_reference finder_compare_view" \
            "finder_patched_reference finder_patched_view" \
            "regs_decode_reference cone_regs"; do
  set -- $pair
  log="$out/prove_$2.log"
  yosys -q -l "$log" -p "
    read_liberty -ignore_miss_func $lib
    read_verilog $out/cone_finder.v $out/cone_tied.v $out/cone_regs.v
    read_verilog -sv $define $here/floor_rejected_reference.sv $here/floor_rejected_patch.v
    proc
    miter -equiv -flatten -make_outputs $1 $2 miter
    hierarchy -top miter
    flatten
    opt_clean
    sat -verify -prove trigger 0 -show-ports miter" > /dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q 'SAT proof finished - no model found: SUCCESS' "$log"; then
    echo "PROVED $2 equals $1"
  else
    echo "FAILED $2 against $1 (exit $status, see $log)"
    failed=$((failed + 1))
  fi
done
echo "proofs failing: $failed"
[ $failed -eq 0 ]
