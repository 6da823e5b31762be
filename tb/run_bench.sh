#!/bin/sh
set -u

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/bench}
mkdir -p "$BUILD/logs"

# BUILD
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
if [ -z "$RTL" ]; then
  RTL=$(ls rtl/*.v)
fi

rm -f "$BUILD/obj/Vtowanda_lmc_tb"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module towanda_lmc_tb -Mdir "$BUILD/obj" -j 2 \
  tb/lmc_fault_pkg.sv $RTL \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  tb/cells/lmc_cell_models.v \
  tb/towanda_lmc_tb.sv > "$BUILD/logs/build.log" 2>&1
if [ ! -x "$BUILD/obj/Vtowanda_lmc_tb" ]; then
  grep -m 20 '%Error' "$BUILD/logs/build.log"
  echo "BUILD FAILED, see $BUILD/logs/build.log"
  exit 1
fi

# RUNS
# One argument list runs alone, for example: tb/run_bench.sh +test=stalls +seed=7
# START=2 START_SEED=N begins from random flop and memory contents, START=1 from all ones.
if [ $# -gt 0 ]; then
  set -- "$*"
else
  set -- "+test=workload" "+test=mixed" "+test=stalls +seed=3" "+test=biglevels" \
    "+test=eobfull" "+test=thirds" "+test=core_reset" "+test=reg_reset" "+test=tap" "+test=bist" \
    "+test=bist_fault" "+test=regs" "+test=bist_traffic" "+test=full_beat"
fi

failed=0
for run in "$@"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$BUILD/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD/obj/Vtowanda_lmc_tb" +verilator+rand+reset+${START:-0} +verilator+seed+${START_SEED:-1} \
    $run +period_ns=1 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=FAIL
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict=PASS
  fi
  printf '%-22s %s %6.1f s\n' "$name" "$verdict" "$seconds"
  grep -m 3 'BENCH FAIL\|%Error\|Assertion failed' "$log" | sed 's/^/    /'
  grep '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/    /'
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

echo "$failed of $# runs failed"
[ "$failed" -eq 0 ]
