# F0's final database, fill included. No cell is added, moved or resized:
# spare cells are rewired and the touched nets routed again.
source [file join [file dirname [info script]] routed_start.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

# F0 NETS THAT THE CHANGE TAPS
set head_flop {u_write_queue.head_q[0]$_SDFF_PP0_}
set ready_flop {u_lookup_ctrl.lkp_ready_q$_SDFF_PP0_}
set allowed_flop {u_lookup_ctrl.lookup_allowed_q$_SDFF_PP0_}
set plan_flop {u_lookup_ctrl.plan_q[1]$_SDFF_PP0_}
set ready_gate _18839_
set allowed_gate _18934_
set restart_gate _18833_
set credit_gate _18837_
set decide_gate remap2408
set hand_step_gate u_region._12839_
set rdata_gate _12982_
set load_gate _12997_
set error_gate _18967_
set taps {
  head_low_n        _00778_ SDFH  QN
  head_valid        _03060_ OR3   Y
  ready_next        _10515_ AND3  Y
  ready_term        _10500_ INV   Y
  allowed_next      _10610_ OA331 Y
  allowed_term      _10501_ AND3  Y
  plan_next1        _10502_ AND3  Y
  restart_offered   _02628_ AND2  Y
  restart_waiting_n _10509_ NAND2 Y
  credit_next       _10513_ OA331 Y
  distance_low      _04619_ AO32  Y
  distance2_n       _04632_ FA    SN
  distance3_n       _04639_ INV   Y
  distance4_n       _04637_ XOR2  Y
  hand_free         _02565_ AND3  Y
  decide_n          _02567_ OAI21 Y
  decide_valid      _02547_ INV   Y
  rdata_reset       net1474 BUF   Y
  load_reset        net1489 INV   Y
  error_reset_n     net2554 BUF   Y
  rdata_select      _04795_ OR3   Y
  response_load     _04810_ OR2   Y
  error_next        _10643_ AO32  Y
}
find_taps F0 $taps

# Each tap must also sit on the pin that the change reads or rewires.
foreach {tap inst pin} [list head_low_n $head_flop QN ready_next $ready_flop D allowed_next $allowed_flop D \
  plan_next1 $plan_flop D ready_next $ready_gate Y ready_term $ready_gate C allowed_next $allowed_gate Y \
  allowed_term $allowed_gate C1 restart_offered $restart_gate B restart_waiting_n $restart_gate Y \
  restart_waiting_n $credit_gate A1 restart_waiting_n $credit_gate B1 credit_next $credit_gate Y \
  credit_next $ready_gate B credit_next $allowed_gate A1 hand_free $decide_gate A1 hand_free $hand_step_gate A \
  decide_n $decide_gate Y decide_valid $decide_gate B rdata_reset $rdata_gate C rdata_select $rdata_gate Y \
  load_reset $load_gate B response_load $load_gate Y error_reset_n $error_gate A2 response_load $error_gate A1 \
  error_next $error_gate Y] {
  if {[[[$block findInst $inst] findITerm $pin] getNet] ne $tap_net($tap)} {
    error "$tap is not on $inst/$pin in F0"
  }
}

# Exactly these loads, so that a rewired net changes nothing else
foreach {tap loads} {restart_waiting_n 2 credit_next 2 hand_free 2} {
  if {[llength [$tap_net($tap) getITerms]] != $loads + 1} {
    error "$tap has other loads in F0"
  }
}

# FLOPS BEHIND A NET
# Sequential cells reached through combinational logic, by their names
# without the escapes of the netlist
proc fanout_flops {net} {
  set flops {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend flops [string map {\\ {}} [$inst getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  lsort -unique $flops
}

# The credit gate feeds only the two slot plan flops.
if {[fanout_flops $tap_net(credit_next)] ne [lsort [list $ready_flop $allowed_flop]]} {
  error "the credit gate reaches other flops in F0"
}

# CORE RESET INTO THE RESPONSE
# The reset tree is every net behind the core reset synchronizer through
# buffers and inverters, with its level during reset. Each response flop's D
# cone must meet it only at the three gate pins that the change takes it
# from, and those gates must reach no other flop.
set reset_flop {u_core_reset.stage2_q$_DFF_PN0_}
set reset_level [dict create]
set nets [list [[[$block findInst $reset_flop] findITerm QN] getNet] 1]
while {[llength $nets]} {
  set nets [lassign $nets net level]
  if {[dict exists $reset_level $net]} continue
  dict set reset_level $net $level
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet] [expr {[string match INV* $master] ? !$level : $level}]
    }
  }
}

set response_flops [list {u_core_regs.response_error$_SDFFE_PP0P_}]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend response_flops "u_core_regs.response_rdata\[$bit\]\$_SDFFE_PP0P_"
}
set entries {}
foreach flop $response_flops {
  set nets [list [[[$block findInst $flop] findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[dict exists $reset_level [$iterm getNet]]} {
        lappend entries "[$driver getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend nets [$iterm getNet]
      }
    }
  }
}
if {[lsort -unique $entries] ne [lsort [list $rdata_gate/C $load_gate/B $error_gate/A2]]} {
  error "the core reset enters the response flops at [lsort -unique $entries] in F0"
}
foreach {tap level} {rdata_reset 1 load_reset 1 error_reset_n 0} {
  if {![dict exists $reset_level $tap_net($tap)] || [dict get $reset_level $tap_net($tap)] != $level} {
    error "$tap is not the core reset at level $level in F0"
  }
}
foreach {tap flops} [list rdata_select [lrange $response_flops 1 end] response_load $response_flops \
  error_next [lrange $response_flops 0 0]] {
  if {[fanout_flops $tap_net($tap)] ne [lsort $flops]} {
    error "$tap reaches other flops than the response in F0"
  }
}

