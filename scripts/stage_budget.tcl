# Worst setup slack of each stage of the timing budget at SS in functional
# mode, on a placed layout's estimated wires with ideal clocks, before the
# clock tree and its repair.
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212

# LIBRARIES
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
source [file join [file dirname [info script]] read_layout.tcl]

# CONSTRAINTS AND WIRES
set ::env(SIGNOFF_MODE) func
set ::env(speed_grade) c0
set ::eco1_in 1
source [file join [file dirname [info script]] .. flow btb.sdc]
source $platform/setRC.tcl
estimate_parasitics -placement

# POINT SETS
# The 256x34 ways of E0 and the register files of F0 are named alike, and
# each set takes the pins of whichever macro the layout holds.
proc registers {patterns} {
  set found {}
  foreach cell [all_registers -cells -clock core_clk] {
    set name [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    error "no register matches $patterns"
  }
  return $found
}
proc pins {patterns} {
  set found [get_pins -quiet $patterns]
  if {![llength $found]} {
    error "no pin matches $patterns"
  }
  return $found
}
set tables [get_cells {u_table_t*.u_ram}]
set table_read [pins {u_table_t*.u_ram/raddr_in* u_table_t*.u_ram/ren_in u_table_t*.u_ram/addr_in* u_table_t*.u_ram/ce_in}]
set table_write_enable [pins {u_table_t*.u_ram/wen_in u_table_t*.u_ram/we_in}]
set lookup_in [get_ports {lkp_valid lkp_addr* lkp_restart lkp_restart_qtag* lkp_restart_taken}]
set lookup_out [get_ports {pred_* lkp_ready}]
set s3 [registers {u_select.s3_* u_history.* u_lookup_ctrl.*}]
set s2_ends [registers {u_select.s3_* u_history.history_q*}]
set u2 [registers {u_update.u2_*}]
set search_ends [registers {u_update.u3_found_q* u_update.u3_match_index_q* u_update.u3_multi_q* u_update.u3_right_q*}]
set queue [registers {u_write_queue.*}]

# STAGES
set stages [list \
  S1 [list -from $lookup_in -to $table_read] \
  S2 [list -from $tables -to $s2_ends] \
  S3a [list -to $lookup_out] \
  S3b [list -from $s3 -to $table_read] \
  update_search [list -from $u2 -to $search_ends] \
  write_enable [list -to $table_write_enable] \
  write_drain [list -to $queue] \
]
set failed 0
foreach {stage points} $stages {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$points]
  if {![llength $ends]} {
    puts "$stage: no path"
    incr failed
    continue
  }
  set end [lindex $ends 0]
  puts [format "%s: %+.1f ps from %s to %s" $stage [expr {1e12 * [sta::time_ui_sta [get_property $end slack]]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
puts [format "whole design: %+.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
if {$failed} {
  exit 1
}
