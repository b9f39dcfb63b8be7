# Worst paths of a revision's hand-off views in one mode at one corner: the
# worst setup path (SS) or hold path (FF) of the design, and at SS in
# functional mode those of S3a, from the S3 registers to the prediction ports
# and lkp_ready, and of the table write enables.
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "MODE must be func or shift and CORNER SS or FF, not $mode and $corner"
}
set tag [string tolower $corner]

# VIEWS
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $views/btb.v
link_design btb
read_spef $views/btb_$tag.spef
read_sdc $views/btb_${mode}_$tag.sdc

# One path a path group comes back, so the worst of them is taken.
proc report_worst {label args} {
  set path ""
  foreach candidate [find_timing_paths {*}$args -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq ""} {
    error "no path for $label"
  }
  puts [format "%s: %+.1f ps from %s to %s" $label [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# WHOLE DESIGN
if {$corner eq "SS"} {
  report_worst "$mode at SS, worst setup" -path_delay max
} else {
  report_worst "$mode at FF, worst hold" -path_delay min
}

# S3A AND THE TABLE WRITE ENABLES
if {$mode eq "func" && $corner eq "SS"} {
  set ports [get_ports {pred_* lkp_ready}]
  if {[llength $ports] != 56} {
    error "found [llength $ports] prediction ports and lkp_ready, not 56"
  }
  report_worst "S3a at SS" -to $ports -path_delay max
  set enables [get_pins -quiet {u_table_t*.u_ram/wen_in u_table_t*.u_ram/we_in}]
  if {![llength $enables]} {
    error "no table write enable pin found"
  }
  report_worst "table write enable at SS" -to $enables -path_delay max
}
