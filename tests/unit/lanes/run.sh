#!/bin/sh
# ============================================================================
# run.sh : lane unit tests for LANES = 2, 4 and 5
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/lanes/unit}
mkdir -p "$build"

for lanes in ${LANES_LIST:-2 4 5}; do
  python3 "$root/tests/unit/lanes/lanes_vectors.py" --lanes "$lanes" --out "$build/vectors"
  issue="$build/vectors/lanes${lanes}_issue.hex"
  expected="$build/vectors/lanes${lanes}_expected.hex"
  cycles=$(grep -vc '^//' "$issue")

  verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME \
    -GLANES="$lanes" --top-module tb_lanes --Mdir "$build/obj_$lanes" \
    "$root/rtl/dsl_tables_pkg.sv" "$root/rtl/dsl_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/rtl/dsl_weight.sv" "$root/rtl/dsl_lanes.sv" \
    "$root/tests/unit/lanes/tb_lanes.sv" > "$build/build_$lanes.log" 2>&1 \
    || { echo "FAIL: build for LANES = $lanes, see $build/build_$lanes.log"; exit 1; }

  "$build/obj_$lanes/Vtb_lanes" +issue="$issue" +expected="$expected" +cycles="$cycles" \
    | tee "$build/sim_$lanes.log"
  grep -q '^PASS' "$build/sim_$lanes.log" || { echo "FAIL: LANES = $lanes"; exit 1; }
done
