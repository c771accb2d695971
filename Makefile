# ============================================================================
# Makefile                 Build, test and layout of the detector level
# ============================================================================

.DEFAULT_GOAL := all

SIGNOFF_CONFIG = signoff/sod.toml
SIGNOFF_OUT    = build/signoff

include tools/flow.mk
include tools/views.mk
include flow/flow.mk
include flow/records.mk
include tools/sim.mk
include tools/eco.mk

.PHONY: all ci model-test cases check-cases signoff-ci signoff-function signoff-eco1-function

all: gds views

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	python3 tests/model/test_model.py

cases:
	python3 tests/cases/generate.py

check-cases:
	python3 tests/cases/generate.py --check

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

# Revision 1.1 on its patched copy of the sources
signoff-eco1-function: eco-src
	signoff run signoff/sod_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test check-cases test-withdrawn-macro signoff-ci signoff-eco1-function place check-floorplan test-check-floorplan test-flow-guards early equivalence
