# ---------------------------------------------------------------------------
# Makefile : Illite-IOC implementation flow
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

LEVEL   ?= ioc_slice
THREADS ?= 4
# The clock tree and routing stages run at their own fixed thread count
ROUTE_THREADS ?= 7
LEVELS  := ioc_slice ioc_fabric illite_ioc
BLOCKS  := ioc_slice ioc_fabric

BUILD_DIR := build/$(LEVEL)
export LEVEL THREADS BUILD_DIR

YOSYS    := yosys -c
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_ROUTE := openroad -exit -no_init -threads $(ROUTE_THREADS)

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

.PHONY: all synth floorplan scan pdn place cts grt route repair eco fill final abstract handoff blocks signoff ci-place ci \
        bench model check-floorplan check-floorplan-bad clean

all: final

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
RTL := $(wildcard $(shell echo 'set synth_only 1; source flow/config/$(LEVEL).tcl; puts $$rtl_files' | tclsh))

SETTINGS := flow/common.tcl flow/config/plan.tcl flow/config/$(LEVEL).tcl flow/config/$(LEVEL)_floorplan.tcl

# The top is built on the partitions' views from their final databases
# (handoff), the same views that sign-off reads. TOP_VIEWS=abstract builds it
# on the clock tree stage's views instead, for an early look at placement.
TOP_VIEWS ?= handoff
export TOP_VIEWS
ifeq ($(LEVEL),illite_ioc)
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/$(TOP_VIEWS)/$(block).lef \
                 build/$(block)/$(TOP_VIEWS)/$(block)_ss.lib build/$(block)/$(TOP_VIEWS)/$(block)_ff.lib)
FLOORPLAN_NEEDS := blocks
endif

SYNTH_IN     := flow/synth.tcl flow/config/$(LEVEL).tcl $(RTL)
ifeq ($(LEVEL),illite_ioc)
PIN_FILES := flow/pins/north_order.csv flow/pins/illite_ioc.csv flow/pins/power_sources.toml
else
PIN_FILES := flow/pins/$(LEVEL).csv
endif
FLOORPLAN_IN := $(SETTINGS) flow/floorplan.tcl flow/pins.tcl $(PIN_FILES) \
                $(BUILD_DIR)/synth/synth.v $(BLOCK_VIEWS)
SCAN_IN      := $(SETTINGS) flow/scan.tcl $(BUILD_DIR)/floorplan/floorplan.odb $(BLOCK_VIEWS)
PDN_IN       := $(SETTINGS) flow/pdn.tcl $(BUILD_DIR)/scan/scan.odb $(BLOCK_VIEWS)
PLACE_IN     := $(SETTINGS) flow/place.tcl flow/port_chains.tcl constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl \
                $(BUILD_DIR)/pdn/pdn.odb $(BLOCK_VIEWS)
CTS_IN       := $(SETTINGS) flow/cts.tcl flow/cts_repair.tcl flow/port_chains.tcl flow/clone_gates.tcl flow/restitch.tcl flow/tree_trim.tcl flow/reports.tcl constraints/$(LEVEL).func.sdc \
                /opt/signoff/sdc.tcl $(BUILD_DIR)/place/place.odb $(BLOCK_VIEWS)
GRT_IN       := $(SETTINGS) flow/grt.tcl flow/port_chains.tcl flow/reports.tcl constraints/$(LEVEL).func.sdc \
                /opt/signoff/sdc.tcl $(BUILD_DIR)/cts/cts.odb $(BLOCK_VIEWS)
ROUTE_IN     := $(SETTINGS) flow/route.tcl $(BUILD_DIR)/grt/grt.odb $(BLOCK_VIEWS)
REPAIR_IN    := $(SETTINGS) flow/repair.sh flow/repair.tcl flow/repair_route.tcl flow/slew_sizing.tcl flow/reports.tcl constraints/$(LEVEL).func.sdc \
                /opt/signoff/sdc.tcl $(BUILD_DIR)/route/route.odb $(BLOCK_VIEWS)
ECO_IN       := $(SETTINGS) flow/eco_slew.tcl flow/slew_sizing.tcl flow/reports.tcl constraints/$(LEVEL).func.sdc \
                /opt/signoff/sdc.tcl $(BUILD_DIR)/repair/repair.odb $(BLOCK_VIEWS)
