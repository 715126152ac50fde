SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# FLOW SETTINGS
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
BUILD     := build/flow
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/narew_acl/base
NAREW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
OPENROAD  := openroad -exit -no_splash -threads $(NUM_CORES)

# The platform's list is replaced, not extended, from the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export NUM_CORES FLOW_HOME NAREW_RTL

LIBRARY_SCRIPTS := flow/settings.tcl flow/common.tcl
FUNC_SDC        := constraints/narew_acl_func.sdc

.PHONY: synth floorplan pdn scan global-place spares place flow-ci flow-checks floorplan-check congestion FORCE

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global-place: $(BUILD)/global_place.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place.odb
flow-ci: place

# CONTENT STAMPS
# A stamp is rewritten only when the sha256 of its inputs changes, so that make's
# date test follows content. Paths are written relative to the checkout, so that a copy
# of the build folder in another checkout is not redone. Arguments: files, then any settings that are not files.
define stamp
	@mkdir -p $(BUILD)
	@{ sha256sum $(1) | sed 's| $(CURDIR)/| |'; echo 'settings: $(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one openroad stage with its log; the log's tail is shown on failure.
define run_stage
	@echo "openroad $(1) -> $(BUILD)/$(basename $(notdir $(1))).log"
	@$(OPENROAD) $(1) > $(BUILD)/$(basename $(notdir $(1))).log 2>&1 || \
	    { tail -n 40 $(BUILD)/$(basename $(notdir $(1))).log; exit 1; }
endef

# SYNTHESIS
# The constraints are read in synthesis but change nothing in the netlist, since the
# clock period for ABC is set in config.mk.
$(BUILD)/synth.stamp: $(NAREW_RTL) flow/config.mk FORCE
	@test -n "$(NAREW_RTL)" || { echo "no RTL: rtl/*.sv is empty"; exit 1; }
	$(call stamp,$(NAREW_RTL) flow/config.mk,$(DONT_USE_CELLS))

# ORFS judges by date, so its work area is cleared to make every run start from the RTL.
$(BUILD)/synth.odb: $(BUILD)/synth.stamp
	rm -rf $(ORFS_WORK)
	@echo "yosys -> $(BUILD)/synth.log"
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	    synth > $(BUILD)/synth.log 2>&1 || { tail -n 40 $(BUILD)/synth.log; exit 1; }
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_OUT)/1_synth.odb $@

# FLOORPLAN
$(BUILD)/floorplan.stamp: $(BUILD)/synth.odb flow/floorplan.tcl $(LIBRARY_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(LIBRARY_SCRIPTS))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,flow/floorplan.tcl)

# POWER GRID
$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb flow/pdn.tcl $(LIBRARY_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl $(LIBRARY_SCRIPTS))

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,flow/pdn.tcl)

# SCAN FLOPS
$(BUILD)/scan.stamp: $(BUILD)/pdn.odb flow/scan.tcl $(LIBRARY_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/scan.tcl $(LIBRARY_SCRIPTS))

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call run_stage,flow/scan.tcl)

# GLOBAL PLACEMENT
$(BUILD)/global_place.stamp: $(BUILD)/scan.odb flow/global_place.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/scan.odb flow/global_place.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call run_stage,flow/global_place.tcl)

# SPARE CELLS
# Placed after global placement, so that the placer sees the same netlist as before they
# were added, and legalized around.
$(BUILD)/spares.stamp: $(BUILD)/global_place.odb flow/spares.tcl $(LIBRARY_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/global_place.odb flow/spares.tcl $(LIBRARY_SCRIPTS))

$(BUILD)/spares.odb: $(BUILD)/spares.stamp
	$(call run_stage,flow/spares.tcl)

# PLACEMENT
$(BUILD)/place.stamp: $(BUILD)/spares.odb flow/place.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/spares.odb flow/place.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call run_stage,flow/place.tcl)

# STAGES AFTER PLACEMENT
.PHONY: stitch cts groute
stitch: $(BUILD)/stitch.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb

$(BUILD)/stitch.stamp: $(BUILD)/place.odb flow/scan_stitch.tcl $(LIBRARY_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/place.odb flow/scan_stitch.tcl $(LIBRARY_SCRIPTS))

$(BUILD)/stitch.odb: $(BUILD)/stitch.stamp
	$(call run_stage,flow/scan_stitch.tcl)

