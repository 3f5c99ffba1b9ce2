set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set build $::env(FLOW_BUILD)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_lef $views/$master.lef
}

set stage $::env(PICTURE_STAGE)
read_def $build/$stage.def
set resolution 2
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
set picture $build/$stage.png
if {[info exists ::env(PICTURE_OUT)]} {
    set picture $::env(PICTURE_OUT)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture
