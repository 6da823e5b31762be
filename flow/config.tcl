# PLATFORM
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set thread_count 8

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib

set site asap7sc7p5t
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# FLOORPLAN
# The outline was fixed at RTL freeze from the measured area at 50% and an
# aspect of 5, and stays so while cells are added.
set target_utilization 0.50
set core_width 496.854
set core_height 99.360
set macro_edge_margin 1.0
set core_margin 2.16
set ingest_share [expr {60.0 / 440.0}]     ;# plan's columns over its 440 um width
set plane_channel 10.0
set mouth_spread 8.0
set output_channel 8.0
set coder_share [expr {45.0 / 440.0}]
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set allowed_orientations {R0 MY R180}

# SCAN
set scan_enable_port scan_en
# The TAP's flops, both reset synchronizer stages and the first stage of
# every lmc_sync stay out of the chains.
set unswapped_patterns {{^u_tap[./]} {[./]u_stage[12]$} {[./]meta($|[$\[_])}}

# PINS
set pin_edges {
  west       {^q_}
  east       {^ac_}
  north_west {^(s_axi_|tap_|scan_)}
  north_mid  {^(clk|rst_n)$}
}
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set north_west_share 0.15
set clock_pin_span 20.0
set frozen_pins [file join [file dirname [file dirname [file normalize [info script]]]] tests fixtures release_1_2_lef_pins.txt]

# POWER GRID
set signal_top_layer M7
set supply_top_layer M9
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 2.0
set mesh_pitch 6.0

# PLACEMENT
set place_density 0.60
set channel_density 50.0
set band_density 70.0
set flank_width_west 20.0
set flank_width_east 10.0
set pin_face_depth 4.0

# SPARES
# One cluster: kind, cell, count and which of its two rows, in their order
# along the row. The grid of clusters and the reach it gives are derived in
# the plan's floorplan section.
set spare_cluster {
  tielo TIELOx1_ASAP7_75t_R   1 0
  inv   INVx2_ASAP7_75t_R     2 0
  buf   BUFx2_ASAP7_75t_R     2 0
  nand2 NAND2x2_ASAP7_75t_R   2 0
  nor2  NOR2x2_ASAP7_75t_R    2 0
  aoi22 AOI22x1_ASAP7_75t_R   1 1
  oai22 OAI22x1_ASAP7_75t_R   1 1
  xor2  XOR2x2_ASAP7_75t_R    1 1
  xnor2 XNOR2x2_ASAP7_75t_R   1 1
  dff   DFFHQNx1_ASAP7_75t_R  1 1
  tiehi TIEHIx1_ASAP7_75t_R   1 1
}
set spare_columns 17
set spare_rows 3
set spare_clusters 51
set spare_reach 31.6

# ROUTE
set route_overflow_limit 0

# CHECKS
set utilization_band {0.47 0.56}
set aspect_band {4.75 5.25}
set scan_chains 16
set chain_balance 0.01
