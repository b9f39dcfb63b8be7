source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow reads this file without one and gets the
# functional clocks with scan_en left free, so that shift paths are timed and
# repaired too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "btb.sdc: unknown mode $mode"
}

# QUERIES
# A query that finds nothing stops the run.
proc found {kind patterns} {
  set objects [get_$kind $patterns]
  if {[llength $objects] == 0} {
    error "btb.sdc: no $kind matches $patterns"
  }
  return $objects
}

# SPEED GRADE
# Revisions A0 and B0 run the core at 1,067 ps. Speed grade C0 runs it at
# 937.5 ps, and its port budgets keep their share of the cycle.
set grade base
if {[info exists ::speed_grade]} {
  set grade $::speed_grade
} elseif {[info exists ::env(speed_grade)]} {
  set grade $::env(speed_grade)
}
if {$grade ni {base c0}} {
  error "btb.sdc: unknown speed grade $grade"
}
if {$grade eq "c0"} {
  set core_period 937.5
  set lookup_in 330
  set lookup_out 375
  set update 470
} else {
  set core_period 1067
  set lookup_in 375
  set lookup_out 425
  set update 535
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period 10000
}
set apb_period 10000

create_clock -name core_clk -period $core_period [found ports clk]
create_clock -name apb_clk -period $apb_period [found ports pclk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views are typical only
# Only the views of the revision's own macros are loaded, so the table
# macro that is missing is passed over.
set typical_macros [get_lib_cells -quiet {*/fakeram7_256x34 */fakeregfile_128x64 */fakeregfile_32x46}]
if {[llength $typical_macros] < 2} {
  error "btb.sdc: the table and metadata macros have no views"
}
set_timing_derate -cell_delay -early 0.90 $typical_macros
set_timing_derate -cell_delay -late 1.10 $typical_macros

# TEST MODES
# In functional sign-off scan_en is held low. In shift it stays free, so that
# both the shift paths and the step into and out of capture are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [found ports scan_en]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# LOOKUP AND PREDICTION
set core [at_mean_arrival core_clk]
set lookup_inputs [found ports {lkp_valid lkp_addr* lkp_restart lkp_restart_qtag* lkp_restart_taken}]
set_input_delay {*}$core -max $lookup_in $lookup_inputs
set_input_delay {*}$core -min 0 $lookup_inputs
set_output_delay {*}$core -max $lookup_out [found ports lkp_ready]
set_output_delay {*}$core -min 0 [found ports lkp_ready]
set_output_delay {*}$core -max $lookup_out [found ports pred_*]
set_output_delay {*}$core -min 0 [found ports pred_*]

# UPDATE
set_input_delay {*}$core -max $update [found ports {upd_valid upd_qtag* upd_taken upd_target*}]
set_input_delay {*}$core -min 0 [found ports {upd_valid upd_qtag* upd_taken upd_target*}]
set_output_delay {*}$core -max $update [found ports upd_ready]
set_output_delay {*}$core -min 0 [found ports upd_ready]

# APB
set apb [at_mean_arrival apb_clk]
set apb_inputs [found ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [found ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# SCAN
# Chains 0 to 6 shift on core_clk and chain 7 on apb_clk. scan_en is timed
# from core_clk, and reaches the apb_clk registers as a bounded crossing.
set scan_core_in [found ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [found ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 300 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 300 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$apb -max 300 [found ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [found ports {scan_in[7]}]
set_output_delay {*}$apb -max 300 [found ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [found ports {scan_out[7]}]
if {$mode ne "func"} {
  set_input_delay {*}$core -max 300 [found ports scan_en]
  set_input_delay {*}$core -min 0 [found ports scan_en]
}

# RESETS
# rst_n and presetn assert asynchronously and are released through the reset
# synchronizers, so they are bounded by one core period and have no hold
# check. Their zero input delays only name the clock of each.
set_input_delay {*}$core 0 [found ports rst_n]
set_input_delay {*}$apb 0 [found ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [found ports {rst_n presetn}]
set_false_path -hold -from [found ports {rst_n presetn}]

# CROSSINGS
# core_clk and apb_clk are asynchronous. Requests and acknowledges cross
# through two-flop synchronizers and the data beside them is held, so every
# crossing is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [found clocks core_clk] -to [found clocks apb_clk]
set_max_delay $core_period -ignore_clock_latency -from [found clocks apb_clk] -to [found clocks core_clk]
set_false_path -hold -from [found clocks core_clk] -to [found clocks apb_clk]
set_false_path -hold -from [found clocks apb_clk] -to [found clocks core_clk]

# ECO 1 PROVISIONS
# The newly-allocated chain and the alternate table reach only metadata
# registers, so synthesis would build them for area. ECO 1 drives its select
# mux from them, so they are held to about the provider select's arrival.
# With ECO 1 in, as in B0 and C0, bit 90 carries the mux control and is
# timed to the clock like the rest of S2, so the bound is left out.
if {![info exists ::eco1_in] && $grade eq "base"} {
  set provision_ends [found pins {u_select.s3_meta_q[90]*/D u_select.s3_meta_q[79]*/D u_select.s3_meta_q[78]*/D u_select.s3_meta_q[77]*/D u_select.s3_meta_q[76]*/D}]
  set_max_delay 620 -from [found cells {u_table_t*_w*.u_ram}] -to $provision_ends
}
