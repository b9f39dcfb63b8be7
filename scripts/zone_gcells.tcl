read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$::env(ODB) has no global routing grid"
}
set region [$block findRegion region_table]
if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
  error "$::env(ODB) has no region table zone"
}
set zone [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]

# GCELL EDGES
# The grid lists the lower edge of each gcell, and the last gcell ends at the
# die edge.
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]

proc gcell_index {edges value} {
  return [lsearch -integer -sorted -bisect $edges $value]
}

# ZONE GCELLS
# A gcell is in the zone when its centre is, and then all of its tracks are
# counted.
array set in_zone {}
set zone_columns {}
set zone_rows {}
for {set xi 0} {$xi < $columns} {incr xi} {
  set x [expr {([lindex $xs $xi] + [lindex $xs $xi+1]) / 2}]
  for {set yi 0} {$yi < $rows} {incr yi} {
    set y [expr {([lindex $ys $yi] + [lindex $ys $yi+1]) / 2}]
    foreach box $zone {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set in_zone($xi,$yi) 1
        if {[lindex $zone_columns end] ne $xi} {
          lappend zone_columns $xi
        }
        lappend zone_rows $yi
        break
      }
    }
  }
}
if {[array size in_zone] == 0} {
  error "no gcell of $::env(ODB) lies inside the region table zone"
}
set zone_rows [lsort -integer -unique $zone_rows]
set zone_ymin [lindex $ys [lindex $zone_rows 0]]
set zone_ymax [lindex $ys [lindex $zone_rows end]+1]

# LAYERS AND TRACKS
# A supply shape blocks a track when it comes closer to the track's centre
# line than the layer's half width plus its minimum spacing.
set layer_names {M2 M4 M6}
foreach name $layer_names {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    error "$name is missing or not a horizontal routing layer"
  }
  set layers($name) $layer
  set halo($name) [expr {[$layer getWidth] / 2.0 + [$layer getSpacing]}]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "$::env(ODB) has no track grid on $name"
  }
  set tracks($name) {}
  foreach y [lsort -integer -unique [$track_grid getGridY]] {
    if {$y >= $zone_ymin && $y < $zone_ymax} {
      lappend tracks($name) $y [gcell_index $ys $y]
    }
  }
  if {[llength $tracks($name)] == 0} {
    error "no $name track crosses the region table zone"
  }
}

# SUPPLY SHAPES BY GCELL COLUMN
# Each shape is filed under every zone column that it can reach, with its
# horizontal distance from that column. A V2 via marks its column as a stack
# column.
array set shapes {}
array set stack_column {}
set first_column [lindex $zone_columns 0]
set last_column [lindex $zone_columns end]

