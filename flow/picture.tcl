# Picture of a placed layout, from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform/lef
set slice_macros {fakeram7_64x256 fakeram_256x128 fakeregfile_64x64}
source $::env(FLOW_DIR)/lefs.tcl
read_def $::env(DEF)

# The image is drawn by a viewer that is opened for these commands alone.
# Supply wires are hidden, so the cells show.
proc draw {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/names" visible true
    save_image -width 2000 $::env(IMAGE)
}
gui::show draw false
exit
