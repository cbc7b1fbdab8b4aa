#!/bin/sh
# ============================================================================
# run.sh : build and run the front unit testbenches
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FRONT_BUILD:-$root/build/front}
seed=${SEED:-1}
lanes_list=${LANES_LIST:-"4 2 3 5"}
failed=0

cd "$root" || exit 1
mkdir -p "$build"

# Stimulus and expected values
python3 tests/unit/front/front_golden.py --out "$build/case" --seed "$seed" || exit 1

# Inverse sigma, every variance
verilator --binary --timing -Wno-fatal -j 4 --Mdir "$build/obj_inv_sigma" --top-module tb_inv_sigma \
  rtl/dsl_tables_pkg.sv rtl/dsl_inv_sigma.sv tests/unit/front/tb_inv_sigma.sv > "$build/build_inv_sigma.log" 2>&1 || { echo "FAIL build tb_inv_sigma"; exit 1; }
"$build/obj_inv_sigma/Vtb_inv_sigma" +case="$build/case" > "$build/run_inv_sigma.log" 2>&1
grep -E "^(PASS|FAIL)|%Fatal|ERROR" "$build/run_inv_sigma.log" | head -5
grep -q "^PASS" "$build/run_inv_sigma.log" || failed=1

# Ingress, ray table and scheduler
for lanes in $lanes_list; do
  obj="$build/obj_front_$lanes"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 --Mdir "$obj" --top-module tb_front -GLANES="$lanes" \
    rtl/dsl_tables_pkg.sv rtl/dsl_inv_sigma.sv rtl/dsl_ingress.sv rtl/dsl_sram_256x32.sv rtl/dsl_ray_table.sv \
    rtl/dsl_bin_sched.sv tb/models/fakeram7_256x32.sv tests/unit/front/tb_front.sv > "$build/build_front_$lanes.log" 2>&1 \
    || { echo "FAIL build tb_front LANES=$lanes"; failed=1; continue; }
  "$obj/Vtb_front" +case="$build/case" +verilator+seed+"$seed" > "$build/run_front_$lanes.log" 2>&1
  grep -E "^(PASS|FAIL|tb_front)|%Fatal|%Error|ERROR" "$build/run_front_$lanes.log" | head -8
  grep -q "^PASS" "$build/run_front_$lanes.log" || failed=1
done

if [ "$failed" -eq 0 ]; then
  echo "PASS front unit tests (seed $seed)"
else
  echo "FAIL front unit tests (seed $seed)"
fi
exit "$failed"
