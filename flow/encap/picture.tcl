# Picture of the placed or routed top from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The cells of the threshold swap after routing
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64 fakeram7_2048x39} {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(VIEWS)/gtpu_slice.lef
read_def $::env(DEF)

# Cells, macros and pins, without the grid that would hide them
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 3200}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
