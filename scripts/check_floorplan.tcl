set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc finish {} {
  if {[llength $::faults]} {
    puts "check_floorplan: [llength $::faults] faults"
    exit 1
  }
  puts "check_floorplan: pass"
  exit 0
}

# FIGURES BY REVISION
# a0 holds for A0, ECO 1, B0, C0, D0 and D1, which share one L, e0 for E0's
# smaller L, and f0 for F0's L with one register file per table. The notch
# is a share of the bounding box in percent, and an empty box limit leaves
# the outline to the pin reference or, for F0, to the starting utilization.
set revision_figures {
  a0 {start_utilization 46 box_limit {} notch_range {20 30} utilization_range {45 56} table_macro fakeram7_256x34}
  e0 {start_utilization 51 box_limit 23680 notch_range {22 28} utilization_range {50 62} table_macro fakeram7_256x34}
  f0 {start_utilization 51 box_limit {} notch_range {22 28} utilization_range {50 62} table_macro fakeregfile_128x64}
}
set figures a0
if {[info exists ::env(FIGURES)]} {
  set figures $::env(FIGURES)
}
if {![dict exists $revision_figures $figures]} {
  fault "FIGURES is '$figures', which names no revision's figures"
  finish
}
dict with revision_figures $figures {}

# SETTINGS
# A flow variant lists its base settings first, since include lines are not
# followed. A later file overrides an earlier one, except where it uses ?=.
set settings {}
if {![llength $::env(FLOW_CONFIG)]} {
  fault "FLOW_CONFIG names no settings file"
}
foreach path $::env(FLOW_CONFIG) {
  if {![file isfile $path] || ![file readable $path]} {
    fault "the flow settings file $path is missing"
    continue
  }
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*(\??=)\s*(.*?)\s*$} $line -> name operator value]} {
      if {$operator eq "?=" && [dict exists $settings $name]} continue
      dict set settings $name $value
    }
  }
  close $file
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "the flow settings lack $name"
    return ""
  }
  dict get $::settings $name
}
proc level {layer} {
  if {![regexp {^M(\d+)$} $layer -> number]} {
    return 99
  }
  return $number
}

if {[setting L_UTILIZATION] != $start_utilization} {
  fault "starting utilization is set to [setting L_UTILIZATION]%, not $start_utilization%"
}
if {[level [setting MAX_ROUTING_LAYER]] > 7} {
  fault "signals may route up to [setting MAX_ROUTING_LAYER], above M7"
}
if {[setting PIN_CHANNEL] < 14} {
  fault "the pin channel of [setting PIN_CHANNEL] um is under 14 um"
}
set margin [setting L_MARGIN]

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  expr {$value / $::dbu}
}

# OUTLINE
set points [[$block getDieAreaPolygon] getPoints]
if {[llength $points] == 1} {
  set vector $points
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
  }
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set xs {}
set ys {}
foreach point $points {
  lappend xs [um [lindex $point 0]]
  lappend ys [um [lindex $point 1]]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]

