set platform $::env(PLATFORM_DIR)
set trial $::env(TRIAL_DIR)
set_thread_count $::env(NUM_CORES)

# SLOW CORNER LIBRARIES
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# PLACED A0 DATABASE
read_db $::env(A0_ODB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# S2 GROUPS
# Each group runs from the table macros to the D pins of its registers.
set groups {
  s2        {u_select.s3_*/D u_history.history_q*/D}
  pointer   {u_select.s3_pointer_select_q*/D}
  metadata  {u_select.s3_meta_q*/D}
  equal     {u_select.s3_pair_equal_q*/D}
  history   {u_history.history_q*/D}
  hit       {u_select.s3_hit_q*/D u_select.s3_valid_q*/D}
}
set summary [open $trial/summary.txt w]

proc record {stage} {
  global groups summary trial block
  set macros [get_cells {u_table_t*_w*.u_ram}]
  foreach {group patterns} $groups {
    set ends [get_pins -quiet $patterns]
    set path {}
    if {[llength $ends]} {
      set path [find_timing_paths -from $macros -to $ends -path_delay max -group_path_count 1]
    }
    if {[llength $path] == 0} {
      puts $summary "$stage $group slack -"
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $summary [format "%s %s slack %.1f %s" $stage $group [get_property $path slack] $endpoint]
  }
  report_checks -from $macros -to [get_pins [dict get $groups s2]] -path_delay max \
    -fields {slew capacitance fanout} -digits 1 > $trial/${stage}_s2.rpt
  puts $summary [format "%s worst slack %.1f" $stage [sta::worst_slack -max]]
  set area 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr count
  }
  set dbu [$block getDbUnitsPerMicron]
  puts $summary [format "%s cells %d area %.1f" $stage $count [expr {$area / double($dbu * $dbu)}]]
}

# BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
record a0

# NETLIST CHANGE
source $::env(ECO_NETLIST_TCL)

# ECO 1 CONSTRAINTS
# Bit 90 carries the mux control once ECO 1 is in, and is timed to the clock
# like the rest of S2, so the provision bound of A0 is taken off.
set ::eco1_in 1
unset_path_exceptions -from [get_cells {u_table_t*_w*.u_ram}] -to [get_pins {u_select.s3_meta_q[90]*/D u_select.s3_meta_q[79]*/D u_select.s3_meta_q[78]*/D u_select.s3_meta_q[77]*/D u_select.s3_meta_q[76]*/D}]

# INCREMENTAL PLACEMENT
# The cells of A0 that kept their master and place are locked while the rest are
# legalized. The netlist update rebuilds some cells under their old names beside
# their loads, so those count as moved. Macros, pins and the grid are not touched.
proc legalize {} {
  global before block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize

# ADDED, REMOVED AND MOVED CELLS
proc changes {stage} {
  global before block summary trial
  set added {}
  set moved {}
  set resized {}
  set after [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend moved $name
    } elseif {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  puts $summary "$stage added [llength $added] removed [llength $removed] moved [llength $moved] resized in place [llength $resized]"
  set file [open $trial/${stage}_cells.txt w]
  foreach name $added {
    set inst [$block findInst $name]
    puts $file "added $name [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach name $removed {
    puts $file "removed $name"
  }
  foreach name $moved {
    puts $file "moved $name [lindex [dict get $before $name] 0] [[[$block findInst $name] getMaster] getName]"
  }
  foreach name $resized {
    puts $file "resized $name [lindex [dict get $before $name] 0] [[[$block findInst $name] getMaster] getName]"
  }
  close $file
  return $added
}

set added [changes eco1]

# AFTER
estimate_parasitics -placement
record eco1
report_checks -through [get_cells $added] -path_delay max -fields {slew capacitance fanout} -digits 1 \
  > $trial/eco1_changed_logic.rpt

# REPAIR
# Slew, load and setup are repaired as the flow does after placement, but every
# unchanged cell of A0 is held, so that repair can only size the new cells and
# buffer nets. The changed cells are then legalized again with the rest locked.
set_dont_use $::env(DONT_USE)
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master location orient
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
repair_design
repair_timing -setup -setup_margin 10
foreach inst $held {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
legalize
changes repaired
estimate_parasitics -placement
record repaired
close $summary

write_db $trial/eco1_place.odb
write_def $trial/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $trial/3_place.v
