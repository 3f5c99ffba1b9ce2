# placement regions of the compact derivative, sourced by flow/floorplan.tcl

# cells by the registers that they feed
proc register_cone {block patterns} {
    set ends {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend ends $inst
                break
            }
        }
    }
    set cone [dict create]
    foreach inst $ends {
        dict set cone [$inst getName] $inst
    }

    # back from each D through logic, to the registers, macros and ports that start the paths
    set pending [lmap inst $ends {$inst findITerm D}]
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] $inst
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }

    # Logic that also feeds cells outside the cone stays with the rest of the design.
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name inst} $cone {
            if {[[$inst getMaster] isSequential]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $cone [[$load getInst] getName]]} {
                        dict unset cone $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $cone $name]} break
            }
        }
    }
    return [dict values $cone]
}

proc add_region {name box cells type} {
    global block plan_regions
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set area 0.0
    foreach inst $cells {
        $region addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "floorplan: region %s at (%.1f %.1f) (%.1f %.1f), %d cells, %.0f um2, %.0f%% of it" \
        $name $x0 $y0 $x1 $y1 [llength $cells] $area $fill]
    lappend plan_regions [format {{"name": "%s", "box": [%.3f, %.3f, %.3f, %.3f], "cells": %d}} \
        $name $x0 $y0 $x1 $y1 [llength $cells]]
}

# The spine between the macro rows, at the column sums.
set column_spine_y0 [expr {$south_bottom + $column_height + $halo}]
set column_spine_y1 [expr {$north_top - $column_height - $halo}]

# The statistics front end forms the products of the entering and leaving pixels with G, which
# only the column sums read. Formed beside the column-sum unit, they leave the line-buffer part of
# the spine to the pixels themselves, 60 wires in place of 228 (specification, Compact derivative).
set products_region $settings::products_region
if {[info exists ::env(COMPACT_PRODUCTS_REGION)] && $::env(COMPACT_PRODUCTS_REGION) ne ""} {
    set products_region $::env(COMPACT_PRODUCTS_REGION)
}
if {$products_region} {
    set products [register_cone $block {u_stats.enter_terms_s4* u_stats.leave_terms_s4*}]
    add_region products [list $gap_x0 $column_spine_y0 [expr {$gap_x1 + $column_width}] $column_spine_y1] $products INCLUSIVE
}

# The register block takes the gap's own rows and its foot in the spine, under the register pins
# (DR-28). The region is as wide as the gap inside its halos and leaves the placer the height.
set registers [lmap inst [$block getInsts] {
    expr {[string match u_regs.* [$inst getName]] ? $inst : [continue]}
}]
set spine_y0 [expr {$south_bottom + $line_height}]
add_region registers [list [expr {$gap_x0 + $halo}] $spine_y0 [expr {$gap_x1 - $halo}] $core_y1] $registers EXCLUSIVE
