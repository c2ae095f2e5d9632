# =============================================================================
# handoff.mk : hand-off views of the final layout
# =============================================================================

FINAL_DIR       ?= $(FLOW_DIR)/final
FINAL_DB        ?= $(FINAL_DIR)/bucket_engine.odb
FINAL_GDS       ?= $(FINAL_DIR)/bucket_engine.gds
FINAL_NETLIST   ?= $(FINAL_DIR)/bucket_engine.v
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_SDC_DIR  = $(HANDOFF_DIR)/sdc_without_drivers
CHECK_THREADS   ?= 4

HANDOFF_VIEWS = bucket_engine.gds bucket_engine.lef bucket_engine.v \
                bucket_engine_SS.lib bucket_engine_FF.lib \
                bucket_engine.spef bucket_engine_SS.spef bucket_engine_FF.spef \
                bucket_engine_func.sdc bucket_engine_shift.sdc

HANDOFF_RUN = THREADS=$(CHECK_THREADS) HANDOFF_DB=$(FINAL_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
              HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) $(PNR_RUN) flow/handoff.tcl

# The tool's header names its build, which would break the byte-for-byte
# comparison of the abstract with the committed one of release 1.1.
LEF_HEADER = \# bucket_engine abstract, written by make handoff from the final layout

.PHONY: handoff handoff-sdc

# -----------------------------------------------------------------------------
# Constraints without port drivers
# -----------------------------------------------------------------------------
# The timing views are written from copies of the mode files that lack every
# set_driving_cell line. A command continued onto the next line could not be
# cut out that way, so it stops the copy.
handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_DIR)
	@if grep -nE 'set_driving_cell.*\\$$' constraints/*.sdc; then \
		echo "handoff-sdc: a set_driving_cell line goes on to the next line"; exit 1; \
	fi
	@for file in constraints/*.sdc; do \
		sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$file > $(HANDOFF_SDC_DIR)/$$(basename $$file) || exit 1; \
	done
	@if grep -n set_driving_cell $(HANDOFF_SDC_DIR)/*.sdc; then \
		echo "handoff-sdc: set_driving_cell is left in the copies"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# One session for each corner and mode. The slow functional session also
# writes the abstract and the netlist. The kit has one set of RC rules, so
# bucket_engine.spef is the slow corner's file under the name that the
# integration notes give.
handoff: handoff-sdc
	@test -s $(FINAL_DB) || { echo "handoff: no final database $(FINAL_DB)"; exit 1; }
	@rm -f $(HANDOFF_DIR)/bucket_engine*
	@failed=""; \
	for session in "SS func lef netlist lib sdc" "FF func lib" "SS shift sdc"; do \
		set -- $$session; corner=$$1; mode=$$2; shift 2; \
		log=$(HANDOFF_DIR)/handoff_$${corner}_$$mode.log; \
		echo "handoff: $$corner $$mode ($$*), log in $$log"; \
		CORNER=$$corner MODE=$$mode VIEWS="$$*" $(HANDOFF_RUN) > $$log 2>&1 \
			|| { tail -5 $$log; failed="$$failed $$corner-$$mode"; }; \
	done; \
	if [ -s $(HANDOFF_DIR)/bucket_engine.lef ]; then \
		sed -i '1s/^# generated-by: laypnr .*/$(LEF_HEADER)/' $(HANDOFF_DIR)/bucket_engine.lef; \
		[ "$$(head -n 1 $(HANDOFF_DIR)/bucket_engine.lef)" = "$(LEF_HEADER)" ] \
			|| { echo "handoff: the abstract's first line is not the tool's header"; failed="$$failed lef-header"; }; \
	fi; \
	if [ -s $(HANDOFF_DIR)/bucket_engine_SS.spef ]; then \
		ln -f $(HANDOFF_DIR)/bucket_engine_SS.spef $(HANDOFF_DIR)/bucket_engine.spef; \
	fi; \
	cp $(FINAL_GDS) $(HANDOFF_DIR)/bucket_engine.gds || failed="$$failed gds"; \
	for file in $(HANDOFF_VIEWS); do \
		test -s $(HANDOFF_DIR)/$$file || { echo "handoff: $$file is missing"; failed="$$failed $$file"; }; \
	done; \
	ls -l $(HANDOFF_DIR); \
	if [ -n "$$failed" ]; then echo "handoff: failed:$$failed"; exit 1; fi; \
	echo "handoff: every view written from $(FINAL_DB)"

