include tools/tools.mk

TOP := pecten_pfc
RADIUS ?= 5

BUILD := build
VIEWS_DIR := $(BUILD)/views
SYNTH_DIR := $(BUILD)/synth
SYNTH_R4_DIR := $(BUILD)/synth_r4
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
DONT_USE_CELLS := $(shell sed -n '/DONT_USE_CELLS/,/^\#/p' $(PLATFORM_DIR)/config.mk | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*')

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lib $(VIEWS_DIR)/$(sram).lef)
CONSTRAINTS := $(wildcard constraints/*.sdc)
# the folder of each mode's constraints, empty for the project's constraints folder (a speed grade
# gives its own folder)
CONSTRAINTS_DIR ?=
# a speed grade's flow settings, read after the project's own (flow/settings.tcl)
FLOW_SETTINGS ?=
# sign-off modes, each with constraints/MODE.sdc
MODES := func shift capture
FLOW_SDC := constraints/flow.sdc
# a derivative's own floorplan additions, sourced by flow/floorplan.tcl
FLOORPLAN_EXTRA ?=
FLOORPLAN_TCL := flow/setup.tcl flow/constraints.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl \
	$(FLOORPLAN_EXTRA)
PLACE_TCL := flow/setup.tcl flow/constraints.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/scan.tcl flow/spares.tcl flow/place.tcl
CTS_TCL := flow/corners.tcl flow/constraints.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/spares.tcl flow/extract.tcl flow/cts.tcl flow/timing.tcl
ROUTE_TCL := flow/corners.tcl flow/constraints.tcl flow/settings.tcl $(FLOW_SETTINGS) flow/spares.tcl flow/extract.tcl flow/route.tcl flow/timing.tcl

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(FLOW_DIR)/floorplan.odb
GLOBAL := $(FLOW_DIR)/global.odb
PLACED := $(FLOW_DIR)/place.odb
CTS := $(FLOW_DIR)/cts.odb
ROUTED := $(FLOW_DIR)/final.odb
# the final layout: the routed one, or that of the repair stage (REPAIR = 1, a speed grade's)
REPAIR ?=
FINAL_DIR := $(if $(filter 1,$(REPAIR)),$(BUILD)/repair,$(FLOW_DIR))
FINAL_DB := $(FINAL_DIR)/final.odb
FINAL_DEF := $(FINAL_DIR)/final.def
FINAL_GDS := $(FINAL_DIR)/final.gds
HANDOFF_DIR := $(BUILD)/handoff

SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# the name of the layout that the flow builds, in the names of its hand-off and check folders
LAYOUT_NAME ?= reva

export THREADS PLATFORM_DIR VIEWS_DIR FLOW_SDC CONSTRAINTS_DIR FLOW_SETTINGS FLOORPLAN_EXTRA SLOW_LIB TYPICAL_LIB FAST_LIB
export DONT_USE_CELLS := $(DONT_USE_CELLS)
export FLOW_BUILD := $(FLOW_DIR)

.PHONY: all views synth synth-r4 floorplan global place cts route gds handoff ci ci-flow signoff early check-floorplan pictures clean FORCE
.PHONY: revb-rtl revb-tb revb-synth eco revb-equiv revb-signoff revb-handoff check-views revb-check-views
.PHONY: reva-scan-view reva-scan-sim reva-xprop-sim reva-clock-report revb-scan-view revb-scan-sim revb-xprop-sim revb-clock-report
.PHONY: reva-signoff reva-check-floorplan reva-sram-read layout-scan-view layout-scan-sim layout-xprop-sim layout-clock-report layout-capture-check layout-signoff
.DELETE_ON_ERROR:

all: place

# Each stage runs again when the content of its inputs changes. A stamp holds their checksums and
# settings, and is rewritten only when these differ, so a newer file with the same content does
# not start the stage.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SRAM run-time views
views: $(SRAM_VIEWS)

$(STAMPS)/views: flow/sram_views.py FORCE
	$(call stamp,flow/sram_views.py $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(sram).lef $(SRAM_KIT)/gds/$(sram).gds))

$(SRAM_VIEWS) &: $(STAMPS)/views
	python3 flow/sram_views.py --kit $(SRAM_KIT) --out $(VIEWS_DIR)

# synthesis
synth: $(NETLIST)

synth-r4: $(SYNTH_R4_DIR)/$(TOP).v

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SLOW_LIB) $(filter %.lib,$(SRAM_VIEWS))" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_DONT_USE="$(DONT_USE_CELLS)"

$(STAMPS)/synth-%: $(RTL) $(CONSTRAINTS) tools/synth.tcl $(SRAM_VIEWS) FORCE
	$(call stamp,$(RTL) $(CONSTRAINTS) tools/synth.tcl $(SRAM_VIEWS) $(SLOW_LIB),radius $* $(DONT_USE_CELLS) $(shell $(SYNTH_VERSION)))

$(NETLIST): $(STAMPS)/synth-$(RADIUS)
	@mkdir -p $(@D)
	@echo "synthesis at RADIUS=$(RADIUS)"
	@$(SYNTH_ENV) SYNTH_RADIUS=$(RADIUS) SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@if $(SYNTH_UNREAD_SDC) $(@D)/synth.log; then echo "synthesis: a constraint file was not run in full"; false; fi
	@grep -E '^(cells|registers|area) ' $(@D)/synth.log

$(SYNTH_R4_DIR)/$(TOP).v: $(STAMPS)/synth-4
	@mkdir -p $(@D)
	@echo "synthesis at RADIUS=4"
	@$(SYNTH_ENV) SYNTH_RADIUS=4 SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@if $(SYNTH_UNREAD_SDC) $(@D)/synth.log; then echo "synthesis: a constraint file was not run in full"; false; fi
	@grep -E '^(cells|registers|area) ' $(@D)/synth.log

# floorplan, power grid and scan flops
floorplan: $(FLOORPLAN)

$(STAMPS)/floorplan: $(NETLIST) $(SRAM_VIEWS) $(CONSTRAINTS) $(FLOORPLAN_TCL) FORCE
	$(call stamp,$(NETLIST) $(SRAM_VIEWS) $(CONSTRAINTS) $(FLOORPLAN_TCL),$(DONT_USE_CELLS) $(shell $(PNR_VERSION)))

$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(@D)
	NETLIST=$(NETLIST) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; false)

# global placement and scan stitching
global: $(GLOBAL)

$(STAMPS)/global: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) $(CONSTRAINTS) $(PLACE_TCL),$(shell $(PNR_VERSION)))

$(GLOBAL): $(STAMPS)/global
	PLACE_STEP=global $(PNR) flow/place.tcl > $(FLOW_DIR)/global.log 2>&1 || (tail -20 $(FLOW_DIR)/global.log; false)

# repair and legal placement
place: $(PLACED)

$(STAMPS)/place: $(GLOBAL) FORCE
	$(call stamp,$(GLOBAL) $(CONSTRAINTS) $(PLACE_TCL) flow/report.tcl,$(shell $(PNR_VERSION)))

$(PLACED): $(STAMPS)/place
	PLACE_STEP=detail $(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; false)
	@for mode in $(MODES); do \
		REPORT_STAGE=place REPORT_MODE=$$mode $(PNR) flow/report.tcl > $(FLOW_DIR)/place_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/place_$$mode.log; exit 1; }; \
		grep -A2 '^setup at ' $(FLOW_DIR)/place_$$mode.log; \
	done

# setup and hold of a stage in each mode at the given corners, a session each
define stage_timing
	@for mode in $(MODES); do for corner in $(2); do \
		log=$(FLOW_DIR)/$(1)_$${mode}_$$corner.log; \
		REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_CORNER=$$corner $(PNR) flow/timing.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		awk -v stage=$(1) -v mode=$$mode -v corner=$$corner '/^worst slack max/ {ws = $$4} /^tns max/ {ts = $$3} \
			/^worst slack min/ {wh = $$4} /^tns min/ {th = $$3} \
			END {printf "%s %s %s: setup %s (tns %s), hold %s (tns %s)\n", stage, mode, corner, ws, ts, wh, th}' $$log; \
	done; done
endef

# clock trees, then repair with the port budgets taken against them
cts: $(CTS)

$(STAMPS)/cts: $(PLACED) FORCE
	$(call stamp,$(PLACED) $(CONSTRAINTS) $(CTS_TCL) $(SLOW_LIB) $(FAST_LIB),$(shell $(PNR_VERSION)))

$(CTS): $(STAMPS)/cts
	$(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; false)
	$(call stage_timing,cts,ss_100C_1v60 ff_n40C_1v95)

# global and detailed routing, antennas and fill
route: $(ROUTED)

$(STAMPS)/route: $(CTS) FORCE
	$(call stamp,$(CTS) $(CONSTRAINTS) $(ROUTE_TCL) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB),$(shell $(PNR_VERSION)))

$(ROUTED): $(STAMPS)/route
	$(PNR) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; false)
	@grep -E '^route: |^Total  |^Design area' $(FLOW_DIR)/route.log
	$(call stage_timing,final,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)

# the routed DEF merged with the layouts of the cells and SRAMs
gds: $(FINAL_GDS)

GDS_INPUTS := flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
	$(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

$(STAMPS)/gds: $(FINAL_DB) FORCE
	$(call stamp,$(FINAL_DEF) $(GDS_INPUTS) $(TECH_LEF) $(CELL_LEF) $(filter %.lef,$(SRAM_VIEWS)),)

$(FINAL_GDS): $(STAMPS)/gds
	python3 flow/gds.py --def $(FINAL_DEF) --top $(TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(filter %.lef,$(SRAM_VIEWS))) \
		--gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),--gds $(SRAM_KIT)/gds/$(sram).gds) \
		--out $@ > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; false)

# the last setup and hold misses of the routed layout, mended on its database (REPAIR = 1), then the
# repaired layout's timing
REPAIR_SPEF := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(FLOW_DIR)/reports/final_$(corner).spef)

.PHONY: repair
repair: $(FINAL_DB)

ifeq ($(REPAIR),1)
$(STAMPS)/repair: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(REPAIR_SPEF) $(CONSTRAINTS) flow/repair.tcl $(CTS_TCL) $(SRAM_VIEWS) $(SLOW_LIB) $(FAST_LIB) \
		scripts/metal_holes.py flow/gds.py,$(shell $(PNR_VERSION)))

$(FINAL_DB): $(STAMPS)/repair
	@mkdir -p $(@D)
	REPAIR_OUT=$(FINAL_DIR) $(PNR) flow/repair.tcl > $(FINAL_DIR)/repair.log 2>&1 || (tail -20 $(FINAL_DIR)/repair.log; false)
	@grep '^repair: ' $(FINAL_DIR)/repair.log
	@for mode in $(MODES); do for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
		log=$(FINAL_DIR)/final_$${mode}_$$corner.log; \
		FLOW_BUILD=$(FINAL_DIR) REPORT_STAGE=final REPORT_MODE=$$mode REPORT_CORNER=$$corner $(PNR) flow/timing.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		awk -v mode=$$mode -v corner=$$corner '/^worst slack max/ {ws = $$4} /^tns max/ {ts = $$3} \
			/^worst slack min/ {wh = $$4} /^tns min/ {th = $$3} \
			END {printf "repaired %s %s: setup %s (tns %s), hold %s (tns %s)\n", mode, corner, ws, ts, wh, th}' $$log; \
	done; done
endif

# CI in three lanes side by side, each lane one job at a time: revision A's bench, coverage and
# mutants, the register file's STATUS tests, then its flow through global placement with its
# checks; the grade's and revision C's configurations; the compact derivative's flow and checks
.PHONY: ci-reva ci-grades
ci:
	$(MAKE) --no-print-directory -j3 ci-reva ci-grades ci-compact

ci-reva:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci
	$(MAKE) -j1 --no-print-directory status-sim status-port-sim ci-flow equiv early check-floorplan ci-capture

# The lane's sources are made before it starts, so that no two lanes make them at once.
ci-grades: $(GRADE_RTL) $(REVB_BENCH) $(REVC_RTL) $(REVC_BENCH)
	$(MAKE) -j1 --no-print-directory ci-grade
	$(MAKE) -j1 --no-print-directory ci-revc

# CI: the scan view and the capture check on the placed netlist
.PHONY: ci-capture
ci-capture: $(PLACED)
	$(MAKE) --no-print-directory scan-view SIM_DB=$(PLACED)
	$(MAKE) --no-print-directory capture-check SIM_DB=$(PLACED) CAPTURE_NETLIST=$(SCAN_SIM_DIR)/netlist.v

# CI: through global placement, then the flow's own checks
ci-flow: $(GLOBAL)
	$(PNR) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1 || (cat $(FLOW_DIR)/checks.log; false)
	@grep '^check ' $(FLOW_DIR)/checks.log

# CI: the globally placed netlist against the RTL (EQUIV_NETLIST checks another netlist instead)
EQUIV_NETLIST ?=

.PHONY: equiv
equiv: $(GLOBAL)
	@$(SYNTH_ENV) SYNTH_RADIUS=$(RADIUS) $(EQUIV) --dir $(BUILD)/equiv --flow-netlist $(NETLIST) \
		$(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST),--db $(GLOBAL))

# gate-level simulations of the final layout (SIM_DB), or of a netlist given as SCAN_NETLIST or XPROP_NETLIST
SIM_DB ?= $(PLACED)
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_NETLIST ?=
SCAN_ADDED ?=
SCAN_PLAN ?= $(FLOW_DIR)/global.log
SCAN_VIEW ?= $(SCAN_SIM_DIR)/$(TOP)_chains.txt
XPROP_SIM_DIR ?= $(BUILD)/xprop_sim
XPROP_NETLIST ?=
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_MODELS := $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),tb/models/$(sram).v)

# Netlists run in Verilator with the kit's flop primitives made nonblocking, since Verilator updates
# a sequential UDP at once and a model on the same edge can read the new value.
VERILATOR_PRIMITIVES := $(BUILD)/verilator/primitives.v
VERILATOR_MODELS := $(VERILATOR_PRIMITIVES) $(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),tb/models/$(sram).v)

$(VERILATOR_PRIMITIVES): scripts/verilator_primitives.py FORCE
	@mkdir -p $(@D)
	python3 scripts/verilator_primitives.py --primitives $(CELL_MODELS)/primitives.v --out $@

# the flops that register SRAM read data, and only they, capture an SRAM output
SCAN_READ_DATA := u_linebuf.leave_word_s3* u_linebuf.centre_word_s3* u_colsum.read_s3*

define sim_netlist
	@mkdir -p $(1)
	NETLIST_DB=$(SIM_DB) NETLIST_OUT=$(1)/netlist.v $(PNR) flow/netlist.tcl > $(1)/netlist.log 2>&1 \
		|| (tail -20 $(1)/netlist.log; false)
endef

# the scan chain view (SCAN_VIEW) of a layout's netlist, then the shift through the chains it gives
# scan-sim reads the netlist and view that scan-view left, so run them in that order.
.PHONY: scan-view scan-sim xprop-sim status-sim status-port-sim
scan-view: $(SIM_DB)
	$(if $(SCAN_NETLIST),@mkdir -p $(SCAN_SIM_DIR),$(call sim_netlist,$(SCAN_SIM_DIR)))
	python3 scripts/scan_view.py --netlist $(or $(SCAN_NETLIST),$(SCAN_SIM_DIR)/netlist.v) --models $(SIM_MODELS) \
		--plan $(SCAN_PLAN) $(foreach added,$(SCAN_ADDED),--added '$(added)') \
		$(foreach pattern,$(SCAN_READ_DATA),--read-data '$(pattern)') --out $(SCAN_VIEW)

scan-sim: $(VERILATOR_PRIMITIVES)
	python3 scripts/scan_sim.py --netlist $(or $(SCAN_NETLIST),$(SCAN_SIM_DIR)/netlist.v) --chains $(SCAN_VIEW) \
		--testbench tests/scan_shift_tb.sv --models $(VERILATOR_MODELS) --out $(SCAN_SIM_DIR) --jobs $(THREADS)

xprop-sim: $(SIM_DB)
	$(if $(XPROP_NETLIST),@mkdir -p $(XPROP_SIM_DIR),$(call sim_netlist,$(XPROP_SIM_DIR)))
	$(FOUR_STATE_SIM) $(XPROP_SIM_DIR) tests/reset_xprop_tb.sv $(or $(XPROP_NETLIST),$(XPROP_SIM_DIR)/netlist.v) $(SIM_MODELS)

# a STATUS error in, one before and one after the cycle of its clear, on the register file's RTL
# (STATUS_REGS takes another copy, such as revision B's)
STATUS_SIM_DIR := $(BUILD)/status_sim
STATUS_REGS ?= rtl/pfc_regs.sv

status-sim:
	scripts/unit_sim.sh $(STATUS_SIM_DIR) tests/status_clear_tb.sv rtl/pfc_sync.sv rtl/pfc_clock_gate.sv $(STATUS_REGS) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# a STATUS error against its clear through the block's ports, the error swept over the clear's
# landing range at 21 phases of the request (STATUS_PORT_RTL takes another copy, such as revision B's,
# and STATUS_PORT_DEFINES the testbench's defines)
STATUS_PORT_SIM_DIR ?= $(BUILD)/status_port_sim
STATUS_PORT_RTL ?= $(RTL)
STATUS_PORT_DEFINES ?=

status-port-sim:
	scripts/unit_sim.sh $(STATUS_PORT_SIM_DIR) tests/status_port_tb.sv $(addprefix +define+,$(STATUS_PORT_DEFINES)) \
		$(STATUS_PORT_RTL) $(foreach sram,$(SRAMS),tb/models/$(sram).v) \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# clock trees of a layout (a database or DEF) in both modes at every corner
CLOCK_DESIGN ?= $(PLACED)
CLOCK_DIR ?= $(BUILD)/clock_report
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: clock-report
clock-report: $(CLOCK_DESIGN)
	@mkdir -p $(CLOCK_DIR)
	@for corner in $(CLOCK_CORNERS); do for mode in $(MODES); do \
		log=$(CLOCK_DIR)/$${mode}_$$corner.log; \
		CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR) \
			$(PNR) flow/clock_report.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@awk 'FNR > 1 || NR == 1' $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(MODES),$(CLOCK_DIR)/$(mode)_$(corner).txt)) \
		> $(CLOCK_DIR)/clocks.txt
	@cat $(CLOCK_DIR)/clocks.txt

# the worst setup path to each endpoint of a saved stage (ENDPOINTS_STAGE: place, cts or final) under
# ENDPOINTS_SLACK ns, in func at the slow corner, and their histogram by unit and pipeline stage
ENDPOINTS_STAGE ?= place
ENDPOINTS_SLACK ?= 1.0

.PHONY: path-histogram
path-histogram: $(FLOW_DIR)/$(ENDPOINTS_STAGE).odb
	ENDPOINTS_STAGE=$(ENDPOINTS_STAGE) ENDPOINTS_MODE=func ENDPOINTS_CORNER=ss_100C_1v60 ENDPOINTS_SLACK=$(ENDPOINTS_SLACK) \
		ENDPOINTS_OUT=$(FLOW_DIR)/endpoints_$(ENDPOINTS_STAGE).txt $(PNR) flow/endpoints.tcl \
		> $(FLOW_DIR)/endpoints_$(ENDPOINTS_STAGE).log 2>&1 || (tail -20 $(FLOW_DIR)/endpoints_$(ENDPOINTS_STAGE).log; false)
	python3 scripts/path_histogram.py $(FLOW_DIR)/endpoints_$(ENDPOINTS_STAGE).txt > $(FLOW_DIR)/histogram_$(ENDPOINTS_STAGE).txt
	@cat $(FLOW_DIR)/histogram_$(ENDPOINTS_STAGE).txt

# the 20 worst func setup endpoints of the final layout at ss_100C_1v60 in the flow's timing, timed
# again on the sign-off run's SPEF, and both against the sign-off run's own figures, path by path
# (after layout-signoff)
COMPARE_DIR := $(FINAL_DIR)/path_compare
COMPARE_SIGNOFF := $(BUILD)/signoff_$(LAYOUT_NAME)

.PHONY: path-compare
path-compare: $(FINAL_DB)
	@mkdir -p $(COMPARE_DIR)
	FLOW_BUILD=$(FINAL_DIR) COMPARE_STAGE=final COMPARE_COUNT=20 COMPARE_OUT=$(COMPARE_DIR)/flow_paths.txt \
		$(PNR) flow/path_compare.tcl > $(COMPARE_DIR)/flow_paths.log 2>&1 || (tail -20 $(COMPARE_DIR)/flow_paths.log; false)
	FLOW_BUILD=$(FINAL_DIR) COMPARE_STAGE=final COMPARE_COUNT=20 COMPARE_ENDPOINTS=$(COMPARE_DIR)/flow_paths.txt \
		COMPARE_SPEF=$(COMPARE_SIGNOFF)/parasitics/ss_100C_1v60.spef COMPARE_OUT=$(COMPARE_DIR)/signoff_spef_paths.txt \
		$(PNR) flow/path_compare.tcl > $(COMPARE_DIR)/signoff_spef_paths.log 2>&1 \
		|| (tail -20 $(COMPARE_DIR)/signoff_spef_paths.log; false)
	python3 scripts/path_compare.py $(COMPARE_DIR)/flow_paths.txt $(COMPARE_DIR)/signoff_spef_paths.txt $(COMPARE_SIGNOFF) \
		> $(COMPARE_DIR)/compare.txt || (tail -20 $(COMPARE_DIR)/compare.txt; false)
	@tail -18 $(COMPARE_DIR)/compare.txt

# a global route of a placed stage with the routing stage's settings, its overflow, and the demand
# against capacity across the channels, the gap and the logic spine, with a map of it
CONGESTION_STAGE ?= place
CONGESTION_DIR ?= $(FLOW_DIR)/congestion_$(CONGESTION_STAGE)

.PHONY: congestion
congestion: $(FLOW_DIR)/$(CONGESTION_STAGE).odb
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_STAGE=$(CONGESTION_STAGE) CONGESTION_OUT=$(CONGESTION_DIR) $(PNR) flow/congestion.tcl \
		> $(CONGESTION_DIR)/route.log 2>&1 || (tail -20 $(CONGESTION_DIR)/route.log; false)
	@grep -E 'GRT-9038|^(met[1-4]|Total) ' $(CONGESTION_DIR)/route.log | tail -n 6
	python3 scripts/route_demand.py --guide $(CONGESTION_DIR)/route.guide --plan $(FLOW_DIR)/floorplan.json \
		--tech-lef $(TECH_LEF) --map $(CONGESTION_DIR)/demand.png > $(CONGESTION_DIR)/demand.txt
	@cat $(CONGESTION_DIR)/demand.txt

# constraints and taps of the placed layout, by signoff
early: $(PLACED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# the layout against the floorplan and scan plan, and its spare clusters' reach over the registers
# where the layout has spares (SPARE_REACH in um)
CHECK_DEF ?= $(FLOW_DIR)/place.def
SPARE_REACH ?=
# a derivative's own targets for the check (utilisation, slot, spare clusters)
CHECK_FLOORPLAN_ARGS ?=

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOW_DIR)/floorplan.def \
		--tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(filter %.lef,$(SRAM_VIEWS))) \
		--plan $(FLOW_DIR)/floorplan.json $(if $(SPARE_REACH),--spare-reach $(SPARE_REACH)) $(CHECK_FLOORPLAN_ARGS)

# a picture of each stage, drawn from its DEF
PICTURES := $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/global.png $(FLOW_DIR)/place.png $(FLOW_DIR)/cts.png $(FLOW_DIR)/final.png

pictures: $(PICTURES)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/pictures.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl > $(FLOW_DIR)/$*_picture.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/$*_picture.log; false)

# the small picture of the routed layout that runs/ and the README show
runs/final.png: $(ROUTED) flow/pictures.tcl
	PICTURE_STAGE=final PICTURE_RESOLUTION=5 PICTURE_OUT=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl \
		> $(FLOW_DIR)/record_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/record_picture.log; false)

# the small picture of the grade's final layout for runs/
runs/grade_100mhz.png: flow/pictures.tcl
	$(MAKE) --no-print-directory grade-gds
	PICTURE_STAGE=final PICTURE_RESOLUTION=5 PICTURE_OUT=$@ FLOW_BUILD=$(GRADE_BUILD)/repair VIEWS_DIR=$(GRADE_BUILD)/views \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl > $(GRADE_BUILD)/record_picture.log 2>&1 \
		|| (tail -20 $(GRADE_BUILD)/record_picture.log; false)

# the pin map of the integration notes, from the routed DEF
doc/pin_map.rst: $(ROUTED) scripts/pin_map.py
	python3 scripts/pin_map.py --def $(FLOW_DIR)/final.def --out $@

# revision B as a functional ECO on the routed layout of revision A
REVB_DIR := $(BUILD)/revb
REVB_DESIGN := designs/$(TOP)_revb.json
REVB_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVB_DESIGN)'))['files']))")
REVB_NETLIST := $(REVB_DIR)/synth/$(TOP).v
ECO_DIR := $(BUILD)/eco
ECO_DB := $(ECO_DIR)/final.odb
ECO_GDS := $(ECO_DIR)/final.gds
REVB_SIGNOFF_CONFIG := signoff/$(TOP)_revb.toml

revb-rtl: $(REVB_RTL)

# the RTL of revision A with the change applied, in a copy
$(STAMPS)/revb-rtl: FORCE
	$(call stamp,$(RTL) eco/revb_rtl.patch,)

$(REVB_RTL) &: $(STAMPS)/revb-rtl
	rm -rf $(REVB_DIR)/rtl
	@mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	cd $(REVB_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_rtl.patch

# the bench of revision A with the change applied, in a copy
REVB_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVB_DESIGN)'))['bench']['files']))")
BENCH_FILES := $(shell find tb -type f | sort)

revb-tb: $(REVB_BENCH)

$(STAMPS)/revb-tb: FORCE
	$(call stamp,$(BENCH_FILES) eco/revb_tb.patch,)

$(REVB_BENCH) &: $(STAMPS)/revb-tb
	rm -rf $(REVB_DIR)/tb
	@mkdir -p $(REVB_DIR)
	cp -r tb $(REVB_DIR)/tb
	cd $(REVB_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_tb.patch

revb-synth: $(REVB_NETLIST)

$(STAMPS)/revb-synth: $(REVB_RTL) $(SRAM_VIEWS) FORCE
	$(call stamp,$(REVB_RTL) $(CONSTRAINTS) tools/synth.tcl $(SRAM_VIEWS) $(SLOW_LIB),radius $(RADIUS) $(DONT_USE_CELLS) $(shell $(SYNTH_VERSION)))

$(REVB_NETLIST): $(STAMPS)/revb-synth
	@mkdir -p $(@D)
	@echo "synthesis of revision B at RADIUS=$(RADIUS)"
	@$(SYNTH_ENV) SYNTH_RTL="$(REVB_RTL)" SYNTH_RADIUS=$(RADIUS) SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; false)
	@if $(SYNTH_UNREAD_SDC) $(@D)/synth.log; then echo "synthesis: a constraint file was not run in full"; false; fi
	@grep -E '^(cells|registers|area) ' $(@D)/synth.log

# the regulariser term of revision B as library cells, written for the arrivals of the routed layout
TERM_NETLIST := $(REVB_DIR)/term/regulariser_term.v

$(STAMPS)/revb-term: FORCE
	$(call stamp,eco/regulariser_term.py,)

$(TERM_NETLIST): $(STAMPS)/revb-term
	@mkdir -p $(@D)
	python3 eco/regulariser_term.py --out $@

# the clock leaf of the gain flops, chosen by its slew at tt on the routed layout
GAIN_LEAF := $(ECO_DIR)/gain_leaf.txt

$(STAMPS)/gain-leaf: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(FLOW_DIR)/reports/final_tt_025C_1v80.spef $(CONSTRAINTS) eco/clock_leaves.tcl flow/corners.tcl,$(shell $(PNR_VERSION)))

$(GAIN_LEAF): $(STAMPS)/gain-leaf
	@mkdir -p $(@D)
	ECO_START=$(ROUTED) ECO_START_SPEF=$(FLOW_DIR)/reports/final_tt_025C_1v80.spef ECO_OUT=$(ECO_DIR) \
		$(PNR) eco/clock_leaves.tcl > $(ECO_DIR)/clock_leaves.log 2>&1 || (tail -20 $(ECO_DIR)/clock_leaves.log; false)
	@cat $(ECO_DIR)/clock_leaves.txt

# the change as a script on the routed database, then its timing
# The script stops over ECO_ADDED_LIMIT new cells, the budget of the requirements. The limit is
# part of the stamp, so that a database written under a raised limit is not taken for one within it.
ECO_ADDED_LIMIT ?= 150

eco: $(ECO_GDS)

$(STAMPS)/eco: $(ROUTED) $(TERM_NETLIST) $(GAIN_LEAF) FORCE
	$(call stamp,$(ROUTED) $(TERM_NETLIST) $(GAIN_LEAF) eco/revb.tcl $(CONSTRAINTS) flow/corners.tcl flow/timing.tcl $(SRAM_VIEWS) $(SLOW_LIB) $(FAST_LIB),limit $(ECO_ADDED_LIMIT) $(shell $(PNR_VERSION)))

$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(@D)
	ECO_START=$(ROUTED) ECO_NETLIST=$(TERM_NETLIST) ECO_GAIN_LEAF=$$(cat $(GAIN_LEAF)) ECO_OUT=$(ECO_DIR) \
		ECO_ADDED_LIMIT=$(ECO_ADDED_LIMIT) $(PNR) eco/revb.tcl > $(ECO_DIR)/eco.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/eco.log; false)
	@grep -E '^eco: ' $(ECO_DIR)/eco.log
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in $(MODES); do \
		log=$(ECO_DIR)/final_$${mode}_$$corner.log; \
		FLOW_BUILD=$(ECO_DIR) REPORT_STAGE=final REPORT_MODE=$$mode REPORT_CORNER=$$corner $(PNR) flow/timing.tcl \
			> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		awk -v mode=$$mode -v corner=$$corner '/^worst slack max/ {ws = $$4} /^tns max/ {ts = $$3} \
			/^worst slack min/ {wh = $$4} /^tns min/ {th = $$3} \
			END {printf "eco %s %s: setup %s (tns %s), hold %s (tns %s)\n", mode, corner, ws, ts, wh, th}' $$log; \
	done; done

$(STAMPS)/eco-gds: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DIR)/final.def $(GDS_INPUTS) $(TECH_LEF) $(CELL_LEF) $(filter %.lef,$(SRAM_VIEWS)),)

$(ECO_GDS): $(STAMPS)/eco-gds
	python3 flow/gds.py --def $(ECO_DIR)/final.def --top $(TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(filter %.lef,$(SRAM_VIEWS))) \
		--gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),--gds $(SRAM_KIT)/gds/$(sram).gds) \
		--out $@ > $(ECO_DIR)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/gds.log; false)

# the layout after the ECO against the RTL of revision B
revb-equiv: $(ECO_DB) $(REVB_NETLIST)
	@$(SYNTH_ENV) SYNTH_RTL="$(REVB_RTL)" SYNTH_RADIUS=$(RADIUS) $(EQUIV) --dir $(BUILD)/equiv_revb \
		--flow-netlist $(REVB_NETLIST) --db $(ECO_DB)

# revision B's routed layout with the cells of its ECO marked, whole and around the ECO
runs/revb.png runs/revb_eco.png &: $(ECO_DB) $(ROUTED) flow/revb_picture.tcl
	PICTURE_BEFORE=$(FLOW_DIR)/final.def PICTURE_AFTER=$(ECO_DIR)/final.def PICTURE_OUT=runs/revb.png \
		PICTURE_ZOOM_OUT=runs/revb_eco.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/revb_picture.tcl \
		> $(ECO_DIR)/picture.log 2>&1 || (tail -20 $(ECO_DIR)/picture.log; false)
	@grep -E '^picture: [0-9]+ cells|^picture: zoomed area' $(ECO_DIR)/picture.log

# the outline and pins of revision B against those of revision A
.PHONY: revb-pins
revb-pins: $(ECO_DB) $(ROUTED)
	python3 scripts/pin_map.py --def $(FLOW_DIR)/final.def --same-as $(ECO_DIR)/final.def
# views for the chip of each revision: GDS, abstract, timing and LVS netlists, SPEF at each corner,
# a Liberty model of each mode at each corner and the constraints of each mode, in
# handoff/pecten_pfc_REVISION with their logs in handoff/work_REVISION
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := $(MODES)
HANDOFF_LAYOUT_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_lvs.v $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc)
# every view that the folder holds and the check expects, those of other steps included
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(TOP)_chains.txt

HANDOFF_LIB_ss_100C_1v60 := $(SLOW_LIB)
HANDOFF_LIB_tt_025C_1v80 := $(TYPICAL_LIB)
HANDOFF_LIB_ff_n40C_1v95 := $(FAST_LIB)

LAYOUT_DB_$(LAYOUT_NAME) := $(FINAL_DB)
LAYOUT_DEF_$(LAYOUT_NAME) := $(FINAL_DEF)
LAYOUT_GDS_$(LAYOUT_NAME) := $(FINAL_GDS)
LAYOUT_DB_revb := $(ECO_DB)
LAYOUT_DEF_revb := $(ECO_DIR)/final.def
LAYOUT_GDS_revb := $(ECO_GDS)

handoff: $(HANDOFF_DIR)/$(TOP)_$(LAYOUT_NAME)/$(TOP).gds

revb-handoff: $(HANDOFF_DIR)/$(TOP)_revb/$(TOP).gds

.SECONDEXPANSION:
.PRECIOUS: $(STAMPS)/handoff-% $(STAMPS)/flat-%

$(STAMPS)/handoff-%: $$(LAYOUT_DB_$$*) $$(LAYOUT_GDS_$$*) FORCE
	$(call stamp,$(LAYOUT_DB_$*) $(LAYOUT_GDS_$*) $(CONSTRAINTS) flow/corners.tcl flow/extract.tcl flow/model_mode.tcl flow/handoff.tcl \
		$(SRAM_VIEWS) $(TECH_LEF) $(CELL_LEF) $(SLOW_LIB) $(TYPICAL_LIB) $(FAST_LIB),$(shell $(PNR_VERSION)))

# The folder keeps the views of other steps that HANDOFF_VIEWS lists and loses any other file.
# The work folder stays, since make has already taken flat.done there as made when the views come
# out the same. The corners come first, since the models and the constraints of each mode are
# written against their SPEF.
$(HANDOFF_DIR)/$(TOP)_%/$(TOP).gds: $(STAMPS)/handoff-%
	@mkdir -p $(@D) $(HANDOFF_DIR)/work_$*
	@for file in $(@D)/*; do \
		case " $(filter-out $(HANDOFF_LAYOUT_VIEWS),$(HANDOFF_VIEWS)) " in *" $${file##*/} "*) ;; *) rm -f $$file;; esac; \
	done
	@for part in abstract $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/work_$*/$$part.log; \
		HANDOFF_PART=$$part HANDOFF_DB=$(LAYOUT_DB_$*) HANDOFF_DIR=$(@D) HANDOFF_WORK=$(HANDOFF_DIR)/work_$* \
			$(PNR) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/work_$*/model_$${mode}_$$corner.log; \
		HANDOFF_PART=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DB=$(LAYOUT_DB_$*) HANDOFF_DIR=$(@D) \
			HANDOFF_WORK=$(HANDOFF_DIR)/work_$* $(PNR) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@for part in $(HANDOFF_MODES); do \
		log=$(HANDOFF_DIR)/work_$*/$$part.log; \
		HANDOFF_PART=$$part HANDOFF_DB=$(LAYOUT_DB_$*) HANDOFF_DIR=$(@D) HANDOFF_WORK=$(HANDOFF_DIR)/work_$* \
			$(PNR) flow/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	cp $(LAYOUT_GDS_$*) $@
	@ls $(@D)

