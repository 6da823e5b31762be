#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=${UNIT_REV_DIR:-$ROOT/build/unit_rev}      # cases, models and logs
CASES=${*:-hand small mixed dense workload biglevels eobfull stalls}
mkdir -p "$WORK"
cd "$ROOT"

python3 tb/unit/rev/make_unit_case.py --out "$WORK/cases" $CASES

SOURCES="tb/lmc_fault_pkg.sv tb/cells/lmc_cell_models.v tb/models/fakeram_256x128.v
         rtl/lmc_clock_gate.v rtl/lmc_sram_256x128.v
         rtl/lmc_rev_lane.v rtl/lmc_rev_pass.v rtl/lmc_packer.v rtl/lmc_out_buffer.v
         tb/unit/rev/tb_rev_unit.sv"

failed=0
for lanes in 8 6; do
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -Wno-TIMESCALEMOD \
    -GLANES=$lanes --top-module tb_rev_unit -Mdir "$WORK/obj_$lanes" -o sim $SOURCES \
    > "$WORK/build_$lanes.log" 2>&1 || { tail -20 "$WORK/build_$lanes.log"; exit 1; }

  for name in $CASES; do
    for options in "" "+stall=50 +fwd=60"; do
      log="$WORK/run_${lanes}_${name}${options:+_stall}.log"
      "$WORK/obj_$lanes/sim" +case="$WORK/cases/$name" $options > "$log" 2>&1 || true
      if grep -q "^PASS" "$log"; then
        result=PASS
      else
        result=FAIL
        failed=1
      fi
      printf "%-4s lanes %d %-10s %-18s %s\n" "$result" "$lanes" "$name" "$options" \
        "$(grep '^RESULT [0-9]' "$log" | sed 's/^RESULT //')"
    done
  done
done

exit $failed
