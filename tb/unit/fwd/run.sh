#!/bin/sh
# Builds the forward-pass unit testbench in Verilator and runs the directed and random cases.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=${1:-$ROOT/build/fwd_unit}
mkdir -p "$WORK"

python3 "$ROOT/tb/unit/fwd/make_fwd_cases.py" --out "$WORK/cases" --seed 1
python3 "$ROOT/tb/unit/fwd/make_fwd_cases.py" --out "$WORK/cases_seed2" --seed 2

RTL="$ROOT/tb/cells/lmc_cell_models.v $ROOT/rtl/lmc_clock_gate.v \
  $ROOT/rtl/lmc_sram_256x64.v $ROOT/rtl/lmc_line_buffer.v $ROOT/rtl/lmc_fwd_lane.v \
  $ROOT/rtl/lmc_fwd_sign_step.v $ROOT/rtl/lmc_fwd_merge.v $ROOT/rtl/lmc_fwd_pass.v"

verilator --lint-only -Wall --top-module lmc_fwd_pass "$ROOT/tb/unit/fwd/lint.vlt" $RTL
verilator --lint-only -Wall --top-module lmc_line_buffer "$ROOT/tb/unit/fwd/lint.vlt" \
  "$ROOT/tb/lmc_fault_pkg.sv" "$ROOT/tb/models/fakeram_256x64.v" $RTL

verilator --binary --timing -j 2 --top-module tb_lmc_fwd_pass -Mdir "$WORK/obj" \
  "$ROOT/tb/unit/fwd/lint.vlt" "$ROOT/tb/lmc_fault_pkg.sv" "$ROOT/tb/models/fakeram_256x64.v" $RTL \
  "$ROOT/tb/unit/fwd/tb_lmc_fwd_pass.sv"

SIM="$WORK/obj/Vtb_lmc_fwd_pass"
status=0
run() {
  if "$SIM" "$@" | tee "$WORK/last.log" | grep -q '^PASS'; then
    grep '^PASS' "$WORK/last.log"
  else
    grep '^FAIL' "$WORK/last.log" | head -5
    echo "FAIL: $*"
    status=1
  fi
}

run +CASE="$WORK/cases/directed"
run +CASE="$WORK/cases/random" +SEED=1
run +CASE="$WORK/cases/random" +SEED=7 +READY=100 +ROOM=100 +GRANT=100
run +CASE="$WORK/cases/random" +SEED=3 +READY=20 +ROOM=30 +GRANT=40
run +CASE="$WORK/cases_seed2/random" +SEED=5

# The comparison must catch one flipped expected bit.
if "$SIM" +CASE="$WORK/cases/directed" +CORRUPT | grep -q '^PASS'; then
  echo "FAIL: a corrupted expectation passed"
  status=1
else
  echo "PASS: corrupted expectation detected"
fi
exit $status
