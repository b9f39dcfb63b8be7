# SUPPLY STACKS OVER THE REGION TABLE ZONE
# Each M7 strap drops a V2 to V6 stack onto every rail of its net, and the
# stacks' M4 and M6 pads cut the zone's horizontal gcell capacity from 28
# tracks to 13 to 20. Inside the zone, a strap keeps the stacks of every
# other rail of its net, alternating from one strap of the net to the next,
# so that each rail is still fed every 14.4 um and each strap column blocks
# half the tracks it did. ZONE_STACK_EVERY keeps every third or more instead.
# The landing pads on M3 to M6 go with their vias.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion region_table]
if {$region eq "NULL"} {
  error "the region table zone is missing"
}
set rail_pitch [expr {round(2 * 0.27 * $dbu)}]
set strap_pitch [expr {round($::env(PDN_STRAP_PITCH) * $dbu)}]
set every 2
if {[info exists ::env(ZONE_STACK_EVERY)]} {
  set every $::env(ZONE_STACK_EVERY)
}

# A rail stack starts with a via from M2; the macro grids' stacks don't.
proc rail_stack {boxes} {
  foreach box $boxes {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M2"} {
      return 1
    }
  }
  return 0
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6}} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
        continue
      }
      set x [$box xCenter]
      set y [$box yCenter]
      if {![in_zone $x $y]} continue
      dict lappend stacks "$x $y" $box
    }
  }

  set removed 0
  set kept 0
  dict for {place boxes} $stacks {
    if {![rail_stack $boxes]} continue
    lassign $place x y
    set strap [expr {$x / $strap_pitch}]
    set rail [expr {$y / $rail_pitch}]
    if {($strap + $rail) % $every} {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
      incr removed
    } else {
      incr kept
    }
  }
  utl::report "Region table zone: $net_name keeps $kept supply stacks and drops $removed"
}