# SPARE CHOICE
# The pointer copy and the compare sit by the write queue's head pointer,
# the age flops and the rest by the slot plan's flops. The AOI22 and OAI22
# serve as NAND2s, their other inputs left on the group's tie-low net.
set age_near $ready_flop
lappend cells [take_spare flop $head_flop] [take_spare buf $head_flop] [take_spare xor2 $head_flop]
foreach role {flop flop nand2 inv aoi22 oai22 inv ao22 ao22} {
  lappend cells [take_spare $role $age_near]
}
lassign $cells low_flop pointer_buf compare age0_flop age1_flop kept_nand kept_inv age1_nand force_nand plan_inv ready_and \
  allowed_and

# The restart compare sits by the distance adder's last bits and the
# restart check's NAND2.
proc tap_driver {tap} {
  global tap_net
  foreach iterm [$tap_net($tap) getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
}
set distance_nor [take_spare nor2 [tap_driver distance2_n]]
set distance_nand [take_spare nand2 [tap_driver distance_low]]
set offered_ao22 [take_spare ao22 $restart_gate]

# A pin held low joins the net of the nearest TIELO, which keeps its group's
# spare inputs.
proc nearest_tie_low {near} {
  set block [ord::get_db_block]
  lassign [[$block findInst $near] getLocation] near_x near_y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_*_tielo_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "the layout holds no spare TIELO"
  }
  return [$best getName]
}
set rdata_tie [nearest_tie_low $rdata_gate]
set load_tie [nearest_tie_low $load_gate]

# BUDGET ON F0
# Routed slack at the two flops whose D inputs take the force, the clock
# arrival of every flop that the change joins, each spare's distance from
# the cells it will join, and the paths of the three port fixes.
proc clock_arrival {flop} {
  get_property [get_pins $flop/CLK] arrival_max_rise
}

proc distance {from to} {
  set block [ord::get_db_block]
  lassign [[$block findInst $from] getLocation] from_x from_y
  lassign [[$block findInst $to] getLocation] to_x to_y
  expr {double(abs($from_x - $to_x) + abs($from_y - $to_y)) / [$block getDbUnitsPerMicron]}
}

