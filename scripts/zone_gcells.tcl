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

# INSIDE CORNER
# The die of an L has six corners, and the inside corner is the only one off
# the bounding box. The notch spans from it to the bounding box corner that
# the polygon lacks.
source [file join [file dirname [info script]] .. flow geometry.tcl]
set bounds [$block getDieArea]
set outline [polygon_points [$block getDieAreaPolygon]]
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set bound_xs [list [$bounds xMin] [$bounds xMax]]
set bound_ys [list [$bounds yMin] [$bounds yMax]]
set inside_corners {}
foreach point $outline {
  lassign $point x y
  if {$x ni $bound_xs && $y ni $bound_ys} {
    lappend inside_corners $point
  }
}
set open_corners {}
foreach x $bound_xs {
  foreach y $bound_ys {
    if {[list $x $y] ni $outline} {
      lappend open_corners [list $x $y]
    }
  }
}
if {[llength $outline] != 6 || [llength $inside_corners] != 1 || [llength $open_corners] != 1} {
  error "the die of $::env(ODB) is not an L ([llength $outline] corners), so it has no inside corner"
}
lassign [lindex $inside_corners 0] corner_x corner_y
lassign [lindex $open_corners 0] far_x far_y
set notch [list [expr {min($corner_x, $far_x)}] [expr {min($corner_y, $far_y)}] \
  [expr {max($corner_x, $far_x)}] [expr {max($corner_y, $far_y)}]]

set window_um 10
if {[info exists ::env(CORNER_WINDOW)]} {
  set window_um $::env(CORNER_WINDOW)
}
if {![string is double -strict $window_um] || $window_um <= 0} {
  error "CORNER_WINDOW must be a positive number of microns, not '$window_um'"
}
set window [microns $window_um]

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

# CORNER WINDOW
# A gcell is in the window when its centre lies within the window of the
# inside corner in x and in y, and outside the notch.
proc in_notch {x y} {
  global notch
  lassign $notch x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set corner_cells {}
array set in_corner {}
set low_column [expr {max(0, [gcell_index $xs [expr {$corner_x - $window}]])}]
set high_column [expr {min($columns - 1, [gcell_index $xs [expr {$corner_x + $window}]])}]
set low_row [expr {max(0, [gcell_index $ys [expr {$corner_y - $window}]])}]
set high_row [expr {min($rows - 1, [gcell_index $ys [expr {$corner_y + $window}]])}]
for {set xi $low_column} {$xi <= $high_column} {incr xi} {
  set x [expr {([lindex $xs $xi] + [lindex $xs $xi+1]) / 2.0}]
  for {set yi $low_row} {$yi <= $high_row} {incr yi} {
    set y [expr {([lindex $ys $yi] + [lindex $ys $yi+1]) / 2.0}]
    if {abs($x - $corner_x) <= $window && abs($y - $corner_y) <= $window && ![in_notch $x $y]} {
      lappend corner_cells [list $xi $yi]
      set in_corner($xi,$yi) 1
    }
  }
}
if {[llength $corner_cells] == 0} {
  error "no gcell of $::env(ODB) lies within $window_um um of the inside corner"
}

# CORNER LAYERS AND TRACKS
# Tracks are filed by the gcell row (horizontal layers) or column (vertical
# layers) that they cross.
set corner_layers {M2 M3 M4 M5 M6 M7}
foreach name $corner_layers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getDirection] ni {HORIZONTAL VERTICAL}} {
    error "$name is missing or not a routing layer"
  }
  set layers($name) $layer
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set halo($name) [expr {[$layer getWidth] / 2.0 + [$layer getSpacing]}]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    error "$::env(ODB) has no track grid on $name"
  }
  if {$horizontal($name)} {
    set positions [$track_grid getGridY]
    set edges $ys
    lassign [list $low_row $high_row] low high
  } else {
    set positions [$track_grid getGridX]
    set edges $xs
    lassign [list $low_column $high_column] low high
  }
  set found 0
  foreach position [lsort -integer -unique $positions] {
    set index [gcell_index $edges $position]
    if {$index >= $low && $index <= $high} {
      lappend tracks_at($name,$index) $position
      incr found
    }
  }
  if {$found == 0} {
    error "no $name track crosses the corner window"
  }
}

