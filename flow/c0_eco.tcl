source [file join [file dirname [info script]] routed_start.tcl]
set_dont_use $::env(DONT_USE_CELLS)

extract $rules $results/c0_eco_start.spef

# CLOCK ARRIVALS
# Late arrival of every core_clk register at the slow corner, and the mean
# over all of them.
proc register_arrivals {} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {arrivals} {
  set sum 0.0
  dict for {name arrival} $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / [dict size $arrivals]}
}

# Registers clocked through a clock gate, down its buffer tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[$iterm isClocked]} {
          lappend registers [$inst getName]
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc skew_report {stage arrivals} {
  global reports
  set average [mean $arrivals]
  set latest ""
  set late 0.0
  dict for {name arrival} $arrivals {
    if {$arrival - $average > $late} {
      set late [expr {$arrival - $average}]
      set latest $name
    }
  }
  set file [open $reports/c0_eco.rpt a]
  puts $file [format "%-8s setup %6.1f ps  hold %6.1f ps  mean arrival %6.1f ps  latest register %+5.1f ps (%s)" \
    $stage [sta::worst_slack -max] [sta::worst_slack -min] $average $late $latest]
  close $file
}

file delete $reports/c0_eco.rpt
set arrivals [register_arrivals]
skew_report start $arrivals

# LATE CLOCK GATES
# The port registers must stay within 5% of the period of the mean arrival.
# A clock gate whose registers come later than ECO_LATE_PS after the mean
# gets the next drive strength, which sharpens the edge into its buffers.
set average [mean $arrivals]
set stronger {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set swapped {}
foreach gate [$block getInsts] {
  set master [[$gate getMaster] getName]
  if {![dict exists $stronger $master]} continue
  set latest 0.0
  foreach name [gated_registers $gate] {
    if {[dict exists $arrivals $name]} {
      set latest [expr {max($latest, [dict get $arrivals $name] - $average)}]
    }
  }
  if {$latest > $::env(ECO_LATE_PS)} {
    lappend swapped [list $gate [dict get $stronger $master] $latest]
  }
}
if {[llength $swapped] == 0} {
  utl::report "No clock gate is late"
}

# EDIT
# Only the swapped gates move. Their nets are routed again.
remove_fillers
global_route -start_incremental
set file [open $reports/c0_eco_changes.rpt w]
foreach entry $swapped {
  lassign $entry gate master latest
  puts $file [format "%s %s %s %+.1f ps" [$gate getName] [[$gate getMaster] getName] $master $latest]
  $gate swapMaster [[ord::get_db] findMaster $master]
}
close $file
set moving [lmap entry $swapped {lindex $entry 0}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach gate $moving {
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/c0_eco_route_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract $rules $results/c0_eco_routed.spef
skew_report routed [register_arrivals]
utl::report "Clock gates given more drive: [llength $swapped]"

# RESULTS
write_db $results/5_route.odb
write_sdc $results/5_route.sdc
