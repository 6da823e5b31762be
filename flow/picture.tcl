source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells are under a pixel at this size, so the picture shows their density
# with the macros on top.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_display_controls "Heat Maps/Placement Density" visible true
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1600 $::env(PICTURE)
