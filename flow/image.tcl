# ------------------------------------------------------------------------------
# image.tcl
# Picture of the placed or routed layout
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(FDXEC_DEF)

# Cells, SRAMs, pins and signal wires, without the supply wiring
set resolution [expr {[info exists ::env(FDXEC_RESOLUTION)] ? $::env(FDXEC_RESOLUTION) : 0.3}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Detailed\ view true} \
    $::env(FDXEC_IMAGE)
