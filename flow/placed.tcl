source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set faults {}

# CONSTRAINTS
check_setup -verbose -unconstrained_endpoints > $reports/3_unconstrained.rpt
set file [open $reports/3_unconstrained.rpt]
set text [read $file]
close $file
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  lappend faults "$count unconstrained endpoints (3_unconstrained.rpt)"
}

# MACROS
set outline [l_outline]
dict with outline {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu)}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name stands [$inst getOrient]"
  }
  if {$left < $x0 || $bottom < $y0 || $right > $x1 || $top > $y1} {
    lappend faults "macro $name leaves the core"
  }
  if {$right > $xi && $top > $yi} {
    lappend faults "macro $name reaches into the notch"
  }
  foreach other $macros {
    lassign $other other_name other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $left $bottom $right $top]
}
set planned [llength [macro_plan]]
if {[llength $macros] != $planned} {
  lappend faults "[llength $macros] macros, not $planned"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  lappend faults "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/3_grid_$net.rpt} message]} {
    lappend faults "$net grid: $message"
  }
}

# SCAN ENABLE TREE
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set sinks 0
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$fanout > 64} {
      lappend faults "scan_en net [$net getName] drives $fanout pins"
    }
  }
  set nets $next
  incr levels
}
utl::report "scan_en tree: $sinks sinks under $levels levels"

# SLOW-CORNER TIMING
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $reports/3_placed_setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end \
  > $reports/3_placed_setup_slow_ends.rpt
report_worst_slack -max -digits 1 > $reports/3_placed_summary.rpt
report_wns -digits 1 >> $reports/3_placed_summary.rpt
report_tns -digits 1 >> $reports/3_placed_summary.rpt
report_design_area >> $reports/3_placed_summary.rpt

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(RESULTS_DIR)/3_place.v

if {[llength $faults]} {
  foreach fault $faults {
    utl::warn FLW 900 $fault
  }
  error "the placed design fails [llength $faults] checks"
}
