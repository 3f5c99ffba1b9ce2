set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set build $::env(FLOW_BUILD)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] constraints.tcl]
source [file join [file dirname [info script]] settings.tcl]

# technology and cells
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $views/$master.lef
}

# slow corner, SRAM views last
read_liberty $::env(SLOW_LIB)
foreach master $sram_masters {
    read_liberty $views/$master.lib
}

# constraints, barred cells and wire values, once the design is linked
proc setup_design {} {
    read_sdc $::env(FLOW_SDC)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl
}
