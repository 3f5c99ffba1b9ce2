# Revision C on the grade's routed database, in spare cells and metal only. The plan's edits are
# made here, and the nets that they touch lose their wires. eco/revc_route.tcl routes those nets
# again in a session of their own.
source [file join [file dirname [info script]] .. flow setup.tcl]

set out $::env(ECO_OUT)
read_db $::env(ECO_START)
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# cells and nets as the plan changes them
set touched {}
set changed_insts {}
set base_insts {}
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Spares and their tie nets are dont_touch, which bars any new connection, so it is lifted for
# the edits and set again after them.
proc release {inst} {
    if {[$inst isDoNotTouch]} {
        dict set ::changed_insts [$inst getName] 1
        $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            dict set ::held_nets [$net getName] 1
            $net setDoNotTouch 0
        }
    }
}
set held_nets {}
set new_nets {}

set plan [open $::env(ECO_PLAN)]
set edits 0
while {[gets $plan line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        disconnect {
            lassign $words - inst_name pin
            set iterm [find_iterm $inst_name $pin]
            release [$iterm getInst]
            touch [$iterm getNet]
            $iterm disconnect
        }
        connect {
            lassign $words - inst_name pin net_name
            set iterm [find_iterm $inst_name $pin]
            release [$iterm getInst]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                dict set ::new_nets $net_name 1
            }
            if {[$net isDoNotTouch]} {
                dict set held_nets $net_name 1
                $net setDoNotTouch 0
            }
            touch [$iterm getNet]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            touch $net
        }
        default {
            error "eco: plan line not understood: $line"
        }
    }
    incr edits
}
close $plan

set list [open $out/spares_taken.txt w]
foreach name [lsort [dict keys $changed_insts]] {
    [$block findInst $name] setDoNotTouch 1
    puts $list $name
}
close $list
foreach name [dict keys $held_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# nothing but connections may change
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_insts $name]
        || [dict get $base_insts $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name is new, moved or resized"
        incr faults
    }
}
if {$faults || [llength [$block getInsts]] != [dict size $base_insts]} {
    error "eco: the edits changed cells"
}

set list [open $out/new_nets.txt w]
foreach name [lsort [dict keys $new_nets]] {
    puts $list $name
}
close $list

# the touched nets are routed again
set list [open $out/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $list $name
}
close $list
puts "eco: $edits edits, [dict size $changed_insts] spare cells taken, [dict size $touched] nets to route"

write_db $out/patched.odb
write_def $out/patched.def
