# INSIDE CORNER
# Cells that serve both arms of the region table zone gather at the L's
# inside corner, and their wires then fill the gcells there. A partial
# blockage holds the global placement density around the corner down. It is
# made after the taps and taken away again before detailed placement (in
# port_places.tcl), so that taps and fill still cover every row under it.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set outline [l_outline]
dict with outline {}
lassign $::env(CORNER_BLOCKAGE) reach density
foreach box [list [list [expr {$xi - $reach}] [expr {$yi - $reach}] $xi [expr {$yi + $reach}]] \
    [list $xi [expr {$yi - $reach}] [expr {$xi + $reach}] $yi]] {
  lassign $box left bottom right top
  set blockage [odb::dbBlockage_create $block [microns $left] [microns $bottom] [microns $right] [microns $top]]
  $blockage setMaxDensity $density
}
utl::report "Inside corner: global placement density held to $density% within $reach um"

# TABLE CHANNELS
# The register files' channels carry their pin escape and hold buffers. Logic
# that the placer spread into them put its wires across the macro beside,
# where M6 is the only horizontal layer, so their density is held down too.
if {[info exists ::env(CHANNEL_DENSITY)]} {
  set channels 0
  foreach box [channel_boxes] {
    lassign $box left bottom right top
    set blockage [odb::dbBlockage_create $block [microns $left] [microns $bottom] [microns $right] [microns $top]]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
    incr channels
  }
  utl::report "Table channels: global placement density held to $::env(CHANNEL_DENSITY)% in $channels channel boxes"
}

# ENTRY CLOCK GATES
# The region entries' clock gates are held in a column at the zone's left
# edge during global placement, and released in port_places.tcl. Their valid,
# referenced and hand select bits follow them. Left free, the placer can set
# that column at the right end of the lower band, and then every entry's
# enable, match and clock wires pass through the band right of the inside
# corner, the zone's narrowest part. The left edge spans both arms.
if {[info exists ::env(ENTRY_GATES)]} {
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion region_table]
  set left ""
  foreach box [$region getBoundaries] {
    if {$left eq "" || [$box xMin] < $left} {
      set left [$box xMin]
    }
  }
  set bottom ""
  set top ""
  foreach box [$region getBoundaries] {
    if {[$box xMin] != $left} continue
    if {$bottom eq "" || [$box yMin] < $bottom} {
      set bottom [$box yMin]
    }
    if {$top eq "" || [$box yMax] > $top} {
      set top [$box yMax]
    }
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match $::env(ENTRY_GATES) [$inst getName]] && [regexp {g_entry\\?\[([0-9]+)} [$inst getName] -> entry]} {
      lappend gates [list $entry $inst]
    }
  }
  if {[llength $gates] == 0} {
    error "no cell matches ENTRY_GATES ($::env(ENTRY_GATES))"
  }
  set gates [lsort -integer -index 0 $gates]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] < [llength $gates]} {
    error "the zone's left edge has [llength $rows] rows for [llength $gates] entry clock gates"
  }

  set site [[[lindex $rows 0 1] getSite] getWidth]
  set x [expr {$left + round([microns $::env(ENTRY_GATE_INSET)] / double($site)) * $site}]
  set index 0
  foreach gate $gates {
    set row [lindex $rows [expr {$index * [llength $rows] / [llength $gates]}] 1]
    set inst [lindex $gate 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr index
  }
  utl::report [format "Entry clock gates: %d held at x %.2f um, y %.2f to %.2f um" [llength $gates] \
    [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
}