# Corners of the bounding box that a die polygon lacks, in database units
proc missing_corners {points} {
  set xs [lsort -integer -unique [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set missing {}
  foreach {corner x y} [list "bottom left" [lindex $xs 0] [lindex $ys 0] "bottom right" [lindex $xs end] [lindex $ys 0] \
      "top left" [lindex $xs 0] [lindex $ys end] "top right" [lindex $xs end] [lindex $ys end]] {
    if {[lsearch -exact $points [list $x $y]] < 0} {
      lappend missing $corner
    }
  }
  return $missing
}

if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  fault "the die is not an L ([llength $points] corners)"
  set xs [list [lindex $xs 0] [lindex $xs end] [lindex $xs end]]
  set ys [list [lindex $ys 0] [lindex $ys end] [lindex $ys end]]
} elseif {[missing_corners $points] ne [list "top right"]} {
  # Every later step reads the L with its notch at the top right, and would
  # report the cells and pins of a notch elsewhere one by one, so the check
  # stops here.
  fault "the notch is at the [join [missing_corners $points] { and }] corner of the bounding box, not at the top right"
  finish
}
lassign $xs die_x0 die_xi die_x1
lassign $ys die_y0 die_yi die_y1
set layout_edges [dict create die_x0 $die_x0 die_xi $die_xi die_x1 $die_x1 die_y0 $die_y0 die_yi $die_yi die_y1 $die_y1]
set box_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set notch_area [expr {($die_x1 - $die_xi) * ($die_y1 - $die_yi)}]
set notch_share [expr {100 * $notch_area / $box_area}]
puts [format "outline: bounding box %.3f x %.3f um (%.0f um2), notch %.1f%% of it" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $box_area $notch_share]
if {$box_limit ne "" && $box_area > $box_limit} {
  fault [format "the bounding box is %.0f um2, over %g um2" $box_area $box_limit]
}
lassign $notch_range notch_low notch_high
if {$notch_share < $notch_low || $notch_share > $notch_high} {
  if {$figures eq "a0"} {
    fault [format "the notch is %.0f%% of the bounding box, not about a quarter" $notch_share]
  } else {
    fault [format "the notch is %.1f%% of the bounding box, not between %g%% and %g%%" $notch_share $notch_low $notch_high]
  }
}
set xi [expr {$die_xi - $margin}]
set yi [expr {$die_yi - $margin}]
set core_area [expr {($die_x1 - $die_x0 - 2 * $margin) * ($die_y1 - $die_y0 - 2 * $margin) \
  - ($die_x1 - $die_xi) * ($die_y1 - $die_yi)}]
proc in_notch {left bottom right top} {
  expr {$right > $::die_xi + 0.001 && $top > $::die_yi + 0.001}
}

# NOTCH
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    fault "row [$row getName] reaches into the notch"
  }
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set area 0.0
  }
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    fault "cell [$inst getName] lies in the notch"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[in_notch [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
        fault "a shape of [$net getName] lies in the notch"
        break
      }
    }
  }
}

# UTILIZATION
# The revision's starting figure, plus the few points that the taps and the
# repair of placement add. Fill and decap cells of a routed layout are not
# counted.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization of the L: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
lassign $utilization_range utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  fault [format "utilization of the L is %.1f%%" $utilization]
}

# PINS
proc pin_side {edges left bottom right top} {
  dict with edges {}
  set eps 0.001
  if {abs($right - $die_xi) < $eps && $bottom >= $die_yi && $top <= $die_y1} { return notch_vertical }
  if {abs($top - $die_yi) < $eps && $left >= $die_xi && $right <= $die_x1} { return notch_horizontal }
  if {abs($bottom - $die_y0) < $eps} { return bottom }
  if {abs($left - $die_x0) < $eps} { return left }
  if {abs($top - $die_y1) < $eps} { return top }
  if {abs($right - $die_x1) < $eps} { return right }
  return inside
}
proc along {side left bottom right top} {
  if {$side in {left right notch_vertical}} {
    return [expr {($bottom + $top) / 2.0}]
  }
  expr {($left + $right) / 2.0}
}
set sides {
  lkp_* notch_vertical
  pred_* notch_horizontal
  upd_* bottom clk bottom rst_n bottom
  apb_* left pclk left presetn left scan_* left
}
proc expected_side {name} {
  foreach {pattern side} $::sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}
set signal_pins {}
set layout_along {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins $name
  set expected [expected_side $name]
  set placed 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set placed 1
      set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      set side [pin_side $layout_edges {*}$edges]
      set layer [[$box getTechLayer] getName]
      if {$side ne $expected} {
        fault "pin $name lies on the $side edge, not on the $expected edge"
      } elseif {![dict exists $layout_along $name]} {
        dict set layout_along $name [along $side {*}$edges]
      }
      if {[level $layer] > 7} {
        fault "pin $name is on $layer, above M7"
      }
    }
  }
  if {!$placed} {
    fault "pin $name is not placed"
  }
}

