package require csv

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_repeater {master} {
  regexp {^(BUF|INV|CKINV|HB)} $master
}

# USED SPARES
# USED_SPARES is a file of instance names or the names themselves.
set used {}
if {[info exists ::env(USED_SPARES)] && [string trim $::env(USED_SPARES)] ne ""} {
  set words $::env(USED_SPARES)
  if {[llength $words] == 1 && [file isfile $words]} {
    set file [open $words]
    set words [regsub -all -line {#.*$} [read $file] ""]
    close $file
  } elseif {[llength $words] == 1 && [string match */* $words]} {
    fault "the USED_SPARES file $words is missing"
    set words {}
  }
  foreach name $words {
    dict set used $name 1
  }
}
set clock_root [expr {[info exists ::env(CLOCK_ROOT)] && $::env(CLOCK_ROOT)}]

# SPARE CELLS AND AREA
# Names are spare_GROUP_ROLE, and an index in the group may follow the role
# (spare_g03_nand2_1).
set spares {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_([A-Za-z0-9]+)_([a-z][a-z0-9]*)(?:_[0-9]+)?$} $name -> group role]} {
    fault "spare $name does not parse as spare_GROUP_ROLE"
    continue
  }
  if {[string match SDFH* $master_name]} {
    set kind flop
  } elseif {[regexp {^TIE(LO|HI)} $master_name]} {
    set kind tie
  } else {
    set kind logic
  }
  set named [expr {[string match flop* $role] ? "flop" : [regexp {^tie(lo|hi)} $role] ? "tie" : "logic"}]
  if {$named ne $kind || ($kind eq "tie" && ![string match -nocase [string range $role 0 4]* $master_name])} {
    fault "spare $name is a $master_name, which its role $role does not name"
  }
  dict set spares $name [dict create inst $inst master $master_name group $group kind $kind \
    area [master_area $master] used [dict exists $used $name]]
}
if {![dict size $spares]} {
  fault "the layout holds no spare cell"
}
foreach name [dict keys $used] {
  if {![dict exists $spares $name]} {
    fault "USED_SPARES names $name, which is no spare cell of the layout"
  }
}

# SCAN CHAINS
# Links are followed through the buffers and inverters on them, from
# scan_in[i] to scan_out[i].
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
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
      } elseif {[is_repeater $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $flops $ports
}

set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  dict set chain_length $chain 0
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set position 0
  while {1} {
    lassign [scan_loads $net] flops ports
    set ports [lsearch -all -inline $ports scan_out*]
    if {"scan_out\[$chain\]" in $ports && ![llength $flops]} break
    if {[llength $flops] != 1 || [llength $ports]} {
      fault "chain $chain forks or breaks after $position flops, at net [$net getName]"
      break
    }
    set flop [lindex $flops 0]
    set name [$flop getName]
    if {[dict exists $chain_of $name] && $chain in [lmap link [dict get $chain_of $name] {lindex $link 0}]} {
      fault "chain $chain runs into $name again"
      break
    }
    incr position
    dict lappend chain_of $name [list $chain $position]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "chain $chain ends at $name without reaching scan_out\[$chain\]"
      break
    }
  }
  dict set chain_length $chain $position
  puts "scan chain $chain: $position flops"
}

# CLOCK OF A FLOP
# The port behind a clock net through buffers and inverters, or what else
# stands in the way.
proc clock_path {net} {
  set repeaters 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $repeaters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list undriven [$net getName] $repeaters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $master]} {
      return [list [expr {[string match ICG* $master] ? "gate" : "cell"}] "[$inst getName] ($master)" $repeaters]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list undriven "the input of [$inst getName]" $repeaters]
    }
    incr repeaters
  }
  list deep [$net getName] $repeaters
}

# Scan enable through buffers, with inverters in pairs
proc enable_path {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![is_repeater $master]} {
      return [list "[$inst getName] ($master)" $inverted]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list "" $inverted]
    }
  }
  list "" $inverted
}

proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  expr {$driver ne "" && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]}
}

proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  join $pins " "
}

# RULES PER SPARE
set rows {}
dict for {name spare} $spares {
  set inst [dict get $spare inst]
  set kind [dict get $spare kind]
  set is_used [dict get $spare used]
  set clock ""
  set clock_net ""
  set chain ""
  set position ""

  if {$kind eq "flop"} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      fault "spare flop $name has its clock pin on no net"
    } else {
      set clock_net [$net getName]
      lassign [clock_path $net] reached where repeaters
      switch $reached {
        port {
          set clock $where
          if {$clock ni {clk pclk}} {
            fault "spare flop $name is clocked from port $clock, not clk or pclk"
          } elseif {$clock_root && $repeaters} {
            fault "spare flop $name is on net $clock_net, not on the root net of $clock"
          }
        }
        gate {
          fault "spare flop $name is clocked through the clock gate $where"
        }
        cell {
          fault "spare flop $name is clocked through $where, which is no clock buffer or inverter"
        }
        default {
          fault "spare flop $name has a clock that reaches no port, at $where"
        }
      }
    }

    set links [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : {}}]
    if {![llength $links]} {
      fault "spare flop $name is on no scan chain"
    } elseif {[llength $links] > 1} {
      fault "spare flop $name is on [llength $links] scan chains ([join [lsort -unique [lmap link $links {lindex $link 0}]] {, }])"
    } else {
      lassign [lindex $links 0] chain position
      if {$position == [dict get $chain_length $chain]} {
        fault "spare flop $name is the last flop of chain $chain"
      }
      if {$clock eq "pclk" && $chain != 7} {
        fault "spare flop $name on pclk is on chain $chain, not chain 7"
      }
      if {$clock eq "clk" && $chain == 7} {
        fault "spare flop $name on clk is on chain 7, which holds the pclk flops"
      }
    }

    set enable_net [[$inst findITerm SE] getNet]
    if {$enable_net eq "NULL"} {
      fault "spare flop $name has its scan enable pin on no net"
    } else {
      lassign [enable_path $enable_net] source inverted
      if {$source ne "scan_en" || $inverted} {
        fault "spare flop $name has SE on [$enable_net getName], which is not scan_en through buffers"
      }
    }
  }

  # Only unused spares must be tied and open. The clock and scan pins of a
  # flop were checked above, used or not.
  if {!$is_used && $kind ne "tie"} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$kind eq "flop" && $pin in {CLK SE SI}} continue
        if {![tie_driven $net]} {
          set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
          fault "spare $name has input $pin on $on, which no tie cell drives"
        }
      } elseif {[$iterm isOutputSignal] && $kind eq "logic" && $net ne "NULL"} {
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "OUTPUT"} {
            incr loads
          }
        }
        if {$loads} {
          fault "spare $name has output $pin driving $loads [expr {$loads == 1 ? "load" : "loads"}] on net [$net getName]"
        }
      }
    }
  }

  set box [$inst getBBox]
  lappend rows [list $name [dict get $spare master] [dict get $spare group] \
    [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    $clock $clock_net $chain $position [expr {$is_used ? "used" : "spare"}] \
    [expr {$is_used ? [pin_nets $inst] : ""}]]
}

# LIST
# Places are cell centres, and positions count from 1 at scan_in.
if {[info exists ::env(SPARES_CSV)]} {
  set file [open $::env(SPARES_CSV) w]
  puts $file [csv::join {instance cell group x_centre_um y_centre_um clock clock_net chain position state nets}]
  foreach row [lsort -index 0 $rows] {
    puts $file [csv::join $row]
  }
  close $file
  puts "spare cells listed in $::env(SPARES_CSV)"
}

# SUMMARY
set groups {}
dict for {name spare} $spares {
  set group [dict get $spare group]
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0.0 0}
  }
  lassign [dict get $groups $group] count area taken
  dict set groups $group [list [incr count] [expr {$area + [dict get $spare area]}] \
    [expr {$taken + [dict get $spare used]}]]
}
set total 0.0
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count area taken
  puts [format "spare group %-12s %3d cells %7.2f um2 %3d used" $group $count $area $taken]
  set total [expr {$total + $area}]
}
puts [format "spare cells: %d in %d groups, %.2f um2, %.2f%% of the standard-cell area of %.1f um2" \
  [dict size $spares] [dict size $groups] $total [expr {$cell_area > 0 ? 100.0 * $total / $cell_area : 0}] \
  $cell_area]

# REACH
# Every standard cell but the spares, taps, fillers and decaps must lie
# within SPARE_REACH of the centre of a group, the mean of its cells' centres.
# Without SPARE_REACH the rule is not applied, and the run says so.
set reach ""
if {![info exists ::env(SPARE_REACH)]} {
  puts "spare reach: not checked, SPARE_REACH is not set"
} elseif {![regexp {^[0-9]*\.?[0-9]+$} [string trim $::env(SPARE_REACH)]]} {
  fault "SPARE_REACH is '$::env(SPARE_REACH)', not a distance in um"
} else {
  set reach [expr {double([string trim $::env(SPARE_REACH)])}]
}

# Groups go in against global placement, and detailed placement, repair and
# the clock trees move and add cells after them, so the limit is 2 um over the
# plan's reach.
set reach_allowance 2.0 ;# um

set group_points {}
dict for {name spare} $spares {
  set box [[dict get $spare inst] getBBox]
  dict lappend group_points [dict get $spare group] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centres {}
dict for {group points} $group_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  lappend centres $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set worst ""
if {$reach ne "" && [llength $centres]} {
  set limit [expr {$reach + $reach_allowance}]
  set measured 0
  set far {}
  set worst_distance -1.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance Inf
    foreach {group group_x group_y} $centres {
      set to_group [expr {hypot($x - $group_x, $y - $group_y)}]
      if {$to_group < $distance} {
        set distance $to_group
        set nearest $group
      }
    }
    incr measured
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst [format "%.2f um, %s at (%.2f, %.2f) from group %s" $distance [$inst getName] $x $y $nearest]
    }
    if {$distance > $limit} {
      lappend far [list [$inst getName] $x $y $distance $nearest]
    }
  }
  if {!$measured} {
    fault "the layout holds no standard cell for the spare groups to cover"
  }
  foreach cell [lsort -real -decreasing -index 3 $far] {
    lassign $cell name x y distance nearest
    fault [format "cell %s at (%.2f, %.2f) is %.2f um from the nearest spare group, %s, beyond %.1f um" \
      $name $x $y $distance $nearest $limit]
  }
  puts [format "spare reach: %d cells, worst %s, limit %.1f um" $measured $worst $limit]
} elseif {$reach ne ""} {
  fault "the reach was not measured, because the layout holds no spare group"
}

if {[llength $faults]} {
  puts "spare_cells: [llength $faults] faults"
  exit 1
}
puts "spare_cells: pass[expr {$worst ne "" ? ", worst reach $worst" : ""}]"
