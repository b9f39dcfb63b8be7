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

# PORT BUFFERS
# Every scan port gets a buffer of its own next to it, as the other ports do.
# The flow buffers the ports before the chains exist, when scan_in drives
# nothing and scan_out is tied, so those ports may still have none.
proc port_buffer {bterm name from to} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc scan_input_net {index} {
  set block [ord::get_db_block]
  set port "scan_in\[$index\]"
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set inner [odb::dbNet_create $block scan_in_${index}_buffered]
  port_buffer $bterm scan_in_${index}_buffer $net $inner
  return $inner
}

# The last flop replaces the scan output's tie cell.
proc connect_scan_output {index last_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      [$inst findITerm A] connect $last_net
      set buffered 1
      break
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {!$buffered} {
    port_buffer $bterm scan_out_${index}_buffer $last_net $net
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan chain $index is empty"
  }
  set chain [end_off_first_stage $chain]
  set previous [scan_input_net $index]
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
  connect_scan_output $index $previous
  utl::report [format "Scan chain %d: %d flops, %.0f um between them" $index [llength $chain] [expr {$length / double($dbu)}]]
  incr index
}

# SUPPLIES OF THE NEW PORT BUFFERS
global_connect
