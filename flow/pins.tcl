source [file join [file dirname [info script]] geometry.tcl]

# Each edge gets its ports in order, spread evenly over a stretch of it, with
# every pin on a track of its layer and touching the die edge from inside.
# Horizontal pins are on M4 or M6 and vertical ones on M5 or M7; where an edge
# has two layers, its pins take them in turn.
proc place_edge_pins {ports edge at from to {layers {}}} {
  # track offset and pitch, and half the length of the pin shape
  set tracks {M4 {0.012 0.048 0.042} M5 {0.012 0.048 0.042} M6 {0.016 0.064 0.035} M7 {0.016 0.064 0.035}}
  if {![llength $layers]} {
    set layers [expr {$edge in {left right} ? "M4" : "M5"}]
  }
  set count [llength $ports]
  set step [expr {($to - $from) / max($count - 1, 1)}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset pitch half
    set along [expr {$from + $index * $step}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      left   { place_pin -pin_name $port -layer $layer -location [list [expr {$at + $half}] $along] }
      right  { place_pin -pin_name $port -layer $layer -location [list [expr {$at - $half}] $along] }
      bottom { place_pin -pin_name $port -layer $layer -location [list $along [expr {$at + $half}]] }
      top    { place_pin -pin_name $port -layer $layer -location [list $along [expr {$at - $half}]] }
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set outline [l_outline]
dict with outline {}
set clearance 4.0

# Stretches of the bottom and left edges that the table rows leave free
set lower_left $x1
set upper_bottom $y1
foreach macro [macro_plan] {
  lassign $macro name x y
  if {![string match u_table_* $name]} continue
  if {$y == $y0} {
    set lower_left [expr {min($lower_left, $x)}]
  } else {
    set upper_bottom [expr {min($upper_bottom, $y)}]
  }
}

# The notch's edges may keep a wider stretch clear at the inside corner, and
# take two layers each.
set corner_clearance $clearance
if {[info exists ::env(NOTCH_CORNER_CLEARANCE)]} {
  set corner_clearance $::env(NOTCH_CORNER_CLEARANCE)
}
proc notch_layers {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LOOKUP: the notch's vertical edge, next to the S1 hash
set lookup [concat lkp_valid lkp_ready lkp_restart lkp_restart_taken \
  [bus lkp_restart_qtag 5] [bus lkp_addr 48]]
place_edge_pins $lookup right $die_xi [expr {$die_yi + $corner_clearance}] [expr {$die_y1 - $clearance}] \
  [notch_layers LOOKUP_PIN_LAYERS]

# PREDICTION: the notch's horizontal edge, above the region table
set prediction [concat pred_valid pred_hit [bus pred_qtag 5] [bus pred_target 48]]
place_edge_pins $prediction top $die_yi [expr {$die_xi + $corner_clearance}] [expr {$die_x1 - $clearance}] \
  [notch_layers PREDICTION_PIN_LAYERS]

# UPDATE, CLOCK AND RESET: the bottom edge, left of the lower macro row
set update [concat upd_valid upd_ready upd_taken [bus upd_qtag 5] [bus upd_target 48] rst_n clk]
place_edge_pins $update bottom 0 [expr {$x0 + $clearance}] [expr {$lower_left - $clearance}]

# APB AND SCAN: the left edge, below the upper macro row
set left [concat scan_en [bus scan_in 8] [bus scan_out 8] presetn pclk \
  apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
  [bus apb_prdata 32] apb_pready apb_pslverr]
place_edge_pins $left left 0 [expr {$y0 + $clearance}] [expr {$upper_bottom - $clearance}]
