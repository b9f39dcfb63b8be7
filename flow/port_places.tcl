# INSIDE CORNER
# The corner's partial blockages served global placement alone. The notch's
# own blockage has no density and stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CORNER_BLOCKAGE)]} {
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == [lindex $::env(CORNER_BLOCKAGE) 1]} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != 2} {
    error "found $removed of the inside corner's two partial blockages"
  }
  utl::report "Inside corner: the partial blockages taken away"
}

# ENTRY CLOCK GATES
# The gates held at the zone's left edge in global placement (corner.tcl)
# are placed like any other cell from here on.
if {[info exists ::env(ENTRY_GATES)]} {
  set released 0
  foreach inst [$block getInsts] {
    if {[string match $::env(ENTRY_GATES) [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  if {$released == 0} {
    error "no entry clock gate held by ENTRY_GATES ($::env(ENTRY_GATES)) was found"
  }
  utl::report "Entry clock gates: $released released"
}

if {[info exists ::env(CHANNEL_DENSITY)]} {
  source [file join [file dirname [info script]] geometry.tcl]
  set removed 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == $::env(CHANNEL_DENSITY)} {
      odb::dbBlockage_destroy $blockage
      incr removed
    }
  }
  if {$removed != [llength [channel_boxes]]} {
    error "found $removed of the [llength [channel_boxes]] table channels' partial blockages"
  }
  utl::report "Table channels: the partial blockages taken away"
}

# OUTPUT BUFFERS UNDER THEIR PINS
# The prediction's drivers sit at the centre of the region table zone, which
# lies around the inside corner, so their wires all turned the corner in the
# strip under the notch's edge. Each output buffer of PORT_BUFFERS_UNDER_PINS
# goes just inside the core under its pin, and the wire from the table turns
# anywhere along the arm.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [$bterm getName]
  set listed 0
  foreach pattern $::env(PORT_BUFFERS_UNDER_PINS) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 1} continue
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {[$pin xCenter] - [[$driver getMaster] getWidth] / 2}]
  set y [expr {[$pin yMin] - round(($::env(L_MARGIN) + $::env(PORT_BUFFER_DEPTH)) * $dbu)}]
  $driver setLocation $x $y
  incr moved
}
utl::report "Output buffers placed under their pins: $moved"

# REGION TABLE ZONE
source [file join [file dirname [info script]] zone.tcl]