# =============================================================================
# Checks of the hand-off views
# =============================================================================
FINAL_DEF         ?= $(FINAL_DIR)/bucket_engine.def
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_checks
HANDOFF_BAD        = tests/cases/handoff_bad
HANDOFF_NETLIST    = $(HANDOFF_DIR)/bucket_engine.v
CHECK_TIME_LIMIT  ?= 1200

LIBERTY_CHECK_RUN = THREADS=$(CHECK_THREADS) HANDOFF_DB=$(FINAL_DB) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) \
                    timeout $(CHECK_TIME_LIMIT) $(PNR_RUN) scripts/check_liberty.tcl
SDC_CHECK_RUN     = THREADS=$(CHECK_THREADS) NETLIST=$(HANDOFF_NETLIST) \
                    timeout $(CHECK_TIME_LIMIT) $(PNR_RUN) scripts/check_handoff_sdc.tcl
NETLIST_PROOF     = EQ_THREADS=$(CHECK_THREADS) timeout 4000 tools/eqcheck.sh $(FLOW_DIR)

# The hand-off netlist holds copies of clock gates, against which the proof
# from the RTL found no register relation in an hour (run 19). It is proved
# in two steps: the stitched netlist against the RTL, and the hand-off netlist
# against the stitched one register by register, with the copies allowed.
PROOF_STAGE        = 7_scan_stitch
NETLIST_PROOF_STEP = EQ_GOLDEN_NETLIST=$(FLOW_DIR)/$(PROOF_STAGE).v $(NETLIST_PROOF)

.PHONY: handoff-check handoff-check-liberty handoff-check-lef handoff-check-netlist handoff-check-sdc
.PHONY: handoff-check-bad handoff-check-liberty-bad handoff-check-lef-bad handoff-check-netlist-bad handoff-check-sdc-bad

# $(call expect_failures,TARGET,LOG,MESSAGE...): each message must stand in
# the log. A message may hold no comma, which would end the argument.
define expect_failures
	@for expected in $(3); do \
		grep -qF -- "$$expected" $(2) || { echo "$(1): no failure '$$expected'"; tail -20 $(2); exit 1; }; \
	done
	@echo "$(1): the bad case failed as expected"
endef

# Every check runs even after one fails, so that one run shows every miss.
handoff-check:
	@failed=""; \
	for check in liberty lef netlist sdc; do \
		$(MAKE) --no-print-directory handoff-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every view passed"

handoff-check-bad:
	@failed=""; \
	for check in liberty lef netlist sdc; do \
		$(MAKE) --no-print-directory handoff-check-$$check-bad || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check-bad: failed:$$failed"; exit 1; fi; \
	echo "handoff-check-bad: every bad case failed as expected"

