source [file join [file dirname [info script]] config.tcl]

set design towanda_lmc
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "[file dirname [file dirname [info script]]]/build"}]
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $thread_count

# ONE CORNER
# Each session loads the libraries of one corner only. With several loaded,
# a view takes the slow clock-to-output at the fast corner too.
set corner [expr {$::env(CORNER) eq "" ? "slow" : $::env(CORNER)}]
set process [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $process] $lib]
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1

# MODE CONSTRAINTS
# The SPEF comes first, as sign-off reads it, because the port delays count
# from the register whose clock arrives nearest the mean.
if {$::env(MODE) ne "func" || $::env(CORNER) eq ""} {
  read_spef $build_dir/final/$design.spef
  read_sdc $::env(SDC)
  write_sdc -map_hpins $views_dir/${design}_$::env(MODE).sdc
  exit
}

# TIMING VIEW
# The view is written without the driving cell on the ports, since the top
# puts its own driver there and would count the cell's delay twice.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell
read_spef $build_dir/final/$design.spef
# The timer's settings for the views, which are the router's own, come from
# a file that the Makefile names. Without it no view is written.
source $::env(VIEW_TIMING_HOOK)
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
