# =============================================================================
# checks.mk : own checks of the layout, scan chains and reset
# =============================================================================

CHECKS_DIR    ?= $(BUILD)/checks
SCAN_NETLIST  ?= $(FINAL_NETLIST)
SCAN_CHAINS   ?= $(FLOW_DIR)/7_scan_stitch.chains

.PHONY: measure measure-bad scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad checks-bad hold-buffers clock-tree-report

# -----------------------------------------------------------------------------
# Layout figures
# -----------------------------------------------------------------------------
MEASURE_RUN = THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/measure_layout.tcl

# A limit on clock-path slew in the SDC asks for the slew at every pin of the
# clock tree, which no script here measures, so such a limit stops the target.
measure:
	@if grep -nE 'set_max_transition.*-clock_path' constraints/*.sdc; then \
		echo "measure: the SDC limits clock-path slew, and no check measures it"; exit 1; \
	fi
	@test -s $(FINAL_DB) || { echo "measure: no final database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for corner in SS FF; do \
		rm -f $(CHECKS_DIR)/measure_$$corner.txt; \
		CORNER=$$corner MEASURE_DB=$(FINAL_DB) MEASURE_REPORT=$(CHECKS_DIR)/measure_$$corner.txt \
			$(MEASURE_RUN) > $(CHECKS_DIR)/measure_$$corner.log 2>&1 || failed="$$failed $$corner"; \
		cat $(CHECKS_DIR)/measure_$$corner.txt 2> /dev/null \
			|| { tail -5 $(CHECKS_DIR)/measure_$$corner.log; failed="$$failed $$corner-table"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed at$$failed"; exit 1; fi

# The small layout has three SLVT cells of four and a clock that reaches no
# register, and must fail by the checks, not by a crash.
measure-bad:
	@mkdir -p $(CHECKS_DIR)
	@if CORNER=SS MEASURE_DEF=tests/cases/measure_bad/bad.def MEASURE_SDC=tests/cases/measure_bad/bad.sdc \
		MEASURE_REPORT=$(CHECKS_DIR)/measure_bad.txt $(MEASURE_RUN) > $(CHECKS_DIR)/measure_bad.log 2>&1; then \
		echo "measure-bad: the bad layout passed"; exit 1; \
	fi
	@for expected in "SLVT cells are 75.0% of the cells, over 25%" "ring_clk: no insertion delay"; do \
		grep -qF "$$expected" $(CHECKS_DIR)/measure_bad.txt \
			|| { echo "measure-bad: no failure '$$expected'"; tail -20 $(CHECKS_DIR)/measure_bad.log; exit 1; }; \
	done
	@echo "measure-bad: the bad layout failed as expected"

# -----------------------------------------------------------------------------
# Hold buffers by endpoint class, clock tree as built
# -----------------------------------------------------------------------------
HOLD_BEFORE_DB    ?= $(FLOW_DIR)/8_place.odb
HOLD_AFTER_DB     ?= $(FINAL_DB)
HOLD_REPORT       ?= $(CHECKS_DIR)/hold_buffers.txt
CLOCK_TREE_DB     ?= $(FINAL_DB)
CLOCK_TREE_REPORT ?= $(CHECKS_DIR)/clock_tree.txt

hold-buffers:
	@test -s $(HOLD_AFTER_DB) || { echo "hold-buffers: no layout $(HOLD_AFTER_DB)"; exit 1; }
	@mkdir -p $(dir $(HOLD_REPORT))
	@rm -f $(HOLD_REPORT)
	@HOLD_BEFORE_DB=$(HOLD_BEFORE_DB) HOLD_AFTER_DB=$(HOLD_AFTER_DB) REPORT=$(HOLD_REPORT) THREADS=2 \
		$(PNR_RUN) scripts/hold_buffers.tcl > $(HOLD_REPORT:.txt=.log) 2>&1 \
		|| { tail -20 $(HOLD_REPORT:.txt=.log); echo "hold-buffers: failed on $(HOLD_AFTER_DB)"; exit 1; }
	@test -s $(HOLD_REPORT) || { echo "hold-buffers: no report $(HOLD_REPORT)"; exit 1; }
	@cat $(HOLD_REPORT)

clock-tree-report:
	@test -s $(CLOCK_TREE_DB) || { echo "clock-tree-report: no layout $(CLOCK_TREE_DB)"; exit 1; }
	@mkdir -p $(dir $(CLOCK_TREE_REPORT))
	@rm -f $(CLOCK_TREE_REPORT)
	@CLOCK_TREE_DB=$(CLOCK_TREE_DB) REPORT=$(CLOCK_TREE_REPORT) THREADS=2 \
		$(PNR_RUN) scripts/clock_tree_report.tcl > $(CLOCK_TREE_REPORT:.txt=.log) 2>&1 \
		|| { tail -20 $(CLOCK_TREE_REPORT:.txt=.log); echo "clock-tree-report: failed on $(CLOCK_TREE_DB)"; exit 1; }
	@test -s $(CLOCK_TREE_REPORT) || { echo "clock-tree-report: no report $(CLOCK_TREE_REPORT)"; exit 1; }
	@sed -n '1,/^Clock gates:/p' $(CLOCK_TREE_REPORT)

# -----------------------------------------------------------------------------
# Netlist simulation models
# -----------------------------------------------------------------------------
# The kit's models are read in place. They name RVT cells only, so the LVT and
# SLVT names are made at run time from renamed copies outside the repository.
KIT_MODEL_DIR   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODEL_NAMES = asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
                  asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty
FLAVOR_DIR      = $(CHECKS_DIR)/cell_models
FLAVOR_MODELS   = $(foreach flavor,L SL,$(foreach name,$(KIT_MODEL_NAMES),$(FLAVOR_DIR)/$(name)_$(flavor).v))
NETLIST_MODELS  = tb/fakeram_256x128.v $(addprefix $(KIT_MODEL_DIR)/,$(addsuffix .v,$(KIT_MODEL_NAMES))) $(FLAVOR_MODELS)

$(FLAVOR_DIR)/%_L.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(FLAVOR_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(FLAVOR_DIR)/%_SL.v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $(FLAVOR_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------
# Chain lengths come from the stitch stage, whose summary the netlist must
# still match flop for flop.
SCAN_DIR     = $(CHECKS_DIR)/scan
SCAN_LENGTHS = $$(awk '/^chain/ { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_CHAINS))
SCAN_SIM     = $(SIM_RUN) -nospecify --top scan_shift_tb tb/scan/scan_shift_tb.sv $(NETLIST_MODELS)

scan-sim: $(FLAVOR_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s $(SCAN_CHAINS) || { echo "scan-sim: no chain summary $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SIM) $(SCAN_NETLIST) $(SCAN_LENGTHS) > $(SCAN_DIR)/scan_sim.log 2>&1; status=$$?; \
	grep -E "^(chain|mismatch|SCAN)" $(SCAN_DIR)/scan_sim.log | head -40; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SCAN_DIR)/scan_sim.log)" != "SCAN PASS" ]; then \
		echo "scan-sim: failed on $(SCAN_NETLIST), see $(SCAN_DIR)/scan_sim.log"; exit 1; \
	fi

# A copy of the netlist with one link cut must fail on that chain alone.
scan-sim-bad: $(FLAVOR_MODELS)
	@test -s $(SCAN_NETLIST) || { echo "scan-sim-bad: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/cut_scan_link.py $(SCAN_NETLIST) tests/cases/scan_cut/link.txt $(SCAN_DIR)/cut_netlist.v
	@if $(SCAN_SIM) $(SCAN_DIR)/cut_netlist.v $(SCAN_LENGTHS) > $(SCAN_DIR)/scan_sim_bad.log 2>&1; then \
		echo "scan-sim-bad: the cut netlist passed"; exit 1; \
	fi
	@grep -E "^chain" $(SCAN_DIR)/scan_sim_bad.log
	@chain=$$(grep -v '^#' tests/cases/scan_cut/link.txt | awk 'NF { print $$1; exit }'); \
	grep -qE "^chain $$chain: .* [1-9][0-9]* mismatches" $(SCAN_DIR)/scan_sim_bad.log \
		|| { echo "scan-sim-bad: chain $$chain shows no mismatch"; exit 1; }; \
	if grep -E "^chain [0-9]+: " $(SCAN_DIR)/scan_sim_bad.log | grep -v "^chain $$chain:" | grep -qv " 0 mismatches"; then \
		echo "scan-sim-bad: a chain that was not cut failed"; exit 1; \
	fi
	@echo "scan-sim-bad: the cut chain failed as expected"

# -----------------------------------------------------------------------------
# Outputs known after reset, four-state
# -----------------------------------------------------------------------------
XCHECK_DIR      = $(CHECKS_DIR)/xcheck
XCHECK_NETLIST ?= $(FINAL_NETLIST)
RTL_SIM_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                 tb/fakeram_256x128.v $(wildcard tb/cells/*.v) +incdir+rtl
XCHECK_SIM     = $(SIM_RUN) --top xcheck_tb tb/xcheck/xcheck_tb.sv

# $(call xcheck_verdict,NAME,LOG)
define xcheck_verdict
	grep -E "unknown samples|^XCHECK" $(2) | head -20; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2))" != "XCHECK PASS" ]; then \
		echo "$(1): failed, see $(2)"; exit 1; \
	fi
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) $(RTL_SIM_FILES) > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	$(call xcheck_verdict,xcheck-rtl,$(XCHECK_DIR)/rtl.log)

xcheck-netlist: $(FLAVOR_MODELS)
	@test -s $(XCHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@$(XCHECK_SIM) -nospecify $(XCHECK_NETLIST) $(NETLIST_MODELS) > $(XCHECK_DIR)/netlist.log 2>&1; status=$$?; \
	$(call xcheck_verdict,xcheck-netlist,$(XCHECK_DIR)/netlist.log)

# The stand-in never resets pt_ready.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@if $(XCHECK_SIM) tests/cases/xcheck_bad/bucket_engine.v > $(XCHECK_DIR)/bad.log 2>&1; then \
		echo "xcheck-bad: the stand-in passed"; exit 1; \
	fi
	@grep -q "^pt_ready: [1-9][0-9]* unknown samples" $(XCHECK_DIR)/bad.log \
		|| { echo "xcheck-bad: no unknown pt_ready"; tail -20 $(XCHECK_DIR)/bad.log; exit 1; }
	@echo "xcheck-bad: the stand-in failed as expected"

checks-bad: measure-bad scan-sim-bad xcheck-bad path-classes-bad sram-gates-bad

# -----------------------------------------------------------------------------
# Worst path of each timing class
# -----------------------------------------------------------------------------
PATH_CLASSES_DIR     ?= $(CHECKS_DIR)/path_classes
PATH_CLASSES_TABLE   ?= $(CHECKS_DIR)/path_classes.txt
PATH_CLASSES_THREADS ?= 2
PATH_CLASSES_RUN      = THREADS=$(PATH_CLASSES_THREADS) PATH_CLASSES_DB=$(FINAL_DB) $(PNR_RUN) scripts/path_classes.tcl

.PHONY: path-classes path-classes-bad

# The four sessions run one after another, each with one corner's libraries.
path-classes:
	@test -s $(FINAL_DB) || { echo "path-classes: no final database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(PATH_CLASSES_DIR)
	@rm -f $(PATH_CLASSES_TABLE)
	@for session in "func SS" "func FF" "shift SS" "shift FF"; do \
		set -- $$session; name=$(PATH_CLASSES_DIR)/$$1_$$2; \
		rm -f $$name.txt; \
		echo "path-classes: $$1 at $$2, log in $$name.log"; \
		MODE=$$1 CORNER=$$2 PATH_CLASSES_REPORT=$$name.txt $(PATH_CLASSES_RUN) > $$name.log 2>&1 \
			|| { grep -E "^(fail|Error)" $$name.log || tail -5 $$name.log; echo "path-classes: $$1 at $$2 failed"; exit 1; }; \
	done
	$(PYTHON) scripts/path_classes_table.py $(PATH_CLASSES_DIR) $(PATH_CLASSES_TABLE)

# The shift FF report of the bad case declares class bk_in and has no row of it.
path-classes-bad:
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) scripts/path_classes_table.py tests/cases/path_classes_bad $(CHECKS_DIR)/path_classes_bad.txt \
		> $(CHECKS_DIR)/path_classes_bad.log 2>&1; then \
		echo "path-classes-bad: the bad reports passed"; exit 1; \
	fi
	@cat $(CHECKS_DIR)/path_classes_bad.log
	@grep -qF "shift_FF.txt: class bk_in has no setup row" $(CHECKS_DIR)/path_classes_bad.log \
		|| { echo "path-classes-bad: no failure on the missing class"; exit 1; }
	@echo "path-classes-bad: the bad reports failed as expected"

# -----------------------------------------------------------------------------
# Slack at the SRAM inputs and at their clock gates' enables
# -----------------------------------------------------------------------------
SRAM_INPUTS_DIR ?= $(CHECKS_DIR)/sram_inputs
SRAM_INPUTS_DB  ?= $(FINAL_DB)
SRAM_INPUTS_RUN  = THREADS=$(PATH_CLASSES_THREADS) SRAM_INPUTS_DB=$(SRAM_INPUTS_DB) $(PNR_RUN) scripts/sram_inputs.tcl

.PHONY: sram-inputs

sram-inputs:
	@test -s $(SRAM_INPUTS_DB) || { echo "sram-inputs: no layout $(SRAM_INPUTS_DB)"; exit 1; }
	@mkdir -p $(SRAM_INPUTS_DIR)
	@for session in "func SS" "func FF" "shift SS" "shift FF"; do \
		set -- $$session; name=$(SRAM_INPUTS_DIR)/$$1_$$2; \
		rm -f $$name.txt; \
		echo "sram-inputs: $$1 at $$2, log in $$name.log"; \
		MODE=$$1 CORNER=$$2 SRAM_INPUTS_REPORT=$$name.txt $(SRAM_INPUTS_RUN) > $$name.log 2>&1 \
			|| { grep -E "^(fail|Error)" $$name.log || tail -5 $$name.log; echo "sram-inputs: $$1 at $$2 failed"; exit 1; }; \
	done
	$(PYTHON) scripts/sram_inputs_table.py $(SRAM_INPUTS_DIR)

# -----------------------------------------------------------------------------
# SRAM clock gates, one per macro
# -----------------------------------------------------------------------------
SRAM_GATES_DB     ?= $(FINAL_DB)
SRAM_GATES_REPORT  = $(CHECKS_DIR)/sram_gates.txt
SRAM_GATES_RUN     = THREADS=2 SRAM_GATES_DB=$(SRAM_GATES_DB) $(PNR_RUN) scripts/sram_gates.tcl

.PHONY: sram-gates sram-gates-bad

sram-gates:
	@test -s $(SRAM_GATES_DB) || { echo "sram-gates: no layout $(SRAM_GATES_DB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(SRAM_GATES_REPORT)
	@SRAM_GATES_EDIT= SRAM_GATES_REPORT=$(SRAM_GATES_REPORT) $(SRAM_GATES_RUN) > $(SRAM_GATES_REPORT:.txt=.log) 2>&1; status=$$?; \
	test -s $(SRAM_GATES_REPORT) || { tail -20 $(SRAM_GATES_REPORT:.txt=.log); echo "sram-gates: no report $(SRAM_GATES_REPORT)"; exit 1; }; \
	cat $(SRAM_GATES_REPORT); \
	if [ $$status -ne 0 ]; then echo "sram-gates: failed on $(SRAM_GATES_DB)"; exit 1; fi

# Each edit is applied to the loaded layout before the check, which must then
# fail with the message of that edit.
SRAM_GATES_BAD = \
	"pin_past_gate|u_bank0_ram1.u_macro: clock pin traces back to port clk, not to a clock gate" \
	"shared_gate|u_bucket_ram0.u_macro: gated clock also reaches u_bucket_ram1.u_macro/clk"

sram-gates-bad:
	@test -s $(SRAM_GATES_DB) || { echo "sram-gates-bad: no layout $(SRAM_GATES_DB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for case in $(SRAM_GATES_BAD); do \
		edit=$${case%%|*}; expected=$${case#*|}; report=$(CHECKS_DIR)/sram_gates_$$edit.txt; \
		rm -f $$report; \
		if SRAM_GATES_EDIT=tests/cases/sram_gates_bad/$$edit.tcl SRAM_GATES_REPORT=$$report \
			$(SRAM_GATES_RUN) > $${report%.txt}.log 2>&1; then \
			echo "sram-gates-bad: $$edit passed"; exit 1; \
		fi; \
		echo "sram-gates-bad: $$edit"; \
		grep "^fail" $$report 2> /dev/null; \
		grep -qF "$$expected" $$report 2> /dev/null \
			|| { tail -20 $${report%.txt}.log; echo "sram-gates-bad: $$edit gave no failure '$$expected'"; exit 1; }; \
	done
	@echo "sram-gates-bad: both edits failed as expected"
