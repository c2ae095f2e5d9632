# =============================================================================
# Makefile : bucket_engine build, test and sign-off
# =============================================================================

include tools/tools.mk

BUILD ?= build
PYTHON ?= python3

UNIT_BENCHES := $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*.f))

.PHONY: all test-units model-check

# Layout to GDS, then the hand-off views
all:
	$(MAKE) final gds
	$(MAKE) handoff

# Unit benches
test-units: $(addprefix test-unit-,$(UNIT_BENCHES))

test-unit-%:
	$(SIM_RUN) -f tb/unit/$*.f --top $*_tb +seed=1

# Reference model
model-check:
	$(PYTHON) model/field.py
include tools/flow.mk

# =============================================================================
# Top-level testbench
# =============================================================================

BENCH_DIR       = $(BUILD)/bench
BENCH_VERILATOR = $(BENCH_DIR)/verilator
BENCH_RUNS      = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
BENCH_NAME      = name=$$(echo "$$args" | sed 's/^+test=//; s/ +/_/g; s/=/-/g'); log=$(BENCH_DIR)/$$name.log
BENCH_VERDICT   = grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log

.PHONY: bench-cases test-bench test-bench-verilator

bench-cases:
	$(PYTHON) model/make_cases.py

test-bench:
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_RUNS) | { failed=0; while read -r args; do $(BENCH_NAME); \
	    if $(SIM_RUN) -f tb/bucket_engine.f --top bucket_engine_tb $$args +period_ns=1 > $$log 2>&1 && $(BENCH_VERDICT); \
	    then echo "PASS $$name"; else echo "FAIL $$name, see $$log"; failed=1; fi; \
	done; exit $$failed; }

test-bench-verilator:
	@mkdir -p $(BENCH_VERILATOR)
	verilator --binary --timing -Wno-fatal -j 4 --x-initial unique --x-assign unique \
	    -f tb/bucket_engine.f --top-module bucket_engine_tb -Mdir $(BENCH_VERILATOR) > $(BENCH_VERILATOR)/build.log 2>&1
	@$(BENCH_RUNS) | { failed=0; while read -r args; do $(BENCH_NAME); \
	    if $(BENCH_VERILATOR)/Vbucket_engine_tb $$args +verilator+rand+reset+2 +period_ns=1 > $$log 2>&1 && $(BENCH_VERDICT); \
	    then echo "PASS $$name"; else echo "FAIL $$name, see $$log"; failed=1; fi; \
	done; exit $$failed; }

# =============================================================================
# Protocol models
# =============================================================================