# the views against their layout: the abstract against the routed DEF, the timing netlist linked on
# Liberty alone with each corner's SPEF, each timing model against flat timing in its mode at its
# corner, each mode's constraints read alone
$(STAMPS)/flat-%: $(HANDOFF_DIR)/$(TOP)_%/$(TOP).gds FORCE
	$(call stamp,$(LAYOUT_DB_$*) $(addprefix $(HANDOFF_DIR)/$(TOP)_$*/,$(HANDOFF_LAYOUT_VIEWS)) $(CONSTRAINTS) flow/corners.tcl \
		flow/model_mode.tcl flow/boundary.tcl flow/handoff_sdc.tcl flow/link.tcl $(SRAM_VIEWS) $(SLOW_LIB) $(TYPICAL_LIB) \
		$(FAST_LIB),$(shell $(PNR_VERSION)) $(shell $(STA_VERSION)))

$(HANDOFF_DIR)/work_%/flat.done: $(STAMPS)/flat-%
	@rm -f $@
	@for pair in $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_LIB_$(corner))); do \
		corner=$${pair%%:*}; log=$(@D)/link_$$corner.log; \
		LINK_CORNER=$$corner LINK_VIEWS=$(HANDOFF_DIR)/$(TOP)_$* LINK_LIBERTY="$${pair#*:} $(filter %.lib,$(SRAM_VIEWS))" \
			$(STA) flow/link.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(@D)/boundary_$${mode}_$$corner.log; \
		BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner BOUNDARY_DB=$(LAYOUT_DB_$*) BOUNDARY_VIEWS=$(HANDOFF_DIR)/$(TOP)_$* \
			BOUNDARY_OUT=$(@D)/boundary_$${mode}_$$corner.txt $(PNR) flow/boundary.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
	done; done
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(@D)/alone_$${mode}_$$corner.log; \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/$(TOP)_$* HANDOFF_WORK=$(@D) \
			$(PNR) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done
	@touch $@

