#!/bin/sh
# ============================================================================
# run.sh : lint, build and run the register port testbench
# ============================================================================
# Usage: run.sh [first_seed [seed_count]]

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/regport
first=${1:-1}
count=${2:-20}
mkdir -p "$out"
cd "$root"

# Lint
verilator --lint-only -Wall --top-module dsl_csr rtl/dsl_sync.sv rtl/dsl_revision_bit.sv rtl/dsl_revision.sv rtl/dsl_csr.sv
verilator --lint-only -Wall --top-module dsl_reg_port rtl/dsl_sync.sv rtl/dsl_reg_port.sv
verilator --lint-only -Wall --top-module dsl_reset_sync rtl/dsl_reset_sync.sv

# Build
verilator --binary --timing --timescale 1ps/1fs -Wno-ZERODLY -j 4 \
  --top-module tb_regport -Mdir "$out/obj" \
  rtl/dsl_sync.sv rtl/dsl_reset_sync.sv rtl/dsl_reg_port.sv rtl/dsl_revision_bit.sv rtl/dsl_revision.sv rtl/dsl_csr.sv \
  tests/unit/regport/tb_regport.sv > "$out/build.log"

# Seeds
failed=0
seed=$first
while [ "$seed" -lt $((first + count)) ]; do
  "$out/obj/Vtb_regport" +seed="$seed" > "$out/seed_$seed.log" 2>&1 || true
  if ! grep -q "^PASS" "$out/seed_$seed.log"; then
    grep -E "^(ERROR|FAIL)" "$out/seed_$seed.log" | head -5
    failed=$((failed + 1))
  fi
  seed=$((seed + 1))
done

if [ "$failed" -eq 0 ]; then
  echo "PASS regport: $count seeds"
else
  echo "FAIL regport: $failed of $count seeds"
  exit 1
fi
