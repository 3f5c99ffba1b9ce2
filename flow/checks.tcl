source [file join [file dirname [info script]] setup.tcl]

# Checks of a placed stage that fail the run: constraints that name nothing, endpoints without a
# constraint, illegal macro placement and supply pins left without a net.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
read_db $build/$stage.odb
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "check $name: FAIL, [llength $problems] problem(s)"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        incr ::failures
    } else {
        puts "check $name: pass"
    }
}

# constraints
tee -quiet -variable sdc_log [list read_sdc $::env(FLOW_SDC)]
set problems {}
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matches nothing|no matches|is dropped} $line]} {
        lappend problems [string trim $line]
    }
}
verdict "sdc matches" $problems

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable setup_report {check_setup -verbose}
set problems [lmap line [split $setup_report "\n"] {
    expr {[string trim $line] eq "" ? [continue] : [string trim $line]}
}]
verdict "constrained endpoints" $problems

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is [$inst getOrient], not R0 or MX"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 10} {
    lappend problems "[llength $macros] macros placed, 10 expected"
}
verdict "macro placement" $problems

# supplies
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no net"
        } elseif {[$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}
verdict "supply pins" $problems

if {$failures} {
    error "$failures check(s) failed"
}
