source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# LEAF BUFFERS OF THE REGISTER TREE
# Tree cells of core_clk whose output drives register clock pins directly.
# The walk stops at the clock gates, so no leaf behind a gate is chosen.
set nets [list [[$block findBTerm clk] getNet]]
set leaves {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$iterm isClocked] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$registers && $driver ne "" && [regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  set nets $next
}
if {[llength $leaves] == 0} {
  error "core_clk has no leaf buffer that drives registers"
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a copy of the nearest leaf, fed from that leaf's own input,
# so that it is clocked at the registers' latency.
set pins_by_macro [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$net_name ne "clk"} {
    error "SRAM clock pin $inst_name/$pin_name was on $net_name, not on clk"
  }
  dict lappend pins_by_macro $inst_name $pin_name
}

dict for {inst_name pin_names} $pins_by_macro {
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set name clock_[string map {. _} $inst_name]
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set input [[$nearest findITerm A] getNet]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $output
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "SRAM clock: %s from a copy of %s, %.1f um away" $inst_name [$nearest getName] \
    [expr {$best / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Read again now that the tree stands, so that the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(BTB_SDC)
estimate_parasitics -placement

# CLOCK GATE DRIVE
# Where ICG_SLEW_PS is set, each clock gate and copy takes the smallest drive
# whose output edge at the slow corner is within it. The tree builder sizes
# its buffers but keeps the gate as synthesis gave it, and a small copy
# driving two buffer levels put its registers 50 ps behind the rest.
if {[info exists ::env(ICG_SLEW_PS)]} {
  set drives {1 2 3 4 5}
  set resized 0
  set worst 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^ICGx([1-5])_ASAP7_75t_(S?L|R)$} [[$inst getMaster] getName] -> drive vt]} continue
    set pin [get_pins [$inst getName]/GCLK]
    set slew [get_property $pin slew_max]
    while {$slew > $::env(ICG_SLEW_PS) && $drive < [lindex $drives end]} {
      incr drive
      replace_cell [get_cells [$inst getName]] ICGx${drive}_ASAP7_75t_$vt
      set slew [get_property $pin slew_max]
      incr resized
    }
    set worst [expr {max($worst, $slew)}]
  }
  utl::report [format "Clock gates: %d drive steps, worst output edge %.1f ps" $resized $worst]
}

report_clock_skew -digits 1 > $reports/4_clock_skew_before_repair.rpt
report_worst_slack -max -digits 1 > $reports/4_before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/4_before_repair.rpt
report_tns -digits 1 >> $reports/4_before_repair.rpt

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/4_clock_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/4_cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} \
  -digits 1 > $reports/4_cts_hold_fast.rpt
report_worst_slack -max -digits 1 > $reports/4_cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_summary.rpt
report_tns -digits 1 >> $reports/4_cts_summary.rpt
report_design_area >> $reports/4_cts_summary.rpt