define check_views
	python3 scripts/check_views.py --views $(HANDOFF_DIR)/$(TOP)_$(1) --work $(HANDOFF_DIR)/work_$(1) \
		--def $(LAYOUT_DEF_$(1)) --gds $(LAYOUT_GDS_$(1)) $(addprefix --view ,$(HANDOFF_VIEWS)) \
		$(addprefix --mode ,$(HANDOFF_MODES)) $(addprefix --corner ,$(HANDOFF_CORNERS))
endef

check-views: $(HANDOFF_DIR)/work_$(LAYOUT_NAME)/flat.done layout-scan-view
	$(call check_views,$(LAYOUT_NAME))

revb-check-views: $(HANDOFF_DIR)/work_revb/flat.done revb-scan-view
	$(call check_views,revb)

# the views of another layout (VIEWS_LAYOUT), whose chain view is written first
.PHONY: views-check
views-check: $(HANDOFF_DIR)/work_$(VIEWS_LAYOUT)/flat.done
	$(call check_views,$(VIEWS_LAYOUT))

# the project's own scripts on each routed layout, each revision into its own folder
# The ECO chains the four LOWLIGHT_GAIN flops into one pix_clk chain of revision B. Its net edits
# do not reach the DEF's scan records, so each view is traced from the netlist of its database.
REVB_SCAN_ADDED := u_regs.cfg_lowlight_gain*:4
LAYOUT_SCAN := SIM_DB=$(FINAL_DB) SCAN_SIM_DIR=$(BUILD)/checks_$(LAYOUT_NAME)/scan_sim SCAN_VIEW=$(HANDOFF_DIR)/$(TOP)_$(LAYOUT_NAME)/$(TOP)_chains.txt
REVB_SCAN := SIM_DB=$(ECO_DB) SCAN_SIM_DIR=$(BUILD)/checks_revb/scan_sim SCAN_VIEW=$(HANDOFF_DIR)/$(TOP)_revb/$(TOP)_chains.txt \
	SCAN_ADDED='$(REVB_SCAN_ADDED)'

