THREADS ?= 8

# synthesis, on tools/synth.tcl with its settings in SYNTH_* of the environment
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version
# the lines of a synthesis log that tell of a constraint file that was not run in full
SYNTH_UNREAD_SDC = grep -E '^Warning: \[SDC-002\] [^ :]+\.sdc:'

# place and route, on an OpenROAD Tcl script
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
PNR_VERSION = laypnr --version

# plain OpenROAD, which reads DEF and draws pictures
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

# OpenSTA alone, which links a netlist against Liberty only
STA = sta -no_init -no_splash -threads $(THREADS) -exit
STA_VERSION = sta -version

SIGNOFF = signoff

# equivalence of a layout's netlist with the RTL
EQUIV = tools/equiv.sh

# four-state simulation of a netlist from an unknown start
FOUR_STATE_SIM = tools/xprop_sim.sh

# switching activity of a netlist's instance over a testbench's run, or the window that it prints
ACTIVITY_SIM = tools/activity_sim.sh

# four-state simulation of a testbench on two netlists side by side, for the capture check
CAPTURE_SIM = tools/capture_sim.sh
