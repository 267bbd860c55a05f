# Metal-only change of release 1.3: floor hold on detected hops

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)
ECO_TREES := rtl model tb tests
ECO_SOURCE_FILES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' 2>/dev/null) design.json

.PHONY: eco-source eco-model-test eco-bench eco-synth eco-layout eco-equivalence eco-frozen eco-frozen-check eco-signoff eco-spare-map eco-trunk-report eco-clock-report eco-check-routing eco-layout-checks eco-handoff change-paths

# Apply the patches to a copy of the sources
# The copy is replaced only when its content changes, so that what is built from it keeps its date otherwise.
# Its design description names the copy's files, since sign-off reads every path from the project's root.
$(ECO_SOURCE)/design.json: $(ECO_PATCHES) $(ECO_SOURCE_FILES) scripts/eco_design.py
	@rm -rf $(ECO_BUILD)/src.new
	@mkdir -p $(ECO_BUILD)/src.new
	@cp -r $(ECO_TREES) design.json $(ECO_BUILD)/src.new/
	@find $(ECO_BUILD)/src.new -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_BUILD)/src.new --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py $(ECO_BUILD)/src.new/design.json $(ECO_SOURCE)
	@if [ -d $(ECO_SOURCE) ] && diff -rq $(ECO_SOURCE) $(ECO_BUILD)/src.new > /dev/null; then \
		rm -rf $(ECO_BUILD)/src.new; \
	else rm -rf $(ECO_SOURCE); mv $(ECO_BUILD)/src.new $(ECO_SOURCE); echo "eco: applied $(ECO_PATCHES) to $(ECO_SOURCE)"; fi
eco-source: $(ECO_SOURCE)/design.json

# Run the patched model's tests, with release 1.3's model beside it
eco-model-test: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && BDET_BASE_MODEL=$(CURDIR)/model/bdet_model.py python3 model/test_model.py

# Run the patched testbench, its coverage and mutants on the patched RTL
ECO_CONFIG := signoff/bdet_eco1.toml
eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-eco1-bench

# Synthesize the patched RTL
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
$(ECO_RTL_FILES): $(ECO_SOURCE)/design.json ;
$(eval $(call stamp,eco_synth,$(ECO_RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES) $(MACRO_VIEW_FILES),$(SYNTHESIZE) $(RTL_TOP) $(SYNTHESIS_VERSION)))
$(ECO_SYNTH)/bdet.v: $(FLOW_BUILD)/eco_synth.stamp
	@mkdir -p $(ECO_SYNTH)
	@echo "flow: eco synth"
	@$(SYNTHESIZE) $(ECO_SYNTH) $(RTL_TOP) $(ECO_RTL_FILES) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; exit 1; }
eco-synth: $(ECO_SYNTH)/bdet.v

# Wire the change into release 1.3's routed layout with spare cells, and merge its GDS
ECO_FLOW := $(ECO_BUILD)/flow
CHANGE_INPUTS := $(FLOW_BUILD)/final.odb flow/floor_hold.tcl flow/settings/change.tcl flow/clock_tree.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,change,$(CHANGE_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/frozen.toml &: $(FLOW_BUILD)/change.stamp
	@mkdir -p $(ECO_FLOW)
	@ln -sfn ../../flow/kit $(ECO_FLOW)/kit
	@echo "flow: change"
	@$(RUN_LAYOUT) flow/floor_hold.tcl > $(ECO_FLOW)/change.log 2>&1 || { tail -30 $(ECO_FLOW)/change.log; echo "flow: change failed, see $(ECO_FLOW)/change.log"; exit 1; }
	@grep -E '^(change|timing): ' $(ECO_FLOW)/change.log | grep -v '^change: spare ' || true
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py $(MACRO_VIEW_FILES)
	@echo "flow: eco gds"
	@$(PYTHON) flow/gds.py $(ECO_FLOW)/final.def $(ECO_FLOW)/final.part.gds > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; rm -f $(ECO_FLOW)/final.part.gds; exit 1; }
	@mv -f $(ECO_FLOW)/final.part.gds $@
	@grep '^gds:' $(ECO_FLOW)/gds.log
eco-layout: $(ECO_FLOW)/final.gds

# Prove the changed netlist equal to the patched RTL's synthesis
eco-equivalence: $(ECO_FLOW)/final.v $(ECO_SYNTH)/bdet.v
	$(CHECK_EQUIVALENCE) $(ECO_BUILD)/equivalence $(ECO_FLOW)/final.v $(ECO_SYNTH)/stages $(RTL_TOP) $(ECO_RTL_FILES)