layout-scan-view: $(FINAL_DB)
	$(MAKE) --no-print-directory scan-view $(LAYOUT_SCAN)

layout-scan-sim: layout-scan-view
	$(MAKE) --no-print-directory scan-sim $(LAYOUT_SCAN)

layout-xprop-sim: $(FINAL_DB)
	$(MAKE) --no-print-directory xprop-sim SIM_DB=$(FINAL_DB) XPROP_SIM_DIR=$(BUILD)/checks_$(LAYOUT_NAME)/xprop_sim

layout-clock-report: $(FINAL_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(FINAL_DB) CLOCK_DIR=$(BUILD)/checks_$(LAYOUT_NAME)/clock_report

revb-scan-view: $(ECO_DB)
	$(MAKE) --no-print-directory scan-view $(REVB_SCAN)

revb-scan-sim: revb-scan-view
	$(MAKE) --no-print-directory scan-sim $(REVB_SCAN)

revb-xprop-sim: $(ECO_DB)
	$(MAKE) --no-print-directory xprop-sim SIM_DB=$(ECO_DB) XPROP_SIM_DIR=$(BUILD)/checks_revb/xprop_sim

revb-clock-report: $(ECO_DB)
	$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(ECO_DB) CLOCK_DIR=$(BUILD)/checks_revb/clock_report

# scan capture of a layout's netlist, each flop against the next state of its synthesis netlist in
# functional mode, from the chains of a scan chain view (CAPTURE_NETLIST takes another netlist)
CAPTURE_DIR ?= $(BUILD)/capture
CAPTURE_NETLIST ?=
CAPTURE_REFERENCE ?= $(NETLIST)
CAPTURE_CHAINS ?= $(SCAN_SIM_DIR)/$(TOP)_chains.txt
CAPTURE_PATTERNS ?= --pix-patterns 256 --reg-patterns 64
# the ECO's map from the flops it took to the RTL registers they hold
CAPTURE_MAP ?=

.PHONY: capture-check layout-capture-check revb-capture-check
capture-check: $(SIM_DB) $(CAPTURE_REFERENCE)
	$(if $(CAPTURE_NETLIST),@mkdir -p $(CAPTURE_DIR),$(call sim_netlist,$(CAPTURE_DIR)))
	python3 scripts/capture_check.py --netlist $(or $(CAPTURE_NETLIST),$(CAPTURE_DIR)/netlist.v) \
		--reference $(CAPTURE_REFERENCE) --chains $(CAPTURE_CHAINS) --testbench tests/capture_tb.sv \
		--models $(SIM_MODELS) --simulator $(CAPTURE_SIM) --out $(CAPTURE_DIR) $(CAPTURE_PATTERNS) \
		$(if $(CAPTURE_MAP),--map $(CAPTURE_MAP))

# Each revision reads the chain view kept with its hand-off views, which must be written first.
layout-capture-check: layout-scan-view $(NETLIST)
	$(MAKE) --no-print-directory capture-check SIM_DB=$(FINAL_DB) CAPTURE_DIR=$(BUILD)/checks_$(LAYOUT_NAME)/capture \
		CAPTURE_NETLIST=$(BUILD)/checks_$(LAYOUT_NAME)/scan_sim/netlist.v \
		CAPTURE_CHAINS=$(HANDOFF_DIR)/$(TOP)_$(LAYOUT_NAME)/$(TOP)_chains.txt

# each clock gate of an SRAM port clock with its output stuck at 0, and its enable stuck at 0 and
# at 1, in a copy of the layout's netlist a fault, through the capture check; every stuck-at-0
# fault must be caught (the derivative has twelve such gates)
SRAM_CLOCK_GATES ?= 12

.PHONY: layout-gate-faults
layout-gate-faults: layout-capture-check
	python3 scripts/gate_faults.py --netlist $(BUILD)/checks_$(LAYOUT_NAME)/scan_sim/netlist.v --reference $(NETLIST) \
		--chains $(HANDOFF_DIR)/$(TOP)_$(LAYOUT_NAME)/$(TOP)_chains.txt --testbench tests/capture_tb.sv \
		--models $(SIM_MODELS) --simulator $(CAPTURE_SIM) --out $(BUILD)/checks_$(LAYOUT_NAME)/gate_faults \
		$(CAPTURE_PATTERNS) --jobs 4 --gates $(SRAM_CLOCK_GATES)

revb-capture-check: revb-scan-view $(REVB_NETLIST)
	$(MAKE) --no-print-directory capture-check SIM_DB=$(ECO_DB) CAPTURE_DIR=$(BUILD)/checks_revb/capture \
		CAPTURE_NETLIST=$(BUILD)/checks_revb/scan_sim/netlist.v \
		CAPTURE_REFERENCE=$(REVB_NETLIST) CAPTURE_CHAINS=$(HANDOFF_DIR)/$(TOP)_revb/$(TOP)_chains.txt

# the whole sign-off run of each revision
layout-signoff: $(FINAL_GDS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_$(LAYOUT_NAME)

revb-signoff: $(ECO_GDS) $(REVB_NETLIST) $(REVB_BENCH)
	$(SIGNOFF) run $(REVB_SIGNOFF_CONFIG) --out $(BUILD)/signoff_revb

# Power of the final layout in func at the typical corner, by the flow's own report with activity
# simulated on the layout's netlist: the whole of the bench's workload run, and the window of the
# peak stripe. Each is split by unit, by the flow's additions and by drive strength, with the power
# that the limits add to each SRAM. layout-power-signoff splits a sign-off run's own table the same
# way (POWER_SIGNOFF_OUT, the run's folder).
POWER_DIR := $(BUILD)/power_$(LAYOUT_NAME)
POWER_SRAM_MW := 5.0
POWER_SIGNOFF_OUT ?= $(BUILD)/signoff_$(LAYOUT_NAME)
# the typical corner's parasitics, the flow's own unless a file is given (such as a sign-off run's)
POWER_SPEF ?=
BENCH_DIR := $(dir $(firstword $(REVB_BENCH)))
PEAK_HEIGHT := 48
POWER_MODELS := $(filter %.v,$(SIM_MODELS))

define power_run
	FLOW_BUILD=$(FINAL_DIR) POWER_STAGE=final POWER_SAIF=$(POWER_DIR)/$(1)/activity.saif POWER_SCOPE=$(2) POWER_SPEF=$(POWER_SPEF) \
		POWER_OUT=$(POWER_DIR)/$(1)/power $(PNR) flow/power.tcl > $(POWER_DIR)/$(1)/power.log 2>&1 \
		|| (tail -20 $(POWER_DIR)/$(1)/power.log; false)
	python3 scripts/power_breakdown.py --instances $(POWER_DIR)/$(1)/power/instances.tsv \
		--netlist $(POWER_DIR)/netlist.v --models $(POWER_MODELS) --macro-mw $(POWER_SRAM_MW) \
		--saif $$(ls $(POWER_DIR)/$(1)/window.saif 2>/dev/null || echo $(POWER_DIR)/$(1)/run.saif) \
		--label "$(LAYOUT_NAME), $(1), flow report" \
		--json $(POWER_DIR)/$(1)/breakdown.json --rst $(POWER_DIR)/$(1)/breakdown.rst
endef

.PHONY: layout-power layout-power-signoff
layout-power: SIM_DB = $(FINAL_DB)
layout-power: $(FINAL_DB) $(REVB_BENCH)
	$(call sim_netlist,$(POWER_DIR))
	PASS_LINE='^BENCH PASS' $(ACTIVITY_SIM) $(POWER_DIR)/workload $(BENCH_DIR)pecten_pfc_tb.sv $(POWER_DIR)/netlist.v \
		pecten_pfc_tb.dut $(SIM_MODELS) $(BENCH_DIR)pfc_model.sv +test=workload
	$(call power_run,workload,pecten_pfc_tb/dut)
	@mkdir -p $(POWER_DIR)/peak
	python3 scripts/peak_scene.py --height $(PEAK_HEIGHT) --hex $(POWER_DIR)/peak/peak_scene.hex \
		--counts $(POWER_DIR)/peak/peak_counts.txt
	$(ACTIVITY_SIM) $(POWER_DIR)/peak tests/peak_tb.sv $(POWER_DIR)/netlist.v peak_tb.dut $(SIM_MODELS) \
		+incdir+$(BENCH_DIR) +peak_dir=$(POWER_DIR)/peak
	$(call power_run,peak,peak_tb/dut)

layout-power-signoff: SIM_DB = $(FINAL_DB)
layout-power-signoff: $(FINAL_DB)
	$(call sim_netlist,$(POWER_DIR))
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF_OUT)/power/instances.tsv \
		--report $(POWER_SIGNOFF_OUT)/report.json --netlist $(POWER_DIR)/netlist.v --models $(POWER_MODELS) \
		--synth $(NETLIST) --macro-mw $(POWER_SRAM_MW) $(if $(wildcard $(POWER_DIR)/workload/run.saif),--saif $(POWER_DIR)/workload/run.saif) \
		--label "$(LAYOUT_NAME), workload, sign-off report" \
		--json $(POWER_DIR)/signoff_breakdown.json --rst $(POWER_DIR)/signoff_breakdown.rst

# Setup through the stages where the spare clusters stand dense, with the drives on their worst
# paths, and what a spare BUF_4 tapped into each stage's worst path at the clusters' reach costs
.PHONY: layout-dense-stages
layout-dense-stages: $(FINAL_DB)
	@mkdir -p $(BUILD)/checks_$(LAYOUT_NAME)
	FLOW_BUILD=$(FINAL_DIR) DENSE_STAGE=final $(PNR) flow/dense_stages.tcl > $(BUILD)/checks_$(LAYOUT_NAME)/dense_stages.log 2>&1 \
		|| (tail -20 $(BUILD)/checks_$(LAYOUT_NAME)/dense_stages.log; false)
	@grep '^dense: ' $(BUILD)/checks_$(LAYOUT_NAME)/dense_stages.log
	@set -f; for pattern in $$(echo 'source flow/settings.tcl; puts $$settings::spare_dense' | FLOW_SETTINGS=$(FLOW_SETTINGS) tclsh); do \
		FLOW_BUILD=$(FINAL_DIR) TAP_STAGE=final TAP_PATTERN="$$pattern" $(PNR) flow/spare_tap.tcl \
			> $(BUILD)/checks_$(LAYOUT_NAME)/spare_tap.log 2>&1 || { tail -20 $(BUILD)/checks_$(LAYOUT_NAME)/spare_tap.log; exit 1; }; \
		grep '^tap: ' $(BUILD)/checks_$(LAYOUT_NAME)/spare_tap.log; \
	done

# the routed layout against the floorplan and scan plan
.PHONY: layout-check-floorplan
layout-check-floorplan: $(FINAL_DB)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(FINAL_DEF)

# the SRAM read paths of the routed layout at each corner, half a pix_clk period each (estimates,
# since the macros have a typical Liberty only)
.PHONY: layout-sram-read
define sram_read
	@mkdir -p $(3)
	@for corner in $(CLOCK_CORNERS); do \
		log=$(3)/$$corner.log; \
		SRAM_CORNER=$$corner SRAM_DB=$(1)/final.odb SRAM_SPEF=$(1)/reports/final_$$corner.spef \
			SRAM_OUT=$(3)/$$corner.txt FLOW_BUILD=$(1) $(PNR) flow/sram_read.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep '^sram: ' $$log; \
	done
endef

layout-sram-read: $(FINAL_DB)
	$(call sram_read,$(FINAL_DIR),,$(BUILD)/checks_$(LAYOUT_NAME)/sram_read)

# the same report on another layout's folder (SRAM_READ_LAYOUT, with its final.odb and SPEF)
.PHONY: sram-read
sram-read:
	$(call sram_read,$(SRAM_READ_LAYOUT),,$(SRAM_READ_OUT))

# the same reports and the floorplan check on revision B's ECO layout
.PHONY: revb-sram-read revb-check-floorplan
revb-sram-read: $(ECO_DB)
	$(call sram_read,$(ECO_DIR),,$(BUILD)/checks_revb/sram_read)

revb-check-floorplan: $(ECO_DB)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_DIR)/final.def

