#!/bin/bash
# ============================================================================
# run.sh : build and run the back-end unit testbenches
# ============================================================================
# Usage: run.sh [BUILD_DIR] [SEED]
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/back/unit}
mkdir -p "$BUILD"
SEED=${2:-1}
HERE=$ROOT/tests/unit/back
RTL=$ROOT/rtl
MODELS="$ROOT/tb/models/fakeram7_64x256.sv $ROOT/tb/models/ICGx1_ASAP7_75t_L.sv"
FLAGS="--binary --timing --assert --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4"

# A bench passes only with its PASS line and no FAIL line
check() {
  "$BUILD/$1/tb" +verilator+seed+$SEED +verilator+rand+reset+2 > "$BUILD.$1.sim.log" 2>&1 || true
  grep -E "^(PASS|FAIL|ok)" "$BUILD.$1.sim.log" || true
  if ! grep -q "^PASS" "$BUILD.$1.sim.log" || grep -q "^FAIL" "$BUILD.$1.sim.log"; then
    echo "FAIL: $1, see $BUILD.$1.sim.log"
    exit 1
  fi
}

# Bank multiplier, every weight and feature
verilator $FLAGS --top-module tb_back_multiply -Mdir "$BUILD/multiply" -o tb \
  $HERE/tb_back_multiply.sv $RTL/dsl_splat_lane.sv > "$BUILD.multiply.log"
check multiply

# Bank read-modify-write
verilator $FLAGS --top-module tb_back_bank -Mdir "$BUILD/bank" -o tb \
  $HERE/back_test_pkg.sv $HERE/tb_back_bank.sv \
  $RTL/dsl_xbar.sv $RTL/dsl_bank.sv $RTL/dsl_splat_lane.sv $RTL/dsl_sram_64x256.sv $RTL/dsl_clock_gate.sv $MODELS > "$BUILD.bank.log"
check bank

# Divider
verilator $FLAGS --top-module tb_back_divider -Mdir "$BUILD/divider" -o tb \
  $HERE/back_test_pkg.sv $HERE/tb_back_divider.sv \
  $RTL/dsl_divider.sv $RTL/dsl_clock_gate.sv $MODELS > "$BUILD.divider.log"
check divider

# Readout
verilator $FLAGS --top-module tb_back_readout -Mdir "$BUILD/readout" -o tb \
  $HERE/back_test_pkg.sv $HERE/tb_back_readout.sv \
  $RTL/dsl_xbar.sv $RTL/dsl_bank.sv $RTL/dsl_splat_lane.sv $RTL/dsl_sram_64x256.sv $RTL/dsl_clock_gate.sv \
  $RTL/dsl_readout.sv $RTL/dsl_divider.sv $RTL/dsl_bev_fifo.sv $MODELS > "$BUILD.readout.log"
check readout
