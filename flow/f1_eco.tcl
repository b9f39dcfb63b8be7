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
set taps {
  head_low_n   _00778_ SDFH  QN
  head_valid   _03060_ OR3   Y
  ready_next   _10515_ AND3  Y
  ready_term   _10500_ INV   Y
  allowed_next _10610_ OA331 Y
  allowed_term _10501_ AND3  Y
  plan_next1   _10502_ AND3  Y
}
find_taps F0 $taps

# Each tap must also sit on the pin that the change reads or rewires.
foreach {tap inst pin} [list head_low_n $head_flop QN ready_next $ready_flop D allowed_next $allowed_flop D \
  plan_next1 $plan_flop D ready_next $ready_gate Y ready_term $ready_gate C allowed_next $allowed_gate Y \
  allowed_term $allowed_gate C1] {
  if {[[[$block findInst $inst] findITerm $pin] getNet] ne $tap_net($tap)} {
    error "$tap is not on $inst/$pin in F0"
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

# BUDGET ON F0
# Routed slack at the two flops whose D inputs take the force, the clock
# arrival of every flop that the change joins, and each spare's distance
# from the cells it will join.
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
set head_valid_driver ""
foreach iterm [$tap_net(head_valid) getITerms] {
  if {[$iterm isOutputSignal]} {
    set head_valid_driver [[$iterm getInst] getName]
  }
}
foreach {spare near} [list $pointer_buf $head_flop $low_flop $pointer_buf $compare $pointer_buf $compare $low_flop \
  $kept_nand $head_valid_driver $kept_nand $compare $kept_inv $kept_nand \
  $age0_flop $kept_nand $age1_nand $age0_flop $age1_flop $age1_nand $force_nand $age1_flop \
  $plan_inv $plan_flop $ready_and $force_nand $ready_and $ready_gate $allowed_and $plan_inv $allowed_and $allowed_gate] {
  puts $file [format "F0    %-24s from %-44s %6.1f um" $spare $near [distance $spare $near]]
}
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
  "plan bit 1 to lookup allowed" [list -through [get_pins $plan_inv/A] -to [get_pins $allowed_flop/D]]] {
  path_slacks $file ECO $label $arguments
}
puts $file [format "ECO   worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $file
report_spares $reports/f1_eco_changes.rpt

# RESULTS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
