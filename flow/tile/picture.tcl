# Layout picture from the placed DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
save_image -width 700 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
