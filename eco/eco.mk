# ---------------------------------------------------------------------------
# eco.mk : B0 stepping on the A0 final databases
# ---------------------------------------------------------------------------
.PHONY: b0 b0-root b0-eco b0-fill b0-final b0-handoff b0-blocks b0-report b0-equiv b0-checks b0-checks-bad

# ---------------------------------------------------------------------------
# Start databases and folders
# ---------------------------------------------------------------------------
# Folder of each level's A0 final database, % standing for the level. The
# SPEF, netlists and GDS beside the database are read too.
A0_FINAL ?= build/%/final
A0_DIR   := $(abspath $(subst %,$(LEVEL),$(A0_FINAL)))
A0_DB    := $(A0_DIR)/final.odb

B0_DIR  := build/b0/$(LEVEL)
B0_ROOT := build/b0/root

# The flow's fill, final, GDS and view scripts read build/LEVEL and the
# partitions' views under their working folder. B0 stages run in
# build/b0/root, whose build/ is build/b0, so that they read and write the
# B0 levels and never the A0 ones.
B0_RUN := cd $(abspath $(B0_ROOT)) && LEVEL=$(LEVEL) BUILD_DIR=build/$(LEVEL)

ifeq ($(LEVEL),illite_ioc)
B0_VIEWS := $(foreach block,$(BLOCKS),build/b0/$(block)/handoff/$(block).lef \
              build/b0/$(block)/handoff/$(block)_ss.lib build/b0/$(block)/handoff/$(block)_ff.lib)
B0_GDS   := $(foreach block,$(BLOCKS),build/b0/$(block)/final/final.gds)
B0_NEEDS := b0-blocks
endif

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------
B0_ECO_IN     := $(SETTINGS) eco/eco.tcl eco/report.tcl eco/$(LEVEL).tcl eco/route.sh flow/repair.tcl flow/repair_route.tcl flow/slew_sizing.tcl constraints/$(LEVEL).b0.func.sdc \
                 constraints/$(LEVEL).func.sdc /opt/signoff/sdc.tcl $(A0_DB) $(A0_DIR)/final.spef $(B0_VIEWS)
B0_FILL_IN    := $(SETTINGS) flow/fill.tcl $(B0_DIR)/eco/eco.odb $(B0_VIEWS)
B0_FINAL_IN   := $(SETTINGS) flow/final.tcl flow/reports.tcl flow/gds.sh constraints/$(LEVEL).func.sdc \
                 /opt/signoff/sdc.tcl $(B0_DIR)/fill/fill.odb $(B0_VIEWS) $(B0_GDS)
B0_HANDOFF_IN := $(SETTINGS) flow/abstract.tcl flow/handoff_sdc.tcl constraints/$(LEVEL).func.sdc \
                 constraints/$(LEVEL).shift.sdc constraints/$(LEVEL).b0.func.sdc constraints/$(LEVEL).b0.shift.sdc \
                 /opt/signoff/sdc.tcl $(B0_DIR)/final/final.odb $(B0_DIR)/final/final.spef $(B0_VIEWS)
B0_REPORT_IN  := $(SETTINGS) eco/figures.tcl eco/report.tcl constraints/$(LEVEL).b0.func.sdc \
                 constraints/$(LEVEL).func.sdc $(A0_DB) $(A0_DIR)/final.spef \
                 $(B0_DIR)/final/final.odb $(B0_DIR)/final/final.spef $(B0_VIEWS)

# Stamps and logs of every B0 stage stay under build/b0
b0-eco b0-fill b0-final b0-handoff b0-report: BUILD_DIR = $(B0_DIR)

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
b0-root:
	@mkdir -p $(B0_ROOT)
	@for link in flow eco constraints; do ln -sfn $(CURDIR)/$$link $(B0_ROOT)/$$link; done
	@ln -sfn $(abspath build/b0) $(B0_ROOT)/build

# The ECO reads a copy of the A0 database and its SPEF, and its routed
# result goes to eco/eco.odb, where flow/fill.tcl reads it
B0_START := mkdir -p $(B0_DIR)/start && cp $(A0_DB) $(A0_DIR)/final.spef $(B0_DIR)/start/