set file [open $reports/f1_eco_budget.rpt w]
extract $rules $results/f1_eco_start.spef
path_slacks $file F0 "plan to lkp_ready" [list -to [get_pins $ready_flop/D]]
path_slacks $file F0 "plan to lookup allowed" [list -to [get_pins $allowed_flop/D]]
path_slacks $file F0 "head pointer, all loads" [list -through [get_pins $head_flop/QN]]
path_slacks $file F0 "early term to lkp_ready" [list -through [get_pins $ready_gate/C] -to [get_pins $ready_flop/D]]
path_slacks $file F0 "early term to lookup allowed" [list -through [get_pins $allowed_gate/C1] -to [get_pins $allowed_flop/D]]
foreach flop [list $head_flop $ready_flop $allowed_flop $plan_flop $low_flop $age0_flop $age1_flop] {
  puts $file [format "F0    clock at %-44s %6.1f ps" $flop [clock_arrival $flop]]
}
foreach {spare near} [list $pointer_buf $head_flop $low_flop $pointer_buf $compare $pointer_buf $compare $low_flop \
  $kept_nand [tap_driver head_valid] $kept_nand $compare $kept_inv $kept_nand \
  $age0_flop $kept_nand $age1_nand $age0_flop $age1_flop $age1_nand $force_nand $age1_flop \
  $plan_inv $plan_flop $ready_and $force_nand $ready_and $ready_gate $allowed_and $plan_inv $allowed_and $allowed_gate \
  $distance_nor [tap_driver distance2_n] $distance_nor [tap_driver distance3_n] $distance_nand $distance_nor \
  $distance_nand [tap_driver distance_low] $offered_ao22 $distance_nand $offered_ao22 [tap_driver distance4_n] \
  $offered_ao22 [tap_driver restart_offered] $offered_ao22 $restart_gate $rdata_tie $rdata_gate $load_tie $load_gate] {
  puts $file [format "F0    %-24s from %-44s %6.1f um" $spare $near [distance $spare $near]]
}

# The restart compare's inputs arrive from the lookup port through the
# distance adder. Each new gate before the restart check's NAND2 comes out
# of the time between their arrival and the NAND2's required time.
path_slacks $file F0 "restart check to lkp_ready" [list -through [get_pins $restart_gate/Y] -to [get_pins $ready_flop/D]]
path_slacks $file F0 "restart check to allowed" [list -through [get_pins $restart_gate/Y] -to [get_pins $allowed_flop/D]]
set pin [get_pins $restart_gate/Y]
puts $file [format "F0    restart check output required at %6.1f ps" \
  [expr {min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise], \
    [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall])}]]