# SUPPLY SHAPES NEAR THE CORNER
# Each shape is filed under every window gcell it comes within a halo of, as
# one of three kinds: grid (M2 rails and M7 straps, with the vias that join
# them to M1 and M8), stack (the V2 to V6 stacks and their landing pads) and
# other (macro grid shapes). Shapes are grouped by centre, as the zone grid
# script does, and a group is a stack when it holds a via from M2.
proc file_corner_shape {name kind x0 y0 x1 y1} {
  global halo xs ys in_corner corner_shapes low_column high_column low_row high_row
  set reach $halo($name)
  set from_x [expr {max($low_column, [gcell_index $xs [expr {int(floor($x0 - $reach))}]])}]
  set to_x [expr {min($high_column, [gcell_index $xs [expr {int(ceil($x1 + $reach))}]])}]
  set from_y [expr {max($low_row, [gcell_index $ys [expr {int(floor($y0 - $reach))}]])}]
  set to_y [expr {min($high_row, [gcell_index $ys [expr {int(ceil($y1 + $reach))}]])}]
  for {set xi $from_x} {$xi <= $to_x} {incr xi} {
    for {set yi $from_y} {$yi <= $to_y} {incr yi} {
      if {[info exists in_corner($xi,$yi)]} {
        lappend corner_shapes($name,$xi,$yi) [list $kind $x0 $y0 $x1 $y1]
      }
    }
  }
}