# Commit the change's frozen table, which names the nets that it routes again
ECO_FROZEN := signoff/bdet_eco1.frozen.toml
eco-frozen: $(ECO_FLOW)/frozen.toml
	cp $(ECO_FLOW)/frozen.toml $(ECO_FROZEN)

# Check that the committed frozen table is the change's
eco-frozen-check: $(ECO_FLOW)/frozen.toml
	@cmp $(ECO_FROZEN) $(ECO_FLOW)/frozen.toml && echo "flow: $(ECO_FROZEN) matches the change"

# Sign off the changed layout
eco-signoff: $(ECO_FLOW)/final.gds $(ECO_SYNTH)/bdet.v
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_FLAGS)

# Map the spare groups on the changed layout, with the change's spares listed as used
eco-spare-map: export SPARE_USED = $(ECO_FLOW)/change_spares.txt
eco-spare-map: $(ECO_FLOW)/final.def
	$(call spare_map_corners,eco,$(ECO_FLOW)/final.def,routed)

# Report the clock trunks of the changed layout
eco-trunk-report: $(ECO_FLOW)/final.def
	@TRUNK_DEF=$(ECO_FLOW)/final.def $(OPENROAD) scripts/trunk_report.tcl > $(ECO_FLOW)/trunk_report.log 2>&1; status=$$?; \
	grep '^trunk_report:' $(ECO_FLOW)/trunk_report.log; test $$status -eq 0

# Measure the clocks of the changed layout at every corner
eco-clock-report: $(ECO_FLOW)/final.def
	@for corner in $(CLOCK_CORNERS); do \
		{ CLOCK_DEF=$(ECO_FLOW)/final.def CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(ECO_FLOW)/clock_report_$$corner.log 2>&1; \
		echo $$? > $(ECO_FLOW)/clock_report_$$corner.status; } & \
	done; wait
	@status=0; for corner in $(CLOCK_CORNERS); do \
		grep '^clock_report:' $(ECO_FLOW)/clock_report_$$corner.log; \
		test "$$(cat $(ECO_FLOW)/clock_report_$$corner.status)" = 0 || status=1; \
	done; test $$status -eq 0

# Hold every routed signal wire of the changed layout to met1 to met4
eco-check-routing: $(ECO_FLOW)/final.def
	@CHECK_ROUTED_DEF=$(ECO_FLOW)/final.def $(OPENROAD) scripts/check_routing.tcl > $(ECO_FLOW)/check_routing.log 2>&1; status=$$?; \
	grep '^check_routing:' $(ECO_FLOW)/check_routing.log; test $$status -eq 0

# Run the project's own checks of the changed layout, and keep going past a failure
ECO_LAYOUT_CHECKS := eco-frozen-check eco-spare-map eco-trunk-report eco-clock-report eco-check-routing
eco-layout-checks: $(ECO_FLOW)/final.gds
	@failed=""; for check in $(ECO_LAYOUT_CHECKS); do \
		echo "flow: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "flow: failed checks of the changed layout:$$failed"; exit 1; fi; \
	echo "flow: all checks of the changed layout passed"

# Write the hand-off views of the changed layout
ECO_HANDOFF := $(ECO_BUILD)/handoff
eco-handoff: $(ECO_FLOW)/final.gds
	@ln -sfn ../../flow/kit $(ECO_FLOW)/kit
	$(MAKE) --no-print-directory handoff HANDOFF_LAYOUT_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF)

# Report the slack into the registers that the change feeds, on release 1.3's layout and the changed one
# Each layout is timed with the parasitics of its own sign-off run, which must have run first.
change-paths:
	@for config in bdet:$(FLOW_BUILD) bdet_eco1:$(ECO_FLOW); do \
		for corner in $(CLOCK_CORNERS); do \
			PATH_DEF=$${config#*:}/final.def PATH_SPEF=build/signoff/$${config%%:*}/parasitics/$$corner.spef PATH_CORNER=$$corner \
				$(OPENROAD) scripts/change_paths.tcl > $${config#*:}/change_paths_$$corner.log 2>&1 || \
				{ tail -3 $${config#*:}/change_paths_$$corner.log; exit 1; }; \
			grep '^change_paths: ' $${config#*:}/change_paths_$$corner.log; \
		done; \
	done
