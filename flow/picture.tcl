source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells are under a pixel at this size, so a placement shows their density
# with the macros on top. A routed layout shows its wires from M2 to M7
# instead, with the supply mesh hidden so that the signal routing is seen.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
if {[info exists ::env(UNITS)]} {
  # Each unit's cells take one highlight colour, and the clock trunk the last.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  set group 0
  foreach patterns {
    {u_ingest.*}
    {u_level_plane.*}
    {u_rev_pass.*}
    {u_fwd_pass.*}
    {u_packer.*}
    {u_out_buffer.* u_line_buffer.*}
    {u_regs.* u_tap.* u_mbist.* u_core_reset.* u_axi_reset.*}
  } {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  select -type Inst -name clk_trunk* -highlight $group
  select -type Inst -name clk_tap* -highlight $group
  select -type Net -name clk_trunk* -highlight $group
  select -type Net -name clk_tap* -highlight $group
  gui::clear_selections
} elseif {[info exists ::env(SPARES)]} {
  # The spare clusters in one highlight colour over the macros, and the
  # registers in another, so that the reach of each cluster can be seen.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name *_DFF* -highlight 1
  select -type Inst -name spare_c* -highlight 0
  gui::clear_selections
} elseif {[info exists ::env(ECO_NETS)]} {
  # A metal fix: its nets and the spares it uses in two highlight colours
  # over the cells, in the area around them.
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  set handle [open $::env(ECO_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $handle
  foreach name $::env(ECO_SPARES) {
    select -type Inst -name $name -highlight 1
  }
  gui::clear_selections
} elseif {[info exists ::env(ROUTED)]} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(AREA)]} {
  set area $::env(AREA)
}
save_image -area $area \
  -width [expr {[info exists ::env(ROUTED)] || [info exists ::env(UNITS)] || [info exists ::env(SPARES)] || [info exists ::env(ECO_NETS)] ? 1000 : 1600}] $::env(PICTURE)
