# D0's final database, fill included. No cell is added, moved or resized:
# spare cells are rewired and the touched nets routed again.
source [file join [file dirname [info script]] routed_start.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

# D0 NETS THAT THE CHANGE TAPS
set taps {
  apb_reset        _04628_ INV  Y
  ctrl_write       _04680_ AND3 Y
  ctrl_write_n     _04681_ INV  Y
  pwdata3          net116  BUF  Y
  read_start       _04624_ AND2 Y
  read_ctrl        _04614_ INV  Y
  read_not_write   _04606_ INV  Y
  read_running     _04633_ AND2 Y
  prdata3_d        _04651_ NOR2 Y
  core_running     _04559_ INV  Y
  counter_bit3_n   _01892_ SDFH QN
  counter_bit3     _05932_ INV  Y
}
find_taps D0 $taps

set register {u_apb.region_block_q$_SDFFE_PP0P_}
set read_flop {u_apb.apb_prdata[3]$_SDFF_PP0_}
set counter {u_update.use_alternate_q[3]$_SDFFE_PP1P_}
lappend cells [take_spare flop $register apb]
foreach {role near} [list ao22 $register nand2 $register buf [lindex $cells 0] \
  nand2 $read_flop oai22 $read_flop nor2 $read_flop ao22 $read_flop \
  flop $counter flop $counter nand2 $counter oai22 $counter nor2 $counter] {
  lappend cells [take_spare $role $near]
}
lassign $cells alt_flop alt_mux alt_nand crossing_buf read_nand read_oai read_nor read_ao \
  stage1_flop stage2_flop stage1_nand stage2_oai gate_nor

# Loads of counter bit 3 whose logic does not feed the counter's own flops,
# found by a walk of up to eight cells ahead of each load
proc select_loads {net counter} {
  set counter_prefix [lindex [split $counter {[}] 0]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set reaches_counter 0
    set frontier [list [$iterm getInst]]
    for {set depth 0} {$depth < 8 && !$reaches_counter && [llength $frontier]} {incr depth} {
      set next {}
      foreach inst $frontier {
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            if {[string match $counter_prefix* $name] && [[$load getMTerm] getName] eq "D"} {
              set reaches_counter 1
            } elseif {![string match SDF* [[[$load getInst] getMaster] getName]]} {
              lappend next [$load getInst]
            }
          }
        }
      }
      set frontier [lsort -unique $next]
    }
    if {!$reaches_counter} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "counter bit 3 has no load on the select side"
  }
  foreach iterm $loads {
    utl::report "Select-side load of counter bit 3: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $loads
}

