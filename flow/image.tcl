set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IMAGE_DEF)

# Cells and macros only: the supply mesh and signal wires would hide them at this size.
# IMAGE_WIRES=1 shows the signal wires of a routed layout over them.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES) ? "true" : "false"}]
save_image -width 1600 \
    -display_option [list Nets/Signal $wires] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
