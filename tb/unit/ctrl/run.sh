#!/bin/sh
# Lints the control and test units and the top level, then runs the control testbench in Verilator.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=${1:-$ROOT/build/ctrl_unit}
mkdir -p "$WORK"

LINT="$ROOT/tb/unit/ctrl/lint.vlt"
MODELS="$ROOT/tb/lmc_fault_pkg.sv $ROOT/tb/cells/lmc_cell_models.v \
  $ROOT/tb/models/fakeram_256x128.v $ROOT/tb/models/fakeram_256x64.v"
WRAPPERS="$ROOT/rtl/lmc_sync.v $ROOT/rtl/lmc_reset_sync.v $ROOT/rtl/lmc_clock_gate.v \
  $ROOT/rtl/lmc_sram_256x128.v $ROOT/rtl/lmc_sram_256x64.v"
CONTROL="$ROOT/rtl/lmc_regs_core.v $ROOT/rtl/lmc_regs.v $ROOT/rtl/lmc_tap.v $ROOT/rtl/lmc_mbist.v"

for top in lmc_regs lmc_tap lmc_mbist; do
  verilator --lint-only -Wall "$LINT" --top-module $top $MODELS $WRAPPERS $CONTROL
done
verilator --lint-only "$LINT" --top-module towanda_lmc $MODELS "$ROOT"/rtl/*.v

build() {
  verilator --binary --timing --timescale 1ps/1ps -j 2 -Wall $3 "$LINT" --top-module tb_ctrl -Mdir "$1" \
    $MODELS $2 $CONTROL "$ROOT/tb/unit/ctrl/tb_ctrl.sv" > "$1.log" 2>&1
}

build "$WORK/obj" "$WRAPPERS"
status=0
if "$WORK/obj/Vtb_ctrl" | tee "$WORK/tb_ctrl.log" | grep -q '^PASS'; then
  grep -E '^(PASS|BIST cycles)' "$WORK/tb_ctrl.log"
else
  grep '^FAIL' "$WORK/tb_ctrl.log" | head -10
  status=1
fi

# A clock gate that ignores the register reset must fail the reset test.
mkdir -p "$WORK/broken"
sed 's/(enable | rst)/(enable)/' "$ROOT/rtl/lmc_clock_gate.v" > "$WORK/broken/lmc_clock_gate.v"
build "$WORK/broken_obj" "$(echo "$WRAPPERS" | sed "s#$ROOT/rtl/lmc_clock_gate.v#$WORK/broken/lmc_clock_gate.v#")" -Wno-UNUSEDSIGNAL
if "$WORK/broken_obj/Vtb_ctrl" | grep -q '^PASS'; then
  echo "FAIL: a clock gate without its reset passed"
  status=1
else
  echo "PASS: clock gate without its reset detected"
fi
exit $status
