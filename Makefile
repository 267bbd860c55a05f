# BALASORE-BDET build

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/bdet.toml

.PHONY: all ci cases model-test bench signoff-early-synth signoff power-split clean
all: place picture

include flow.mk
include verify.mk
include handoff.mk

# Regenerate the testbench cases from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# Check the reference model against the specification's tolerance, and the floor hold's pass bounds against
# release 1.3's model, taken from that release's commit
BASE_MODEL_COMMIT := 25ebdb8
BASE_MODEL := build/model/base_model.py
model-test:
	@mkdir -p $(dir $(BASE_MODEL))
	git show $(BASE_MODEL_COMMIT):model/bdet_model.py > $(BASE_MODEL).part
	@mv -f $(BASE_MODEL).part $(BASE_MODEL)
	BDET_BASE_MODEL=$(CURDIR)/$(BASE_MODEL) python3 model/test_model.py

# Run the testbench and its mutants through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Everything that CI runs, with one summary line at the end
ci:
	bash scripts/ci.sh

# Build the layout to GDS, then run the whole sign-off and the project's own layout checks
# SIGNOFF_FLAGS passes more options to the sign-off run: --record writes runs/signoff.csv, and --release, in a
# run of its own once that record is committed, compares the figures with it.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory gds synth
	@status=0; signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	test $$status -eq 0

# Split sign-off's power by part and by unit, from the per-instance list of an earlier run and of this one
POWER_BEFORE ?=
POWER_AFTER ?= build/signoff/bdet/power/instances.tsv
power-split:
	@test -n "$(POWER_BEFORE)" || { echo "power-split: give POWER_BEFORE, the per-instance list of the earlier layout"; exit 1; }
	python3 scripts/power_split.py $(POWER_BEFORE) $(POWER_AFTER)

clean: flow-clean
