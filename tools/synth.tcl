lassign $argv out_dir lanes gating
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
# Standard cells first, since the first file sets the time unit (ps). All
# three flavours are offered at the slow corner.
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  read_liberty [glob $kit_lib/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${flavour}_SS_nldm_2*.lib.gz]
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty [list $kit_lib/fakeram_256x128.lib $kit_lib/fakeram_256x64.lib]

# Small-fin cells stay out, as the platform keeps them out. Scan flops come
# in at the scan step, so every flop must have a scan twin, which DFFHQx4 and
# DFFLQx4 lack. No clock gate is inferred, so the RTL's ICGx1 cells stand alone,
# except in a gating trial, which layout never reads.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
if {$gating eq "gating"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8
}

# The register records pair flops with the RTL by name for the equivalence
# and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimized across unit borders, and each cell is then filed under
# its unit, so the flat netlist names carry the unit.
set_keep_hierarchy -all -across

# SOURCES
set design [open design.json]
regexp {"files"\s*:\s*\[([^\]]*)\]} [read $design] -> file_list
close $design
set sources [regexp -all -inline {[^\s",]+} $file_list]
# A lane count given here is a trial. The netlist for layout takes the RTL's.
if {$lanes eq ""} {
  read_rtl -top towanda_lmc {*}$sources
} else {
  read_rtl -top towanda_lmc -parameter LANES=$lanes {*}$sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist -flat -paths $out_dir/towanda_lmc.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns -digits 1 > $out_dir/wns.txt
report_tns -digits 1 >> $out_dir/wns.txt

# CELLS BY UNIT
set netlist [open $out_dir/towanda_lmc.v]
set counts [dict create]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_(\w+)|fakeram\w+)\s+\\?([^\s.]+)(\.)?} $line -> cell flavour name dot]} {
    continue
  }
  set unit [expr {$dot eq "" ? "(top)" : $name}]
  dict incr counts $unit,cells
  dict incr counts total,cells
  if {[regexp {^(DFF|SDF|DLL|DHL)} $cell]} {
    dict incr counts $unit,flops
    dict incr counts total,flops
  }
  if {$flavour eq "SL"} {
    dict incr counts $unit,slvt
    dict incr counts total,slvt
  }
}
close $netlist

set units [lsort -unique [lmap key [dict keys $counts] {lindex [split $key ,] 0}]]
set units [concat [lsearch -all -inline -not $units total] total]
set table [open $out_dir/cells_by_unit.txt w]
puts $table [format "%-16s %8s %8s %8s" unit cells flops slvt_pct]
foreach unit $units {
  set cells [dict get $counts $unit,cells]
  set flops [expr {[dict exists $counts $unit,flops] ? [dict get $counts $unit,flops] : 0}]
  set slvt [expr {[dict exists $counts $unit,slvt] ? [dict get $counts $unit,slvt] : 0}]
  puts $table [format "%-16s %8d %8d %8.1f" $unit $cells $flops [expr {100.0 * $slvt / $cells}]]
}
close $table