FILL_IN      := $(SETTINGS) flow/fill.tcl $(BUILD_DIR)/eco/eco.odb $(BLOCK_VIEWS)
FINAL_IN     := $(SETTINGS) flow/final.tcl flow/reports.tcl flow/gds.sh constraints/$(LEVEL).func.sdc \
                /opt/signoff/sdc.tcl $(BUILD_DIR)/fill/fill.odb $(BLOCK_VIEWS) \
                $(foreach block,$(if $(BLOCK_VIEWS),$(BLOCKS)),build/$(block)/final/final.gds)
ABSTRACT_IN  := $(SETTINGS) flow/abstract.tcl constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl \
                $(BUILD_DIR)/cts/cts.odb
HANDOFF_IN   := $(SETTINGS) flow/abstract.tcl flow/handoff_sdc.tcl constraints/$(LEVEL).func.sdc \
                constraints/$(LEVEL).shift.sdc /opt/signoff/sdc.tcl \
                $(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/final.spef $(BLOCK_VIEWS)

# ---------------------------------------------------------------------------
# Stage runner
# ---------------------------------------------------------------------------
# A stage reruns only when the content of its inputs differs from the digest
# kept beside its outputs by the last good run.
# $(call run_stage,stage,inputs,command,output)
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@digest=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1) || { echo "$(LEVEL) $(1): an input is missing"; exit 1; }; \
	stamp=$(BUILD_DIR)/$(1)/$(1).sha; log=$(BUILD_DIR)/$(1)/$(1).log; \
	if [ -f $$stamp ] && [ -f $(4) ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $$stamp $(4); start=$$(date +%s); \
	  echo "$(LEVEL) $(1): running, log in $$log"; \
	  if ( $(3) ) > $$log 2>&1 && [ -f $(4) ]; then \
	    echo "$$digest" > $$stamp; \
	    echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s" | tee -a $$log; \
	  else \
	    tail -n 30 $$log; echo "$(LEVEL) $(1): FAILED after $$(( $$(date +%s) - start )) s"; exit 1; \
	  fi; \
	fi
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
synth:
	$(call run_stage,synth,$(SYNTH_IN),$(YOSYS) flow/synth.tcl,$(BUILD_DIR)/synth/synth.v)

floorplan: synth $(FLOORPLAN_NEEDS)
	$(call run_stage,floorplan,$(FLOORPLAN_IN),$(OPENROAD) flow/floorplan.tcl,$(BUILD_DIR)/floorplan/floorplan.odb)

scan: floorplan
	$(call run_stage,scan,$(SCAN_IN),$(OPENROAD) flow/scan.tcl,$(BUILD_DIR)/scan/scan.odb)

pdn: scan
	$(call run_stage,pdn,$(PDN_IN),$(OPENROAD) flow/pdn.tcl,$(BUILD_DIR)/pdn/pdn.odb)

place: pdn
	$(call run_stage,place,$(PLACE_IN),$(OPENROAD) flow/place.tcl,$(BUILD_DIR)/place/place.odb)

cts: place
	$(call run_stage,cts,$(CTS_IN),$(OPENROAD_ROUTE) flow/cts.tcl && $(OPENROAD_ROUTE) flow/cts_repair.tcl,$(BUILD_DIR)/cts/cts.odb)

grt: cts
	$(call run_stage,grt,$(GRT_IN),$(OPENROAD_ROUTE) flow/grt.tcl,$(BUILD_DIR)/grt/grt.odb)

route: grt
	$(call run_stage,route,$(ROUTE_IN),$(OPENROAD_ROUTE) flow/route.tcl,$(BUILD_DIR)/route/route.odb)

repair: route
	$(call run_stage,repair,$(REPAIR_IN),REPAIR_INPUTS='$(REPAIR_IN)' flow/repair.sh $(OPENROAD_ROUTE),$(BUILD_DIR)/repair/repair.odb)

# Buffers on the clock sinks and loads that the repair's route left over its
# slew targets, on that route's own extraction, then a flavour round on the
# ECO's own route
eco: repair
	$(call run_stage,eco,$(ECO_IN),ECO_STEP=extract $(OPENROAD) flow/eco_slew.tcl && ECO_STEP=edit $(OPENROAD_ROUTE) flow/eco_slew.tcl && ECO_STEP=extract_route $(OPENROAD) flow/eco_slew.tcl && ECO_STEP=flavour $(OPENROAD) flow/eco_slew.tcl,$(BUILD_DIR)/eco/eco.odb)

fill: eco
	$(call run_stage,fill,$(FILL_IN),$(OPENROAD) flow/fill.tcl,$(BUILD_DIR)/fill/fill.odb)

final: fill
	$(call run_stage,final,$(FINAL_IN),$(OPENROAD_ROUTE) flow/final.tcl && flow/gds.sh $(LEVEL),$(BUILD_DIR)/final/final.gds)

# Views of the clock tree stage, for an early top (TOP_VIEWS=abstract)
abstract: cts
ifeq ($(LEVEL),illite_ioc)
	@echo "abstract: the top is not abstracted"; exit 1
else
	$(call run_stage,abstract,$(ABSTRACT_IN),$(foreach corner,ss ff tt,CORNERS=$(corner) $(OPENROAD) flow/abstract.tcl &&) true,$(BUILD_DIR)/abstract/$(LEVEL)_tt.lib)
endif

# Hand-off views of the routed level. The timing views read the functional SDC
# without its driver on clk, and a session cannot drop constraints that it has
# read, so each mode's constraints are resolved in a session of their own. The
# top is not abstracted, and its hand-off holds the constraints alone.
HANDOFF_SDC := $(foreach mode,func shift,SDC_MODE=$(mode) $(OPENROAD) flow/handoff_sdc.tcl &&)

handoff: final
ifeq ($(LEVEL),illite_ioc)
	$(call run_stage,handoff,$(HANDOFF_IN),$(HANDOFF_SDC) true,$(BUILD_DIR)/handoff/$(LEVEL).shift.sdc)
else
	$(call run_stage,handoff,$(HANDOFF_IN),$(foreach corner,ss ff tt,VIEW_STAGE=final CORNERS=$(corner) $(OPENROAD) flow/abstract.tcl &&) $(HANDOFF_SDC) true,$(BUILD_DIR)/handoff/$(LEVEL).shift.sdc)
endif

# Partition views that the top reads
blocks:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory LEVEL=$$block $(TOP_VIEWS) || exit 1; done

# Every level to GDS and its hand-off views, the B0 ECO of every level on
# them, then the sign-off command on A0 and B0 and the own checks
signoff:
	$(MAKE) --no-print-directory LEVEL=illite_ioc handoff
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory LEVEL=$$block handoff || exit 1; done
	$(MAKE) --no-print-directory b0
	scripts/signoff.sh

# ---------------------------------------------------------------------------
# Landing checks
# ---------------------------------------------------------------------------
# Global placement and scan stitching only, with the constraint, macro and
# supply checks of the placement stage
ci-place: pdn
	$(call run_stage,gpl,$(PLACE_IN),PLACE_STOP=global $(OPENROAD) flow/place.tcl,$(BUILD_DIR)/gpl/gpl.odb)

ci:
	scripts/ci.sh

check-floorplan:
	scripts/check_floorplan.sh $(LEVEL)

check-floorplan-bad:
	scripts/check_floorplan.sh --expect-fail tests/cases

# ---------------------------------------------------------------------------
# Benches and models
# ---------------------------------------------------------------------------
bench:
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only design,bench --out build/bench/$$level || status=1; \
	done; \
	exit $$status

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

# Value of a make variable, for scripts
print-%:
	@echo $($*)

clean:
	rm -rf $(BUILD_DIR)
-include eco/eco.mk

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The final and handoff stages are no prerequisites, so that collecting the
# views never starts a run of hours. A missing or stale view stops the copy
# before any file is written.
VIEWS_BUILD   ?= build
VIEWS_DIR     ?= $(VIEWS_BUILD)/views
VIEWS_COLLECT := LEVELS='$(LEVELS)' BLOCKS='$(BLOCKS)' \
                 scripts/views/collect.sh $(VIEWS_BUILD) $(VIEWS_DIR)

.PHONY: views views-a0 views-b0

views:
	$(VIEWS_COLLECT) a0 b0

views-a0 views-b0:
	$(VIEWS_COLLECT) $(subst views-,,$@)
