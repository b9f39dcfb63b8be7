source [file join [file dirname [info script]] read_layout.tcl]

# PICTURE
# Cells, macros and pins, without the supply rails and straps that would
# hide the cells.
set options {}
foreach layer {M1 M2 M5 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
# Microns a pixel: 0.1 for a close look, 0.3 for the small picture in runs/.
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