# BUDGET ON D0
# Slack on the counter's select branch, and hold from the APB write data into
# CTRL, before any edit.
set file [open $reports/d1_eco_paths.rpt w]
extract $rules $results/d1_eco_start.spef
set select_pins [lmap iterm [select_loads $tap_net(counter_bit3) $counter] {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]
path_slacks $file D0 "counter to select" [list -from [get_pins $counter/CLK] -through $select_pins]
path_slacks $file D0 "pwdata2 to CTRL bit 2" [list -from [get_ports {apb_pwdata[2]}] -to [get_pins $register/D]]
puts $file [format "D0    worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $file

# LAYER ADJUSTMENTS
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental

# CTRL.ALT_DISABLE REGISTER
# SDFH has only QN, so the flop holds the bit inverted: D is the NAND of the
# APB reset and the next value, and QN is the bit.
set alt_disable [output_net $alt_flop]
set next [new_net eco3_alt_disable_next]
connect $alt_mux A1 $tap_net(ctrl_write_n)
connect $alt_mux A2 $alt_disable
connect $alt_mux B1 $tap_net(ctrl_write)
connect $alt_mux B2 $tap_net(pwdata3)
connect $alt_mux Y $next
set data [new_net eco3_alt_disable_d]
connect $alt_nand A $tap_net(apb_reset)
connect $alt_nand B $next
connect $alt_nand Y $data
connect $alt_flop D $data

# READ BACK IN CTRL BIT 3
# The CTRL read term of PRDATA bit 2, with the new bit in place of bit 2's,
# is ORed into PRDATA bit 3's D. The OAI22 serves as a NAND2, its other
# inputs held low.
set nand_start [new_net eco3_read_start_n]
connect $read_nand A $tap_net(read_start)
connect $read_nand B $tap_net(read_ctrl)
connect $read_nand Y $nand_start
set nand_running [new_net eco3_read_running_n]
connect $read_oai A1 $tap_net(read_not_write)
connect $read_oai B1 $tap_net(read_running)
connect $read_oai Y $nand_running
set read_term [new_net eco3_read_ctrl]
connect $read_nor A $nand_start
connect $read_nor B $nand_running
connect $read_nor Y $read_term
set prdata3 [new_net eco3_prdata3_d]
connect $read_ao A1 $read_term
connect $read_ao A2 $alt_disable
connect $read_ao B1 $tap_net(prdata3_d)
connect $read_ao B2 $tap_net(prdata3_d)
connect $read_ao Y $prdata3
move_load $read_flop D $prdata3

# SYNCHRONIZER
# A buffer beside the APB register drives the crossing to two core_clk
# spares beside the use-alternate counter. Each stage is reset by the core
# reset as the other synchronizers are, and holds its bit inverted.
set crossing [new_net eco3_alt_disable_crossing]
connect $crossing_buf A $alt_disable
connect $crossing_buf Y $crossing
set stage1_d [new_net eco3_sync_stage1_d]
connect $stage1_nand A $tap_net(core_running)
connect $stage1_nand B $crossing
connect $stage1_nand Y $stage1_d
connect $stage1_flop D $stage1_d
set stage1 [output_net $stage1_flop]
set stage2_d [new_net eco3_sync_stage2_d]
connect $stage2_oai A1 $tap_net(core_running)
connect $stage2_oai B1 $stage1
connect $stage2_oai Y $stage2_d
connect $stage2_flop D $stage2_d
set disable_sync [output_net $stage2_flop]

# GATE ON THE COUNTER'S SELECT BRANCH
# The counter's own logic keeps counter bit 3. The select side (the alternate
# use and its metadata bit) takes bit 3 gated by the synchronized bit, from
# a NOR of the counter flop's QN and that bit.
set gated [new_net eco3_alternate_select]
connect $gate_nor A $tap_net(counter_bit3_n)
connect $gate_nor B $disable_sync
connect $gate_nor Y $gated
foreach iterm [select_loads $tap_net(counter_bit3) $counter] {
  move_load [[$iterm getInst] getName] [[$iterm getMTerm] getName] $gated
}

# ROUTING
route_touched $reports/d1_eco_route_drc.rpt

# NEW PATHS
set file [open $reports/d1_eco_paths.rpt a]
extract $rules $results/d1_eco_routed.spef
foreach {label arguments} [list \
  "pwdata3 to CTRL bit 3" [list -from [get_ports {apb_pwdata[3]}] -to [get_pins $alt_flop/D]] \
  "CTRL bit 3 to read data" [list -from [get_pins $alt_flop/CLK] -to [get_pins $read_flop/D]] \
  "first to second stage" [list -from [get_pins $stage1_flop/CLK] -to [get_pins $stage2_flop/D]] \
  "synchronized bit to select" [list -from [get_pins $stage2_flop/CLK] -through [get_pins $gate_nor/Y]] \
  "counter to select" [list -from [get_pins $counter/CLK] -through [get_pins $gate_nor/Y]]] {
  path_slacks $file ECO $label $arguments
}
# The crossing has a maximum delay and no hold check.
path_slacks $file ECO "crossing to first stage" [list -from [get_pins $alt_flop/CLK] -to [get_pins $stage1_flop/D]] \
  {slow max}
puts $file [format "ECO   worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
close $file
report_spares $reports/d1_eco_changes.rpt

# RESULTS
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
