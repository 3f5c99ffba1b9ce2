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
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
DONT_USE_CELLS := $(shell sed -n '/DONT_USE_CELLS/,/^\#/p' $(PLATFORM_DIR)/config.mk | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*')

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lib $(VIEWS_DIR)/$(sram).lef)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc
FLOORPLAN_TCL := flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl
PLACE_TCL := flow/setup.tcl flow/scan.tcl flow/place.tcl

NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(FLOW_DIR)/floorplan.odb
GLOBAL := $(FLOW_DIR)/global.odb
PLACED := $(FLOW_DIR)/place.odb

SIGNOFF_CONFIG ?= signoff/$(TOP).toml

export THREADS PLATFORM_DIR VIEWS_DIR FLOW_SDC SLOW_LIB
export DONT_USE_CELLS := $(DONT_USE_CELLS)
export FLOW_BUILD := $(FLOW_DIR)

.PHONY: all views synth synth-r4 floorplan global place ci-flow early check-floorplan pictures clean FORCE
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
	$(call stamp,flow/sram_views.py $(foreach sram,$(SRAMS),$(SRAM_KIT)/lib/$(sram)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(sram).lef))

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
	@grep -E '^(cells|registers|area) ' $(@D)/synth.log

$(SYNTH_R4_DIR)/$(TOP).v: $(STAMPS)/synth-4
	@mkdir -p $(@D)
	@echo "synthesis at RADIUS=4"
	@$(SYNTH_ENV) SYNTH_RADIUS=4 SYNTH_OUT=$(@D) $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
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
	@for mode in func shift; do \
		REPORT_STAGE=place REPORT_MODE=$$mode $(PNR) flow/report.tcl > $(FLOW_DIR)/place_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_DIR)/place_$$mode.log; exit 1; }; \
		grep -A2 '^setup at ' $(FLOW_DIR)/place_$$mode.log; \
	done

# CI: through global placement, then the flow's own checks
ci-flow: $(GLOBAL)
	$(PNR) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1 || (cat $(FLOW_DIR)/checks.log; false)
	@grep '^check ' $(FLOW_DIR)/checks.log

# constraints and taps of the placed layout, by signoff
early: $(PLACED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# the layout against the floorplan and scan plan
CHECK_DEF ?= $(FLOW_DIR)/place.def

check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOW_DIR)/floorplan.def \
		--tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) $(addprefix --macro-lef ,$(filter %.lef,$(SRAM_VIEWS))) \
		--plan $(FLOW_DIR)/floorplan.json

# a picture of each stage, drawn from its DEF
PICTURES := $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/global.png $(FLOW_DIR)/place.png

pictures: $(PICTURES)

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/pictures.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/pictures.tcl > $(FLOW_DIR)/$*_picture.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/$*_picture.log; false)

clean:
	rm -rf $(VIEWS_DIR) $(SYNTH_DIR) $(SYNTH_R4_DIR) $(FLOW_DIR) $(STAMPS)

FORCE:
