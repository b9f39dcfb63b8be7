# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each M9 strap has an M7 strap of its own net centred under it, and the rail
# stacks end there. M8 is then free of them, so its straps can be wide enough
# to share current between the M9 straps. M7 straps must stay under 0.64 um
# (M7.W.2).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch 7.2 -offset 3.028
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
# A revision may widen the M9 straps about the same centres (PDN_M9_WIDTH).
set width 1.2
if {[info exists ::env(PDN_M9_WIDTH)]} {
  set width $::env(PDN_M9_WIDTH)
}
add_pdn_stripe -grid core -layer M9 -width $width -spacing [format %.3f [expr {3.6 - $width}]] -pitch 7.2 \
  -offset [format %.3f [expr {3.3 - $width / 2.0}]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.114 -max_columns 2 -max_rows 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TABLE SRAM GRID
# M5 and M6 straps tap the M4 supply stripes and drop to the core grid's M7
# straps, which cross every macro. M6 is the only horizontal layer across a
# macro, so its straps stand 6.48 um apart: at 2.16 um they took a third of
# its tracks, and global routing overflowed over the lower row. The V6 cuts
# stand 0.34 by 0.08 um apart because pdngen's own arrays break the 45 nm of
# V6.S.1-2-3.
define_pdn_grid -name macros -macro -cells $::env(TABLE_MACRO) -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 6.48 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}

# METADATA REGISTER FILE GRID
# Each half draws about twice a table way's current on about a quarter of its area,
# and the drop analysis takes it in at the macro's centre. Its straps are
# denser and its M5 wider than the table grid's, so that the centre stripe
# has several vias close by. M5 widths must not be a multiple of 48 nm
# (M5.W.3).
define_pdn_grid -name regfiles -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# METADATA M7 STRAPS
# Where METADATA_M7_PITCH is set, the metadata grid takes M7 straps of its
# own down to its M6 straps in place of the core grid's one pair across a
# half, for a metadata pair far from its bumps.
if {[info exists ::env(METADATA_M7_PITCH)]} {
  add_pdn_stripe -grid regfiles -layer M7 -width 0.288 -spacing [expr {$::env(METADATA_M7_PITCH) / 2.0 - 0.288}] \
    -pitch $::env(METADATA_M7_PITCH) -offset 1.0
  add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.114
}
