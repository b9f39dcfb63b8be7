# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most links
# joined flops on different leaf nets, and the skew between them failed hold
# in shift. Each chain keeps its flops and its ends, and is walked again leaf
# group by leaf group, so that most links stay on one leaf net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The flop or port behind a net, through the buffers that repair put on
# some links
proc scan_source {net} {
  while {[set driver [scan_driver $net]] ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan link [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc first_stage {inst} {
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Successor of each flop, and the first flop of each chain
set successor [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {[string match scan_in* $source]} {
    dict set heads $source $inst
  } else {
    dict set successor $source $inst
  }
}

set links_before 0
set links_after 0
set report [open $::env(REPORTS_DIR)/4_scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {

  # CURRENT CHAIN
  set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set input_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set output_buffer [scan_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set flops [list [dict get $heads "scan_in\[$chain\]"]]
  while {[dict exists $successor [lindex $flops end]]} {
    lappend flops [dict get $successor [lindex $flops end]]
  }
  if {[scan_source [[$output_buffer findITerm A] getNet]] ne [lindex $flops end]} {
    error "scan chain $chain does not end at its output buffer"
  }
  set previous ""
  foreach flop $flops {
    if {$previous ne "" && [[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
      incr links_before
    }
    set previous $flop
  }

  # LEAF GROUPS
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set places {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $members]
    lappend places [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
  }

  # Groups in strips of SCAN_STRIP from the bottom up, left to right and
  # back. Within a group the walk goes to the nearest flop not yet taken.
  set rows [dict create]
  foreach place $places {
    dict lappend rows [expr {int([lindex $place 2] / $strip)}] $place
  }
  set order {}
  set forward 1
  set here_x 0
  set here_y 0
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 1 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    foreach place $line {
      set members [dict get $groups [lindex $place 0]]
      while {[llength $members]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $members]} {incr index} {
          lassign [[lindex $members $index] getLocation] x y
          set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        set flop [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend order $flop
        lassign [$flop getLocation] here_x here_y
      }
    }
    set forward [expr {!$forward}]
  }

  # A chain must not end on a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} break
  }
  set order [linsert [lreplace $order $index $index] end [lindex $order $index]]

  # RESTITCH
  set net $input_net
  set length 0
  set here {}
  set previous ""
  foreach flop $order {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    lassign [$flop getLocation] x y
    if {[llength $here]} {
      set length [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    }
    set here [list $x $y]
    if {$previous ne "" && [[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
      incr links_after
    }
    set previous $flop
  }
  [$output_buffer findITerm A] disconnect
  [$output_buffer findITerm A] connect $net
  utl::report [format "Scan chain %d: %d flops in %d leaf groups, %.0f um between them" \
    $chain [llength $order] [dict size $groups] [expr {$length / double($dbu)}]]
  puts $report "$chain [llength $order]"
}
close $report
utl::report "Scan links within one leaf net: $links_before before, $links_after after"

# Buffers that only drove a link before
set removed 1
set buffers 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    incr buffers
  }
}
utl::report "Buffers left without a load by the new order: $buffers"
