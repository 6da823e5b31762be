#!/bin/bash
# scripts/check_sim.sh TESTBENCH RTL_FOLDER|NETLIST LOG [+PLUSARG ...]
set -uo pipefail
bench=$1
design=$2
log=$3
shift 3
top=$(basename "$bench" .sv)
mkdir -p "$(dirname "$log")"
filelist=${log%.log}.f

# CELL MODELS
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have
# the same function, so they run on copies renamed to their flavour, with the
# shared primitives left out of the copies.
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
flavour_models=build/checks/cells
if [ ! -d "$design" ] && [ ! -e $flavour_models/done ]; then
  mkdir -p $flavour_models
  for model in "$kit_models"/asap7sc7p5t_*.v; do
    for flavour in L SL; do
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        "$model" > $flavour_models/$(basename "$model" .v)_$flavour.v
    done
  done
  touch $flavour_models/done
fi

# FILES
if [ ! -d "$design" ] && [ ! -s "$design" ]; then
  echo "FAIL not run: no netlist at $design"
  exit 1
fi
{
  echo tb/lmc_fault_pkg.sv
  if [ -d "$design" ]; then
    ls "$design"/*.v
    echo tb/cells/lmc_cell_models.v
  else
    ls "$kit_models"/asap7sc7p5t_*.v $flavour_models/*.v
    echo "$design"
  fi
  echo tb/models/fakeram_256x128.v
  echo tb/models/fakeram_256x64.v
  echo "$bench"
} > "$filelist"

# RUN
# Only a PASS line counts, so a run that stops early fails.
tools/sim_fourstate.sh "$filelist" "$top" "$log" "$@"
status=$?
if [ $status -ne 0 ] || ! grep -q '^PASS' "$log"; then
  exit 1
fi
