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
