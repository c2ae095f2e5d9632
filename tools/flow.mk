# =============================================================================
# flow.mk : synthesis, placement and their checks by content stamps
# =============================================================================

FLOW_DIR      ?= build/flow
FUNC_SDC      ?= constraints/func.sdc
LEVEL         ?= bucket_engine
export FLOW_DIR
SYNTH_THREADS ?= 8
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# laypnr stops under --no-guess at a constraint that matches nothing. The
# allowed codes are the SRAM view read for both corners, FF tables without a
# few XOR arcs, and the default scene of a session with two corners.
PNR_CHECK_RUN  = $(PNR_RUN) --no-guess --allow STA-1140,STA-1122,STA-1556

RTL_FILES      = $(sort $(wildcard rtl/*.v rtl/*.vh))
SDC_FILES      = $(FUNC_SDC) constraints/func_ports.sdc constraints/shift.sdc constraints/clocks.sdc
LAYOUT_COMMON  = flow/settings.tcl flow/open.tcl flow/report.tcl flow/picture.tcl $(FUNC_SDC) constraints/func_ports.sdc constraints/clocks.sdc tools/tools.mk tools/flow.mk tools/layout_setup.tcl

# laypnr commands that OpenROAD lacks, sourced by flow/open.tcl
export LAYOUT_TOOL_SETUP = tools/layout_setup.tcl

FINAL_DIR      = $(FLOW_DIR)/final
GDS_RUN        = klayout -zz -r flow/gds_merge.py

.PHONY: synth floorplan place cts route eco final gds flow-ci flow-checks check-floorplan check-floorplan-bad signoff-early eqcheck FORCE

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND): COMMAND runs only when the
# sha256 of the inputs and of the command differs from NAME.stamp, or an
# output is missing. File dates play no part.
define stage
	@mkdir -p $(FLOW_DIR)
	@stamp=$$( { echo "$(4)"; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(FLOW_DIR)/$(1).stamp ] && [ "$$(cat $(FLOW_DIR)/$(1).stamp)" = "$$stamp" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_DIR)/$(1).stamp; \
		echo "$(1): running, log in $(FLOW_DIR)/$(1).log"; \
		( $(4) ) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }; \
		echo "$$stamp" > $(FLOW_DIR)/$(1).stamp; \
	fi
endef

# $(call layout_stage,NAME,SCRIPT,PREVIOUS STAGE,ITS OUTPUT): one saved stage
# and its picture. The stage hashes the previous stage's output, not its
# stamp, so that a rerun that gives the same database stops there.
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(3).stamp FORCE
	$$(call stage,$(1),$(LAYOUT_COMMON) $(2) $(4),$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def $(FLOW_DIR)/$(1).png,$(PNR_RUN) $(2) && STAGE=$(1) $(PICTURE_RUN) flow/picture.tcl)
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(FLOW_DIR)/synth.stamp

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(FLOW_DIR)/synth/bucket_engine.v,FUNC_SDC=$(FUNC_SDC) $(SYNTH_RUN) tools/synth.tcl $(FLOW_DIR)/synth bucket_engine $(SYNTH_THREADS))
	@cat $(FLOW_DIR)/synth/summary.txt

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,synth,$(FLOW_DIR)/synth/bucket_engine.v))
$(eval $(call layout_stage,3_grid,flow/power_grid.tcl,2_floorplan,$(FLOW_DIR)/2_floorplan.odb))
# The pin stage also reads the committed abstract whose pins it keeps.
$(eval $(call layout_stage,4_pins,flow/pins.tcl,3_grid,$(FLOW_DIR)/3_grid.odb $(wildcard views/*.lef)))
$(eval $(call layout_stage,5_scan_swap,flow/scan_swap.tcl,4_pins,$(FLOW_DIR)/4_pins.odb))
$(eval $(call layout_stage,6_global_place,flow/global_place.tcl,5_scan_swap,$(FLOW_DIR)/5_scan_swap.odb))
$(eval $(call layout_stage,7_scan_stitch,flow/scan_stitch.tcl,6_global_place,$(FLOW_DIR)/6_global_place.odb))
$(eval $(call layout_stage,8_place,flow/detail_place.tcl,7_scan_stitch,$(FLOW_DIR)/7_scan_stitch.odb))

floorplan: $(FLOW_DIR)/5_scan_swap.stamp
	@cat $(FLOW_DIR)/2_floorplan.outline

place: $(FLOW_DIR)/8_place.stamp
	@sed -n '/^Setup at SS/,/^tns/p' $(FLOW_DIR)/6_global_place.log $(FLOW_DIR)/8_place.log

$(eval $(call layout_stage,9_cts,flow/cts.tcl,8_place,$(FLOW_DIR)/8_place.odb))
$(eval $(call layout_stage,10_global_route,flow/global_route.tcl,9_cts,$(FLOW_DIR)/9_cts.odb))
$(eval $(call layout_stage,11_detail_route,flow/detail_route.tcl,10_global_route,$(FLOW_DIR)/10_global_route.odb))

$(eval $(call layout_stage,11_eco,flow/eco.tcl,11_detail_route,$(FLOW_DIR)/11_detail_route.odb))

cts: $(FLOW_DIR)/9_cts.stamp
	@sed -n '/^Setup at SS/,/^tns/p;/^Hold at/,/^tns/p;/^SLVT/p' $(FLOW_DIR)/9_cts.log

route: $(FLOW_DIR)/11_detail_route.stamp
	@grep -hE "GRT-9010|GRT-9011" $(FLOW_DIR)/10_global_route.log | tail -2
	@grep -hE "Number of violations|^Antenna" $(FLOW_DIR)/11_detail_route.log | tail -2

eco: $(FLOW_DIR)/11_eco.stamp
	@grep -hE "^ECO:|^ECO run time|^Antenna" $(FLOW_DIR)/11_eco.log

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------
$(FLOW_DIR)/12_final.stamp: $(FLOW_DIR)/11_eco.stamp FORCE
	$(call stage,12_final,$(LAYOUT_COMMON) flow/finish.tcl $(FLOW_DIR)/11_eco.odb,$(FINAL_DIR)/bucket_engine.odb $(FINAL_DIR)/bucket_engine.def $(FINAL_DIR)/bucket_engine.v $(FINAL_DIR)/bucket_engine.png,$(PNR_RUN) flow/finish.tcl && STAGE=final/bucket_engine $(PICTURE_RUN) flow/picture.tcl)

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/12_final.stamp FORCE
	$(call stage,gds,flow/gds_merge.py $(FINAL_DIR)/bucket_engine.def,$(FINAL_DIR)/bucket_engine.gds,$(GDS_RUN) -rd def_file=$(FINAL_DIR)/bucket_engine.def -rd gds_file=$(FINAL_DIR)/bucket_engine.gds)

final: $(FLOW_DIR)/12_final.stamp
	@sed -n '/^Setup at SS/,/^tns/p;/^Hold at/,/^tns/p;/^SLVT/p' $(FLOW_DIR)/12_final.log

gds: $(FLOW_DIR)/gds.stamp
	@tail -5 $(FLOW_DIR)/gds.log

# -----------------------------------------------------------------------------
# Checks of the flow through global placement
# -----------------------------------------------------------------------------
flow-ci: flow-checks check-floorplan check-floorplan-bad signoff-early eqcheck
	@echo "flow-ci: all checks passed"

flow-checks: $(FLOW_DIR)/7_scan_stitch.stamp
	STAGE=7_scan_stitch FLOW_SCRIPT=flow/checks.tcl $(PNR_CHECK_RUN) tools/checked_run.tcl > $(FLOW_DIR)/checks.log 2>&1 \
		|| { tail -40 $(FLOW_DIR)/checks.log; exit 1; }
	@grep -E "^(FAIL|Checks of)" $(FLOW_DIR)/checks.log

check-floorplan: $(FLOW_DIR)/7_scan_stitch.stamp
	$(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(Utilization|Chain|SLVT|Floorplan)" $(FLOW_DIR)/check_floorplan.log

# The bad layout must fail by the checks themselves, not by a crash.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if FLOORPLAN_DEF=tests/cases/floorplan_bad/bad.def PLACED_DEF=tests/cases/floorplan_bad/bad.def \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan-bad: the bad layout passed"; exit 1; \
	fi
	@for expected in "pins facing west" "not within 1 point" "is on the north edge, not west" "chain 0 has no connected"; do \
		grep -q "$$expected" $(FLOW_DIR)/check_floorplan_bad.log \
			|| { echo "check-floorplan-bad: no failure '$$expected'"; tail -20 $(FLOW_DIR)/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check-floorplan-bad: the bad layout failed as expected"

signoff-early: $(FLOW_DIR)/7_scan_stitch.stamp
	signoff run signoff/$(LEVEL).toml --early $(FLOW_DIR)/7_scan_stitch.def --out $(FLOW_DIR)/../signoff-early$(GRADE_SUFFIX)

# -----------------------------------------------------------------------------
# Equivalence of the last netlist with the RTL
# -----------------------------------------------------------------------------
EQ_STAGE ?= 7_scan_stitch

eqcheck: $(FLOW_DIR)/$(EQ_STAGE).stamp
	tools/eqcheck.sh $(FLOW_DIR) $(EQ_STAGE)

FORCE:
