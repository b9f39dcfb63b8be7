# Worst setup slack of S3a, from the S3 registers to the prediction ports
# and lkp_ready, on a revision's hand-off views at SS in functional mode.
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)

# VIEWS
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $views/btb.v
link_design btb
read_spef $views/btb_ss.spef
read_sdc $views/btb_func_ss.sdc

# S3A
set ports [get_ports {pred_* lkp_ready}]
if {[llength $ports] != 56} {
  error "found [llength $ports] prediction ports and lkp_ready, not 56"
}
set path [find_timing_paths -to $ports -path_delay max -group_path_count 1]
if {![llength $path]} {
  error "no path reaches the prediction ports"
}
set slack [expr {1e12 * [sta::time_ui_sta [get_property $path slack]]}]
puts [format "S3a at SS: worst setup slack %+.1f ps, from %s to %s" $slack \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts [format "whole design at SS: worst setup slack %+.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