b0-eco: b0-root $(B0_NEEDS)
	$(call run_stage,eco,$(B0_ECO_IN),$(B0_START) && $(B0_RUN) ECO_START=build/$(LEVEL)/start/final.odb $(OPENROAD) eco/$(LEVEL).tcl && $(B0_RUN) eco/route.sh $(OPENROAD) && cp $(B0_DIR)/repair/repair.odb $(B0_DIR)/eco/eco.odb,$(B0_DIR)/eco/eco.odb)

b0-fill: b0-eco
	$(call run_stage,fill,$(B0_FILL_IN),$(B0_RUN) $(OPENROAD) flow/fill.tcl,$(B0_DIR)/fill/fill.odb)

b0-final: b0-fill
	$(call run_stage,final,$(B0_FINAL_IN),$(B0_RUN) $(OPENROAD) flow/final.tcl && $(B0_RUN) flow/gds.sh $(LEVEL),$(B0_DIR)/final/final.gds)

# Constraints of the B0 modes, one session each
B0_HANDOFF_SDC := $(foreach mode,b0.func b0.shift,$(B0_RUN) SDC_MODE=$(mode) $(OPENROAD) flow/handoff_sdc.tcl &&)

b0-handoff: b0-final
ifeq ($(LEVEL),illite_ioc)
	$(call run_stage,handoff,$(B0_HANDOFF_IN),$(B0_HANDOFF_SDC) true,$(B0_DIR)/handoff/$(LEVEL).b0.shift.sdc)
else
	$(call run_stage,handoff,$(B0_HANDOFF_IN),$(foreach corner,ss ff tt,$(B0_RUN) VIEW_STAGE=final CORNERS=$(corner) $(OPENROAD) flow/abstract.tcl &&) $(B0_HANDOFF_SDC) true,$(B0_DIR)/handoff/$(LEVEL).b0.shift.sdc)
endif

b0-blocks:
	@for block in $(BLOCKS); do $(MAKE) --no-print-directory LEVEL=$$block b0-handoff || exit 1; done

# Hold, setup and slew of the A0 and B0 databases under the B0 constraints,
# side by side
B0_FIGURES := $(B0_RUN) FIGURES_DB=$(A0_DB) FIGURES_OUT=build/$(LEVEL)/report/a0.rpt $(OPENROAD) eco/figures.tcl && \
              $(B0_RUN) FIGURES_DB=build/$(LEVEL)/final/final.odb FIGURES_OUT=build/$(LEVEL)/report/b0.rpt $(OPENROAD) eco/figures.tcl && \
              cd $(CURDIR) && paste $(B0_DIR)/report/a0.rpt $(B0_DIR)/report/b0.rpt | sed 1d | \
              awk 'BEGIN {printf "%-22s %12s %12s\n", "figure", "A0", "B0"} {printf "%-22s %12s %12s\n", $$1, $$2, $$4}' \
              > $(B0_DIR)/report/figures.rpt

b0-report: b0-final
	$(call run_stage,report,$(B0_REPORT_IN),$(B0_FIGURES),$(B0_DIR)/report/figures.rpt)

# Every level, then the equivalence and the own checks
b0:
	$(MAKE) --no-print-directory LEVEL=illite_ioc b0-handoff
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level b0-report || exit 1; done
	@for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level b0-equiv || exit 1; done
	$(MAKE) --no-print-directory b0-checks

# ---------------------------------------------------------------------------
# Equivalence and own checks
# ---------------------------------------------------------------------------
# The top's partitions are black boxes there, each proved at its own level
b0-equiv:
	eco/equivalence.sh $(LEVEL) $(A0_DIR)/final.v $(B0_DIR)/final/final.v \
	  $(foreach block,$(if $(B0_VIEWS),$(BLOCKS)),--blackbox build/b0/$(block)/handoff/$(block)_ss.lib)

b0-checks:
	A0_FINAL='$(A0_FINAL)' eco/checks/run.sh

b0-checks-bad:
	A0_FINAL='$(A0_FINAL)' eco/checks/run.sh --expect-fail