MURPHI_DIR   := $(BUILD)/murphi
MURPHI_LIMIT := 300
MODELS       := $(patsubst model/murphi/%.m,%,$(wildcard model/murphi/*.m))

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# The verifier exits non-zero on an assertion, invariant, deadlock, liveness
# failure or missed cover, and timeout returns 124 at the time limit
$(addprefix model-,$(MODELS)): model-%: model/murphi/%.m
	@command -v rumur > /dev/null || { echo "FAIL model $*: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MURPHI_DIR)
	rumur --threads 2 --output $(MURPHI_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_DIR)/$* $(MURPHI_DIR)/$*.c -lpthread
	@status=0; timeout $(MURPHI_LIMIT) $(MURPHI_DIR)/$* > $(MURPHI_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E 'failed|violated|not hit|deadlock|error|states, ' $(MURPHI_DIR)/$*.log | grep -v 'thread ' | head -n 12; \
	if [ $$status -eq 124 ]; then echo "FAIL model $*: time limit of $(MURPHI_LIMIT) s reached" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL model $*: exit status $$status, see $(MURPHI_DIR)/$*.log" >&2; exit 1; fi; \
	echo "PASS model $*"

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci signoff-ci eco1-ci model-test

model-test:
	$(PYTHON) model/field.py
	$(PYTHON) model/test_engine.py

signoff-ci:
	signoff run signoff/bucket_engine.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci

# The ECO's configuration is checked for its lock, design and bench, and its
# testbench must fail on the 1.0 RTL.
eco1-ci: eco1-src eco1-bench-on-1.0
	$(PYTHON) $(ECO1_SRC)/model/test_engine.py
	signoff run signoff/bucket_engine_eco1.toml --only lock,design,bench --out $(BUILD)/signoff-ci-eco1

ci: model-test test-units test-resets test-resets-bad signoff-ci eco1-ci flow-ci checks-ci
	@echo "ci: all checks passed"

# =============================================================================
# Hand-off views and sign-off
# =============================================================================

# The hand-off views and the layout checks are those of the current release,
# 1.1, whose layout is the ECO's. RELEASE_1_0 points them at release 1.0,
# with folders of its own.
FINAL_DB        ?= $(BUILD)/eco1/final/bucket_engine.odb
FINAL_GDS       ?= $(BUILD)/eco1/final/bucket_engine.gds
FINAL_NETLIST   ?= $(BUILD)/eco1/final/bucket_engine.v
FINAL_DEF       ?= $(BUILD)/eco1/final/bucket_engine.def
SCAN_CHAINS     ?= $(BUILD)/eco1/eco1.chains
PROOF_RTL_DIR   ?= $(BUILD)/eco1/src/rtl
PROOF_HINTS_DIR ?= $(BUILD)/eco1
CHECK_DESIGN    ?= eco/eco1/design.json

RELEASE_1_0 = FINAL_DB=$(FLOW_DIR)/final/bucket_engine.odb FINAL_GDS=$(FLOW_DIR)/final/bucket_engine.gds \
              FINAL_NETLIST=$(FLOW_DIR)/final/bucket_engine.v FINAL_DEF=$(FLOW_DIR)/final/bucket_engine.def \
              SCAN_CHAINS=$(FLOW_DIR)/7_scan_stitch.chains PROOF_RTL_DIR=rtl PROOF_HINTS_DIR=$(FLOW_DIR) \
              CHECK_DESIGN=design.json HANDOFF_DIR=$(BUILD)/handoff-1.0 \
              HANDOFF_CHECK_DIR=$(BUILD)/handoff_checks-1.0 CHECKS_DIR=$(BUILD)/checks-1.0

include tools/handoff.mk
include tools/checks.mk

# The netlist proof and the four-state run take the release's RTL. The proof
# takes its synthesis stages as hints: with those of 1.0, the proof of the
# 1.1 netlist had not ended after 25 minutes, and with its own it took four.
NETLIST_PROOF = EQ_THREADS=$(CHECK_THREADS) EQ_RTL_DIR=$(PROOF_RTL_DIR) timeout 4000 tools/eqcheck.sh $(PROOF_HINTS_DIR)
RTL_SIM_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))') \
                tb/fakeram_256x128.v $(wildcard tb/cells/*.v) +incdir+$(PROOF_RTL_DIR)

.PHONY: signoff

# Every stage is rebuilt to GDS first. The sign-off command and the own checks
# then all run, even after one of them fails, so that one run shows every miss.
# Release 1.0 and the release 1.1 ECO are both built and signed off. The two
# sign-off runs go one after the other, since three side by side ran out of
# the machine's 47 GB. Their reports are kept in the logs.
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) final gds
	$(MAKE) eco1
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	signoff run signoff/bucket_engine.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bucket_engine \
		> $(BUILD)/signoff/bucket_engine.log 2>&1 || failed="$$failed sign-off"; \
	signoff run signoff/bucket_engine_eco1.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bucket_engine_eco1 \
		> $(BUILD)/signoff/bucket_engine_eco1.log 2>&1 || failed="$$failed sign-off-eco1"; \
	grep -hE "^(SIGNOFF|PASS|FAIL|ERROR|N/A)" $(BUILD)/signoff/bucket_engine.log $(BUILD)/signoff/bucket_engine_eco1.log; \
	for target in handoff handoff-check measure path-classes scan-sim xcheck; do \
		$(MAKE) $$target $(RELEASE_1_0) || failed="$$failed $$target-1.0"; \
	done; \
	for target in eco1-bench eco1-bench-on-1.0 eco1-checks checks-bad handoff-check-bad; do \
		$(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both sign-off runs and the own checks passed"

# Own checks that CI can run on the stitched netlist, and their failing cases
.PHONY: checks-ci

checks-ci: flow-ci
	$(MAKE) scan-sim scan-sim-bad $(RELEASE_1_0) SCAN_NETLIST=$(FLOW_DIR)/7_scan_stitch.v
	$(MAKE) xcheck-rtl measure-bad xcheck-bad $(RELEASE_1_0)

# Small layout picture of the README, from the final layout
.PHONY: picture

picture:
	STAGE=final/bucket_engine RESOLUTION=0.5 OUTPUT=doc/images/bucket_engine.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

# Nets through the global-route edges over capacity, on the final layout
.PHONY: congestion-picture

congestion-picture:
	OUTPUT=doc/images/congestion.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init \
		scripts/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/congestion_picture.log; exit 1; }
	@grep -E "^(Edge|Nets)" $(BUILD)/congestion_picture.log

# =============================================================================
# Reset testbench
# =============================================================================

RESET_DIR    = $(BUILD)/resets
RESET_SIM    = $(SIM_RUN) -f tb/reset/reset.f --top reset_tb
RESET_CASES  = first_access mid_compute mid_ring both command_crossing snapshot_crossing
RESET_PHASED = command_crossing snapshot_crossing
RESET_ORDERS = both compute_first ring_first
RESET_SEEDS  = 1 2
RESET_LATE   = first_access command_crossing snapshot_crossing
RESET_CHECK  = check() { if [ $$1 -eq 0 ] && [ "$$(tail -n 1 $$2)" = "RESET PASS $$4" ] && ! grep -q MISMATCH $$2; \
               then figures=$$(grep '^FIGURE' $$2 | cut -d' ' -f2- | paste -sd, -); echo "PASS $$3$${figures:+: $$figures}"; \
               else echo "FAIL $$3, see $$2"; failed=1; fi; }

.PHONY: test-resets test-resets-bad

# The random start needs the simulator's own option, which tools/tools.mk
# gives as SIM_RANDOM_START (seed, module); without it those runs fail.
# The phased runs move the ring edges over four phases of clk, and the late
# runs let a synchronizer flop resolve one edge late at random. The bench
# reads each late decision from the flop model and expects the reset one
# cycle later.
test-resets:
	@mkdir -p $(RESET_DIR)
	@failed=0; $(RESET_CHECK); \
	for case in $(RESET_CASES); do \
		log=$(RESET_DIR)/$$case.log; \
		$(RESET_SIM) +case=$$case > $$log 2>&1; check $$? $$log $$case $$case; \
	done; \
	for case in $(RESET_PHASED); do \
		log=$(RESET_DIR)/$${case}_phased.log; \
		$(RESET_SIM) +case=$$case +ring_period_ns=10.25 > $$log 2>&1; check $$? $$log $${case}_phased $$case; \
	done; \
	for case in $(RESET_LATE); do for seed in $(RESET_SEEDS); do \
		name=$${case}_late_$$seed; log=$(RESET_DIR)/$$name.log; \
		$(RESET_SIM) +case=$$case +sync_seed=$$seed > $$log 2>&1; check $$? $$log $$name $$case; \
	done; done; \
	for order in $(RESET_ORDERS); do for seed in $(RESET_SEEDS); do \
		name=random_$${order}_$$seed; log=$(RESET_DIR)/$$name.log; \
		if [ -z "$(strip $(call SIM_RANDOM_START,1,bucket_engine))" ]; then \
			echo "FAIL $$name: no random start option, SIM_RANDOM_START is not set"; failed=1; continue; \
		fi; \
		$(RESET_SIM) $(call SIM_RANDOM_START,$$seed,bucket_engine) +case=random_start +order=$$order +seed=$$seed \
			> $$log 2>&1; check $$? $$log $$name random_start; \
	done; done; \
	exit $$failed

# A compute reset of 8 clk cycles, under 5 ring_clk cycles, must let a
# command that crosses during the reset through. The reset windows of a late
# run, moved one cycle either way, must fail on the ports and the ring.
test-resets-bad:
	@mkdir -p $(RESET_DIR)
	@if $(RESET_SIM) +case=command_crossing +compute_reset_ns=8 > $(RESET_DIR)/bad.log 2>&1; then \
		echo "test-resets-bad: the short reset passed"; exit 1; \
	fi
	@grep -qE "^MISMATCH .*: LIMIT reads 9 after a compute reset [0-9]+ cycles into its crossing" $(RESET_DIR)/bad.log \
		|| { echo "test-resets-bad: no cancelled command seen through"; tail -20 $(RESET_DIR)/bad.log; exit 1; }
	@grep -q "^RESET FAIL command_crossing" $(RESET_DIR)/bad.log \
		|| { echo "test-resets-bad: no verdict line"; exit 1; }
	@echo "test-resets-bad: the short reset failed as expected"
	@for shift in -1 1; do \
		log=$(RESET_DIR)/bad_shift_$$shift.log; \
		if $(RESET_SIM) +case=first_access +sync_seed=2 +window_shift=$$shift > $$log 2>&1; then \
			echo "test-resets-bad: windows shifted by $$shift cycles passed"; exit 1; \
		fi; \
		if [ $$shift -lt 0 ]; then \
			grep -q "^MISMATCH .*: pt_ready 1 while the compute reset is active" $$log \
				&& grep -q "^MISMATCH .*: ring word [0-9a-f]* lost outside the ring reset" $$log; \
		else \
			grep -q "^MISMATCH .*: first point beat taken [0-9]* edges after rst_n rose, expected at edge" $$log \
				&& grep -q "^MISMATCH .*: ring word [0-9a-f]* out while the ring reset is in effect" $$log; \
		fi || { echo "test-resets-bad: windows shifted by $$shift cycles failed for another reason"; \
			grep -m 5 MISMATCH $$log; exit 1; }; \
		grep -q "^RESET FAIL first_access" $$log || { echo "test-resets-bad: no verdict line"; exit 1; }; \
		echo "test-resets-bad: the windows shifted by $$shift cycles failed as expected"; \
	done

# =============================================================================
# Release 1.1: point-at-infinity records, as an ECO on the 1.0 layout
# =============================================================================
# The patches in eco/eco1 are applied to copies of the 1.0 sources, which
# stay as committed. Each target rebuilds the copies, which takes a second.

ECO1_DIR      = $(BUILD)/eco1
ECO1_SRC      = $(ECO1_DIR)/src
ECO1_PATCHES  = $(wildcard eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/generator.patch eco/eco1/bench.patch)
ECO1_DESIGN   = eco/eco1/design.json
ECO1_BENCH_F  = $(ECO1_DIR)/bucket_engine.f
ECO1_OLD_F    = $(ECO1_DIR)/bucket_engine_on_1.0.f
ECO1_BENCH    = $(ECO1_DIR)/bench
ECO1_RUNS     = $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO1_DESIGN)"))["bench"]["plusargs"]))'

.PHONY: eco1-src eco1-synth eco1-cases eco1-bench eco1-bench-on-1.0

# The copies are made aside and then synchronized by content, so that a
# sign-off run that reads them never finds a file missing.
eco1-src:
	@rm -rf $(ECO1_SRC).new
	@mkdir -p $(ECO1_SRC).new $(ECO1_SRC)
	@cp -r rtl constraints model tb $(ECO1_SRC).new/
	@for patch in $(ECO1_PATCHES); do \
		patch -s -p1 -d $(ECO1_SRC).new < $$patch || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	done
	@rsync -a --checksum --delete $(ECO1_SRC).new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_SRC).new
	@sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|; s|^tb/|$(ECO1_SRC)/tb/|; s|^+incdir+|+incdir+$(ECO1_SRC)/|' tb/bucket_engine.f > $(ECO1_BENCH_F)
	@sed -e 's|^tb/|$(ECO1_SRC)/tb/|; s|^+incdir+tb|+incdir+$(ECO1_SRC)/tb|' tb/bucket_engine.f > $(ECO1_OLD_F)
	@echo "eco1-src: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"

# $(call eco1_stage,NAME,INPUTS,OUTPUTS,COMMAND): as the flow's stages, by
# content stamps, with the stamp and log in the ECO's folder
define eco1_stage
	@mkdir -p $(ECO1_DIR)
	@stamp=$$( { echo "$(4)"; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(ECO1_DIR)/$(1).stamp ] && [ "$$(cat $(ECO1_DIR)/$(1).stamp)" = "$$stamp" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(ECO1_DIR)/$(1).stamp; \
		echo "$(1): running, log in $(ECO1_DIR)/$(1).log"; \
		( $(4) ) > $(ECO1_DIR)/$(1).log 2>&1 || { tail -40 $(ECO1_DIR)/$(1).log; exit 1; }; \
		echo "$$stamp" > $(ECO1_DIR)/$(1).stamp; \
	fi
endef

# The patched synthesis is the reference of the layout ECO's proof. It runs
# in the copy, whose rtl folder it reads.
eco1-synth: eco1-src
	$(call eco1_stage,synth,$(sort $(wildcard $(ECO1_SRC)/rtl/*.v $(ECO1_SRC)/rtl/*.vh)) $(SDC_FILES) tools/synth.tcl,$(ECO1_DIR)/synth/bucket_engine.v,cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/tools/synth.tcl ../synth bucket_engine $(SYNTH_THREADS))
	@cat $(ECO1_DIR)/synth/summary.txt

# Layout ECO on the routed 1.0 database before fill, then its GDS and the
# close-up picture of the changed cells
ECO1_FINAL   = $(ECO1_DIR)/final
ECO1_OUTPUTS = $(ECO1_FINAL)/bucket_engine.odb $(ECO1_FINAL)/bucket_engine.def $(ECO1_FINAL)/bucket_engine.v \
               $(ECO1_DIR)/eco1.chains $(ECO1_DIR)/eco1.changes

.PHONY: eco1 eco1-layout eco1-gds eco1-picture

eco1: eco1-synth eco1-layout eco1-gds

eco1-layout:
	$(MAKE) final
	$(call eco1_stage,eco1,$(LAYOUT_COMMON) flow/eco1.tcl flow/eco_procs.tcl $(FLOW_DIR)/11_eco.odb $(FLOW_DIR)/7_scan_stitch.chains,$(ECO1_OUTPUTS),ECO_DIR=$(ECO1_DIR) $(PNR_RUN) flow/eco1.tcl)
	@sed -n '/^Cells added/,/^Timing met/p' $(ECO1_DIR)/eco1.changes | grep -v '^  _[0-9]*_$$\|^  net[0-9]*$$'

eco1-gds: eco1-layout
	$(call eco1_stage,gds,flow/gds_merge.py $(ECO1_FINAL)/bucket_engine.def,$(ECO1_FINAL)/bucket_engine.gds,$(GDS_RUN) -rd def_file=$(ECO1_FINAL)/bucket_engine.def -rd gds_file=$(ECO1_FINAL)/bucket_engine.gds)
	@tail -1 $(ECO1_DIR)/gds.log

eco1-picture:
	ECO_DIR=$(ECO1_DIR) OUTPUT=doc/images/eco1.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init \
		scripts/eco1_picture.tcl > $(ECO1_DIR)/picture.log 2>&1 || { tail -5 $(ECO1_DIR)/picture.log; exit 1; }
	@grep "^Cells" $(ECO1_DIR)/picture.log

# The patched generator writes tests/cases/eco1 and leaves the 1.0 cases alone.
eco1-cases: eco1-src
	$(PYTHON) $(ECO1_SRC)/model/make_cases.py

eco1-bench: eco1-src
	@mkdir -p $(ECO1_BENCH)
	@$(ECO1_RUNS) | { failed=0; while read -r args; do $(BENCH_NAME); log=$(ECO1_BENCH)/$$name.log; \
	    if $(SIM_RUN) -f $(ECO1_BENCH_F) --top bucket_engine_tb $$args +period_ns=1 > $$log 2>&1 && $(BENCH_VERDICT); \
	    then echo "PASS $$name"; else echo "FAIL $$name, see $$log"; failed=1; fi; \
	done; exit $$failed; }

# The 1.1 testbench on the 1.0 RTL, which adds a record at infinity as a
# point. The infinity run must fail, and its first mismatch must be the DROPS
# count after the first such record, whose coordinates are both out of range.
eco1-bench-on-1.0: eco1-src
	@mkdir -p $(ECO1_BENCH)
	@if $(SIM_RUN) -f $(ECO1_OLD_F) --top bucket_engine_tb +test=infinity +period_ns=1 \
		> $(ECO1_BENCH)/infinity_on_1.0.log 2>&1; then \
		echo "eco1-bench-on-1.0: the infinity run passed on the 1.0 RTL"; exit 1; \
	fi
	@grep -m 1 "^MISMATCH" $(ECO1_BENCH)/infinity_on_1.0.log \
		| grep -qE "^MISMATCH infinity at [0-9]+ ps: DROPS reads 1, expected 0, after the record at infinity for bucket 5 at script line 2$$" \
		|| { echo "eco1-bench-on-1.0: the first mismatch is not at the first record at infinity"; \
			grep -m 5 MISMATCH $(ECO1_BENCH)/infinity_on_1.0.log; exit 1; }
	@grep -q "^BENCH FAIL" $(ECO1_BENCH)/infinity_on_1.0.log \
		|| { echo "eco1-bench-on-1.0: no verdict line"; exit 1; }
	@echo "eco1-bench-on-1.0: the infinity run failed on the 1.0 RTL as expected"

# -----------------------------------------------------------------------------
# Own checks of the ECO layout
# -----------------------------------------------------------------------------
# handoff, handoff-check, scan-sim, path-classes, measure and xcheck run on
# release 1.1 by default. These add what only the ECO needs.
.PHONY: eco1-lef-equal eco1-scan-sim-bad eco1-check-floorplan eco1-report eco1-checks

# The ECO changes no pin and no blockage, so its abstract is the 1.0 one.
eco1-lef-equal:
	@test -s $(HANDOFF_DIR)/bucket_engine.lef && test -s $(BUILD)/handoff-1.0/bucket_engine.lef \
		|| { echo "eco1-lef-equal: a LEF is missing, which make signoff writes for both releases"; exit 1; }
	@if diff $(BUILD)/handoff-1.0/bucket_engine.lef $(HANDOFF_DIR)/bucket_engine.lef > $(ECO1_DIR)/lef.diff; then \
		echo "eco1-lef-equal: the ECO's LEF equals release 1.0's"; \
	else \
		head -20 $(ECO1_DIR)/lef.diff; echo "eco1-lef-equal: the LEFs differ"; exit 1; \
	fi

# With the 1.0 chain summary, the chain that took the flag must fail, and it
# alone, since its length and parity are off by one.
eco1-scan-sim-bad:
	@chain=$$(sed -n 's/^Scan: .* linked into chain \([0-9]*\) .*/\1/p' $(ECO1_DIR)/eco1.changes); \
	test -n "$$chain" || { echo "eco1-scan-sim-bad: no chain in $(ECO1_DIR)/eco1.changes"; exit 1; }; \
	if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_FINAL)/bucket_engine.v CHECKS_DIR=$(ECO1_DIR)/checks_1.0_chains \
		SCAN_CHAINS=$(FLOW_DIR)/7_scan_stitch.chains > $(ECO1_DIR)/scan_sim_bad.log 2>&1; then \
		echo "eco1-scan-sim-bad: the ECO netlist passed on the 1.0 chain summary"; exit 1; \
	fi; \
	grep -E "^chain" $(ECO1_DIR)/scan_sim_bad.log; \
	grep -qE "^chain $$chain: .* [1-9][0-9]* mismatches" $(ECO1_DIR)/scan_sim_bad.log \
		|| { echo "eco1-scan-sim-bad: chain $$chain shows no mismatch"; exit 1; }; \
	if grep -E "^chain [0-9]+: " $(ECO1_DIR)/scan_sim_bad.log | grep -v "^chain $$chain:" | grep -qv " 0 mismatches"; then \
		echo "eco1-scan-sim-bad: a chain without the flag failed"; exit 1; \
	fi; \
	echo "eco1-scan-sim-bad: chain $$chain failed on the 1.0 chain summary, as expected"

eco1-check-floorplan:
	@mkdir -p $(ECO1_DIR)
	FLOORPLAN_DEF=$(FLOW_DIR)/2_floorplan.def PLACED_DEF=$(ECO1_FINAL)/bucket_engine.def \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(ECO1_DIR)/check_floorplan.log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $(ECO1_DIR)/check_floorplan.log; exit 1; }
	@grep -E "^(Utilization|Chain|SLVT|Floorplan)" $(ECO1_DIR)/check_floorplan.log

# The ECO's change report with the worst slack of each path class in both
# modes at SS and FF, on the 1.0 database that it starts from and after it
eco1-report:
	$(MAKE) --no-print-directory path-classes
	$(MAKE) --no-print-directory path-classes FINAL_DB=$(FLOW_DIR)/11_eco.odb \
		PATH_CLASSES_DIR=$(ECO1_DIR)/timing_before PATH_CLASSES_TABLE=$(ECO1_DIR)/timing_before.txt
	$(PYTHON) scripts/eco1_report.py $(ECO1_DIR)/eco1.changes $(ECO1_DIR)/timing_before.txt \
		$(PATH_CLASSES_TABLE) > $(ECO1_DIR)/eco1.report
	@sed -n '/^Worst slack by path class/,/^  mode shift/p' $(ECO1_DIR)/eco1.report | head -8

# Every check runs even after one fails, so that one run shows every miss.
eco1-checks:
	@failed=""; \
	for target in handoff handoff-check eco1-lef-equal scan-sim eco1-scan-sim-bad eco1-check-floorplan \
		eco1-report measure xcheck; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-checks: failed:$$failed"; exit 1; fi; \
	echo "eco1-checks: every own check of the ECO layout passed"
