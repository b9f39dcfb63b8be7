# Rewiring of spare cells on a routed database, shared by the metal-only
# ECOs. No cell is added, moved or resized.

# NETS THAT A CHANGE TAPS
# Each is found by name and checked by the kind of cell and the pin that
# drive it, so that a rebuilt base stops the script rather than wiring the
# spares to the wrong logic.
proc find_taps {base taps} {
  global tap_net
  set block [ord::get_db_block]
  foreach {tap name master pin} $taps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$base has no net $name ($tap)"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp "^${master}x" [[[$driver getInst] getMaster] getName]] || [[$driver getMTerm] getName] ne $pin} {
      error "net $name ($tap) is not driven by an $master cell's $pin in $base"
    }
    set tap_net($tap) $net
  }
}

# SPARE CHOICE
# Each cell of the change is the free spare of its kind nearest to the
# logic it joins, and its dont_touch falls before it is rewired. Only the
# APB group's flops are on apb_clk.
set used {}
proc take_spare {role near {group *}} {
  global used
  set block [ord::get_db_block]
  lassign [[$block findInst $near] getLocation] near_x near_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_${group}_${role}_* $name] || $name in $used} continue
    if {$role eq "flop" && $group ne "apb" && [string match spare_apb_* $name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $role is left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  return [$best getName]
}

# EDITS
proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

set touched {}
proc connect {inst_name pin net} {
  global touched
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc move_load {inst_name pin net} {
  global touched
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  lappend touched [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

proc output_net {inst_name} {
  [[[ord::get_db_block] findInst $inst_name] findITerm QN] getNet
}

# PATH SLACKS
# Slack at the slow corner for setup and at the fast corner for hold.
proc path_slacks {file stage label arguments {checks {slow max fast min}}} {
  foreach {corner kind} $checks {
    set paths [find_timing_paths {*}$arguments -path_delay $kind -corner $corner]
    if {[llength $paths] == 0} {
      error "no $kind path for $label"
    }
    puts $file [format "%-5s %-28s %-4s %-3s slack %7.1f ps" $stage $label $corner $kind \
      [get_property [lindex $paths 0] slack]]
  }
}

# ROUTING
# The touched nets lose their wires and are routed again, incrementally.
proc route_touched {drc_report} {
  global touched
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 1
  global_connect
}

# SPARES USED
# Each used spare with its place and the farthest cell that its new nets
# join, leaving out the scan and clock pins and the group's tie net.
proc report_spares {file_name} {
  global used
  set block [ord::get_db_block]
  set file [open $file_name w]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $used {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set far 0
    set far_name ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_*_low [$net getName]]} continue
      if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SI"} continue
        lassign [[$other getInst] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance > $far} {
          set far $distance
          set far_name [[$other getInst] getName]
        }
      }
    }
    puts $file [format "%-24s %-20s at %7.2f %7.2f um, farthest joined cell %6.1f um (%s)" $name \
      [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($far) / $dbu}] $far_name]
  }
  close $file
}