foreach tap {restart_offered distance_low distance2_n distance3_n distance4_n} {
  set pin [get_pins -of_objects [get_nets [$tap_net($tap) getName]] -filter "direction == output"]
  puts $file [format "F0    %-17s arrives at %6.1f ps" $tap \
    [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
}
path_slacks $file F0 "hand free to decision" [list -through [get_pins $decide_gate/A1]]
path_slacks $file F0 "decision, all paths" [list -through [get_pins $decide_gate/Y]]
path_slacks $file F0 "core reset to response" [list -through [get_pins [list $rdata_gate/C $load_gate/B $error_gate/A2]]]
path_slacks $file F0 "response registers" [list -to [get_pins [lmap flop $response_flops {string cat $flop /D}]]]
puts $file [format "F0    worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $file
if {[info exists ::env(ECO_BUDGET_ONLY)]} {
  exit
}

# LAYER ADJUSTMENTS
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental

# HEAD POINTER COPY
# SDFH has only QN, so the copy takes the pointer flop's QN and holds bit 0
# itself. The XOR of QN and the copy is 1 while the pointer holds. A spare
# buffer takes QN to both, so the pointer flop, which also drives the head
# select, sees one more load rather than two, and the copy's hold path,
# 0.7 ps without it, gains a cell.
set pointer_n [new_net f1_head_pointer_n]
connect $pointer_buf A $tap_net(head_low_n)
connect $pointer_buf Y $pointer_n
set head_low [output_net $low_flop]
connect $low_flop D $pointer_n
set pointer_held [new_net f1_pointer_held]
connect $compare A $pointer_n
connect $compare B $head_low
connect $compare Y $pointer_held

# HEAD KEPT AND ITS AGE
# Each age flop takes the complement of its next value, so QN is the age.
set kept_n [new_net f1_head_kept_n]
connect $kept_nand A $tap_net(head_valid)
connect $kept_nand B $pointer_held
connect $kept_nand Y $kept_n
set kept [new_net f1_head_kept]
connect $kept_inv A $kept_n
connect $kept_inv Y $kept
connect $age0_flop D $kept_n
set age0 [output_net $age0_flop]
set age1_d [new_net f1_head_age1_d]
connect $age1_nand A1 $kept
connect $age1_nand A2 $age0
connect $age1_nand Y $age1_d
connect $age1_flop D $age1_d
set age1 [output_net $age1_flop]

# FORCE INTO THE SLOT PLAN'S FLOPS
# The last gates before the two D inputs are ANDs of their inputs, and the
# force is ANDed into the early input of each (159 ps and 96 ps of routed
# slack in F0), away from the late credit count. lkp_ready is gated
# outright, since it is high only for a Port slot, and the lookup-allowed
# flop only where the next slot is not a Target slot, which plan bit 1's
# next value marks.
set force_n [new_net f1_write_force_n]
connect $force_nand A1 $kept
connect $force_nand B1 $age1
connect $force_nand Y $force_n
set ready_term [new_net f1_lkp_ready_term]
connect $ready_and A1 $tap_net(ready_term)
connect $ready_and A2 $force_n
connect $ready_and Y $ready_term
move_load $ready_gate C $ready_term
set plan_next1_n [new_net f1_plan_next1_n]
connect $plan_inv A $tap_net(plan_next1)
connect $plan_inv Y $plan_next1_n
set allowed_term [new_net f1_lookup_allowed_term]
connect $allowed_and A1 $tap_net(allowed_term)
connect $allowed_and A2 $force_n
connect $allowed_and B1 $tap_net(allowed_term)
connect $allowed_and B2 $plan_next1_n
connect $allowed_and Y $allowed_term
move_load $allowed_gate C1 $allowed_term

# RESTART NAMING THE LAST PREDICTION
# A restart offered and not accepted passes the credit check when it names
# the prediction before the head, at a distance of 31 from the head. The
# restart check's NAND2, low for a restart offered and not accepted, now
# takes the restart offered only where the distance is not 31. The adder
# gives bits 0 and 1 ANDed and bits 2 to 4 inverted, and bit 4, the last to
# arrive, enters at the AO22.
set distance_bits_2_3 [new_net f1_distance_bits_2_3]
connect $distance_nor A $tap_net(distance2_n)
connect $distance_nor B $tap_net(distance3_n)
connect $distance_nor Y $distance_bits_2_3
set distance_bits_0_3_n [new_net f1_distance_bits_0_3_n]
connect $distance_nand A $tap_net(distance_low)
connect $distance_nand B $distance_bits_2_3
connect $distance_nand Y $distance_bits_0_3_n
set offered_not_last [new_net f1_restart_offered_not_last]
connect $offered_ao22 A1 $tap_net(restart_offered)
connect $offered_ao22 A2 $distance_bits_0_3_n
connect $offered_ao22 B1 $tap_net(restart_offered)
connect $offered_ao22 B2 $tap_net(distance4_n)
connect $offered_ao22 Y $offered_not_last
move_load $restart_gate B $offered_not_last

# REGION HAND
# The engine's decision no longer waits on a free hand. Its OAI21 gives
# ~((A1 | A2) & B), so A1 takes B's net in place of hand_free and the gate
# gives ~B. A spare TIEHI would serve as well, but F0's have no connection
# at all, and sign-off's frozen check counts such a cell as added once it
# has one. The region table's step keeps hand_free.
connect $decide_gate A1 $tap_net(decide_valid)

# RESPONSE WITHOUT RESET
# The two OR gates of the response's load and read select take a low level
# for the reset. The error flop's AO32 repeats its load term (A1) on the
# reset's pin, for the same reason as above.
set tied {}
foreach {gate pin tie} [list $rdata_gate C $rdata_tie $load_gate B $load_tie] {
  connect $gate $pin [[[$block findInst $tie] findITerm L] getNet]
  lappend tied $tie $gate
}
connect $error_gate A2 $tap_net(response_load)

# ROUTING
route_touched $reports/f1_eco_route_drc.rpt

# NEW PATHS
set file [open $reports/f1_eco_paths.rpt w]
extract $rules $results/f1_eco_routed.spef
foreach {label arguments} [list \
  "head pointer, all loads" [list -through [get_pins $head_flop/QN]] \
  "head pointer to copy" [list -from [get_pins $head_flop/CLK] -to [get_pins $low_flop/D]] \
  "head pointer to age" [list -from [get_pins $head_flop/CLK] -to [get_pins $age0_flop/D]] \
  "head pointer to lkp_ready" [list -from [get_pins $head_flop/CLK] -to [get_pins $ready_flop/D]] \
  "copy to lookup allowed" [list -from [get_pins $low_flop/CLK] -to [get_pins $allowed_flop/D]] \
  "queue count to lkp_ready" [list -through [get_pins $kept_nand/A] -to [get_pins $ready_flop/D]] \
  "age to age" [list -from [get_pins $age0_flop/CLK] -to [get_pins $age1_flop/D]] \
  "age to lkp_ready" [list -from [get_pins $age1_flop/CLK] -to [get_pins $ready_flop/D]] \
  "age to lookup allowed" [list -from [get_pins $age1_flop/CLK] -to [get_pins $allowed_flop/D]] \
  "plan to lkp_ready" [list -to [get_pins $ready_flop/D]] \
  "plan to lookup allowed" [list -to [get_pins $allowed_flop/D]] \
  "early term to lkp_ready" [list -through [get_pins $ready_and/A1] -to [get_pins $ready_flop/D]] \
  "early term to lookup allowed" [list -through [get_pins $allowed_and/A1] -to [get_pins $allowed_flop/D]] \
  "plan bit 1 to lookup allowed" [list -through [get_pins $plan_inv/A] -to [get_pins $allowed_flop/D]] \
  "restart check to lkp_ready" [list -through [get_pins $restart_gate/Y] -to [get_pins $ready_flop/D]] \
  "restart check to allowed" [list -through [get_pins $restart_gate/Y] -to [get_pins $allowed_flop/D]] \
  "distance bit 3 to lkp_ready" [list -through [get_pins $distance_nor/B] -to [get_pins $ready_flop/D]] \
  "distance bit 3 to allowed" [list -through [get_pins $distance_nor/B] -to [get_pins $allowed_flop/D]] \
  "distance bit 4 to lkp_ready" [list -through [get_pins $offered_ao22/B2] -to [get_pins $ready_flop/D]] \
  "distance bit 4 to allowed" [list -through [get_pins $offered_ao22/B2] -to [get_pins $allowed_flop/D]] \
  "restart offered to allowed" [list -through [get_pins $offered_ao22/A1] -to [get_pins $allowed_flop/D]] \
  "distance, all loads" [list -through [get_pins [list [tap_driver distance2_n]/SN [tap_driver distance3_n]/Y \
    [tap_driver distance4_n]/Y [tap_driver distance_low]/Y]]] \
  "decision, all paths" [list -through [get_pins $decide_gate/Y]] \
  "response registers" [list -to [get_pins [lmap flop $response_flops {string cat $flop /D}]]]] {
  path_slacks $file ECO $label $arguments
}
puts $file [format "ECO   worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $file [format "ECO   nets routed again %d" [llength [lsort -unique $touched]]]
close $file
report_spares $reports/f1_eco_changes.rpt

# The TIELO cells in the same form, with the farthest pin that each now holds
set file [open $reports/f1_eco_changes.rpt a]
foreach tie [lsort -unique [dict keys $tied]] {
  set far 0
  set far_name ""
  foreach {tie_name inst} $tied {
    if {$tie_name eq $tie && [distance $tie $inst] > $far} {
      set far [distance $tie $inst]
      set far_name $inst
    }
  }
  set inst [$block findInst $tie]
  lassign [$inst getLocation] x y
  puts $file [format "%-24s %-20s at %7.2f %7.2f um, farthest joined cell %6.1f um (%s)" $tie [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] $far $far_name]
}
close $file

# RESULTS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
