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
