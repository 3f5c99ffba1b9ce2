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

# Corners by Liberty name, each with its extraction rules. The SRAMs have a typical view only,
# which serves every corner under the derate of the constraints.
set corner_libraries [dict create \
    ss_100C_1v60 $::env(SLOW_LIB) \
    tt_025C_1v80 $::env(TYPICAL_LIB) \
    ff_n40C_1v95 $::env(FAST_LIB)]
set corner_rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss_100C_1v60 ff_n40C_1v95}}]

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $corner_libraries $corner]
    foreach master $sram_masters {
        read_liberty -corner $corner $views/$master.lib
    }
}

proc rules_file {corner} {
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::corner_rules $corner].calibre
}

# One corner's parasitics of the routed layout loaded, written as SPEF. With settings::extraction
# set to openrcx they come from OpenROAD's extractor, the one that sign-off uses, and are read at
# once, so that the timer has them before the constraints. The layout's DEF and the extractor's log
# go to the work folder, by default the SPEF's.
set flow_dir [file dirname [info script]]

proc extract_corner {corner spef {work ""}} {
    if {$settings::extraction eq "openrcx"} {
        if {$work eq ""} {
            set work [file dirname $spef]
        }
        set def [file join $work [file rootname [file tail $spef]]_extract.def]
        write_def $def
        set ::env(EXTRACT_DEF) $def
        set ::env(EXTRACT_RULES) [rules_file $corner]
        set ::env(EXTRACT_SPEF) $spef
        set ::env(EXTRACT_CUTS) $settings::cut_resistances
        exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [file join $::flow_dir extract.tcl] \
            > [file rootname $def].log 2>@1
        file delete $def
        read_spef $spef
    } else {
        extract_parasitics -ext_model_file [rules_file $corner]
        write_spef $spef
    }
}

# constraints, barred cells and wire values, once the design is linked
proc setup_design {} {
    read_sdc $::env(FLOW_SDC)
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The functional constraints without the clock ports' driving cell, for the timing views and their
# check. A model would count that cell into every arc, on top of the chip's own clock buffers.

proc setup_model_design {} {
    rename ::set_driving_cell ::set_driving_cell_on_ports
    proc ::set_driving_cell {args} {
        set kept [lmap port [lindex $args end] {
            expr {[get_name $port] in {pix_clk reg_clk} ? [continue] : $port}
        }]
        if {[llength $kept]} {
            set_driving_cell_on_ports {*}[lrange $args 0 end-1] $kept
        }
    }
    set ::env(FLOW_SDC) [mode_constraints func]
    setup_design
    rename ::set_driving_cell ""
    rename ::set_driving_cell_on_ports ::set_driving_cell
}

# worst setup and hold slack at each corner, one line a corner
proc report_corner_slacks {file} {
    set out [open $file w]
    foreach corner $::corners {
        set line $corner
        foreach side {max min} {
            set worst ""
            foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "no constrained path at $corner ($side)"
            }
            append line [format " %.4f" $worst]
        }
        puts $out $line
        puts "slack $line"
    }
    close $out
}
