# Routing of revision C's touched nets. The router moves neighbouring wires and clock trunks to
# make way, whatever their wire type, so this session holds every other net as special wiring,
# which it can't move, and only the touched nets' wiring is taken back into the grade's DEF.
source [file join [file dirname [info script]] .. flow setup.tcl]

set out $::env(ECO_OUT)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_names {file} {
    set in [open $file]
    set names [split [string trim [read $in]] \n]
    close $in
    return $names
}

# the spare diode nearest to a point, in microns
proc nearest_diode {x y} {
    set best ""
    set best_distance 1e12
    foreach inst [$::block getInsts] {
        if {![string match spare_*_diode_* [$inst getName]]} continue
        if {[[$inst findITerm DIODE] getNet] ne "NULL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {hypot($ix / double($::dbu) - $x, $iy / double($::dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

if {$::env(ECO_STEP) eq "save"} {
    # the spliced layout, saved as a database for timing and the views
    set antennas [check_antennas]
    puts "eco save: $antennas antenna violations"
    if {$antennas} {
        error "eco save: antenna violations on the spliced layout"
    }

    # DEF keeps no dont_touch, so the spares get it again
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    write_db $out/final.odb
    exit
}

set touched [read_names $out/touched.txt]
set change {}
foreach name $touched {
    dict set change $name 1
}

# every other net as special wiring, shape for shape
set held 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $change [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as special wiring, [llength $touched] nets to route"

# the touched nets on met1 to met4, antenna faults first by bridges
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_iterations 50 -verbose
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# What bridges don't cure takes a spare diode by the gate that breaks the rule, never a new cell.
set diodes {}
for {set round 0} {$round < 3} {incr round} {
    set faulty {}
    foreach name $touched {
        if {[$block findNet $name] ne "NULL" && [check_antennas -net $name]} {
            lappend faulty $name
        }
    }
    if {![llength $faulty]} break
    foreach name $faulty {
        set net [$block findNet $name]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set sink [lindex $sinks 0]
        lassign [[$sink getInst] getLocation] x y
        lassign [nearest_diode [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] diode distance
        if {$diode eq "" || $distance > 150.0} {
            error "eco route: antenna fault on $name and no spare diode within 150 um"
        }
        $diode setDoNotTouch 0
        [$diode findITerm DIODE] connect $net
        $diode setDoNotTouch 1
        lappend diodes [$diode getName]
        odb::dbWire_destroy [$net getWire]
        puts [format "eco route: %s takes %s, %.1f um away, for its antenna fault" $name [$diode getName] $distance]
    }
    global_route -congestion_iterations 50
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
set antennas 0
foreach name $touched {
    if {[$block findNet $name] ne "NULL"} {
        incr antennas [check_antennas -net $name]
    }
}
if {$antennas} {
    error "eco route: $antennas antenna violations left on the touched nets"
}

# the router's own check
drt::check_drc -output_file $out/route_check.rpt
set report [open $out/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations} {
    error "eco route: $violations violations left, see route_check.rpt"
}

set list [open $out/rerouted.txt w]
foreach name $touched {
    puts $list $name
}
close $list
puts "eco route: [llength $touched] nets routed, [llength $diodes] spare diodes taken, 0 violations"

# Only the touched nets are taken from this session. The held wiring is dropped before the DEF is
# written, since DEF can't give a special wire of odd width, such as some of the router's patches.
foreach net [$block getNets] {
    if {[dict exists $change [$net getName]]} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
}
write_def $out/routed.def