$(BUILD)/cts.stamp: $(BUILD)/stitch.odb flow/cts.tcl flow/scan_reorder.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/stitch.odb flow/cts.tcl flow/scan_reorder.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,flow/cts.tcl)

$(BUILD)/groute.stamp: $(BUILD)/cts.odb flow/groute.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/cts.odb flow/groute.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(call run_stage,flow/groute.tcl)

# ROUTING AND FINISH
.PHONY: route eco finish gds
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/route.stamp: $(BUILD)/groute.odb flow/route.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/groute.odb flow/route.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call run_stage,flow/route.tcl)

# ENGINEERING CHANGE
# Slew, setup and hold repair on the extracted routed design in rounds. Each round routes
# every signal wire again, or only the changed nets with eco_reroute changed.
$(BUILD)/eco.stamp: $(BUILD)/route.odb flow/eco.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call run_stage,flow/eco.tcl)

$(BUILD)/final.stamp: $(BUILD)/eco.odb flow/finish.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC) FORCE
	$(call stamp,$(BUILD)/eco.odb flow/finish.tcl $(LIBRARY_SCRIPTS) $(FUNC_SDC))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call run_stage,flow/finish.tcl)

$(BUILD)/gds.stamp: $(BUILD)/final.odb flow/gds.py flow/settings.tcl FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py flow/settings.tcl)

# The layer map is the one inside the platform's .lyt.
$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@echo "klayout flow/gds.py -> $(BUILD)/gds.log"
	@NAREW_BUILD=$(BUILD) klayout -zz -r flow/gds.py > $(BUILD)/gds.log 2>&1 || \
	    { tail -n 40 $(BUILD)/gds.log; exit 1; }
	@test -s $@

# HAND-OFF VIEWS
# One session a corner, so that no view mixes corners. The SS session also writes
# the abstract LEF and the netlist. Each session ends with scripts/check_views.tcl and
# with scripts/check_models.sh, which times the test top of tests/cases with the
# corner's timing models and again with the netlist and SPEF.
.PHONY: views
views: $(BUILD)/views/narew_acl_SS.lib $(BUILD)/views/narew_acl_FF.lib $(BUILD)/final.gds

MODEL_CHECK := flow/timing_model.tcl scripts/check_models.sh scripts/check_models.tcl \
               tests/cases/narew_acl_test_top.v tests/cases/narew_acl_test_top.sdc
$(BUILD)/views/narew_acl_%.lib: $(BUILD)/final.odb flow/views.tcl scripts/check_views.tcl $(MODEL_CHECK) $(LIBRARY_SCRIPTS) $(FUNC_SDC) constraints/narew_acl_shift.sdc
	@echo "openroad flow/views.tcl ($*) -> $(BUILD)/views_$*.log"
	@VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD)/views_$*.log 2>&1 || \
	    { tail -n 40 $(BUILD)/views_$*.log; exit 1; }

# OWN CHECKS OF THE FINAL LAYOUT
# What the sign-off command does not measure. Every check runs, and the target fails
# when any of them fails.
REPORT       := build/report
DIE_AREA_UM2 := 42578.2656

.PHONY: timing-report
timing-report: $(BUILD)/final.odb
	scripts/timing_report.sh $(BUILD)/final.odb $(REPORT)

# Figures of the integration notes, from the final database, its views and the SPEFs
# that the timing report wrote. RUN names the run, as the tables print it.
.PHONY: integration-figures
integration-figures: $(BUILD)/final.odb
	$(if $(RUN),,$(error RUN names the run, for example make integration-figures RUN=r14))
	scripts/integration_figures.sh $(RUN) build $(REPORT)/integration $(REPORT)

