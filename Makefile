# BALASORE-BDET build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/bdet.toml

.PHONY: all ci cases model-test bench signoff-early-synth signoff clean
all: place picture

include flow.mk

# Regenerate the testbench cases from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# Check the reference model against the specification's tolerance
model-test:
	python3 model/test_model.py

# Run the testbench through sign-off's lock, design and bench checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Everything that CI runs, with one summary line at the end
ci:
	bash scripts/ci.sh

# Whole sign-off of the placed design (later stages are not built yet)
signoff: place
	signoff run $(SIGNOFF_CONFIG)

clean: flow-clean
