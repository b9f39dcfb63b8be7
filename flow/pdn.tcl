# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach M9 by via stacks wherever an M9 strap crosses them. Each M8
# strap runs between two rails, clear of their stacks: one over a rail would
# cut off the other net's rails below it. The offset centres the strap in the
# gap, 70 nm from the stack pads below it and 80 nm from those above, because
# 35 nm broke M8 spacing and V8 cut spacing at every stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 4.51 -pitch 10.8 -offset 0.40 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.4 -pitch 7.2 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 and M6 straps over each SRAM tap its M4 supply stripes and drop from
# the M9 straps above. The M9 pitch of 7.2 um puts straps of both nets over
# every 256x34 macro. M6 is the only horizontal layer across a macro, so its
# straps stand 6.48 um apart: at 2.16 um they took a third of its tracks, and
# global routing overflowed over the lower row.
define_pdn_grid -name macros -macro -cells {fakeram7_256x34 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 6.48 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch 0.114