# MACROS
# A back that is not against the core edge or another back must face 14 um
# or more of rows, so that no narrow channel opens behind a macro.
proc macro_box {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fault "macro $name is missing"
    return {}
  }
  set box [$inst getBBox]
  list [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Each macro with the side its pins face, and the pairs that face each other
# across a channel, with the macros on the left and on the right of it
if {$table_macro eq "fakeregfile_128x64"} {
  set macro_faces {
    u_table_t0.u_ram right u_table_t1.u_ram left u_table_t2.u_ram right u_table_t3.u_ram left
    u_table_t4.u_ram right u_meta.u_ram_lo left u_meta.u_ram_hi left
  }
  set facing_pairs {
    {tables 0 and 1} {the channel of tables 0 and 1} u_table_t0.u_ram u_table_t1.u_ram
    {tables 2 and 3} {the channel of tables 2 and 3} u_table_t2.u_ram u_table_t3.u_ram
    {table 4 and the metadata stack} {the channel of table 4 and the metadata stack}
    u_table_t4.u_ram {u_meta.u_ram_lo u_meta.u_ram_hi}
  }
} else {
  set macro_faces {
    u_table_t0_w0.u_ram right u_table_t0_w1.u_ram left u_table_t1_w0.u_ram right u_table_t1_w1.u_ram left
    u_table_t2_w0.u_ram right u_table_t2_w1.u_ram left u_table_t3_w0.u_ram right u_table_t3_w1.u_ram left
    u_table_t4_w0.u_ram right u_table_t4_w1.u_ram left u_meta.u_ram_lo left u_meta.u_ram_hi right
  }
  set facing_pairs {}
  foreach table {0 1 2 3 4} {
    lappend facing_pairs "table $table's ways" "table $table's channel" u_table_t${table}_w0.u_ram u_table_t${table}_w1.u_ram
  }
}

set macros {}
foreach {name pins_face} $macro_faces {
  set macro [macro_box $name]
  if {$macro eq ""} continue
  lassign $macro orient left bottom right top
  set expected [expr {$pins_face eq "right" ? "MY" : "R0"}]
  if {$orient ne $expected} {
    fault "macro $name stands $orient, not $expected"
  }
  if {$left < $die_x0 + $margin - 0.001 || $right > $die_x1 - $margin + 0.001 \
      || $bottom < $die_y0 + $margin - 0.001 || $top > $die_y1 - $margin + 0.001 \
      || ($right > $xi + 0.001 && $top > $yi + 0.001)} {
    fault "macro $name leaves the core"
  }
  dict set macros $name [list $pins_face $left $bottom $right $top]
}

# FACING PAIRS
# Bounding box of a side of a pair, empty where one of its macros is missing
proc group_box {names} {
  set boxes {}
  foreach name $names {
    if {![dict exists $::macros $name]} {
      return {}
    }
    lappend boxes [lrange [dict get $::macros $name] 1 end]
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# Signal pin edges of a placed macro, taken from its pin shapes rather than
# its orientation, so that a view with its pins elsewhere is caught too
proc pin_edges {name} {
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set edges {left bottom right top}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set shape [$iterm getBBox]
    set touched {}
    foreach edge {left bottom right top} pin [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
        side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$pin == $side} {
        lappend touched $edge
      }
    }
    set edges [lmap edge $edges {expr {$edge in $touched ? $edge : [continue]}}]
  }
  return $edges
}

set placed_pairs {}
foreach {subject channel_name lefts rights} $facing_pairs {
  set left_box [group_box $lefts]
  set right_box [group_box $rights]
  if {![llength $left_box] || ![llength $right_box]} continue
  lappend placed_pairs $channel_name $left_box $right_box
  lassign $left_box left0 bottom0 right0 top0
  lassign $right_box left1 bottom1 right1 top1
  set channel [expr {$left1 - $right0}]
  if {abs($bottom0 - $bottom1) > 0.001 || abs($top0 - $top1) > 0.001 || $channel < 14} {
    fault [format "%s do not face each other across 14 um (%.2f um)" $subject $channel]
  }

  # Pins towards the other side
  foreach {names other} [list $lefts $right_box $rights $left_box] {
    set other_middle [expr {([lindex $other 0] + [lindex $other 2]) / 2.0}]
    foreach name $names {
      lassign [dict get $macros $name] face macro_left macro_bottom macro_right
      set towards [expr {$other_middle > ($macro_left + $macro_right) / 2.0 ? "right" : "left"}]
      set edges [pin_edges $name]
      if {[llength $edges] != 1} {
        fault "macro $name has no one edge that holds all its signal pins"
      } elseif {$edges ne $towards} {
        fault "macro $name has its pins on its $edges edge, away from $channel_name"
      }
    }
  }
}

# TABLE CHANNELS
# A channel is closed where it meets the core edge and opens at its other
# end. The upper row's channels must open downward and the lower row's
# upward, towards the inside corner, and the zone's fence must leave 2.16 um
# beyond each mouth free.
proc overlaps {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  expr {$left < $other_right - 0.001 && $other_left < $right - 0.001 \
    && $bottom < $other_top - 0.001 && $other_bottom < $top - 0.001}
}
set zone_boxes {}
set zone [$block findRegion region_table]
if {$zone ne "NULL"} {
  foreach box [$zone getBoundaries] {
    lappend zone_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {![llength $zone_boxes]} {
  if {$figures eq "a0"} {
    puts "the layout has no region table zone, so no channel mouth was checked against it"
  } else {
    fault "the region table zone is missing"
  }
}
set mouth_depth 2.16
set mouths_clear 0
foreach {channel_name left_box right_box} $placed_pairs {
  lassign $left_box left0 bottom0 right0 top0
  lassign $right_box left1 bottom1 right1 top1
  set bottom [expr {min($bottom0, $bottom1)}]
  set top [expr {max($top0, $top1)}]
  set core_top [expr {$right1 > $xi + 0.001 ? $yi : $die_y1 - $margin}]
  set mouths {}
  if {$bottom > $die_y0 + $margin + 0.001} {
    lappend mouths downward
  }
  if {$top < $core_top - 0.001} {
    lappend mouths upward
  }
  set expected [expr {$top > $yi + 0.001 ? "downward" : "upward"}]
  if {$mouths ne [list $expected]} {
    set opening [expr {[llength $mouths] == 1 ? $mouths : [llength $mouths] == 2 ? "both ways" : "neither way"}]
    fault "$channel_name opens $opening, not $expected towards the inside corner"
  }
  foreach mouth $mouths {
    if {$mouth eq "downward"} {
      set strip [list $right0 [expr {$bottom - $mouth_depth}] $left1 $bottom]
    } else {
      set strip [list $right0 $top $left1 [expr {$top + $mouth_depth}]]
    }
    set clear 1
    foreach box $zone_boxes {
      if {[overlaps $strip $box]} {
        fault [format "%s opens %s into the region table zone at (%.3f %.3f) (%.3f %.3f)" \
          $channel_name $mouth {*}$box]
        set clear 0
        break
      }
    }
    if {$clear && [llength $zone_boxes]} {
      incr mouths_clear
    }
  }
}
if {[llength $zone_boxes]} {
  puts "table channel mouths clear of the region table zone: $mouths_clear"
}
dict for {name macro} $macros {
  lassign $macro pins_face left bottom right top
  if {$pins_face eq "right"} {
    set gap [expr {$left - $die_x0 - $margin}]
  } elseif {$top > $yi + 0.001} {
    set gap [expr {$xi - $right}]
  } else {
    set gap [expr {$die_x1 - $margin - $right}]
  }
  dict for {other box} $macros {
    lassign $box other_face other_left other_bottom other_right other_top
    if {$other eq $name || $other_bottom >= $top || $bottom >= $other_top} continue
    if {$pins_face eq "right" && $other_right <= $left + 0.001} {
      set gap [expr {min($gap, $left - $other_right)}]
    }
    if {$pins_face eq "left" && $other_left >= $right - 0.001} {
      set gap [expr {min($gap, $other_left - $right)}]
    }
  }
  if {$gap > 0.001 && $gap < 14} {
    fault [format "macro %s leaves a channel of %.2f um behind its back" $name $gap]
  }
}

# MACRO PLACES OF THE REVISION BEFORE
# An ECO keeps every macro where the layout it started from has it. That
# layout's DEF is read as text, since one session holds one design.
if {[info exists ::env(MACRO_REFERENCE)]} {
  set file [open $::env(MACRO_REFERENCE)]
  set text [read $file]
  close $file
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu
  set held 0
  foreach {match name x y orient} [regexp -all -inline \
      {\n\s*-\s+(\S+)\s+fake\w+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "macro $name of the reference layout is missing"
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set orient [dict get {N R0 FN MY S R180 FS MX} $orient]
    if {abs([um $inst_x] - $x / double($reference_dbu)) > 0.001 \
        || abs([um $inst_y] - $y / double($reference_dbu)) > 0.001 || [$inst getOrient] ne $orient} {
      fault [format "macro %s moved from (%.3f, %.3f) %s" $name [expr {$x / double($reference_dbu)}] \
        [expr {$y / double($reference_dbu)}] $orient]
    }
    incr held
  }
  set planned [expr {[llength $macro_faces] / 2}]
  if {$held != $planned} {
    fault "the reference layout names $held macros, not $planned"
  }
  puts "macros in the places of the reference layout: $held"
}

# PINS AND OUTLINE OF THE REFERENCE
# A new base layer keeps the outline and every pin of the layout it replaces,
# so that the floorplan and wiring of the core around it stay.
proc def_integer {token} {
  if {![regexp {^-?\d+$} $token]} {
    error "has '$token' where a whole number is expected"
  }
  scan $token %d
}
proc def_point {tokens index} {
  lassign [lrange $tokens $index [expr {$index + 3}]] open x y close
  if {$open ne "(" || $close ne ")"} {
    error "has '[lrange $tokens $index [expr {$index + 3}]]' where a point is expected"
  }
  list [def_integer $x] [def_integer $y]
}
proc def_tokens {text} {
  regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]
}

proc port_shapes {name port} {
  set shapes [dict get $port shapes]
  if {![llength $shapes]} {
    return {}
  }
  if {![dict exists $port place]} {
    error "has an unplaced port in pin $name"
  }
  lassign [dict get $port place] x y orient
  set turns {N {1 0 0 1} S {-1 0 0 -1} E {0 1 -1 0} W {0 -1 1 0}
    FN {-1 0 0 1} FS {1 0 0 -1} FE {0 -1 -1 0} FW {0 1 1 0}}
  if {![dict exists $turns $orient]} {
    error "has the orientation '$orient' in pin $name"
  }
  lassign [dict get $turns $orient] xx xy yx yy
  set placed {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    set xs [list [expr {$x + $xx * $left + $xy * $bottom}] [expr {$x + $xx * $right + $xy * $top}]]
    set ys [list [expr {$y + $yx * $left + $yy * $bottom}] [expr {$y + $yx * $right + $yy * $top}]]
    lappend placed [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return $placed
}

proc reference_pins {text} {
  if {![regexp -indices {\nPINS\s+(\d+)\s*;} $text header count]} {
    error "has no PINS section"
  }
  set count [string range $text {*}$count]
  set start [expr {[lindex $header 1] + 1}]
  set end [string first "\nEND PINS" $text $start]
  if {$end < 0} {
    error "has no END PINS"
  }
  set pins {}
  foreach statement [split [string range $text $start $end] ";"] {
    if {[string trim $statement] eq ""} continue
    if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> name rest]} {
      error "has a pin statement that is not understood: [string trim $statement]"
    }
    set tokens [def_tokens $rest]
    set direction none
    set use SIGNAL
    set shapes {}
    set port {shapes {}}
    set index 0
    while {$index < [llength $tokens]} {
      set keyword [lindex $tokens [expr {$index + 1}]]
      if {[lindex $tokens $index] ne "+"} {
        error "has '[lindex $tokens $index]' in pin $name"
      }
      incr index 2
      switch $keyword {
        NET {
          incr index
        }
        USE {
          set use [lindex $tokens $index]
          incr index
        }
        SPECIAL {}
        DIRECTION {
          set direction [lindex $tokens $index]
          incr index
        }
        PORT {
          lappend shapes {*}[port_shapes $name $port]
          set port {shapes {}}
        }
        LAYER {
          set layer [lindex $tokens $index]
          lassign [def_point $tokens [expr {$index + 1}]] left bottom
          lassign [def_point $tokens [expr {$index + 5}]] right top
          dict lappend port shapes [list $layer $left $bottom $right $top]
          incr index 9
        }
        FIXED - PLACED - COVER {
          dict set port place [list {*}[def_point $tokens $index] [lindex $tokens [expr {$index + 4}]]]
          incr index 5
        }
        default {
          error "has '+ $keyword' in pin $name, which this check does not read"
        }
      }
    }
    lappend shapes {*}[port_shapes $name $port]
    if {[dict exists $pins $name]} {
      error "names pin $name twice"
    }
    dict set pins $name [list $direction [lsort $shapes] $use]
  }
  if {[dict size $pins] != $count} {
    error "holds [dict size $pins] pins where its PINS line says $count"
  }
  return $pins
}

# Corners from the lowest left one, counterclockwise
proc outline_corners {points} {
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
  }
  set count [llength $points]
  set first 0
  set area 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x y
    lassign [lindex $points [expr {($index + 1) % $count}]] next_x next_y
    set area [expr {$area + $x * $next_y - $next_x * $y}]
    lassign [lindex $points $first] first_x first_y
    if {$x < $first_x || ($x == $first_x && $y < $first_y)} {
      set first $index
    }
  }
  set points [concat [lrange $points $first end] [lrange $points 0 [expr {$first - 1}]]]
  if {$area < 0} {
    set points [concat [lrange $points 0 0] [lreverse [lrange $points 1 end]]]
  }
  return $points
}
proc points_text {points} {
  set words {}
  foreach point $points {
    lappend words [format "(%.3f %.3f)" [um [lindex $point 0]] [um [lindex $point 1]]]
  }
  join $words " "
}
proc shapes_text {shapes} {
  if {![llength $shapes]} {
    return nothing
  }
  set words {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    lappend words "$layer [points_text [list [list $left $bottom] [list $right $top]]]"
  }
  join $words ", "
}
# Shapes of the first list that the second lacks, counting repeats
proc shapes_missing {shapes others} {
  set missing {}
  foreach shape $shapes {
    set index [lsearch -exact $others $shape]
    if {$index < 0} {
      lappend missing $shape
    } else {
      set others [lreplace $others $index $index]
    }
  }
  return $missing
}

proc read_pin_reference {path dbu} {
  if {![file isfile $path] || ![file readable $path]} {
    error "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> reference_dbu]} {
    error "has no UNITS line"
  }
  if {$reference_dbu != $dbu} {
    error "has $reference_dbu units per micron, the layout $dbu"
  }
  if {![regexp {\nDIEAREA\s([^;]*);} $text -> area]} {
    error "has no DIEAREA"
  }
  set tokens [def_tokens $area]
  set outline {}
  for {set index 0} {$index < [llength $tokens]} {incr index 4} {
    lappend outline [def_point $tokens $index]
  }
  list [outline_corners $outline] [reference_pins $text]
}

if {[info exists ::env(PIN_REFERENCE)]} {
  if {[catch {read_pin_reference $::env(PIN_REFERENCE) [$block getDbUnitsPerMicron]} reference]} {
    fault "the pin reference $reference"
  } else {
    lassign $reference reference_outline reference_pins
    set outline [outline_corners $points]
    if {$outline ne $reference_outline} {
      fault "the outline is [points_text $outline] where the pin reference has [points_text $reference_outline]"
    }

    set layout_pins {}
    foreach bterm [$block getBTerms] {
      set shapes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set layout_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
    }
    set held 0
    dict for {name pin} $reference_pins {
      if {![dict exists $layout_pins $name]} {
        fault "pin $name of the pin reference is missing"
        continue
      }
      lassign $pin reference_direction reference_shapes
      lassign [dict get $layout_pins $name] direction shapes
      if {$direction ne $reference_direction} {
        fault "pin $name is $direction where the pin reference has $reference_direction"
      }
      if {$shapes ne $reference_shapes} {
        fault "pin $name has [shapes_text [shapes_missing $shapes $reference_shapes]]\
          where the pin reference has [shapes_text [shapes_missing $reference_shapes $shapes]]"
      }
      incr held
    }
    dict for {name pin} $layout_pins {
      if {![dict exists $reference_pins $name]} {
        fault "pin $name is not in the pin reference"
      }
    }
    if {[dict size $layout_pins] != [dict size $reference_pins]} {
      fault "the layout has [dict size $layout_pins] pins where the pin reference has [dict size $reference_pins]"
    }
    puts "pins held to the pin reference: $held"
  }
}

# PIN ORDER OF THE REFERENCE
# A revision with pin places of its own keeps the reference's order along
# each edge. Only pins on their own edge in both layouts are ranked, since
# the pin check above reports the others.
proc pins_along {along_by_name edge names} {
  set ranked {}
  foreach name $names {
    if {[dict exists $along_by_name $name] && [expected_side $name] eq $edge} {
      lappend ranked [list [dict get $along_by_name $name] $name]
    }
  }
  lmap pair [lsort -real -index 0 [lsort -index 1 $ranked]] {lindex $pair 1}
}

# Edges of the reference's L in microns, and its pins
proc read_order_reference {path dbu} {
  lassign [read_pin_reference $path $dbu] outline pins
  set xs [lsort -real -unique [lmap point $outline {um [lindex $point 0]}]]
  set ys [lsort -real -unique [lmap point $outline {um [lindex $point 1]}]]
  if {[llength $outline] != 6 || [llength $xs] != 3 || [llength $ys] != 3 \
      || [missing_corners $outline] ne [list "top right"]} {
    error "has a die that is not an L with its notch at the top right"
  }
  lassign $xs die_x0 die_xi die_x1
  lassign $ys die_y0 die_yi die_y1
  list [dict create die_x0 $die_x0 die_xi $die_xi die_x1 $die_x1 die_y0 $die_y0 die_yi $die_yi die_y1 $die_y1] $pins
}

if {[info exists ::env(ORDER_REFERENCE)]} {
  if {[catch {read_order_reference $::env(ORDER_REFERENCE) [$block getDbUnitsPerMicron]} reference]} {
    fault "the order reference $reference"
  } else {
    lassign $reference reference_edges reference_pins
    set reference_signals {}
    set reference_along {}
    dict for {name pin} $reference_pins {
      lassign $pin direction shapes use
      if {$use in {POWER GROUND}} continue
      lappend reference_signals $name
      if {$name ni $signal_pins} {
        fault "pin $name of the order reference is missing"
      }
      if {![llength $shapes]} {
        fault "pin $name is not placed in the order reference"
        continue
      }
      set lefts [lmap shape $shapes {um [lindex $shape 1]}]
      set bottoms [lmap shape $shapes {um [lindex $shape 2]}]
      set rights [lmap shape $shapes {um [lindex $shape 3]}]
      set tops [lmap shape $shapes {um [lindex $shape 4]}]
      set edges [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$bottoms] \
        [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$tops]]
      set side [pin_side $reference_edges {*}$edges]
      set expected [expected_side $name]
      if {$side ne $expected} {
        fault "pin $name lies on the $side edge of the order reference, not on the $expected edge"
        continue
      }
      dict set reference_along $name [along $side {*}$edges]
    }
    foreach name $signal_pins {
      if {$name ni $reference_signals} {
        fault "pin $name is not in the order reference"
      }
    }

    set ranked 0
    foreach edge [lsort -unique [dict values $sides]] {
      set layout_sequence [pins_along $layout_along $edge [dict keys $reference_along]]
      set reference_sequence [pins_along $reference_along $edge [dict keys $layout_along]]
      foreach name $layout_sequence reference_name $reference_sequence {
        if {$name ne $reference_name} {
          set place [expr {[lsearch -exact $layout_sequence $name] + 1}]
          fault "the $edge edge has pin $name in place $place where the order reference has $reference_name"
          break
        }
      }
      incr ranked [llength $layout_sequence]
    }
    puts "pins ranked against the order reference: $ranked"
  }
} elseif {$figures eq "a0"} {
  puts "no order reference is given, so the pin order was not checked"
} else {
  fault "ORDER_REFERENCE names no layout to take the pin order from"
}

