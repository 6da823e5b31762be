#!/bin/bash
set -euo pipefail
synth_dir=$1
out_dir=$2
placed_def=${3:-}
kit_lib=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through a link (build/ is one), so it works in the
# resolved folder with its inputs one level down.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work"/*.yaml "$work"/*.json "$work"/*.log
mkdir -p "$work/in"

libs=()
for flavour in RVT LVT SLVT; do
  libs+=($kit_lib/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib.gz)
  libs+=($kit_lib/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib)
done
libs+=($kit_lib/fakeram_256x128.lib $kit_lib/fakeram_256x64.lib)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")

# Scan outputs are tied low in the RTL and rewired by the scan step, so they
# leave every design that is compared.
drop_scan_outputs() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?scan_out\s*;)', r'\1wire\2', text, count=1, flags=re.M)
text = re.sub(r'(module\s+towanda_lmc\s*\()([^;]*?)\)\s*;',
              lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)) + ');', text, count=1, flags=re.S)
open(sys.argv[2], 'w').write(text)
EOF
}

# RTL AGAINST SYNTHESIS
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gatesyn ref --top towanda_lmc "${lib_args[@]}" --threads 4 \
  --remove-port scan_out \
  --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $sources
drop_scan_outputs "$synth_dir/towanda_lmc.v" "$work/in/synth.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# Unknowns of the reference (reads past the end of an array) may take any
# value in the netlist.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

cat > "$work/rtl.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: towanda_lmc
verilog_design2_top: towanda_lmc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, s_axi_aclk, tap_tck]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
report_json: rtl.json
log_file: rtl.log
threads: 4
budget_wall_s: 3600
EOF

cd "$work"
eqcheck --config rtl.yaml
if [[ -z $placed_def ]]; then
  exit 0
fi

# SYNTHESIS AGAINST LAYOUT
# The layout keeps the registers of synthesis under their names, which makes
# this step quick. Registers stay free because the lockup latches of the
# chains have no partner in synthesis.
cd - > /dev/null
laypnr -no_init -exit /dev/stdin > "$work/in/def_to_verilog.log" 2>&1 <<EOF
source flow/config.tcl
read_lef \$tech_lef
foreach lef [concat \$cell_lefs \$macro_lefs] { read_lef \$lef }
read_def $(realpath "$placed_def")
write_verilog $work/in/layout_full.v
EOF
drop_scan_outputs "$work/in/layout_full.v" "$work/in/layout.v"

cat > "$work/layout.yaml" <<EOF
input_paths: [in/synth.v, in/layout.v]
verilog_design1_top: towanda_lmc
verilog_design2_top: towanda_lmc
liberty_files: [${lib_list%, }]
mode: replace
clock: [clk, s_axi_aclk, tap_tck]
control_rule: off
constants: {scan_en: 0}
report_json: layout.json
log_file: layout.log
threads: 4
budget_wall_s: 3600
EOF

cd "$work"
eqcheck --config layout.yaml