# -----------------------------------------------------------------------------
# Liberty at SS and FF against flat timing of the final layout
# -----------------------------------------------------------------------------
handoff-check-liberty: handoff-sdc
	@test -s $(FINAL_DB) || { echo "handoff-check-liberty: no final database $(FINAL_DB)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=""; \
	for corner in SS FF; do \
		log=$(HANDOFF_CHECK_DIR)/liberty_$$corner.log; \
		for file in $(HANDOFF_DIR)/bucket_engine_$$corner.lib $(HANDOFF_DIR)/bucket_engine_$$corner.spef; do \
			test -s $$file || { echo "handoff-check-liberty: no view $$file"; failed="$$failed $$corner"; continue 2; }; \
		done; \
		CORNER=$$corner LIBERTY=$(HANDOFF_DIR)/bucket_engine_$$corner.lib SPEF=$(HANDOFF_DIR)/bucket_engine_$$corner.spef \
			LIBERTY_REPORT=$(HANDOFF_CHECK_DIR)/liberty_$$corner.txt $(LIBERTY_CHECK_RUN) > $$log 2>&1; status=$$?; \
		sed -n '/^FAIL/p;/^Liberty /,$$p' $$log | head -60; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "Liberty check at $$corner: PASS" ]; then \
			echo "handoff-check-liberty: $$corner failed (exit $$status), see $$log"; failed="$$failed $$corner"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

# The small model has a short setup time, fast-corner delays, missing and
# stray pins, and is read against the final layout at SS.
handoff-check-liberty-bad: handoff-sdc
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@if CORNER=SS LIBERTY=$(HANDOFF_BAD)/bad.lib SPEF=$(HANDOFF_DIR)/bucket_engine_SS.spef \
		LIBERTY_REPORT=$(HANDOFF_CHECK_DIR)/liberty_bad.txt $(LIBERTY_CHECK_RUN) > $(HANDOFF_CHECK_DIR)/liberty_bad.log 2>&1; then \
		echo "handoff-check-liberty-bad: the bad model passed"; exit 1; \
	fi
	$(call expect_failures,handoff-check-liberty-bad,$(HANDOFF_CHECK_DIR)/liberty_bad.log,\
		"bk_ready setup rise: model 40.00 ps" "bk_valid clock-to-output late rise: model 325.55 ps" \
		"bk_valid: flat timing has a rise path from clk" "the model has no early clock-to-output arc" \
		"pt_valid: flat timing has a setup check against clk" "pt_data[0] has no pin in the model" \
		"the model has a pin pt_strobe that the block lacks")

# -----------------------------------------------------------------------------
# LEF against the final DEF
# -----------------------------------------------------------------------------
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@timeout $(CHECK_TIME_LIMIT) $(PYTHON) scripts/check_lef.py $(HANDOFF_DIR)/bucket_engine.lef $(FINAL_DEF) \
		> $(HANDOFF_CHECK_DIR)/lef.log 2>&1; status=$$?; \
	cat $(HANDOFF_CHECK_DIR)/lef.log | head -60; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(HANDOFF_CHECK_DIR)/lef.log)" != "LEF check: PASS" ]; then \
		echo "handoff-check-lef: failed (exit $$status), see $(HANDOFF_CHECK_DIR)/lef.log"; exit 1; \
	fi

handoff-check-lef-bad:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@if $(PYTHON) scripts/check_lef.py $(HANDOFF_BAD)/bad.lef $(HANDOFF_BAD)/bad.def > $(HANDOFF_CHECK_DIR)/lef_bad.log 2>&1; then \
		echo "handoff-check-lef-bad: the bad abstract passed"; exit 1; \
	fi
	$(call expect_failures,handoff-check-lef-bad,$(HANDOFF_CHECK_DIR)/lef_bad.log,\
		"SIZE 20 BY 38 differs from the DEF die 20 by 40" "pin ring_in_valid of the DEF is missing from the LEF" \
		"pin pt_strobe of the LEF is not in the DEF" "pin bk_valid is on the west edge in the LEF" \
		"pin VDD has shapes on M8" "the M3 obstruction covers 50.0% of the outline")

