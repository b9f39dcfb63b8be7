set top $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# LVT is read first, so it gives the units and the cells of the first choice.
# SLVT is there for the paths that need it. The SRAM views come last.
set lib $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib/$::env(TABLE_MACRO).lib
read_liberty $lib/fakeregfile_32x46.lib

# DFFHQx4 has no scan twin, and scan cells and clock gates come only from the
# RTL and the flow's scan step.
set_dont_use $::env(DONT_USE_CELLS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$::env(TABLE_MACRO).lef
read_lef $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# DESIGN
read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
set_reset_inputs {rst_n presetn}

# Registers keep their names and polarity for the equivalence and sign-off
# checks, and every constant output gets its own tie cell, so that the scan
# step can take over the scan_out ties one by one.
set_register_policy keep
set_keep_registers

# The region table is built where it stands but keeps its border, so that
# all of its cells carry the u_region prefix that the floorplan fences in.
set_keep_hierarchy -in_place btb_region_table
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/$top.v
