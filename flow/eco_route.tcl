source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(ECO_LAYOUT_TCL)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ROUTED START
# The start is the routed database of the revision before, fillers included.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# ECO 1 is in from here on, so the A0 provision bound is left out.
set ::eco1_in 1
set ::clock_tree_built 1
source $::env(BTB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# START RECORD
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# S2 runs from the table macros to the S3 and history registers.
proc timing_summary {stage} {
  global reports
  set macros [get_cells {u_table_t*_w*.u_ram}]
  set s2_ends [get_pins {u_select.s3_*/D u_history.history_q*/D}]
  set s2_path [find_timing_paths -from $macros -to $s2_ends -path_delay max -group_path_count 1]
  set file [open $reports/eco_timing.rpt a]
  puts $file [format "%-10s setup %7.1f ps  hold %7.1f ps  tns %9.1f ps  S2 %7.1f ps" $stage \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -max] [get_property $s2_path slack]]
  close $file
}
file delete $reports/eco_timing.rpt
eco_extract $rules
timing_summary start

# FROZEN CLOCK TREE
# Tree buffers, clock gates and the SRAM clock copies keep their cells and
# places, so every instance that drives a clock net is locked and left alone.
# The leaf nets stay free, since new flops join them.
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr tree_cells
  }
}
utl::report "Clock tree cells held: $tree_cells"

# LAYER ADJUSTMENTS
# The same as the flow's global routing, so that overflow counts alike.
source $::env(PRE_GLOBAL_ROUTE_TCL)

# NETLIST CHANGE
# New cells are placed beside their loads, the changed nets routed globally,
# and the edit repaired on extracted parasitics. New flops come with the
# clock leaf net and the scan link of their anchor flop.
eco_take_netlist $::env(ECO_NETLIST) $rules
timing_summary netlist

# DETAILED ROUTING
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
eco_extract $rules
timing_summary routed

# ROUTED REPAIR
# Setup and hold are repaired on the routed design, rerouting what changes.
eco_repair_routed $rules $route_args
timing_summary repaired

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHANGES
set added {}
set moved {}
set resized {}
set removed {}
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  dict set after $name 1
  if {![dict exists $before $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $before $name] old_master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved "$name $old_master $master"
  } elseif {$old_master ne $master} {
    lappend resized "$name $old_master $master"
  }
}
dict for {name record} $before {
  if {![dict exists $after $name] && ![regexp {^(FILLER|DECAP)} [lindex $record 0]]} {
    lappend removed $name
  }
}
set file [open $reports/eco_changes.rpt w]
puts $file "added [llength $added] moved [llength $moved] resized [llength $resized] removed [llength $removed]"
foreach kind {added moved resized removed} {
  foreach line [set $kind] {
    puts $file "$kind $line"
  }
}
close $file
utl::report "ECO cells: [llength $added] added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"

# SCAN CHAINS
# Lengths for the shift simulation, walked from each scan input through the
# SI pins. Buffers and inverter pairs that repair put on a link are passed
# through.
proc scan_next {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      lappend flops {*}[scan_next [[$inst findITerm Y] getNet]]
    }
  }
  return $flops
}

set file [open $reports/4_scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [set next [scan_next $net]]] == 1} {
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    error "scan chain $chain forks after $length flops"
  }
  puts $file "$chain $length"
}
close $file

# RESULTS
timing_summary final
write_db $results/5_route.odb
write_sdc $results/5_route.sdc
