# =============================================================================
# Makefile : bucket_engine build, test and sign-off
# =============================================================================

include tools/tools.mk

BUILD ?= build
PYTHON ?= python3

# Speed grade: compute clock in MHz. Each grade has its own sign-off level,
# functional constraints and build folders, from the same sources.
GRADE ?= 1000
ifeq ($(GRADE),1000)
LEVEL        = bucket_engine
GRADE_SUFFIX =
else ifeq ($(GRADE),1200)
LEVEL        = bucket_engine_1200
GRADE_SUFFIX = _1200
else
$(error GRADE must be 1000 or 1200, not '$(GRADE)')
endif
export GRADE

FUNC_SDC     = constraints/func$(GRADE_SUFFIX).sdc
FLOW_DIR     = $(BUILD)/flow$(GRADE_SUFFIX)
CHECKS_DIR   = $(BUILD)/checks$(GRADE_SUFFIX)
HANDOFF_DIR  = $(BUILD)/handoff$(GRADE_SUFFIX)
HANDOFF_CHECK_DIR = $(BUILD)/handoff_checks$(GRADE_SUFFIX)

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
	$(PYTHON) tests/race/make_race_cases.py

# The runs limits and infinity again, with the LIMIT race swept at a 12:1
# clock ratio, as the 1.2 GHz grade runs them. Each must reach both sides of
# the last beat, which the runs check themselves.
RACE_1200_RUNS = limits_1200 infinity_1200

.PHONY: test-race-1200

test-race-1200:
	@mkdir -p $(BENCH_DIR)
	@failed=0; for name in $(RACE_1200_RUNS); do log=$(BENCH_DIR)/$$name.log; \
	    if $(SIM_RUN) -f tb/bucket_engine.f --top bucket_engine_tb +test=$$name +period_ns=0.833 > $$log 2>&1 && $(BENCH_VERDICT); \
	    then echo "PASS $$name: $$(grep -m 1 '^LIMIT race' $$log)"; else echo "FAIL $$name, see $$log"; failed=1; fi; \
	done; exit $$failed

test-bench:
	@mkdir -p $(BENCH_DIR)
	@$(BENCH_RUNS) | { failed=0; while read -r args; do $(BENCH_NAME); \
	    if $(SIM_RUN) -f tb/bucket_engine.f --top bucket_engine_tb $$args +period_ns=1 > $$log 2>&1 && $(BENCH_VERDICT); \
	    then echo "PASS $$name"; else echo "FAIL $$name, see $$log"; failed=1; fi; \
	done; exit $$failed; }

# Share of cycles in which each SRAM is enabled on the workload run, and the
# workload power that the SRAM clock gates predict
ACTIVITY_DIR = $(BUILD)/activity

.PHONY: sram-activity

sram-activity:
	@mkdir -p $(ACTIVITY_DIR)
	@$(SIM_RUN) -f tb/bucket_engine.f tests/power/sram_activity.sv --top bucket_engine_tb +test=workload +period_ns=1 \
	    > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -5 $(ACTIVITY_DIR)/workload.log; echo "sram-activity: the run failed"; exit 1; }
	$(PYTHON) scripts/sram_activity.py $(ACTIVITY_DIR)/workload.log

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

SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants,faults

.PHONY: ci ci-1200 signoff-ci model-test

model-test:
	$(PYTHON) model/field.py
	$(PYTHON) model/test_engine.py

signoff-ci:
	signoff run signoff/$(LEVEL).toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci$(GRADE_SUFFIX)

# The 1.2 GHz grade repeats the checks that depend on its clock: its bench
# at 0.833 ns and its flow through scan stitch with the closing checks.
CI_1200_CHECKS ?= lock,design,bench

ci: model-test test-units test-resets test-resets-bad signoff-ci flow-ci checks-ci ci-1200
	@echo "ci: all checks passed"

ci-1200: test-race-1200
	$(MAKE) signoff-ci flow-ci GRADE=1200 SIGNOFF_CI_CHECKS=$(CI_1200_CHECKS)
	$(MAKE) scan-sim sram-gates GRADE=1200 SCAN_NETLIST=$(BUILD)/flow_1200/7_scan_stitch.v SRAM_GATES_DB=$(BUILD)/flow_1200/7_scan_stitch.odb

# =============================================================================
# Hand-off views and sign-off
# =============================================================================

include tools/handoff.mk
include tools/checks.mk

.PHONY: signoff signoff-level

# Both grades are judged, one after the other, since two sign-off runs side
# by side ran out of memory. For each, every stage is rebuilt to GDS and the
# hand-off views are written, since the sign-off's rebuilt check reads the
# abstract. The sign-off command and the own checks then all run, even after
# one of them fails, so that one run shows every miss. The command ends with
# status 0 on SIGNOFF OPEN too, so only its SIGNOFF PASS line passes.
SIGNOFF_JOBS ?= 8
GRADES       ?= 1000 1200

signoff:
	@failed=""; \
	for grade in $(GRADES); do \
		$(MAKE) signoff-level GRADE=$$grade || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed at the grades$$failed"; exit 1; fi; \
	echo "signoff: every grade passed the sign-off run and the own checks"

