# Worst routed setup slack at SS and hold slack at FF of the paths that a
# metal-only ECO on F0 must leave alone: into the write queue's registers
# (the drain and the merges), into the tables' write enables, and into the
# S2/S3 registers behind the table reads.
set platform $::env(PLATFORM_DIR)
set label $::env(LABEL)

# VIEWS
suppress_msg 1212
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
    }
  }
  foreach macro {fakeram7_256x34 fakeregfile_32x46 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_verilog $::env(NETLIST)
link_design btb
read_spef -corner SS $::env(SPEF)
read_spef -corner FF $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {name pins} {
  global label
  if {[llength $pins] == 0} {
    error "no pin for $name"
  }
  foreach {corner kind} {SS max FF min} {
    set paths [find_timing_paths -to $pins -path_delay $kind -corner $corner]
    if {[llength $paths] == 0} {
      error "no $kind path for $name"
    }
    puts [format "%s: %-28s %s %s slack %7.1f ps" $label $name $corner $kind \
      [get_property [lindex $paths 0] slack]]
  }
}

set queue {}
foreach cell [get_cells -hierarchical u_write_queue.*] {
  if {[regexp {^SDF} [get_property $cell ref_name]]} {
    lappend queue [get_pins [get_full_name $cell]/D]
  }
}
worst "write queue registers" $queue
worst "table write enables" [get_pins -hierarchical u_table_t*/wen_in]
set selects {}
foreach cell [get_cells -hierarchical u_select.s3_*] {
  if {[regexp {^SDF} [get_property $cell ref_name]]} {
    lappend selects [get_pins [get_full_name $cell]/D]
  }
}
worst "S3 registers after S2" $selects
