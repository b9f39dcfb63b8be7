# CLOCK WIRE ESTIMATE
# Clock nets route on M4 and above, so they are estimated with M5's values
# rather than the platform's clock wire, which is three times as resistive.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins leave the clock net here and are hung
# on the register tree once it is built (cts_repair.tcl). A pin behind a clock
# gate stays, because its gate is a sink of the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "SRAM clock pins taken off the clock nets: [llength $::sram_clock_pins]"

# CLOCK GATE COPIES
# The region table is placed by bit, so the 31 flops behind each entry's
# clock gate spread over the whole zone, and the 128 gated trees each ran
# across it (1,068 buffers, 67,000 um of clock wire). Each gate is copied so
# that every copy clocks a cluster of at most CLOCK_GATE_SINKS flops near it.
# The copies share the gate's clock, enable and scan enable.
set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_SINKS)
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$count < 2} continue
  incr gates

  # Clusters by k-means on the sink places, seeded along x
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set seed [lindex $points [expr {($index * [llength $points] + [llength $points] / 2) / $count}]]
    lappend centres [lrange $seed 1 2]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    for {set index 0} {$index < $count} {incr index} {
      set cluster [lindex $members $index]
      if {![llength $cluster]} continue
      set sum_x 0
      set sum_y 0
      foreach point $cluster {
        incr sum_x [lindex $point 1]
        incr sum_y [lindex $point 2]
      }
      lset centres $index [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    }
  }

  # The gate keeps the first cluster and moves to it, each other cluster gets a copy
  set group [$gate getGroup]
  for {set index 0} {$index < $count} {incr index} {
    set cluster [lindex $members $index]
    if {![llength $cluster]} continue
    lassign [lindex $centres $index] cx cy
    if {$index == 0} {
      $gate setLocation $cx $cy
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $copy
    }
    incr copies
  }
}
global_connect
detailed_placement
utl::report "Clock gates copied: $gates gates, $copies copies"
