# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(DEF)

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