set margin [expr {int(ceil([tcl::mathfunc::max {*}[lmap name $corner_layers {set halo($name)}]]))}]
set near_x0 [expr {[lindex $xs $low_column] - $margin}]
set near_x1 [expr {[lindex $xs $high_column+1] + $margin}]
set near_y0 [expr {[lindex $ys $low_row] - $margin}]
set near_y1 [expr {[lindex $ys $high_row+1] + $margin}]
array set corner_shapes {}
set straps 0
set groups [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set name [[$box getTechLayer] getName]
        if {$name eq "M7"} {
          incr straps
        }
      }
      if {[$box xMax] < $near_x0 || [$box xMin] > $near_x1 || [$box yMax] < $near_y0 || [$box yMin] > $near_y1} continue
      if {![$box isVia]} {
        if {$name in {M2 M7}} {
          file_corner_shape $name grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        } elseif {$name in $corner_layers} {
          dict lappend groups "[$box xCenter] [$box yCenter]" [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set shapes_of_via {}
      foreach shape [$box getViaBoxes] {
        set name [[$shape getTechLayer] getName]
        if {$name in $corner_layers} {
          lappend shapes_of_via [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      if {$bottom in {M1 M7 M8}} {
        foreach shape $shapes_of_via {
          file_corner_shape {*}[linsert $shape 1 grid]
        }
      } else {
        set key "[$box xCenter] [$box yCenter]"
        if {$bottom eq "M2"} {
          dict lappend groups $key from_m2
        }
        foreach shape $shapes_of_via {
          dict lappend groups $key $shape
        }
      }
    }
  }
}
if {$straps == 0} {
  error "$::env(ODB) has no M7 supply straps"
}
dict for {key shapes_of_group} $groups {
  set kind [expr {"from_m2" in $shapes_of_group ? "stack" : "other"}]
  foreach shape $shapes_of_group {
    if {$shape ne "from_m2"} {
      file_corner_shape {*}[linsert $shape 1 $kind]
    }
  }
}

# CORNER TRACKS PER GCELL
# A track is taken by the nearest kind in the order grid, stack, other, so
# the stacks are charged only with the tracks that the rails and straps
# leave. A track whose run through the gcell lies wholly in the notch is not
# counted, although the router's capacity still counts it.
array set kind_rank {grid 0 stack 1 other 2}
array set own_label {M2 rails M7 {M7 straps}}
array set own_column {M2 M2_rails M7 M7_straps}
foreach name $corner_layers {
  foreach field {tracks grid stack other open capacity usage over} {
    set corner_sum($name,$field) 0
  }
}
set over_cells 0
set corner_rows {}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
foreach cell $corner_cells {
  lassign $cell xi yi
  set x0 [lindex $xs $xi]
  set x1 [lindex $xs $xi+1]
  set y0 [lindex $ys $yi]
  set y1 [lindex $ys $yi+1]
  set row [format "%.3f %.3f %d %d" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $xi $yi]
  set cell_over 0
  foreach name $corner_layers {
    foreach field {tracks grid stack other open} {
      set tally($field) 0
    }
    set reach2 [expr {$halo($name) ** 2}]
    set shapes_here {}
    if {[info exists corner_shapes($name,$xi,$yi)]} {
      set shapes_here $corner_shapes($name,$xi,$yi)
    }
    set index [expr {$horizontal($name) ? $yi : $xi}]
    set positions {}
    if {[info exists tracks_at($name,$index)]} {
      set positions $tracks_at($name,$index)
    }
    foreach position $positions {
      if {$horizontal($name)} {
        set in_notch_run [expr {$position >= $notch_y0 && $position < $notch_y1 && $x0 >= $notch_x0 && $x1 <= $notch_x1}]
      } else {
        set in_notch_run [expr {$position >= $notch_x0 && $position < $notch_x1 && $y0 >= $notch_y0 && $y1 <= $notch_y1}]
      }
      if {$in_notch_run} continue
      incr tally(tracks)
      set taken ""
      foreach shape $shapes_here {
        lassign $shape kind sx0 sy0 sx1 sy1
        if {$taken ne "" && $kind_rank($kind) >= $kind_rank($taken)} continue
        if {$horizontal($name)} {
          set dx [expr {max(0, $sx0 - $x1, $x0 - $sx1)}]
          set dy [expr {max(0, $sy0 - $position, $position - $sy1)}]
        } else {
          set dx [expr {max(0, $sx0 - $position, $position - $sx1)}]
          set dy [expr {max(0, $sy0 - $y1, $y0 - $sy1)}]
        }
        if {$dx ** 2 + $dy ** 2 < $reach2} {
          set taken $kind
        }
      }
      incr tally([expr {$taken eq "" ? "open" : $taken}])
    }
    set capacity [$grid getCapacity $layers($name) $xi $yi]
    set usage [$grid getUsage $layers($name) $xi $yi]
    append row " $tally(tracks)"
    if {[info exists own_column($name)]} {
      append row " $tally(grid)"
    }
    append row " $tally(stack) $tally(other) $tally(open) [format "%g %g" $capacity $usage]"
    foreach field {tracks grid stack other open} {
      incr corner_sum($name,$field) $tally($field)
    }
    set corner_sum($name,capacity) [expr {$corner_sum($name,capacity) + $capacity}]
    set corner_sum($name,usage) [expr {$corner_sum($name,usage) + $usage}]
    if {$usage > $capacity} {
      incr corner_sum($name,over)
      set cell_over 1
    }
  }
  incr over_cells $cell_over
  lappend corner_rows $row
}

# CORNER SUMMARY
# Track counts are summed over the window's gcells, so a track counts once
# for each gcell it crosses, as the router's capacity does.
if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
  set corner_file [open "[file rootname $::env(TABLE)]_corner.txt" w]
  set header "x_um y_um column row"
  foreach name $corner_layers {
    append header " ${name}_tracks"
    if {[info exists own_column($name)]} {
      append header " $own_column($name)"
    }
    append header " ${name}_stacks ${name}_other ${name}_open ${name}_capacity ${name}_usage"
  }
  puts $corner_file $header
  puts $corner_file [join $corner_rows \n]
  close $corner_file
}

set cell_count [llength $corner_cells]
foreach total {tracks open capacity usage} {
  set window_sum($total) 0
}
foreach direction {horizontal vertical} {
  set stack_sum($direction) 0
  set stack_layers($direction) {}
}
foreach name $corner_layers {
  set direction [expr {$horizontal($name) ? "horizontal" : "vertical"}]
  set own ""
  if {[info exists own_label($name)]} {
    set own "$own_label($name) take $corner_sum($name,grid), "
  }
  puts [format "Corner %s (%s) in %d gcells: %d tracks, %sstacks take %d, other supply shapes take %d, open %d, capacity %g, usage %g, usage over capacity in %d" \
    $name $direction $cell_count $corner_sum($name,tracks) $own $corner_sum($name,stack) \
    $corner_sum($name,other) $corner_sum($name,open) $corner_sum($name,capacity) \
    $corner_sum($name,usage) $corner_sum($name,over)]
  foreach total {tracks open capacity usage} {
    set window_sum($total) [expr {$window_sum($total) + $corner_sum($name,$total)}]
  }
  incr stack_sum($direction) $corner_sum($name,stack)
  lappend stack_layers($direction) "$name $corner_sum($name,stack)"
}
puts [format "Corner window %g um around the inside corner at %.3f %.3f um, %d gcells: M7 straps take %d of %d M7 tracks, stacks take %d horizontal tracks (%s) and %d vertical tracks (%s), open %d of %d tracks, usage %g of capacity %g, usage over capacity in %d gcells" \
  $window_um [expr {$corner_x / double($dbu)}] [expr {$corner_y / double($dbu)}] $cell_count \
  $corner_sum(M7,grid) $corner_sum(M7,tracks) $stack_sum(horizontal) [join $stack_layers(horizontal) ", "] \
  $stack_sum(vertical) [join $stack_layers(vertical) ", "] $window_sum(open) $window_sum(tracks) \
  $window_sum(usage) $window_sum(capacity) $over_cells]
