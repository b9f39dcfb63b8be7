# Corners of the L in microns, read back from the die polygon. die_* are the
# die's corners and the others the core's, inset by L_MARGIN. (xi, yi) is
# the inside corner, where the notch begins.
proc l_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach point [polygon_points [$block getDieAreaPolygon]] {
    lappend xs [expr {[lindex $point 0] / double($dbu)}]
    lappend ys [expr {[lindex $point 1] / double($dbu)}]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  if {[llength $xs] != 3 || [llength $ys] != 3} {
    error "the die is not an L: x at $xs, y at $ys"
  }
  set margin $::env(L_MARGIN)
  dict set outline die_x1 [lindex $xs 2]
  dict set outline die_y1 [lindex $ys 2]
  dict set outline die_xi [lindex $xs 1]
  dict set outline die_yi [lindex $ys 1]
  dict set outline x0 [expr {[lindex $xs 0] + $margin}]
  dict set outline y0 [expr {[lindex $ys 0] + $margin}]
  dict set outline x1 [expr {[lindex $xs 2] - $margin}]
  dict set outline y1 [expr {[lindex $ys 2] - $margin}]
  dict set outline xi [expr {[lindex $xs 1] - $margin}]
  dict set outline yi [expr {[lindex $ys 1] - $margin}]
  return $outline
}

# The corners of an odb polygon as x y pairs. Some builds hand them over as a
# vector of points rather than a list.
proc polygon_points {polygon} {
  set points [$polygon getPoints]
  if {[llength $points] != 1} {
    return $points
  }
  set pairs {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend pairs [list [$point getX] [$point getY]]
  }
  return $pairs
}

