# CELL AREA
# The L is sized from the netlist as it will stand after the scan swap, so the
# area of every flop's scan twin is counted in place of its own.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(S?L)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core is an L: its bounding box less a notch at the top right, with the
# notch's share of each side and the box's aspect taken from the settings.
set utilization [expr {$::env(L_UTILIZATION) / 100.0}]
set notch_x $::env(NOTCH_WIDTH_SHARE)
set notch_y $::env(NOTCH_HEIGHT_SHARE)
set aspect $::env(BOX_ASPECT)
set margin $::env(L_MARGIN)
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set box_width [expr {sqrt($l_area / ($aspect * (1.0 - $notch_x * $notch_y)))}]

# Corners lie on 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows
# and M4 tracks), so macros placed against the core edges stay on both.
proc snap {value step} {
  expr {round($value / $step) * $step}
}
set width [snap $box_width 0.432]
set height [snap [expr {$aspect * $box_width}] 2.16]
set arm_width [snap [expr {(1.0 - $notch_x) * $width}] 0.432]
set arm_height [snap [expr {(1.0 - $notch_y) * $height}] 2.16]

# A later revision keeps the outline that it was given, whatever its netlist
# would size.
if {[info exists ::env(L_CORE_BOX)]} {
  lassign $::env(L_CORE_BOX) width height arm_width arm_height
}

# Revision E0 sizes its L from its bounding box goal and its macro rows
# instead. The left arm takes two table pairs and the S1 space, and the core
# width the lower row's three pairs with the metadata pair and its two
# channels. The height is the tallest on the row grid whose bounding box
# stays within the goal, and the notch is the smallest on the grids that
# reaches NOTCH_SHARE of the box. The starting utilization that follows must
# be the one that the settings give.
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
if {[info exists ::env(L_BOX_AREA)]} {
  source [file join [file dirname [info script]] geometry.tcl]
  set pair [expr {2 * [lindex [master_size fakeram7_256x34] 0] + $::env(PIN_CHANNEL)}]
  set arm_width [snap_up [expr {2 * $pair + $::env(S1_SPACE)}] 0.432]
  set width [snap_up [expr {3 * $pair + 2 * [lindex [master_size fakeregfile_32x46] 0] + 2 * $::env(PIN_CHANNEL)}] 0.432]
  set die_width [expr {$width + 2 * $margin}]
  set height [expr {floor(($::env(L_BOX_AREA) / $die_width - 2 * $margin) / 2.16 + 1e-9) * 2.16}]
  set box_area [expr {$die_width * ($height + 2 * $margin)}]
  set notch_height [snap_up [expr {$::env(NOTCH_SHARE) * $box_area / ($width - $arm_width)}] 2.16]
  set arm_height [expr {$height - $notch_height}]
  set core_area [expr {$width * $height - ($width - $arm_width) * $notch_height}]
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  utl::report [format "L outline: bounding box %.1f um2 of %.1f, notch %.1f%% of it" $box_area \
    $::env(L_BOX_AREA) [expr {100.0 * ($width - $arm_width) * $notch_height / $box_area}]]
  if {abs($start - $::env(L_UTILIZATION)) > 1.0} {
    error [format "the L's starting utilization is %.1f%%, not the %s%% of L_UTILIZATION" $start $::env(L_UTILIZATION)]
  }
}

# Revision F0 sizes its L from its starting utilization and its macro rows.
# The left arm takes a table pair and the S1 space. Of the L's whose notch is
# the smallest on the grids that reaches NOTCH_SHARE of the box, and which
# hold the cells and macros at L_UTILIZATION or up to half a point less, it
# takes the one with the squarest box. The lower row must
# leave the update pins a stretch of the bottom edge at least UPDATE_SPAN
# long.
if {[info exists ::env(L_SQUARE_BOX)]} {
  source [file join [file dirname [info script]] geometry.tcl]
  lassign [master_size $::env(TABLE_MACRO)] table_width
  set meta_width [lindex [master_size fakeregfile_32x46] 0]
  set channel $::env(PIN_CHANNEL)
  set arm_width [snap_up [expr {2 * $table_width + $channel + $::env(S1_SPACE)}] 0.432]
  set needed [expr {($cell_area + $macro_area) / $utilization}]
  set side [expr {sqrt($needed / (1.0 - $::env(NOTCH_SHARE)))}]
  set best {}
  for {set rows [expr {int(0.8 * $side / 2.16)}]} {$rows * 2.16 < 1.2 * $side} {incr rows} {
    set height [expr {$rows * 2.16}]
    for {set sites [expr {int(0.8 * $side / 0.432)}]} {$sites * 0.432 < 1.2 * $side} {incr sites} {
      set width [expr {$sites * 0.432}]
      set box_area [expr {($width + 2 * $margin) * ($height + 2 * $margin)}]
      set notch_height [snap_up [expr {$::env(NOTCH_SHARE) * $box_area / ($width - $arm_width)}] 2.16]
      set core_area [expr {$width * $height - ($width - $arm_width) * $notch_height}]
      set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
      if {$start > $::env(L_UTILIZATION) || $start < $::env(L_UTILIZATION) - 0.5} continue
      if {$notch_height > $height - 2.16} continue
      set skew [expr {abs($width - $height)}]
      if {![llength $best] || $skew < [lindex $best 0]} {
        set best [list $skew $width $height $notch_height $box_area]
      }
    }
  }
  if {![llength $best]} {
    error "no L on the grids holds the cells at L_UTILIZATION"
  }
  lassign $best skew width height notch_height box_area
  set arm_height [expr {$height - $notch_height}]
  set core_area [expr {$width * $height - ($width - $arm_width) * $notch_height}]
  set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set lower_row [expr {3 * $table_width + $meta_width + 2 * $channel}]
  utl::report [format "L outline: bounding box %.1f um2, notch %.1f%% of it, lower row %.2f um" $box_area \
    [expr {100.0 * ($width - $arm_width) * $notch_height / $box_area}] $lower_row]
  if {$width - $lower_row < $::env(UPDATE_SPAN)} {
    error [format "the lower row leaves %.2f um of the bottom edge, less than UPDATE_SPAN" [expr {$width - $lower_row}]]
  }
  if {abs($start - $::env(L_UTILIZATION)) > 1.0} {
    error [format "the L's starting utilization is %.1f%%, not the %s%% of L_UTILIZATION" $start $::env(L_UTILIZATION)]
  }
}

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $width}]
set y1 [expr {$margin + $height}]
set xi [expr {$margin + $arm_width}]
set yi [expr {$margin + $arm_height}]
set ::env(CORE_AREA) [list $x0 $y0 $x1 $y0 $x1 $yi $xi $yi $xi $y1 $x0 $y1]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
set xi [expr {$xi + $margin}]
set yi [expr {$yi + $margin}]
set ::env(DIE_AREA) [list 0 0 $x1 0 $x1 $yi $xi $yi $xi $y1 0 $y1]

set core_area [expr {$width * $height - ($width - $arm_width) * ($height - $arm_height)}]
utl::report [format "L outline: core box %.3f x %.3f um, arms %.3f and %.3f um, core %.1f um2" \
  $width $height $arm_width $arm_height $core_area]
utl::report [format "L outline: cells with scan %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
