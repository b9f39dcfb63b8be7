# SCAN STITCH
# Chains 0 to 6 take the core_clk flops in seven bands of equal count from
# the bottom up, chain 7 the apb_clk flops. Each band is walked in strips of
# SCAN_STRIP um, left to right and back. SDFH has only QN, so links invert.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# FLOPS BY CLOCK
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch $clock {
    clk     { lappend core_flops $entry }
    pclk    { lappend apb_flops $entry }
    default { error "scan flop [$inst getName] is clocked from '$clock', not clk or pclk" }
  }
}

# CHAINS
proc serpentine {flops strip} {
  set order {}
  set forward 1
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend order {*}$line
    set forward [expr {!$forward}]
  }
  return $order
}

set strip [expr {round($::env(SCAN_STRIP) * $dbu)}]
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $strip]
}
lappend chains [serpentine $apb_flops $strip]

# A chain must not end on a synchronizer's first stage, which would then
# drive a scan output as well as its second stage. The nearest other flop
# takes the last place.
proc first_stage {inst} {
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc end_off_first_stage {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $chain $index 0]]} break
  }
  set flop [lindex $chain $index]
  linsert [lreplace $chain $index $index] end $flop
}

# Net behind a scan input's port buffer
proc inner_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Scan output taken from its tie cell
proc connect_scan_output {port last_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      [$inst findITerm A] connect $last_net
      break
    }
  }
  if {$net eq [$bterm getNet]} {
    $bterm connect $last_net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan chain $index is empty"
  }
  set chain [end_off_first_stage $chain]
  set previous [inner_net "scan_in\[$index\]"]
  set length 0
  set here {}
  foreach flop $chain {
    lassign $flop inst x y
    if {[llength $here]} {
      set length [expr {$length + abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    }
    set here [list $x $y]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  connect_scan_output "scan_out\[$index\]" $previous
  utl::report [format "Scan chain %d: %d flops, %.0f um between them" $index [llength $chain] [expr {$length / double($dbu)}]]
  incr index
}
