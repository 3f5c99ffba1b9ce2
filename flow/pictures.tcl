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
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$stage.png
