source [file join [file dirname [info script]] setup.tcl]

# the logic of a saved stage, without supplies, fill, decap and tap cells
read_db $::env(NETLIST_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
