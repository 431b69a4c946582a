# Kathakali-EQT build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.EXPORT_ALL_VARIABLES:

include flow/settings.mk

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif

# Images are drawn without a display.
OPENROAD := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

# Content hashes
# A stage runs again only when the text of its inputs, its settings or an
# earlier stage's hash changes; file dates play no part.
hash = $(shell { cat $(1) 2>/dev/null; echo '$(foreach name,$(2),$(name)=$($(name)))'; } | sha256sum | cut -c1-16)
stage_vars = $(sort $(filter $(1)_%,$(.VARIABLES)))

SRAM_SOURCES := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(wildcard $(SRAM_DIR)/lib/$(macro)_TT_*.lib))
SDC_SOURCES := $(sort $(wildcard constraints/*) $(filter-out $(BUILD_DIR)/%,$(FLOW_SDC)))
KIT_VARS := DESIGN THREADS TECH_LEF CELL_LEF SLOW_LIB SRAM_MACROS DONT_USE

VIEWS_HASH := $(call hash,flow/macro_views.tcl $(SRAM_SOURCES),SRAM_MACROS)
SDC_HASH := $(call hash,$(SDC_SOURCES),FLOW_SDC)
SYNTH_HASH := $(call hash,$(SYNTH_RTL) flow/synth.tcl $(SYNTH_ABC_SCRIPT),$(KIT_VARS) $(call stage_vars,SYNTH) $(VIEWS_HASH))
FLOORPLAN_HASH := $(call hash,flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl,$(call stage_vars,FLOOR) SYNTH_TIE $(SYNTH_HASH))
PDN_HASH := $(call hash,flow/pdn.tcl,$(call stage_vars,PDN) $(FLOORPLAN_HASH))
SCAN_HASH := $(call hash,flow/scan_swap.tcl,$(call stage_vars,SCAN_EN) $(PDN_HASH))
GLOBAL_HASH := $(call hash,flow/global_place.tcl flow/scan_stitch.tcl $(filter-out flow/global_place.tcl,$(GLOBAL_SCRIPT)),$(call stage_vars,SCAN) $(call stage_vars,PLACE) $(SCAN_HASH) $(SDC_HASH))
PLACE_HASH := $(call hash,flow/detail_place.tcl flow/timing_report.tcl,$(call stage_vars,DPL) $(GLOBAL_HASH))
CTS_HASH := $(call hash,flow/cts.tcl,FAST_LIB $(call stage_vars,CTS) $(PLACE_HASH))
SHIFT_HASH := $(call hash,flow/shift_hold.tcl,$(call stage_vars,SHIFT) $(CTS_HASH))
GRT_HASH := $(call hash,flow/global_route.tcl,$(call stage_vars,GRT) $(SHIFT_HASH))
ROUTE_HASH := $(call hash,flow/detail_route.tcl,$(call stage_vars,ROUTE) $(GRT_HASH))
ECO_HASH := $(call hash,flow/eco.tcl flow/extract.tcl flow/shift_check.tcl,$(call stage_vars,ECO) $(ROUTE_HASH))
SKEW_HASH := $(call hash,flow/clock_skew.tcl flow/extract.tcl flow/shift_check.tcl,$(call stage_vars,SKEW) $(ECO_HASH))
FINAL_HASH := $(call hash,flow/finish.tcl,$(call stage_vars,FINAL) $(SKEW_HASH))
GDS_HASH := $(call hash,flow/stream.py,FINAL_CELL_GDS $(FINAL_HASH))

# Keep the hashes out of the environment of a nested make
# A stage's hash covers the variables of its prefix that are defined when it is
# computed. An exported SYNTH_HASH would be one of them in a nested make, which
# would then compute other hashes and build every stage again.
unexport VIEWS_HASH SDC_HASH SYNTH_HASH FLOORPLAN_HASH PDN_HASH SCAN_HASH GLOBAL_HASH PLACE_HASH \
  CTS_HASH SHIFT_HASH GRT_HASH ROUTE_HASH ECO_HASH SKEW_HASH FINAL_HASH GDS_HASH

# Keep the helper functions out of every environment
# Make exports every variable to recipes and, since version 4.4, to $(shell)
# calls as well. An exported forget would be expanded again for the shell of a
# later $(call hash,...), with that call's arguments, and delete the files that
# it hashes.
unexport hash stage_vars forget run handoff_step

# Forget a stage whose output is gone
forget = $(if $(wildcard $(2)),,$(shell rm -f $(STAMPS)/$(1)-*))
$(call forget,views,$(VIEW_DIR)/$(lastword $(SRAM_MACROS)).lef)
$(call forget,synth,$(BUILD_DIR)/synth.v)
$(call forget,floorplan,$(BUILD_DIR)/floorplan.odb)
$(call forget,pdn,$(BUILD_DIR)/pdn.odb)
$(call forget,scan,$(BUILD_DIR)/scan.odb)
$(call forget,global,$(BUILD_DIR)/global_place.odb)
$(call forget,place,$(BUILD_DIR)/place.odb)
$(call forget,cts,$(BUILD_DIR)/cts.odb)
$(call forget,shift,$(BUILD_DIR)/shift_hold.odb)
$(call forget,grt,$(BUILD_DIR)/global_route.odb)
$(call forget,route,$(BUILD_DIR)/route.odb)
$(call forget,eco,$(BUILD_DIR)/eco.odb)
$(call forget,skew,$(BUILD_DIR)/skew.odb)
$(call forget,final,$(BUILD_DIR)/final.odb)
$(call forget,gds,$(BUILD_DIR)/final.gds)

# Run one step with its log and run time
define run
	@mkdir -p $(LOGS) $(REPORTS) $(STAMPS)
	@rm -f $(STAMPS)/$(1)-*
	@echo "flow: $(1) starts"
	/usr/bin/time -f '$(1) %e s %M kB' -o $(LOGS)/$(1).time $(2) 2>&1 | tee $(LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@cat $(LOGS)/$(1).time
	@touch $(STAMPS)/$(1)-$(3)
endef

.PHONY: views synth floorplan pdn scan global_place place cts shift_hold global_route detail_route eco skew final gds \
  handoff handoff_check power_sources signoff own_checks check_floorplan check_global ci tcl clean \
  hashes nested_hashes

views: $(STAMPS)/views-$(VIEWS_HASH)
synth: $(STAMPS)/synth-$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
pdn: $(STAMPS)/pdn-$(PDN_HASH)
scan: $(STAMPS)/scan-$(SCAN_HASH)
global_place: $(STAMPS)/global-$(GLOBAL_HASH)
place: $(STAMPS)/place-$(PLACE_HASH)
cts: $(STAMPS)/cts-$(CTS_HASH)
shift_hold: $(STAMPS)/shift-$(SHIFT_HASH)
global_route: $(STAMPS)/grt-$(GRT_HASH)
detail_route: $(STAMPS)/route-$(ROUTE_HASH)
eco: $(STAMPS)/eco-$(ECO_HASH)
skew: $(STAMPS)/skew-$(SKEW_HASH)
final: $(STAMPS)/final-$(FINAL_HASH)
gds: $(STAMPS)/gds-$(GDS_HASH)

$(STAMPS)/views-$(VIEWS_HASH):
	$(call run,views,tclsh flow/macro_views.tcl,$(VIEWS_HASH))

$(STAMPS)/synth-$(SYNTH_HASH): | $(STAMPS)/views-$(VIEWS_HASH)
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL found"; exit 1; }
	$(call run,synth,$(YOSYS) -c flow/synth.tcl,$(SYNTH_HASH))

$(STAMPS)/floorplan-$(FLOORPLAN_HASH): | $(STAMPS)/synth-$(SYNTH_HASH)
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl,$(FLOORPLAN_HASH))

$(STAMPS)/pdn-$(PDN_HASH): | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl,$(PDN_HASH))

$(STAMPS)/scan-$(SCAN_HASH): | $(STAMPS)/pdn-$(PDN_HASH)
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl,$(SCAN_HASH))

$(STAMPS)/global-$(GLOBAL_HASH): | $(STAMPS)/scan-$(SCAN_HASH) $(STAMPS)/sdc-$(SDC_HASH)
	$(call run,global,$(OPENROAD) $(GLOBAL_SCRIPT),$(GLOBAL_HASH))

$(STAMPS)/place-$(PLACE_HASH): | $(STAMPS)/global-$(GLOBAL_HASH)
	$(call run,place,$(OPENROAD) flow/detail_place.tcl,$(PLACE_HASH))

$(STAMPS)/cts-$(CTS_HASH): | $(STAMPS)/place-$(PLACE_HASH)
	$(call run,cts,$(OPENROAD) flow/cts.tcl,$(CTS_HASH))

$(STAMPS)/shift-$(SHIFT_HASH): | $(STAMPS)/cts-$(CTS_HASH)
	$(call run,shift,$(OPENROAD) flow/shift_hold.tcl,$(SHIFT_HASH))

$(STAMPS)/grt-$(GRT_HASH): | $(STAMPS)/shift-$(SHIFT_HASH)
	$(call run,grt,$(OPENROAD) flow/global_route.tcl,$(GRT_HASH))

$(STAMPS)/route-$(ROUTE_HASH): | $(STAMPS)/grt-$(GRT_HASH)
	$(call run,route,$(OPENROAD) flow/detail_route.tcl,$(ROUTE_HASH))

$(STAMPS)/eco-$(ECO_HASH): | $(STAMPS)/route-$(ROUTE_HASH)
	$(call run,eco,$(OPENROAD) flow/eco.tcl,$(ECO_HASH))

$(STAMPS)/skew-$(SKEW_HASH): | $(STAMPS)/eco-$(ECO_HASH)
	$(call run,skew,$(OPENROAD) flow/clock_skew.tcl,$(SKEW_HASH))

$(STAMPS)/final-$(FINAL_HASH): | $(STAMPS)/skew-$(SKEW_HASH)
	$(call run,final,$(OPENROAD) flow/finish.tcl,$(FINAL_HASH))

$(STAMPS)/gds-$(GDS_HASH): | $(STAMPS)/final-$(FINAL_HASH)
	$(call run,gds,$(STREAM_PYTHON) flow/stream.py,$(GDS_HASH))

# Scratch constraints
# Clocks at the locked periods, used only until the constraint files exist.
$(STAMPS)/sdc-$(SDC_HASH):
	@mkdir -p $(STAMPS)
	@rm -f $(STAMPS)/sdc-*
	@{ echo "create_clock -name clk_core -period 12.20703125 [get_ports clk_core]"; \
	  echo "create_clock -name clk_smp -period 9.765625 [get_ports clk_smp]"; \
	  echo "create_clock -name clk_fab -period 24.4140625 [get_ports clk_fab]"; \
	  echo "create_clock -name clk_ts -period 97.65625 [get_ports clk_ts]"; \
	  echo "set_clock_groups -asynchronous -group {clk_core clk_fab} -group clk_smp -group clk_ts"; \
	  echo "set_clock_uncertainty -setup 0.3662109375 [get_clocks clk_core]"; \
	  echo "set_clock_uncertainty -setup 0.29296875 [get_clocks clk_smp]"; \
	  echo "set_clock_uncertainty -setup 0.732421875 [get_clocks clk_fab]"; \
	  echo "set_clock_uncertainty -setup 2.9296875 [get_clocks clk_ts]"; \
	  echo "set_clock_uncertainty -hold 0.05 [all_clocks]"; \
	} > $(BUILD_DIR)/scratch.sdc
	@touch $@

# Hand-off views
# Built from the final database into build/kathakali_eqt/handoff: the GDS,
# the abstract, the netlist with and without supply pins, a SPEF at each RC
# corner, the resolved SDC of each mode and a Liberty model for each corner
# and mode. Each step is an OpenROAD session of its own (flow/handoff.tcl),
# and every timing model loads one corner only.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_RC := max nom min
HANDOFF_MODES := func shift

handoff_step = HANDOFF_STEP=$(1) $(2) $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff_$(3).log 2>&1 \
  || { echo "handoff: $(3) failed, see $(LOGS)/handoff_$(3).log"; exit 1; }; echo "handoff: $(3)"

handoff: gds
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(LOGS)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(BUILD_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final_power.v $(HANDOFF_DIR)/$(DESIGN)_power.v
	@$(call handoff_step,abstract,,abstract)
	@for rc in $(HANDOFF_RC); do \
	  $(call handoff_step,spef,HANDOFF_RC=$$rc,spef_$$rc); \
	done
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_step,sdc,HANDOFF_MODE=$$mode,sdc_$$mode); \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call handoff_step,model,HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner,model_$${mode}_$$corner); \
	  done; \
	done
	@ls -l $(HANDOFF_DIR)

# Hand-off readback
# Reads every view back in OpenROAD, KLayout and OpenSTA, and holds the
# timing models at ss to the flat timing of the routed block.
handoff_check:
	tclsh scripts/handoff_check.tcl

# Sign-off feed points
# flow/pdn.tcl lists the strap ends; the sign-off configuration includes a
# committed copy, made again whenever the outline changes. The grid builder
# gives the straps in an order that changes from run to run, so 'make signoff'
# compares the two lists as sets of points.
power_sources: pdn
	{ echo "# Supply feed points at the strap ends, generated by 'make power_sources' from flow/pdn.tcl's list"; \
	  cat $(BUILD_DIR)/power_sources.toml; } > signoff/$(DESIGN).power.toml

# Whole sign-off
# Every stage from the checkout to the GDS, then the sign-off run and, beside
# it, the project's own checks. Both run even after the other has failed, and
# the target fails if either did.
signoff: gds
	@status=0; \
	cmp -s <(sed 's/,$$//' $(BUILD_DIR)/power_sources.toml | sort) \
	  <(grep -v '^#' signoff/$(DESIGN).power.toml | sed 's/,$$//' | sort) || \
	  { echo "signoff: signoff/$(DESIGN).power.toml differs from the grid, run make power_sources"; status=1; }; \
	mkdir -p $(LOGS); \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	wait $$run || status=1; \
	tail -45 $(LOGS)/signoff.log; \
	exit $$status

# Project checks
# The targets that the sign-off command does not measure: the scan flush on
# the routed netlist, the four-state reset simulation, clock insertion and
# skew, hold by domain pair and SRAM pin, and the hold-buffer share of area.
# Each runs even after another has failed.
own_checks:
	@status=0; \
	scripts/scan_flush.sh || status=1; \
	scripts/reset_xcheck.sh --sources "$(SYNTH_RTL)" --synth-stamp $(STAMPS)/synth-$(SYNTH_HASH) || status=1; \
	for check in clock_report hold_report area_report; do \
	  $(OPENROAD) scripts/$$check.tcl || status=1; \
	done; \
	exit $$status

check_floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

check_global:
	$(OPENROAD) scripts/check_global.tcl

# Print the stage hashes
# A change that leaves them as they were needs no new layout run.
hashes:
	@$(foreach stage,VIEWS SYNTH FLOORPLAN PDN SCAN GLOBAL PLACE CTS SHIFT GRT ROUTE ECO SKEW FINAL GDS,echo "$(stage) $($(stage)_HASH)";)

nested_hashes:
	@$(MAKE) --no-print-directory hashes

# Continuous integration
# The model, the bench checks, the flow through global placement, the early
# sign-off run on the legalized database and the floorplan and scan targets.
# Cells are legalized without repair (flow/ci_legalize.tcl), because macro
# halos hold only once cells sit on sites. Global placement runs without
# timing weights here (flow/ci_global_place.tcl), since no CI check judges
# slack.
ci:
	@echo "ci: model self-checks"
	python3 model/test_model.py
	python3 model/gen_cases.py --check
	@echo "ci: sign-off of sources and bench"
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/signoff_sources
	@echo "ci: flow through global placement"
	$(MAKE) global_place GLOBAL_SCRIPT=flow/ci_global_place.tcl
	$(MAKE) check_global
	$(OPENROAD) flow/ci_legalize.tcl 2>&1 | tee $(LOGS)/ci_legalize.log; test $${PIPESTATUS[0]} -eq 0
	@echo "ci: early sign-off on the legalized database"
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/ci_place.odb -j $(THREADS) --out $(BUILD_DIR)/signoff_early
	@echo "ci: floorplan and scan targets"
	$(MAKE) check_floorplan CHECK_DB=$(BUILD_DIR)/ci_place.odb

# Run any OpenROAD script with the flow settings (make tcl SCRIPT=file.tcl)
tcl:
	$(OPENROAD) $(SCRIPT)

clean:
	rm -rf $(BUILD_DIR)
