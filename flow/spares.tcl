# SPARE CELLS
# Sourced by the placement stage after global placement. Spare clusters go on
# a regular grid of spare_columns x spare_rows points over the core (the
# plan's floorplan section derives the pitch from the reach of a metal-only
# fix). Each grid point takes the nearest place in a row where a whole
# cluster fits: rows exist only outside the macros, their halos and the
# closed strips at the die edge, so a point over a macro moves into a
# channel, the north band or the open area beside the group. A place within
# half a pitch of a cluster already placed is served by that cluster, so a
# point takes the nearest place that no cluster serves, and none if there is
# no such place within a pitch.
#
# A cluster is two rows of cells, one above the other and each side by side
# on the site grid from the same x, FIRM so that legalization moves the
# design's cells around it. Two short rows fit the 6 um between the output
# banks, where one long row would not. The gates' inputs are tied
# (TIELO for inverters, buffers, NAND2, NOR2 and the flop's D, TIEHI for the
# rest); their outputs are open. The gates and tie nets are dont_touch, so
# repair and resizing keep them. The spare flop is left free, because the
# tree builder refuses a dont_touch sink: its clock pin is on the core clock
# net now, so the tree builder hangs it on the leaf of its eighth of the
# strip, and it is not a scan flop, so the chains leave it out.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_um {value} {
  expr {double($value) / $::dbu}
}

# CLUSTER
# Cells of each of the two rows in their order, and the wider row's width.
set spare_masters {{} {}}
set spare_row_width {0 0}
foreach {kind master_name count cluster_row} $spare_cluster {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare master $master_name not found"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master_name]} {
      error "spare master $master_name is on the dont-use list ($pattern)"
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    lset spare_masters $cluster_row [concat [lindex $spare_masters $cluster_row] [list [list $kind $index $master]]]
    lset spare_row_width $cluster_row [expr {[lindex $spare_row_width $cluster_row] + [$master getWidth]}]
  }
}
set spare_width [expr {max([lindex $spare_row_width 0], [lindex $spare_row_width 1])}]
set spare_cell_count [expr {[llength [lindex $spare_masters 0]] + [llength [lindex $spare_masters 1]]}]

# OCCUPIED SPANS
# Fixed instances (taps and end caps) by the row they stand in, and the rows
# by their bottom edge.
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
}
array set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows_at([$box yMin]) $row
}

proc span_free {row_y x0 x1} {
  if {![info exists ::occupied($row_y)]} {
    return 1
  }
  foreach span $::occupied($row_y) {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The row directly above a row that holds the span x0 to x1, or "".
proc row_above {row x0 x1} {
  set box [$row getBBox]
  set above [expr {[$box yMax]}]
  if {![info exists ::rows_at($above)]} {
    return ""
  }
  foreach candidate $::rows_at($above) {
    set candidate_box [$candidate getBBox]
    if {[$candidate_box xMin] <= $x0 && [$candidate_box xMax] >= $x1} {
      return $candidate
    }
  }
  return ""
}

# A place within half a pitch of a cluster already placed is served by it.
proc served {cx cy} {
  foreach centre $::spare_centres {
    if {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy) < $::served} {
      return 1
    }
  }
  return 0
}

# NEAREST PLACE
# Returns {distance row upper_row x} of the place nearest to (gx, gy) in database
# units, measured from the cluster's centre, or {} if none lies within
# the search window.
proc nearest_place {gx gy window} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    set dy [expr {abs([$box yMax] - $gy)}]
    if {$dy > $window || [$box dx] < $::spare_width} {
      continue
    }
    set first [expr {[$box xMin]}]
    set last [expr {[$box xMax] - $::spare_width}]
    set want [expr {$gx - $::spare_width / 2}]
    set start [expr {$first + max(0, min($last - $first, round(double($want - $first) / $site_width) * $site_width))}]
    # Walk outwards from the nearest site in both directions.
    for {set step 0} {$step * $site_width <= $window} {incr step} {
      set found 0
      foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
        if {$x < $first || $x > $last} {
          continue
        }
        set x1 [expr {$x + $::spare_width}]
        set upper [row_above $row $x $x1]
        if {$upper ne "" && [span_free $row_y $x $x1] && [span_free [[$upper getBBox] yMin] $x $x1]} {
          set distance [expr {abs($x + $::spare_width / 2 - $gx) + $dy}]
          if {($best eq {} || $distance < [lindex $best 0]) && ![served [expr {$x + $::spare_width / 2}] [$box yMax]]} {
            set best [list $distance $row $upper $x]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# GRID
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
set window [expr {round(max($pitch_x, $pitch_y))}]
set served [expr {min($pitch_x, $pitch_y) / 2}]
set spare_centres {}
set tielo [$db findMaster TIELOx1_ASAP7_75t_R]
set tiehi [$db findMaster TIEHIx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set cluster 0
set skipped 0
set spare_cells 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
    set gx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set gy [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
    set place [nearest_place $gx $gy $window]
    if {$place eq {}} {
      puts [format "SPARES grid point %d,%d at (%.1f, %.1f) um: no place within %.1f um that a cluster does not serve" \
        $column $grid_row [spare_um $gx] [spare_um $gy] [spare_um $window]]
      incr skipped
      continue
    }
    lassign $place distance row upper x
    set row_box [$row getBBox]
    set cx [expr {$x + $spare_width / 2}]
    set cy [expr {[$row_box yMax]}]
    set name [format spare_c%02d $cluster]
    set lo_net [odb::dbNet_create $block ${name}_lo]
    set hi_net [odb::dbNet_create $block ${name}_hi]
    foreach cluster_row {0 1} placement_row [list $row $upper] {
      set placement_box [$placement_row getBBox]
      set cursor $x
      foreach entry [lindex $spare_masters $cluster_row] {
        lassign $entry kind index master
        set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
        $inst setOrient [$placement_row getOrient]
        $inst setLocation $cursor [$placement_box yMin]
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        incr spare_cells
        foreach term [$inst getITerms] {
          set mterm [$term getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
            $term connect $clock_net
          } elseif {$kind in {inv buf nand2 nor2 dff}} {
            $term connect $lo_net
          } else {
            $term connect $hi_net
          }
        }
        if {$kind eq "tielo"} {
          [$inst findITerm L] connect $lo_net
        } elseif {$kind eq "tiehi"} {
          [$inst findITerm H] connect $hi_net
        }
        if {$kind ne "dff"} {
          $inst setDoNotTouch 1
        }
      }
      lappend occupied([$placement_box yMin]) [list $x $cursor]
    }
    $lo_net setDoNotTouch 1
    $hi_net setDoNotTouch 1
    lappend spare_centres [list $cx $cy]
    puts [format "SPARES %s at (%.2f, %.2f) um for grid point %d,%d, %.1f um away" \
      $name [spare_um $cx] [spare_um $cy] $column $grid_row [spare_um $distance]]
    incr cluster
  }
}
puts [format "SPARES %d clusters of %d cells (%d cells), pitch %.2f x %.2f um, %d grid points served by a neighbour" \
  $cluster $spare_cell_count $spare_cells [spare_um $pitch_x] [spare_um $pitch_y] $skipped]
if {$cluster == 0} {
  error "no spare cluster placed"
}
