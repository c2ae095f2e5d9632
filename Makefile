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

.PHONY: ci signoff-ci model-test

model-test:
	$(PYTHON) model/field.py
	$(PYTHON) model/test_engine.py

signoff-ci:
	signoff run signoff/bucket_engine.toml --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff-ci

ci: model-test test-units signoff-ci flow-ci checks-ci
	@echo "ci: all checks passed"

# =============================================================================
# Hand-off views and sign-off
# =============================================================================

include tools/handoff.mk
include tools/checks.mk

.PHONY: signoff

# Every stage is rebuilt to GDS first. The sign-off command and the own checks
# then all run, even after one of them fails, so that one run shows every miss.
signoff:
	$(MAKE) final gds
	@failed=""; \
	signoff run signoff/bucket_engine.toml --out $(BUILD)/signoff/bucket_engine || failed="$$failed sign-off"; \
	for target in handoff measure scan-sim xcheck checks-bad; do \
		$(MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the sign-off run and the own checks passed"

# Own checks that CI can run on the stitched netlist, and their failing cases
.PHONY: checks-ci

checks-ci: flow-ci
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(FLOW_DIR)/7_scan_stitch.v
	$(MAKE) xcheck-rtl measure-bad xcheck-bad

# Small layout picture of the README, from the final layout
.PHONY: picture

picture:
	STAGE=final/bucket_engine RESOLUTION=0.5 OUTPUT=doc/images/bucket_engine.png \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