signoff-level:
	$(MAKE) final gds
	$(MAKE) handoff
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(LEVEL) \
		> $(BUILD)/signoff/$(LEVEL).log 2>&1 || failed="$$failed sign-off"; \
	grep -hE "^(SIGNOFF|PASS|FAIL|ERROR|OPEN|N/A)" $(BUILD)/signoff/$(LEVEL).log; \
	grep -q "^SIGNOFF PASS $(LEVEL):" $(BUILD)/signoff/$(LEVEL).log \
		|| case "$$failed" in *sign-off*) ;; *) failed="$$failed sign-off";; esac; \
	for target in handoff-check measure path-classes sram-inputs sram-gates scan-sim xcheck checks-bad handoff-check-bad \
		$(if $(filter 1200,$(GRADE)),test-race-1200); do \
		$(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-level: $(LEVEL) failed:$$failed"; exit 1; fi; \
	echo "signoff-level: $(LEVEL) passed the sign-off run and the own checks"

# Own checks that CI can run on the stitched netlist, and their failing cases
.PHONY: checks-ci

checks-ci: flow-ci
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(FLOW_DIR)/7_scan_stitch.v
	$(MAKE) xcheck-rtl measure-bad xcheck-bad
	$(MAKE) sram-gates sram-gates-bad SRAM_GATES_DB=$(FLOW_DIR)/7_scan_stitch.odb

# Pin, join, supply, power, clock arrival and scan chain tables of the
# integration notes, from the final layout and the sign-off run of make signoff
INTEGRATION_REPORT ?= $(BUILD)/signoff/$(LEVEL)
LAYOUT_RUN         ?= the layout of release 1.2 (commit f7353ca)
SIGNOFF_RUN        ?= the whole sign-off run of release 1.2 (run 19)

.PHONY: integration-tables

integration-tables:
	$(PYTHON) scripts/integration_tables.py --layout-run "$(LAYOUT_RUN)" --signoff-run "$(SIGNOFF_RUN)" \
		--report $(INTEGRATION_REPORT)/report.json --instances $(INTEGRATION_REPORT)/power/instances.tsv \
		--def $(FLOW_DIR)/final/bucket_engine.def --chains $(FLOW_DIR)/7_scan_stitch.chains --limits signoff/$(LEVEL).limits.toml \
		> $(BUILD)/integration_tables.txt
	@echo "integration-tables: written to $(BUILD)/integration_tables.txt"

# Workload power by group from the power report of a sign-off run, with the
# cells of each instance pattern summed apart
POWER_REPORT   ?= $(BUILD)/signoff/$(LEVEL)
POWER_PATTERNS ?= u_inverter\.(apply|keep)_ u_point_port\.(beat_q|fill_) u_point_port\.data_q

.PHONY: power-groups

power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_REPORT)/power/instances.tsv signoff/$(LEVEL).limits.toml \
		$(foreach pattern,$(POWER_PATTERNS),--pattern '$(pattern)')

# Static drop of the final layout, with the power of its sign-off run and the
# layer resistances scaled, as a
# guide to which straps to make denser (flow/settings.tcl). A diagnostic: it
# judges nothing. Each variant is name:LAYER,FACTOR,...
DROP_REPORT   ?= $(BUILD)/signoff/$(LEVEL)
DROP_LAYOUT   ?= $(FLOW_DIR)/final/bucket_engine.odb
DROP_DIR       = $(CHECKS_DIR)/drop_sensitivity
DROP_MACRO_W   = $(shell $(PYTHON) -c 'import tomllib; d = tomllib.load(open("signoff/$(LEVEL).limits.toml", "rb")); \
                   print(" ".join(f"{k} {v / 1000}" for k, v in d["power"]["macro_mw"].items()))')
DROP_VARIANTS ?= as_built: \
                 denser_m5:M1,0.5,M2,0.5,V1,0.5,V2,0.5,V3,0.5,V4,0.5 \
                 denser_m6:M5,0.5,V5,0.5,M6,0.5 \
                 both:M1,0.5,M2,0.5,V1,0.5,V2,0.5,V3,0.5,V4,0.5,M5,0.5,V5,0.5,M6,0.5

.PHONY: drop-sensitivity

drop-sensitivity:
	@mkdir -p $(DROP_DIR)
	@failed=""; \
	for net in VDD VSS; do \
		for variant in $(DROP_VARIANTS); do \
			name=$${variant%%:*}; log=$(DROP_DIR)/$${name}_$$net.log; \
			THREADS=$(CHECK_THREADS) DROP_DB=$(DROP_LAYOUT) DROP_POWER=$(DROP_REPORT)/power/instances.tsv \
				DROP_MACRO_W='$(DROP_MACRO_W)' DROP_NET=$$net DROP_VARIANT=$$variant DROP_OUT=$(DROP_DIR)/$${name}_$$net.csv \
				$(PNR_RUN) tools/drop_sensitivity.tcl > $$log 2>&1 \
				&& tail -n 1 $$log | grep "^drop " || { tail -n 3 $$log; failed="$$failed $$name-$$net"; }; \
		done; \
	done; \
	if [ -n "$$failed" ]; then echo "drop-sensitivity: failed:$$failed"; exit 1; fi

# Small layout picture of the README, from the final layout
.PHONY: picture

picture:
	STAGE=final/bucket_engine RESOLUTION=0.5 OUTPUT=doc/images/$(LEVEL).png \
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