# ROUTING LAYERS
# Supply shapes under 1 um are the landing pads of via stacks.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {!$supply} {
        fault "signal net [$net getName] has a special wire on $layer"
        break
      }
      if {$layer ni {M1 M2 M5 M6 M7 M8 M9} && max([um [$shape getDX]], [um [$shape getDY]]) >= 1.0} {
        fault "supply net [$net getName] has a strap on $layer"
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [level [$layer getName]] > 7} {
        fault "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
# Links are followed through the buffers that repair puts on them.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Scan flops and output ports behind a net
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  list $flops $ports
}
set not_last [setting SCAN_NOT_LAST]
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
  set expected [expr {$chain < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    lassign [scan_loads $net] flops ports
    set ports [lsearch -all -inline $ports scan_out*]
    if {"scan_out\[$chain\]" in $ports && [llength $flops] == 0} break
    if {[llength $flops] != 1 || [llength $ports]} {
      fault "chain $chain forks or breaks after $length flops, at [$net getName] ([llength $flops] flops, ports $ports)"
      break
    }
    set flop [lindex $flops 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fault "chain $chain runs into [$flop getName] again"
      break
    }
    dict set on_chain [$flop getName] $chain
    set clock [clock_source [[$flop findITerm CLK] getNet]]
    if {$clock ne $expected} {
      fault "chain $chain holds [$flop getName], clocked from '$clock'"
    }
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} {
      fault "chain $chain ends at $last without reaching scan_out\[$chain\]"
      break
    }
  }
  foreach pattern $not_last {
    if {$last ne "" && [string match $pattern $last]} {
      fault "chain $chain ends on synchronizer stage $last"
    }
  }
  puts "scan chain $chain: $length flops on $expected"
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  fault "$loose scan flops are on no chain"
}

finish