proc microns {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Whether a point in database units lies in the region table's zone
proc in_zone {x y} {
  set region [[ord::get_db_block] findRegion region_table]
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Where each macro goes: {instance x y orientation}, x and y of the lower left
# corner in microns. A table's two ways face each other across PIN_CHANNEL,
# way 0 mirrored (pins on its right) and way 1 upright (pins on its left), so
# neighbouring pairs stand back to back. As many pairs as fit stand along the
# top of the left arm, leaving S1_SPACE free next to the lookup pins, and the
# rest along the bottom of the lower arm, the last against the right edge.
# Both rows open their channels towards the inside corner.
proc macro_plan {} {
  if {$::env(TABLE_MACRO) eq "fakeregfile_128x64"} {
    return [register_file_plan]
  }
  set outline [l_outline]
  dict with outline {}
  lassign [master_size fakeram7_256x34] table_width table_height
  lassign [master_size fakeregfile_32x46] meta_width meta_height
  set pair [expr {2 * $table_width + $::env(PIN_CHANNEL)}]
  set upper [expr {min(5, int(($xi - $x0 - $::env(S1_SPACE)) / $pair))}]
  set plan {}
  for {set table 0} {$table < 5} {incr table} {
    if {$table < $upper} {
      set x [expr {$x0 + $table * $pair}]
      set y [expr {$y1 - $table_height}]
    } else {
      set x [expr {$x1 - (5 - $table) * $pair}]
      set y $y0
    }
    lappend plan [list u_table_t${table}_w0.u_ram $x $y MY]
    lappend plan [list u_table_t${table}_w1.u_ram [expr {$x + $table_width + $::env(PIN_CHANNEL)}] $y R0]
  }

  # The metadata pair stands back to back in the lower arm, midway between
  # the left edge and the lower table row, above a band of full rows.
  set lower_left [expr {$x1 - (5 - $upper) * $pair}]
  if {$lower_left - $x0 < 2 * $meta_width + 2 * $::env(PIN_CHANNEL)} {
    error "the L is too small for the table rows: $upper pairs fit the upper arm"
  }
  set x [expr {($x0 + $lower_left) / 2.0 - $meta_width}]
  set x [expr {0.432 * round($x / 0.432)}]
  set y [expr {$y0 + $::env(META_LIFT)}]
  lappend plan [list u_meta.u_ram_lo $x $y R0]
  lappend plan [list u_meta.u_ram_hi [expr {$x + $meta_width}] $y MY]
  return $plan
}

# Revision F0 holds each table in one register file with its pins on the
# left edge. T0 and T1 face each other across PIN_CHANNEL along the top of the
# left arm, T0 mirrored. The lower row stands against the right edge: T2 and
# T3 face each other the same way, and T4, mirrored, faces the two metadata
# halves, which are stacked to a table's height against the right edge with
# their pins on the left. Every channel opens towards the inside corner.
proc register_file_plan {} {
  set outline [l_outline]
  dict with outline {}
  lassign [master_size fakeregfile_128x64] table_width table_height
  lassign [master_size fakeregfile_32x46] meta_width meta_height
  set channel $::env(PIN_CHANNEL)
  set left [expr {0.0}]
  set right [expr {$table_width - 0.024}]
  set upper [expr {$y1 - $table_height}]
  set plan [list [list u_table_t0.u_ram [pins_clear $x0 [list $right]] $upper MY] \
    [list u_table_t1.u_ram [pins_clear [expr {$x0 + $table_width + $channel}] [list $left]] $upper R0]]

  # T3 and T4 stand back to back and move together.
  set meta [expr {$x1 - $meta_width}]
  if {[pins_clear $meta [list $left]] - $meta > 0.001} {
    error "the metadata pins at x = $meta um stand on M5 tracks"
  }
  set t3 [pins_clear [expr {$meta - $channel - 2 * $table_width}] [list $left [expr {$table_width + $right}]]]
  set t4 [expr {$t3 + $table_width}]
  set t2 [pins_clear [expr {$t3 - $channel - $table_width}] [list $right]]
  lappend plan [list u_table_t2.u_ram $t2 $y0 MY] [list u_table_t3.u_ram $t3 $y0 R0] \
    [list u_table_t4.u_ram $t4 $y0 MY] [list u_meta.u_ram_lo $meta [expr {$y0 + $meta_height}] R0] \
    [list u_meta.u_ram_hi $meta $y0 R0]
  return $plan
}

# The register file's pins are 24 nm squares every 0.144 um on its edge, with
# its M4 supply stripes 24 nm inside. Where an M5 track crosses a pin, the
# router drops its via onto the pin and the via's M4 enclosure comes too close
# to the stripes, so each macro moves right by less than an M5 pitch until
# every pin column lies between two tracks, at least 4 nm from each (M5:
# offset 0.012, pitch 0.048 um). Columns are the left sides of the pins,
# relative to x.
proc pins_clear {x columns} {
  for {set shift 0.0} {$shift < 0.048} {set shift [expr {$shift + 0.002}]} {
    set clear 1
    foreach column $columns {
      set phase [expr {fmod($x + $shift + $column - 0.012 + 1e-6, 0.048)}]
      if {$phase < 0.0035 || $phase > 0.0205} {
        set clear 0
      }
    }
    if {$clear} {
      return [expr {round(($x + $shift) * 1000) / 1000.0}]
    }
  }
  error "no place within an M5 pitch of x = $x um leaves the pins between tracks"
}

# The channel between each mirrored macro and the upright one that faces it
# in the same row, one box for each upright macro: {left bottom right top}
proc channel_boxes {} {
  set plan [macro_plan]
  set boxes {}
  foreach facing $plan {
    lassign $facing name x y orientation
    if {$orientation ne "R0"} continue
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lassign [master_size [$master getName]] width height
    set left {}
    foreach other $plan {
      lassign $other other_name other_x other_y other_orientation
      set other_master [[[ord::get_db_block] findInst $other_name] getMaster]
      lassign [master_size [$other_master getName]] other_width other_height
      if {$other_orientation ne "MY" || $other_x >= $x} continue
      if {$other_y >= $y + $height || $y >= $other_y + $other_height} continue
      set right_edge [expr {$other_x + $other_width}]
      if {$left eq "" || $right_edge > $left} {
        set left $right_edge
      }
    }
    if {$left ne ""} {
      lappend boxes [list $left $y $x [expr {$y + $height}]]
    }
  }
  return $boxes
}
