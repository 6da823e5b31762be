#!/bin/bash
# scripts/check_layout.sh utilization|chains DEF
# Both figures come from the floorplan check, which is run once for each DEF.
set -uo pipefail
figure=$1
def=$2

if [ ! -s "$def" ]; then
  echo "FAIL not run: no DEF at $def"
  exit 1
fi

key=$(realpath "$def" | tr -c '[:alnum:]\n' _)
log=build/checks/floorplan${key%_def}.log
mkdir -p build/checks
if [ ! -s "$log" ] || [ "$def" -nt "$log" ] || [ scripts/check_floorplan.tcl -nt "$log" ]; then
  DEF=$(realpath "$def") openroad -no_init -no_splash -exit scripts/check_floorplan.tcl < /dev/null > "$log" 2>&1
fi

case $figure in
  utilization)
    line=$(grep -E '^(PASS|FAIL) utilization' "$log")
    ;;
  chains)
    line=$(grep -E '^(PASS|FAIL) .*(chains|chain lengths|stitched)' "$log")
    ;;
  *)
    echo "FAIL not run: unknown figure $figure"
    exit 1
    ;;
esac

if [ -z "$line" ]; then
  echo "FAIL not run: the floorplan check gave no $figure line, see $log"
  tail -n 5 "$log"
  exit 1
fi

# The floorplan check passes a DEF whose chains are not stitched yet, but
# their lengths are then not measured.
if grep -q 'chains not stitched' <<< "$line"; then
  echo "FAIL not run: chains not stitched"
  exit 1
fi

echo "$line"
! grep -q '^FAIL' <<< "$line"