.PHONY: own-checks
own-checks: $(BUILD)/final.odb
	@mkdir -p $(REPORT)
	@status=0; \
	scripts/timing_report.sh $(BUILD)/final.odb $(REPORT) || status=1; \
	scripts/clock_tree_check.sh $(BUILD)/final.odb $(REPORT)/clock_tree_check.log $(REPORT)/parasitics_SS.spef || status=1; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_slvt.tcl > $(REPORT)/slvt.log 2>&1 || status=1; \
	grep -E '^(SLVT|PASS|FAIL)' $(REPORT)/slvt.log; \
	CHECK_ODB=$(BUILD)/final.odb DIE_AREA_UM2=$(DIE_AREA_UM2) $(OPENROAD) scripts/check_outline.tcl > $(REPORT)/outline.log 2>&1 || status=1; \
	grep -E '^(OUTLINE|PASS|FAIL)' $(REPORT)/outline.log; \
	CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_spares.tcl > $(REPORT)/spares.log 2>&1 || status=1; \
	grep -E '^(SPARES|PASS|FAIL)' $(REPORT)/spares.log || echo "FAIL spare check printed no result"; \
	M7_CHECK_ODB=$(BUILD)/final.odb $(OPENROAD) scripts/check_m7_routed.tcl > $(REPORT)/m7.log 2>&1 || status=1; \
	grep -E '^(M7|PASS|FAIL)' $(REPORT)/m7.log; \
	tests/sim/run_reset_4state.sh > $(REPORT)/reset_4state.log 2>&1 || status=1; \
	grep -E 'RESET4' $(REPORT)/reset_4state.log; \
	tests/sim/run_scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains_cts.txt > $(REPORT)/scan_shift.log 2>&1 || status=1; \
	grep -E 'SCAN SHIFT' $(REPORT)/scan_shift.log || echo "FAIL scan shift simulation did not finish"; \
	echo "own checks: $$( [ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

# Spare cells of a database (the final one unless SPARE_ODB names another): counts by
# type, area share, reach from every logic cell to a group with a free flip-flop, and
# that every spare is fixed, tied at its inputs and open at its outputs.
SPARE_ODB ?= $(BUILD)/final.odb
.PHONY: spare-check
spare-check: $(SPARE_ODB)
	@mkdir -p $(REPORT)
	@status=0; \
	CHECK_ODB=$(SPARE_ODB) $(OPENROAD) scripts/check_spares.tcl > $(REPORT)/spares.log 2>&1 || status=1; \
	grep -E '^(SPARES|PASS|FAIL|  |spare check)' $(REPORT)/spares.log || { echo "FAIL spare check printed no result"; status=1; }; \
	exit $$status

# SIGN-OFF
# From a clean checkout this rebuilds every result from the RTL to GDS and the views,
# then runs the sign-off command in both modes at both corners and the own checks.
# RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff/narew_acl

.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/narew_acl.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) \
	    > build/signoff.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|OPEN|SIGNOFF|figures)' build/signoff.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# CHECKS
# One target a mode, so that make -j2 runs both at once.
FLOW_CHECKS := flow-check-func flow-check-shift
.PHONY: $(FLOW_CHECKS)
flow-checks: $(FLOW_CHECKS)

$(FLOW_CHECKS): flow-check-%: $(BUILD)/place.odb
	@echo "scripts/check_flow.tcl $* -> $(BUILD)/check_flow_$*.log"
	@CHECK_MODE=$* $(OPENROAD) scripts/check_flow.tcl > $(BUILD)/check_flow_$*.log 2>&1 || \
	    { grep -E '^FAIL|Error' $(BUILD)/check_flow_$*.log; exit 1; }
	@tail -n 1 $(BUILD)/check_flow_$*.log

floorplan-check: $(BUILD)/place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py $(BUILD)/place.odb flow/settings.tcl flow/config.mk

# Global route of the placed design, for its congestion figures only.
congestion: $(BUILD)/place.odb
	$(call run_stage,flow/congestion.tcl)
	@grep -A 20 'Final congestion report' $(BUILD)/congestion.log || true

# VERIFICATION
.PHONY: ci reset-sim scan-sim picture
PYTHON_EXE ?= /opt/eda/bin/python3

ci:
	scripts/ci.sh

reset-sim:
	tests/sim/run_reset_4state.sh

scan-sim: $(BUILD)/stitch.odb
	tests/sim/run_scan_shift.sh $(BUILD)/stitch.v $(BUILD)/scan_chains.txt

# LAYOUT PICTURE
# Regenerates the README's picture from the final database.
picture: $(BUILD)/final.odb
	PICTURE_ODB=$(BUILD)/final.odb PICTURE_BOXES=$(BUILD)/final.boxes $(OPENROAD) scripts/layout_dump.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.boxes doc/images/narew_acl_place.png 720
