# =============================================================================
# Makefile : bucket_engine build, test and sign-off
# =============================================================================

include tools/tools.mk

BUILD ?= build
PYTHON ?= python3

UNIT_BENCHES := $(patsubst tb/unit/%.f,%,$(wildcard tb/unit/*.f))

.PHONY: all test test-units model-check

all: test

# Unit benches
test-units: $(addprefix test-unit-,$(UNIT_BENCHES))

test-unit-%:
	$(SIM_RUN) -f tb/unit/$*.f --top $*_tb +seed=1

# Reference model
model-check:
	$(PYTHON) model/field.py
