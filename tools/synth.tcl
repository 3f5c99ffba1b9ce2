set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# libraries, SRAM views last
read_liberty -dont_use $env(SYNTH_DONT_USE) {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# registers as written, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter RADIUS=$env(SYNTH_RADIUS) {*}$env(SYNTH_RTL)
# A speed grade's constraints source the project's from constraints/, which read_sdc reads only
# where -read_dir allows.
read_sdc -read_dir /opt/signoff -read_dir [file normalize constraints] $env(SYNTH_SDC)

# keep every instantiated clock gate, also one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_2"]

# inner stages guide the equivalence check and leave the netlist as it is
if {[info exists env(SYNTH_STAGES)]} {
    synthesize -stages $env(SYNTH_STAGES)
} else {
    synthesize
}

report_results
report_cell_usage -flat
report_design_area

file mkdir $out_dir
write_netlist $out_dir/$top.v
