#!/bin/bash
# scripts/check_scan_shift.sh DEF
set -uo pipefail
def=$1
work=build/checks/scan_shift

if [ ! -s "$def" ]; then
  echo "FAIL not run: chains not stitched (no DEF at $def)"
  exit 1
fi
chains=$(scripts/check_layout.sh chains "$def")
if grep -q 'not stitched' <<< "$chains"; then
  echo "FAIL not run: chains not stitched"
  exit 1
fi

# NETLIST
mkdir -p $work
rm -f $work/towanda_lmc.v
DEF=$(realpath "$def") NETLIST=$(realpath $work)/towanda_lmc.v \
  openroad -no_init -no_splash -exit scripts/check_scan_netlist.tcl < /dev/null > $work/netlist.log 2>&1
if [ ! -s $work/towanda_lmc.v ]; then
  echo "FAIL not run: no netlist written from $def"
  tail -n 10 $work/netlist.log
  exit 1
fi

# SHIFT
scripts/check_sim.sh tests/scan_shift_tb.sv $work/towanda_lmc.v $work/shift.log