# -----------------------------------------------------------------------------
# Netlist: proof against the RTL with scan held off, and scan shift
# -----------------------------------------------------------------------------
handoff-check-netlist:
	@test -s $(HANDOFF_NETLIST) || { echo "handoff-check-netlist: no netlist $(HANDOFF_NETLIST)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@test -s $(FLOW_DIR)/$(PROOF_STAGE).v || { echo "handoff-check-netlist: no netlist $(FLOW_DIR)/$(PROOF_STAGE).v"; exit 1; }
	@failed=""; \
	$(NETLIST_PROOF) $(PROOF_STAGE) $(FLOW_DIR)/$(PROOF_STAGE).v $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/netlist_proof_rtl.log 2>&1; status=$$?; \
	grep -o "Verdict: [A-Z-]*.*" $(HANDOFF_CHECK_DIR)/netlist_proof_rtl.log | cut -c1-160; \
	if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" $(HANDOFF_CHECK_DIR)/netlist_proof_rtl.log; then \
		echo "handoff-check-netlist: no proof of $(PROOF_STAGE) (exit $$status), see $(HANDOFF_CHECK_DIR)/netlist_proof_rtl.log"; failed=" proof-rtl"; \
	fi; \
	$(NETLIST_PROOF_STEP) handoff $(HANDOFF_NETLIST) $(HANDOFF_CHECK_DIR) > $(HANDOFF_CHECK_DIR)/netlist_proof.log 2>&1; status=$$?; \
	grep -o "Verdict: [A-Z-]*.*" $(HANDOFF_CHECK_DIR)/netlist_proof.log | cut -c1-160; \
	if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" $(HANDOFF_CHECK_DIR)/netlist_proof.log; then \
		echo "handoff-check-netlist: no proof against $(PROOF_STAGE) (exit $$status), see $(HANDOFF_CHECK_DIR)/netlist_proof.log"; failed="$$failed proof"; \
	fi; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(HANDOFF_NETLIST) || failed="$$failed scan-sim"; \
	if [ -n "$$failed" ]; then echo "handoff-check-netlist: failed:$$failed"; exit 1; fi

# Two outputs trade drivers in a copy, and a scan link is cut in another. The
# proof against the stitched netlist names both swapped outputs in its
# diagnosis, though with copies of clock gates it ends as INCONCLUSIVE, not
# NOT-EQUIVALENT. The verdict line names one of them or neither, depending on
# the layout, so the diagnosis is read.
handoff-check-netlist-bad:
	@test -s $(HANDOFF_NETLIST) || { echo "handoff-check-netlist-bad: no netlist $(HANDOFF_NETLIST)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(PYTHON) scripts/swap_port_nets.py $(HANDOFF_NETLIST) $(HANDOFF_BAD)/netlist_swap.txt $(HANDOFF_CHECK_DIR)/swapped_netlist.v
	@if $(NETLIST_PROOF_STEP) handoff_bad $(HANDOFF_CHECK_DIR)/swapped_netlist.v $(HANDOFF_CHECK_DIR) \
		> $(HANDOFF_CHECK_DIR)/netlist_proof_bad.log 2>&1; then \
		echo "handoff-check-netlist-bad: the swapped netlist was proved equal"; exit 1; \
	fi
	@grep -h "Found difference for PO" $(HANDOFF_CHECK_DIR)/eqcheck_handoff_bad/eqcheck.log | cut -c1-160 || true
	$(call expect_failures,handoff-check-netlist-bad,$(HANDOFF_CHECK_DIR)/eqcheck_handoff_bad/eqcheck.log,\
		"registers paired by name or behaviour (2): bk_valid")
	@$(MAKE) --no-print-directory scan-sim-bad SCAN_NETLIST=$(HANDOFF_NETLIST)

# -----------------------------------------------------------------------------
# SDC on the hand-off netlist, each corner and mode
# -----------------------------------------------------------------------------
handoff-check-sdc:
	@test -s $(HANDOFF_NETLIST) || { echo "handoff-check-sdc: no netlist $(HANDOFF_NETLIST)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=""; \
	for mode in func shift; do \
		for corner in SS FF; do \
			log=$(HANDOFF_CHECK_DIR)/sdc_$${corner}_$$mode.log; \
			test -s $(HANDOFF_DIR)/bucket_engine_$$mode.sdc || { echo "handoff-check-sdc: no view bucket_engine_$$mode.sdc"; failed="$$failed $$mode"; continue 2; }; \
			CORNER=$$corner MODE=$$mode SDC=$(HANDOFF_DIR)/bucket_engine_$$mode.sdc $(SDC_CHECK_RUN) > $$log 2>&1; status=$$?; \
			grep -E "^(FAIL|Read |check_setup|SDC check)" $$log | head -40; \
			if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "SDC check at $$corner, mode $$mode: PASS" ]; then \
				echo "handoff-check-sdc: $$corner $$mode failed (exit $$status), see $$log"; failed="$$failed $$corner-$$mode"; \
			fi; \
		done; \
	done; \
	if [ -n "$$failed" ]; then exit 1; fi

handoff-check-sdc-bad:
	@test -s $(HANDOFF_NETLIST) || { echo "handoff-check-sdc-bad: no netlist $(HANDOFF_NETLIST)"; exit 1; }
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@if CORNER=SS MODE=func SDC=$(HANDOFF_BAD)/bad.sdc $(SDC_CHECK_RUN) > $(HANDOFF_CHECK_DIR)/sdc_bad.log 2>&1; then \
		echo "handoff-check-sdc-bad: the bad constraints passed"; exit 1; \
	fi
	$(call expect_failures,handoff-check-sdc-bad,$(HANDOFF_CHECK_DIR)/sdc_bad.log,\
		"port 'pt_strobe' not found" "the constraints define the clocks {clk}" \
		"check_setup -unconstrained_endpoints at SS" "check_setup -no_clock at SS")
