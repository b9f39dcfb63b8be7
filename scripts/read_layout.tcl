# LIBRARIES AND LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)