proc file_shape {name x0 y0 x1 y1} {
  global halo xs zone_ymin zone_ymax first_column last_column shapes
  set reach $halo($name)
  if {$y1 + $reach <= $zone_ymin || $y0 - $reach >= $zone_ymax} return
  set from [expr {max($first_column, [gcell_index $xs [expr {int(floor($x0 - $reach))}]])}]
  set to [expr {min($last_column, [gcell_index $xs [expr {int(ceil($x1 + $reach))}]])}]
  for {set xi $from} {$xi <= $to} {incr xi} {
    set gap [expr {max(0, [lindex $xs $xi] - $x1, $x0 - [lindex $xs $xi+1])}]
    if {$gap < $reach} {
      lappend shapes($name,$xi) [list $y0 $y1 $gap]
    }
  }
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "$::env(ODB) has no supply wiring on $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name in $layer_names} {
          file_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ni $layer_names && $top ni $layer_names} continue
      if {$bottom eq "M2" && $top eq "M3"} {
        set y [$box yCenter]
        foreach area $zone {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && $y >= $y0 && $y < $y1} {
            for {set xi [gcell_index $xs [$box xMin]]} {[lindex $xs $xi] < [$box xMax]} {incr xi} {
              set stack_column($xi) 1
            }
            break
          }
        }
      }
      foreach shape [$box getViaBoxes] {
        set name [[$shape getTechLayer] getName]
        if {$name in $layer_names} {
          file_shape $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}
if {[array size stack_column] == 0} {
  error "no supply stack lands inside the region table zone"
}

# OPEN TRACKS PER GCELL
# Shapes near a column are turned into blocked spans of y, merged, and swept
# against the column's tracks in order.
array set track_count {}
array set open_count {}
foreach xi $zone_columns {
  foreach name $layer_names {
    set spans {}
    if {[info exists shapes($name,$xi)]} {
      foreach shape $shapes($name,$xi) {
        lassign $shape y0 y1 gap
        set reach [expr {sqrt($halo($name) ** 2 - $gap ** 2)}]
        lappend spans [list [expr {$y0 - $reach}] [expr {$y1 + $reach}]]
      }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    set next 0
    set spans_left [llength $merged]
    foreach {y yi} $tracks($name) {
      if {![info exists in_zone($xi,$yi)]} continue
      while {$next < $spans_left && [lindex $merged $next 1] <= $y} {
        incr next
      }
      set blocked [expr {$next < $spans_left && [lindex $merged $next 0] < $y}]
      incr track_count($name,$xi,$yi)
      if {!$blocked} {
        incr open_count($name,$xi,$yi)
      } else {
        incr open_count($name,$xi,$yi) 0
      }
    }
  }
}

# ZONE SUMMARY
set table_file ""
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set table_file [open $::env(TABLE) w]
  puts $table_file "x_um y_um column row stack M2_tracks M2_open M2_usage M4_tracks M4_open M4_usage M6_tracks M6_open M6_usage"
}
foreach group {zone stack} {
  set totals($group,count) 0
  set totals($group,open) 0
  set totals($group,least) ""
  set totals($group,worst) -1.0
  set totals($group,place) ""
  set totals($group,over) 0
}
foreach name $layer_names {
  set layer_sum($name,tracks) 0
  set layer_sum($name,open) 0
  set layer_sum($name,least) ""
  set layer_sum($name,usage) 0
  set layer_sum($name,over) 0
}
foreach key [lsort -dictionary [array names in_zone]] {
  lassign [split $key ,] xi yi
  set x_um [expr {([lindex $xs $xi] + [lindex $xs $xi+1]) / 2.0 / $dbu}]
  set y_um [expr {([lindex $ys $yi] + [lindex $ys $yi+1]) / 2.0 / $dbu}]
  set row [format "%.3f %.3f %d %d %d" $x_um $y_um $xi $yi [info exists stack_column($xi)]]
  set open 0
  set usage 0
  foreach name $layer_names {
    if {![info exists track_count($name,$xi,$yi)]} {
      error "gcell $xi $yi in the zone has no $name track"
    }
    set layer_tracks $track_count($name,$xi,$yi)
    set layer_open $open_count($name,$xi,$yi)
    set layer_usage [$grid getUsage $layers($name) $xi $yi]
    append row " $layer_tracks $layer_open [format %g $layer_usage]"
    incr layer_sum($name,tracks) $layer_tracks
    incr layer_sum($name,open) $layer_open
    set layer_sum($name,usage) [expr {$layer_sum($name,usage) + $layer_usage}]
    if {$layer_sum($name,least) eq "" || $layer_open < $layer_sum($name,least)} {
      set layer_sum($name,least) $layer_open
    }
    if {$layer_usage > $layer_open} {
      incr layer_sum($name,over)
    }
    if {$name ne "M2"} {
      incr open $layer_open
      set usage [expr {$usage + $layer_usage}]
    }
  }
  if {$table_file ne ""} {
    puts $table_file $row
  }

  if {$open > 0} {
    set use [expr {double($usage) / $open}]
  } elseif {$usage > 0} {
    set use Inf
  } else {
    set use 0.0
  }
  set groups [expr {[info exists stack_column($xi)] ? {zone stack} : {zone}}]
  foreach group $groups {
    incr totals($group,count)
    incr totals($group,open) $open
    if {$totals($group,least) eq "" || $open < $totals($group,least)} {
      set totals($group,least) $open
    }
    if {$usage > $open} {
      incr totals($group,over)
    }
    if {$use > $totals($group,worst)} {
      set totals($group,worst) $use
      set totals($group,place) [format "%.2f %.2f um (gcell %d %d), %g used of %d open" \
        $x_um $y_um $xi $yi $usage $open]
    }
  }
}
if {$table_file ne ""} {
  close $table_file
}
if {$totals(stack,count) == 0} {
  error "no gcell of a supply stack column lies inside the region table zone"
}

foreach name $layer_names {
  set count $totals(zone,count)
  puts [format "%s in %d zone gcells: tracks per gcell mean %.2f, open least %d mean %.2f, usage mean %.2f, usage over open tracks in %d" \
    $name $count [expr {double($layer_sum($name,tracks)) / $count}] $layer_sum($name,least) \
    [expr {double($layer_sum($name,open)) / $count}] [expr {double($layer_sum($name,usage)) / $count}] \
    $layer_sum($name,over)]
}
foreach group {zone stack} label {"Zone gcells" "Stack column gcells"} {
  set count $totals($group,count)
  puts [format "%s %d, M4+M6 open tracks per gcell least %d mean %.2f, worst use %s at %s, usage over open tracks in %d" \
    $label $count $totals($group,least) [expr {double($totals($group,open)) / $count}] \
    [expr {$totals($group,worst) == Inf ? "unbounded" : [format "%.0f%%" [expr {100 * $totals($group,worst)}]]}] \
    $totals($group,place) $totals($group,over)]
}