# Revision A's checks are those of the layout that the flow builds.
reva-scan-view: layout-scan-view
reva-scan-sim: layout-scan-sim
reva-xprop-sim: layout-xprop-sim
reva-clock-report: layout-clock-report
reva-capture-check: layout-capture-check
reva-signoff: layout-signoff
reva-check-floorplan: layout-check-floorplan
reva-sram-read: layout-sram-read

# The 100 MHz speed grade: the whole flow again, in a build folder of its own, from a copy of
# revision B's RTL with the grade's own patch, under the grade's constraints and flow settings.
# grade-TARGET makes TARGET of that build (grade-place, grade-gds, grade-handoff, ...), and the
# grade's checks are grade-scan-sim, grade-capture-check, grade-xprop-sim, grade-clock-report and
# grade-signoff.
GRADE := $(TOP)_100mhz
GRADE_SOURCES := grade_100mhz
GRADE_DESIGN := $(GRADE_SOURCES)/design.json
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")
# the grade's own RTL patch, applied after revision B's when the folder holds one
GRADE_PATCH ?= $(wildcard $(GRADE_SOURCES)/rtl.patch)
GRADE_SETTINGS := $(GRADE_SOURCES)/flow.tcl
GRADE_CONSTRAINTS := $(wildcard $(GRADE_SOURCES)/*.sdc)

GRADE_MAKE = $(MAKE) --no-print-directory GRADE_BUILD_OF=$(GRADE) BUILD=$(GRADE_BUILD) LAYOUT_NAME=100mhz REPAIR=1 RTL="$(GRADE_RTL)" SPARE_REACH=150 \
	FLOW_SDC=$(GRADE_SOURCES)/flow.sdc CONSTRAINTS_DIR=$(GRADE_SOURCES) \
	CONSTRAINTS="$(CONSTRAINTS) $(GRADE_CONSTRAINTS)" FLOW_SETTINGS=$(GRADE_SETTINGS) \
	SIGNOFF_CONFIG=signoff/$(GRADE).toml

# The grade's own build (GRADE_MAKE) leaves these rules out, since its RTL is made here.
ifndef GRADE_BUILD_OF
.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)

# revision B's RTL, then the grade's patch, in a copy
$(STAMPS)/grade-rtl: FORCE
	$(call stamp,$(RTL) eco/revb_rtl.patch $(GRADE_PATCH),)

$(GRADE_RTL) &: $(STAMPS)/grade-rtl
	rm -rf $(GRADE_BUILD)/rtl
	@mkdir -p $(GRADE_BUILD)
	cp -r rtl $(GRADE_BUILD)/rtl
	cd $(GRADE_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_rtl.patch
	$(if $(GRADE_PATCH),cd $(GRADE_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(GRADE_PATCH))

# the checks of the grade's layout by their names in its build
GRADE_INNER_scan-view := layout-scan-view
GRADE_INNER_scan-sim := layout-scan-sim
GRADE_INNER_xprop-sim := layout-xprop-sim
GRADE_INNER_clock-report := layout-clock-report
GRADE_INNER_capture-check := layout-capture-check
GRADE_INNER_gate-faults := layout-gate-faults
GRADE_INNER_signoff := layout-signoff
GRADE_INNER_power := layout-power
GRADE_INNER_power-signoff := layout-power-signoff
GRADE_INNER_dense-stages := layout-dense-stages
GRADE_INNER_sram-read := layout-sram-read
GRADE_INNER_check-floorplan := layout-check-floorplan

# CI: the lock, design, bench, coverage and mutants of the grade's configuration, and its STATUS
# test through the ports at 10 ns
.PHONY: ci-grade
ci-grade: $(GRADE_RTL) $(REVB_BENCH)
	$(GRADE_MAKE) views
	$(SIGNOFF) run signoff/$(GRADE).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_grade
	$(MAKE) --no-print-directory grade-status-port-sim

# The grade's sign-off runs its function on revision B's bench.
grade-signoff: $(REVB_BENCH)

grade-%: $(GRADE_RTL) FORCE
	$(GRADE_MAKE) $(or $(GRADE_INNER_$*),$*)

# the outline and pins of the grade against those of revision A
.PHONY: grade-pins
grade-pins: $(ROUTED) grade-gds
	python3 scripts/pin_map.py --def $(FLOW_DIR)/final.def --same-as $(GRADE_BUILD)/repair/final.def

# Revision C of the grade: its RTL and bench as copies with the change applied, and its layout as a
# metal-only ECO on the grade's repaired routed database.
REVC := $(GRADE)_revc
REVC_DESIGN := designs/$(REVC).json
REVC_BUILD := $(BUILD)/$(REVC)
REVC_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVC_DESIGN)'))['files']))")
REVC_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(REVC_DESIGN)'))['bench']['files']))")

# Revision C's register structure, which decides its RTL patch and the ECO's map together: "split",
# the qualify register kept with each channel's chroma test held beside it, or "common", the qualify
# register holding the common tests alone beside the two chroma tests.
REVC_STRUCTURE := common
REVC_PATCH := eco/revc_$(REVC_STRUCTURE)_rtl.patch

.PHONY: revc-rtl revc-tb
revc-rtl: $(REVC_RTL)

# the grade's RTL, then revision C's change, in a copy
$(STAMPS)/revc-rtl: FORCE
	$(call stamp,$(RTL) eco/revb_rtl.patch $(GRADE_PATCH) $(REVC_PATCH),)

$(REVC_RTL) &: $(STAMPS)/revc-rtl
	rm -rf $(REVC_BUILD)/rtl
	@mkdir -p $(REVC_BUILD)
	cp -r rtl $(REVC_BUILD)/rtl
	cd $(REVC_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_rtl.patch
	$(if $(GRADE_PATCH),cd $(REVC_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(GRADE_PATCH))
	cd $(REVC_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(REVC_PATCH)

# revision B's bench, then revision C's change, in a copy
revc-tb: $(REVC_BENCH)

$(STAMPS)/revc-tb: FORCE
	$(call stamp,$(BENCH_FILES) eco/revb_tb.patch eco/revc_tb.patch,)

$(REVC_BENCH) &: $(STAMPS)/revc-tb
	rm -rf $(REVC_BUILD)/tb
	@mkdir -p $(REVC_BUILD)
	cp -r tb $(REVC_BUILD)/tb
	cd $(REVC_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_tb.patch
	cd $(REVC_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revc_tb.patch

# CI: the design, bench, coverage and mutants of revision C's configuration, and its STATUS test
# through the ports at 10 ns (after the names of revision C's copies, which its prerequisites need)
.PHONY: ci-revc
ci-revc: $(REVC_RTL) $(REVC_BENCH)
	$(GRADE_MAKE) views
	$(SIGNOFF) run signoff/$(REVC).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_revc
	$(MAKE) --no-print-directory revc-status-port-sim

# revision C's RTL synthesised as the grade's, the reference of its equivalence and capture checks
REVC_NETLIST := $(REVC_BUILD)/synth/$(TOP).v
REVC_MAKE = $(MAKE) --no-print-directory GRADE_BUILD_OF=$(REVC) BUILD=$(REVC_BUILD) RTL="$(REVC_RTL)" \
	FLOW_SDC=$(GRADE_SOURCES)/flow.sdc CONSTRAINTS_DIR=$(GRADE_SOURCES) CONSTRAINTS="$(CONSTRAINTS) $(GRADE_CONSTRAINTS)" \
	FLOW_SETTINGS=$(GRADE_SETTINGS)

.PHONY: revc-synth revc-eco
revc-synth: $(REVC_RTL)
	$(REVC_MAKE) synth

$(REVC_NETLIST): revc-synth

# The ECO: a plan from the grade's routed netlist, its edits on the database, the touched nets
# routed in a scratch session that holds every other net as special wiring, and their wiring
# spliced into the grade's DEF.
GRADE_FINAL := $(GRADE_BUILD)/repair
REVC_ECO_DIR := $(REVC_BUILD)/eco
REVC_ECO_DB := $(REVC_ECO_DIR)/final.odb
REVC_ECO_GDS := $(REVC_ECO_DIR)/final.gds
REVC_ECO_INPUTS := eco/revc_plan.py eco/revc.tcl eco/revc_route.tcl eco/revc_splice.py scripts/netlist.py flow/setup.tcl \
	flow/extract.tcl $(GRADE_SETTINGS)

revc-eco: $(REVC_ECO_GDS)

# The candidate circuit that the ECO makes, by its number in the plan's list, chosen by the trial
# timing below (run r25).
REVC_CANDIDATE := 0
REVC_STRUCTURES := split common

# The go or no-go check before routing: each candidate of the plan made on the grade's routed
# database by the ECO script and timed with its nets estimated from the placed pins and the grade's
# extraction on the rest. The estimate's wire is scaled by the ratio of extracted to estimated wire
# capacitance on release 1.3's routed revision C (run r25); revc-trial-calibrate measures it again.
REVC_TRIAL_DIR := $(REVC_BUILD)/trial
REVC_TRIAL_WIRE := 1.63
REVC_TRIAL_ENV = VIEWS_DIR=$(GRADE_BUILD)/views CONSTRAINTS_DIR=$(GRADE_SOURCES) FLOW_SETTINGS=$(GRADE_SETTINGS) \
	FLOW_BUILD=$(REVC_TRIAL_DIR)

.PHONY: revc-trial revc-trial-calibrate
revc-trial: $(GRADE_FINAL)/final.odb
	rm -rf $(REVC_TRIAL_DIR)
	@mkdir -p $(REVC_TRIAL_DIR)
	NETLIST_DB=$(GRADE_FINAL)/final.odb NETLIST_OUT=$(REVC_TRIAL_DIR)/base.v VIEWS_DIR=$(GRADE_BUILD)/views $(PNR) flow/netlist.tcl \
		> $(REVC_TRIAL_DIR)/netlist.log 2>&1 || (tail -20 $(REVC_TRIAL_DIR)/netlist.log; false)
	python3 eco/revc_plan.py --netlist $(REVC_TRIAL_DIR)/base.v --def $(GRADE_FINAL)/final.def --models $(SIM_MODELS) \
		--liberty $(SLOW_LIB) --plan /dev/null --map /dev/null --candidates $(REVC_TRIAL_DIR)/candidates.txt \
		> $(REVC_TRIAL_DIR)/plan.log 2>&1 || (cat $(REVC_TRIAL_DIR)/plan.log; false)
	@set -e; for structure in $(REVC_STRUCTURES); do for number in $$(cut -d' ' -f1 $(REVC_TRIAL_DIR)/candidates.txt); do \
		dir=$(REVC_TRIAL_DIR)/$$structure-$$number; mkdir -p $$dir; \
		python3 eco/revc_plan.py --netlist $(REVC_TRIAL_DIR)/base.v --def $(GRADE_FINAL)/final.def --models $(SIM_MODELS) \
			--liberty $(SLOW_LIB) --plan $$dir/plan.txt --map $$dir/spare_map.txt --candidates $$dir/candidates.txt \
			--structure $$structure --candidate $$number --ends $$dir/ends.txt > $$dir/plan.log 2>&1 \
			|| { cat $$dir/plan.log; exit 1; }; \
		ECO_START=$(GRADE_FINAL)/final.odb ECO_PLAN=$$dir/plan.txt ECO_OUT=$$dir VIEWS_DIR=$(GRADE_BUILD)/views \
			$(PNR) eco/revc.tcl > $$dir/eco.log 2>&1 || { tail -20 $$dir/eco.log; exit 1; }; \
		grep '^eco plan: [a-z]*_departs_s19' $$dir/plan.log | sed 's/^eco plan: /'$$structure' candidate '$$number': /'; \
		python3 scripts/spef_filter.py --spef $(GRADE_FINAL)/reports/final_ss_100C_1v60.spef --exclude $$dir/touched.txt \
			--new $$dir/new_nets.txt --out $$dir/grade.spef; \
		$(REVC_TRIAL_ENV) TRIAL_DB=$$dir/patched.odb TRIAL_SPEF=$$dir/grade.spef TRIAL_NETS=$$dir/touched.txt \
			TRIAL_ENDS=$$dir/ends.txt TRIAL_WIRE=$(REVC_TRIAL_WIRE) TRIAL_OUT=$$dir/trial.txt \
			$(PNR) eco/revc_trial.tcl > $$dir/trial.log 2>&1 || { tail -20 $$dir/trial.log; exit 1; }; \
	done; done
	python3 scripts/trial_table.py --dir $(REVC_TRIAL_DIR) --structures $(REVC_STRUCTURES) --out $(REVC_TRIAL_DIR)/table.txt
	@cat $(REVC_TRIAL_DIR)/table.txt

# The trial's table on the routed ECO, its nets extracted as sign-off extracts them: the same
# endpoints and nets as before routing.
.PHONY: revc-routed-table
revc-routed-table: $(REVC_ECO_DB)
	$(REVC_TRIAL_ENV) TRIAL_DB=$(REVC_ECO_DB) TRIAL_SPEF=$(REVC_ECO_DIR)/reports/final_ss_100C_1v60.spef \
		TRIAL_NETS=$(REVC_ECO_DIR)/rerouted.txt TRIAL_ENDS=$(REVC_ECO_DIR)/ends.txt TRIAL_WIRE=1 \
		TRIAL_OUT=$(REVC_ECO_DIR)/routed_table.txt $(PNR) eco/revc_trial.tcl > $(REVC_ECO_DIR)/routed_table.log 2>&1 \
		|| (tail -20 $(REVC_ECO_DIR)/routed_table.log; false)
	@cat $(REVC_ECO_DIR)/routed_table.txt

# the ratio of extracted to estimated wire capacitance on the ECO's routed nets
revc-trial-calibrate: $(REVC_ECO_DB)
	$(REVC_TRIAL_ENV) TRIAL_DB=$(REVC_ECO_DB) TRIAL_NETS=$(REVC_ECO_DIR)/rerouted.txt \
		TRIAL_CALIBRATE=$(REVC_ECO_DIR)/reports/final_ss_100C_1v60.spef $(PNR) eco/revc_trial.tcl 2>&1 | grep '^trial calibration: '

$(GRADE_FINAL)/final.odb: grade-gds

$(STAMPS)/revc-eco: $(GRADE_FINAL)/final.odb FORCE
	$(call stamp,$(GRADE_FINAL)/final.odb $(GRADE_FINAL)/final.def $(REVC_ECO_INPUTS) flow/corners.tcl flow/timing.tcl $(CONSTRAINTS) \
		$(GRADE_CONSTRAINTS) $(SLOW_LIB) $(FAST_LIB),$(shell $(PNR_VERSION)) candidate $(REVC_CANDIDATE) $(REVC_STRUCTURE))

$(REVC_ECO_DB): $(STAMPS)/revc-eco
	@mkdir -p $(@D)
	NETLIST_DB=$(GRADE_FINAL)/final.odb NETLIST_OUT=$(@D)/base.v VIEWS_DIR=$(GRADE_BUILD)/views $(PNR) flow/netlist.tcl \
		> $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; false)
	python3 eco/revc_plan.py --netlist $(@D)/base.v --def $(GRADE_FINAL)/final.def --models $(SIM_MODELS) \
		--liberty $(SLOW_LIB) --plan $(@D)/plan.txt --map $(@D)/spare_map.txt --candidates $(@D)/candidates.txt \
		--structure $(REVC_STRUCTURE) --candidate $(REVC_CANDIDATE) --ends $(@D)/ends.txt > $(@D)/plan.log 2>&1 \
		|| (cat $(@D)/plan.log; false)
	@cat $(@D)/plan.log
	ECO_START=$(GRADE_FINAL)/final.odb ECO_PLAN=$(@D)/plan.txt ECO_OUT=$(@D) VIEWS_DIR=$(GRADE_BUILD)/views \
		$(PNR) eco/revc.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; false)
	@grep '^eco: ' $(@D)/eco.log
	ECO_STEP=route ECO_DEF=$(@D)/patched.def ECO_OUT=$(@D) VIEWS_DIR=$(GRADE_BUILD)/views \
		$(PNR) eco/revc_route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; false)
	@grep '^eco route: ' $(@D)/route.log
	python3 eco/revc_splice.py --base $(@D)/patched.def --routed $(@D)/routed.def --nets $(@D)/rerouted.txt --out $(@D)/final.def
	ECO_STEP=save ECO_DEF=$(@D)/final.def ECO_OUT=$(@D) VIEWS_DIR=$(GRADE_BUILD)/views \
		$(PNR) eco/revc_route.tcl > $(@D)/save.log 2>&1 || (tail -20 $(@D)/save.log; false)
	@grep '^eco save: ' $(@D)/save.log
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do for mode in $(MODES); do \
		log=$(@D)/final_$${mode}_$$corner.log; \
		FLOW_BUILD=$(@D) REPORT_STAGE=final REPORT_MODE=$$mode REPORT_CORNER=$$corner CONSTRAINTS_DIR=$(GRADE_SOURCES) \
			FLOW_SETTINGS=$(GRADE_SETTINGS) VIEWS_DIR=$(GRADE_BUILD)/views $(PNR) flow/timing.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		awk -v mode=$$mode -v corner=$$corner '/^worst slack max/ {ws = $$4} /^tns max/ {ts = $$3} \
			/^worst slack min/ {wh = $$4} /^tns min/ {th = $$3} \
			END {printf "revision C %s %s: setup %s (tns %s), hold %s (tns %s)\n", mode, corner, ws, ts, wh, th}' $$log; \
	done; done

$(STAMPS)/revc-gds: $(REVC_ECO_DB) FORCE
	$(call stamp,$(REVC_ECO_DIR)/final.def $(GDS_INPUTS) $(TECH_LEF) $(CELL_LEF) $(filter %.lef,$(SRAM_VIEWS)),)

$(REVC_ECO_GDS): $(STAMPS)/revc-gds
	python3 flow/gds.py --def $(REVC_ECO_DIR)/final.def --top $(TOP) --lyt $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) $(addprefix --lef ,$(filter %.lef,$(SRAM_VIEWS))) \
		--gds $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),--gds $(SRAM_KIT)/gds/$(sram).gds) \
		--out $@ > $(REVC_ECO_DIR)/gds.log 2>&1 || (tail -20 $(REVC_ECO_DIR)/gds.log; false)

# Revision C's checks, each in the grade's build with revision C's layout, netlist and map, and its
# hand-off views in a folder of its own. Only the own wiring check reads the grade's DEF.
REVC_CHECKS := $(REVC_BUILD)/checks
REVC_HANDOFF := $(REVC_BUILD)/handoff
REVC_VIEWS := LAYOUT_DB_100mhz_revc=$(REVC_ECO_DB) LAYOUT_DEF_100mhz_revc=$(REVC_ECO_DIR)/final.def \
	LAYOUT_GDS_100mhz_revc=$(REVC_ECO_GDS) HANDOFF_DIR=$(REVC_HANDOFF)
REVC_SCAN := SIM_DB=$(REVC_ECO_DB) SCAN_SIM_DIR=$(REVC_CHECKS)/scan_sim \
	SCAN_VIEW=$(REVC_HANDOFF)/$(TOP)_100mhz_revc/$(TOP)_chains.txt
REVC_PARTS := revc-equiv revc-metal-only revc-scan-view revc-scan-sim revc-capture-check revc-xprop-sim \
	revc-clock-report revc-check-floorplan revc-sram-read revc-status-port-sim revc-handoff revc-check-views \
	revc-pins revc-signoff
.PHONY: $(REVC_PARTS)

revc-equiv: $(REVC_ECO_DB) $(REVC_NETLIST)
	@$(SYNTH_ENV) SYNTH_SDC=$(GRADE_SOURCES)/flow.sdc SYNTH_RTL="$(REVC_RTL)" SYNTH_RADIUS=$(RADIUS) \
		$(EQUIV) --dir $(REVC_BUILD)/equiv --flow-netlist $(REVC_NETLIST) --db $(REVC_ECO_DB) \
		--map $(REVC_ECO_DIR)/spare_map.txt

# The same on a copy of the ECO netlist whose map is wrong for red and blue, since their flops'
# inputs are swapped, which must fail.
REVC_WRONG := $(REVC_BUILD)/equiv_wrong_map
.PHONY: revc-equiv-wrong-map
revc-equiv-wrong-map: $(REVC_ECO_DB) $(REVC_NETLIST)
	@mkdir -p $(REVC_WRONG)
	NETLIST_DB=$(REVC_ECO_DB) NETLIST_OUT=$(REVC_WRONG)/layout.v VIEWS_DIR=$(GRADE_BUILD)/views $(PNR) flow/netlist.tcl \
		> $(REVC_WRONG)/netlist.log 2>&1 || (tail -20 $(REVC_WRONG)/netlist.log; false)
	python3 scripts/swap_inputs.py --netlist $(REVC_WRONG)/layout.v --out $(REVC_WRONG)/swapped.v --pin D \
		--cells $$(awk '$$2 ~ /red_departs_s19$$/ {print $$1}' $(REVC_ECO_DIR)/spare_map.txt) \
		$$(awk '$$2 ~ /blue_departs_s19$$/ {print $$1}' $(REVC_ECO_DIR)/spare_map.txt)
	@if $(SYNTH_ENV) SYNTH_SDC=$(GRADE_SOURCES)/flow.sdc SYNTH_RTL="$(REVC_RTL)" SYNTH_RADIUS=$(RADIUS) \
		$(EQUIV) --dir $(REVC_WRONG)/proof --flow-netlist $(REVC_NETLIST) --netlist $(REVC_WRONG)/swapped.v \
		--map $(REVC_ECO_DIR)/spare_map.txt > $(REVC_WRONG)/equiv.log 2>&1; then cat $(REVC_WRONG)/equiv.log; \
		echo "revc-equiv-wrong-map: FAIL, the swapped netlist passed"; false; \
	elif grep -q '^equiv: FAIL, exit 1 ' $(REVC_WRONG)/equiv.log; then grep -h '^equiv: FAIL' $(REVC_WRONG)/equiv.log; \
		echo "revc-equiv-wrong-map: pass, the equivalence script found the swapped netlist not equivalent"; \
	else cat $(REVC_WRONG)/equiv.log; echo "revc-equiv-wrong-map: FAIL, no verdict of not equivalent"; false; fi

# cells, pins, outline and grid of the grade, and no other net's wiring changed
revc-metal-only: $(REVC_ECO_DB)
	python3 scripts/check_metal_only.py --base $(GRADE_FINAL)/final.def --eco $(REVC_ECO_DIR)/final.def \
		--change $(REVC_ECO_DIR)/rerouted.txt --tech-lef $(TECH_LEF)

revc-scan-view: $(REVC_ECO_DB)
	@mkdir -p $(REVC_HANDOFF)/$(TOP)_100mhz_revc
	$(GRADE_MAKE) scan-view $(REVC_SCAN)

revc-scan-sim: revc-scan-view
	$(GRADE_MAKE) scan-sim $(REVC_SCAN)

revc-capture-check: revc-scan-view $(REVC_NETLIST)
	$(GRADE_MAKE) capture-check SIM_DB=$(REVC_ECO_DB) CAPTURE_DIR=$(REVC_CHECKS)/capture \
		CAPTURE_NETLIST=$(REVC_CHECKS)/scan_sim/netlist.v CAPTURE_REFERENCE=$(REVC_NETLIST) \
		CAPTURE_CHAINS=$(REVC_HANDOFF)/$(TOP)_100mhz_revc/$(TOP)_chains.txt CAPTURE_MAP=$(REVC_ECO_DIR)/spare_map.txt

revc-xprop-sim: $(REVC_ECO_DB)
	$(GRADE_MAKE) xprop-sim SIM_DB=$(REVC_ECO_DB) XPROP_SIM_DIR=$(REVC_CHECKS)/xprop_sim

revc-clock-report: $(REVC_ECO_DB)
	$(GRADE_MAKE) clock-report CLOCK_DESIGN=$(REVC_ECO_DB) CLOCK_DIR=$(REVC_CHECKS)/clock_report

revc-check-floorplan: $(REVC_ECO_DB)
	$(GRADE_MAKE) check-floorplan CHECK_DEF=$(REVC_ECO_DIR)/final.def

revc-sram-read: $(REVC_ECO_DB)
	$(GRADE_MAKE) sram-read SRAM_READ_LAYOUT=$(REVC_ECO_DIR) SRAM_READ_OUT=$(REVC_CHECKS)/sram_read

revc-status-port-sim: $(REVC_RTL)
	$(MAKE) --no-print-directory status-port-sim STATUS_PORT_RTL="$(REVC_RTL)" \
		STATUS_PORT_SIM_DIR=$(REVC_CHECKS)/status_port_sim STATUS_PORT_DEFINES="PIX_PERIOD_NS=10.0"

revc-handoff: $(REVC_ECO_GDS)
	$(GRADE_MAKE) $(REVC_VIEWS) $(REVC_HANDOFF)/$(TOP)_100mhz_revc/$(TOP).gds

revc-check-views: revc-handoff revc-scan-view
	$(GRADE_MAKE) $(REVC_VIEWS) VIEWS_LAYOUT=100mhz_revc views-check

revc-pins: $(REVC_ECO_DB)
	python3 scripts/pin_map.py --def $(GRADE_FINAL)/final.def --same-as $(REVC_ECO_DIR)/final.def

revc-signoff: $(REVC_ECO_GDS) $(REVC_NETLIST) $(REVC_BENCH)
	$(GRADE_MAKE) views
	$(SIGNOFF) run signoff/$(REVC).toml --out $(REVC_BUILD)/signoff

# the grade's final layout with its spare cells marked
runs/grade_100mhz_spares.png: flow/spare_picture.tcl
	$(MAKE) --no-print-directory grade-gds
	PICTURE_DEF=$(GRADE_FINAL)/final.def PICTURE_OUT=$@ VIEWS_DIR=$(GRADE_BUILD)/views QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui flow/spare_picture.tcl > $(GRADE_BUILD)/spares_picture.log 2>&1 \
		|| (tail -20 $(GRADE_BUILD)/spares_picture.log; false)
	@grep -E '^picture: [0-9]+ spares' $(GRADE_BUILD)/spares_picture.log

# revision C's layout with the spares marked, those that its ECO took in another colour, whole and
# around the ECO
runs/revc.png runs/revc_eco.png &: $(REVC_ECO_DB) flow/spare_picture.tcl
	PICTURE_DEF=$(REVC_ECO_DIR)/final.def PICTURE_TAKEN=$(REVC_ECO_DIR)/spares_taken.txt PICTURE_OUT=runs/revc.png \
		PICTURE_ZOOM_OUT=runs/revc_eco.png VIEWS_DIR=$(GRADE_BUILD)/views QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui flow/spare_picture.tcl > $(REVC_ECO_DIR)/picture.log 2>&1 || (tail -20 $(REVC_ECO_DIR)/picture.log; false)
	@grep -E '^picture: [0-9]+ spares|^picture: zoomed area' $(REVC_ECO_DIR)/picture.log

# a STATUS error against its clear through the ports of the grade's RTL, with pix_clk at 10 ns
.PHONY: grade-status-port-sim
grade-status-port-sim: $(GRADE_RTL)
	$(MAKE) --no-print-directory status-port-sim STATUS_PORT_RTL="$(GRADE_RTL)" \
		STATUS_PORT_SIM_DIR=$(GRADE_BUILD)/status_port_sim STATUS_PORT_DEFINES="PIX_PERIOD_NS=10.0"

# The compact derivative: revision B's function at 85 MHz, built by the whole flow in a smaller
# slot, in a build folder of its own, from a copy of revision B's RTL under the 85 MHz constraints
# and the derivative's flow settings and floorplan additions. compact-TARGET makes TARGET of that
# build, as grade-TARGET does for the grade.
COMPACT := $(TOP)_compact
COMPACT_SOURCES := compact
COMPACT_DESIGN := $(COMPACT_SOURCES)/design.json
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(COMPACT_DESIGN)'))['files']))")
COMPACT_SETTINGS := $(COMPACT_SOURCES)/flow.tcl
COMPACT_FLOORPLAN := $(COMPACT_SOURCES)/floorplan.tcl

# the floorplan check holds the derivative to its slot, its own utilisation, the next base's spare
# clusters and the register block in the gap
COMPACT_CHECK_ARGS := --utilisation 71 --slot 3330 1189 --next-base-spares --register-block-in-gap

COMPACT_MAKE = $(MAKE) -j1 --no-print-directory GRADE_BUILD_OF=$(COMPACT) BUILD=$(COMPACT_BUILD) LAYOUT_NAME=compact REPAIR=1 \
	RTL="$(COMPACT_RTL)" SPARE_REACH=150 FLOW_SETTINGS=$(COMPACT_SETTINGS) FLOORPLAN_EXTRA=$(COMPACT_FLOORPLAN) \
	CHECK_FLOORPLAN_ARGS="$(COMPACT_CHECK_ARGS)" SIGNOFF_CONFIG=signoff/$(COMPACT).toml

.PHONY: compact-rtl
compact-rtl: $(COMPACT_RTL)

$(STAMPS)/compact-rtl: FORCE
	$(call stamp,$(RTL) eco/revb_rtl.patch compact/slope_hold.patch compact/sram_gate.patch,)

$(COMPACT_RTL) &: $(STAMPS)/compact-rtl
	rm -rf $(COMPACT_BUILD)/rtl
	@mkdir -p $(COMPACT_BUILD)
	cp -r rtl $(COMPACT_BUILD)/rtl
	cd $(COMPACT_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/revb_rtl.patch
	cd $(COMPACT_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/compact/slope_hold.patch
	cd $(COMPACT_BUILD) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/compact/sram_gate.patch

# The derivative's sign-off runs its function on revision B's bench.
compact-signoff: $(REVB_BENCH)

COMPACT_FINAL := $(COMPACT_BUILD)/repair

# the derivative's pin map for the integration notes, from its final DEF, and the committed map
# against the layout
doc/pin_map_compact.rst: scripts/pin_map.py
	$(MAKE) --no-print-directory compact-gds
	python3 scripts/pin_map.py --def $(COMPACT_FINAL)/final.def --out $@

.PHONY: compact-pins
compact-pins: compact-gds
	python3 scripts/pin_map.py --def $(COMPACT_FINAL)/final.def --out $(COMPACT_BUILD)/pin_map.rst
	@tail -n +2 doc/pin_map_compact.rst > $(COMPACT_BUILD)/pin_map_committed.rst
	@tail -n +2 $(COMPACT_BUILD)/pin_map.rst | diff -u $(COMPACT_BUILD)/pin_map_committed.rst - \
		|| (echo "compact-pins: doc/pin_map_compact.rst differs from the layout"; false)
	@echo "compact-pins: doc/pin_map_compact.rst matches the layout"

# the derivative's final layout at the scale of runs/final.png, and the map of its first global
# route against capacity
runs/compact.png: flow/pictures.tcl
	$(MAKE) --no-print-directory compact-gds
	PICTURE_STAGE=final PICTURE_RESOLUTION=5 PICTURE_OUT=$@ FLOW_BUILD=$(COMPACT_FINAL) VIEWS_DIR=$(COMPACT_BUILD)/views \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl > $(COMPACT_BUILD)/record_picture.log 2>&1 \
		|| (tail -20 $(COMPACT_BUILD)/record_picture.log; false)

# the derivative's power density on the workload, from its sign-off run's per-instance table, over
# 20 um tiles at the scale of runs/final.png
runs/compact_power.png: scripts/power_map.py
	python3 scripts/power_map.py --instances $(COMPACT_BUILD)/signoff_compact/power/instances.tsv \
		--def $(COMPACT_FINAL)/final.def --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(COMPACT_BUILD)/views/$(sram).lef) \
		--macro-mw $(POWER_SRAM_MW) --top 400 --out $@

runs/compact_congestion.png: scripts/route_demand.py
	$(MAKE) --no-print-directory compact-congestion
	cp $(COMPACT_BUILD)/flow/congestion_place/demand.png $@

# a STATUS error against its clear through the ports of the derivative's RTL
.PHONY: compact-status-port-sim
compact-status-port-sim: $(COMPACT_RTL)
	$(MAKE) --no-print-directory status-port-sim STATUS_PORT_RTL="$(COMPACT_RTL)" \
		STATUS_PORT_SIM_DIR=$(COMPACT_BUILD)/status_port_sim

# CI: the lock, design, bench, coverage and mutants of the derivative's configuration, its RTL
# against revision B's, the peak stripe on its RTL, its flow through placement with the flow's own
# checks, its early sign-off run, the floorplan check on the placed layout and the globally placed
# netlist against the RTL
.PHONY: ci-compact
ci-compact: $(COMPACT_RTL) $(REVB_BENCH)
	$(SIGNOFF) run signoff/$(COMPACT).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci_compact
	$(MAKE) --no-print-directory compact-slope-hold-compare
	$(MAKE) --no-print-directory compact-peak-sim
	$(COMPACT_MAKE) ci-flow
	$(COMPACT_MAKE) early
	$(COMPACT_MAKE) check-floorplan
	$(COMPACT_MAKE) equiv

# the derivative's RTL against revision B's at the ports, with threshold writes in flight
SLOPE_HOLD_DIR := $(COMPACT_BUILD)/slope_hold_compare
SLOPE_HOLD_DEFINES ?=

.PHONY: compact-slope-hold-compare
compact-slope-hold-compare: $(COMPACT_RTL) $(REVB_RTL)
	python3 scripts/prefix_modules.py --prefix reference_ --out $(SLOPE_HOLD_DIR)/reference $(REVB_RTL)
	scripts/unit_sim.sh $(SLOPE_HOLD_DIR) tests/slope_hold_compare_tb.sv $(addprefix +define+,$(SLOPE_HOLD_DEFINES)) \
		$(COMPACT_RTL) $(addprefix $(SLOPE_HOLD_DIR)/reference/,$(notdir $(REVB_RTL))) \
		$(foreach sram,$(SRAMS),tb/models/$(sram).v) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# the peak stripe on the derivative's RTL: a full-rate stripe of a bright, textured scene whose
# every interior pixel passes the brightness and variance tests
PEAK_SIM_DIR := $(COMPACT_BUILD)/peak_sim

.PHONY: compact-peak-sim
compact-peak-sim: $(COMPACT_RTL) $(REVB_BENCH)
	@mkdir -p $(PEAK_SIM_DIR)
	python3 scripts/peak_scene.py --height $(PEAK_HEIGHT) --hex $(PEAK_SIM_DIR)/peak_scene.hex \
		--counts $(PEAK_SIM_DIR)/peak_counts.txt
	scripts/unit_sim.sh $(PEAK_SIM_DIR) tests/peak_tb.sv '+define+PEAK_DIR="$(PEAK_SIM_DIR)"' +incdir+$(BENCH_DIR) \
		$(COMPACT_RTL) $(foreach sram,$(SRAMS),tb/models/$(sram).v) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

# the peak stripe on the derivative's final netlist in Verilator, after the scan view has written it
PEAK_GATE_SIM_DIR := $(COMPACT_BUILD)/peak_gate_sim

.PHONY: compact-peak-netlist
compact-peak-netlist: $(COMPACT_RTL) $(REVB_BENCH)
	$(COMPACT_MAKE) layout-scan-view $(COMPACT_BUILD)/verilator/primitives.v
	@mkdir -p $(PEAK_GATE_SIM_DIR)
	python3 scripts/peak_scene.py --height $(PEAK_HEIGHT) --hex $(PEAK_GATE_SIM_DIR)/peak_scene.hex \
		--counts $(PEAK_GATE_SIM_DIR)/peak_counts.txt
	scripts/unit_sim.sh $(PEAK_GATE_SIM_DIR) tests/peak_tb.sv '+define+PEAK_DIR="$(PEAK_GATE_SIM_DIR)"' +incdir+$(BENCH_DIR) \
		$(COMPACT_BUILD)/checks_compact/scan_sim/netlist.v $(COMPACT_BUILD)/verilator/primitives.v \
		$(CELL_MODELS)/sky130_fd_sc_hd.v $(foreach sram,$(SRAMS),tb/models/$(sram).v)

compact-%: $(COMPACT_RTL) FORCE
	$(COMPACT_MAKE) $(or $(GRADE_INNER_$*),$*)
endif

# Both revisions, the 100 MHz grade, its revision C and the compact derivative from the RTL, then
# their whole sign-off runs, in three lanes side by side, each lane one part after the other. Every
# part runs and a failure stops none of the others. A part whose inputs failed (named after its
# colons) is listed as failed without being tried, since it would only build them again. Parts that
# need the layouts of two lanes run once the lanes have ended.
SIGNOFF_LANES := reva grades compact
SIGNOFF_LANE_reva := gds handoff:gds check-views:handoff \
	eco:gds revb-equiv:eco revb-handoff:eco revb-check-views:revb-handoff \
	reva-scan-sim:gds reva-capture-check:gds reva-xprop-sim:gds reva-clock-report:gds \
	revb-scan-sim:eco revb-capture-check:eco revb-xprop-sim:eco revb-clock-report:eco \
	reva-check-floorplan:gds reva-sram-read:gds revb-check-floorplan:eco revb-sram-read:eco revb-pins:eco \
	reva-signoff:gds revb-signoff:eco
SIGNOFF_LANE_grades := grade-gds grade-equiv:grade-gds grade-handoff:grade-gds grade-check-views:grade-handoff \
	grade-scan-sim:grade-gds grade-capture-check:grade-gds grade-xprop-sim:grade-gds grade-clock-report:grade-gds \
	grade-check-floorplan:grade-gds grade-sram-read:grade-gds grade-status-port-sim \
	grade-signoff:grade-gds grade-path-compare:grade-signoff \
	revc-trial:grade-gds revc-eco:grade-gds revc-routed-table:revc-eco revc-equiv:revc-eco revc-equiv-wrong-map:revc-eco \
	revc-metal-only:revc-eco revc-handoff:revc-eco revc-check-views:revc-handoff \
	revc-scan-sim:revc-eco revc-capture-check:revc-eco revc-xprop-sim:revc-eco revc-clock-report:revc-eco \
	revc-check-floorplan:revc-eco revc-sram-read:revc-eco revc-pins:revc-eco revc-status-port-sim \
	revc-signoff:revc-eco
SIGNOFF_LANE_compact := compact-gds compact-equiv:compact-gds compact-handoff:compact-gds \
	compact-check-views:compact-handoff compact-scan-sim:compact-gds compact-capture-check:compact-gds \
	compact-gate-faults:compact-capture-check \
	compact-xprop-sim:compact-gds compact-clock-report:compact-gds compact-check-floorplan:compact-gds \
	compact-sram-read:compact-gds compact-pins:compact-gds compact-status-port-sim compact-slope-hold-compare \
	compact-peak-sim compact-peak-netlist:compact-gds compact-dense-stages:compact-gds compact-power:compact-gds compact-signoff:compact-gds \
	compact-power-signoff:compact-signoff
SIGNOFF_JOINT := grade-pins:gds:grade-gds
SIGNOFF_FAILED := $(BUILD)/signoff_parts

# each part of $(1) in turn, and the failed ones added to the file $(2); a part's own make runs
# one job at a time, as it does outside the lanes
define signoff_parts
	@touch $(2); failed="$$(cat $(2))"; \
	for entry in $(1); do \
		part=$${entry%%:*}; \
		missing=""; \
		for need in $$(echo $${entry#$$part} | tr ':' ' '); do \
			case " $$failed " in *" $$need "*) missing="$$missing $$need";; esac; \
		done; \
		if [ -n "$$missing" ]; then \
			echo "signoff: $$part not run, it needs$$missing"; failed="$$failed $$part"; continue; \
		fi; \
		echo "signoff: $$part"; \
		$(MAKE) -j1 --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	echo "$$failed" > $(2)
endef

# (a pattern rule, which make never applies to a phony target)
signoff-lane-%:
	$(call signoff_parts,$(SIGNOFF_LANE_$*),$(SIGNOFF_FAILED)/$*.failed)

# The sources that two lanes read are made before the lanes start.
signoff: $(REVB_BENCH) $(GRADE_RTL) $(REVC_RTL) $(REVC_BENCH) $(COMPACT_RTL)
	@rm -rf $(SIGNOFF_FAILED) && mkdir -p $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory --output-sync=line -j$(words $(SIGNOFF_LANES)) $(addprefix signoff-lane-,$(SIGNOFF_LANES)) \
		|| echo "signoff: a lane stopped"
	@for lane in $(SIGNOFF_LANES); do \
		[ -f $(SIGNOFF_FAILED)/$$lane.failed ] || echo "lane-$$lane" >> $(SIGNOFF_FAILED)/lanes.failed; \
	done
	@cat $(SIGNOFF_FAILED)/*.failed > $(SIGNOFF_FAILED)/joint.failed
	$(call signoff_parts,$(SIGNOFF_JOINT),$(SIGNOFF_FAILED)/joint.failed)
	@failed="$$(cat $(SIGNOFF_FAILED)/joint.failed | xargs)"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL, $$failed"; exit 1; fi; \
	echo "signoff: every part passed"

clean:
	rm -rf $(VIEWS_DIR) $(SYNTH_DIR) $(SYNTH_R4_DIR) $(FLOW_DIR) $(HANDOFF_DIR) $(STAMPS) $(REVB_DIR) $(ECO_DIR) \
		$(BUILD)/checks_$(LAYOUT_NAME) $(BUILD)/checks_revb $(GRADE_BUILD) $(REVC_BUILD) $(COMPACT_BUILD)

FORCE:
