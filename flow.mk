# Layout flow through placement

include tools/tools.mk

FLOW_BUILD := build/flow
SYNTH_BUILD := build/synth
MACRO_VIEWS := $(FLOW_BUILD)/kit
export MACRO_VIEWS
DESIGN_JSON ?= design.json
OPENROAD ?= openroad -exit -no_init
PICTURE ?= runs/placement.png
SIGNOFF_CONFIG ?= signoff/bdet.toml

# Read the RTL from the design description
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_TOP ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_INCLUDE ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON))
endif
export RTL_INCLUDE

SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_FILES := $(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)
MACRO_VIEW_FILES := $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lib $(MACRO_VIEWS)/$(sram).lef)
CONSTRAINT_FILES := $(wildcard constraints/*.sdc)

# Base design of the layout
# The layout is layout L19e, built from the RTL and constraints of BASE_COMMIT, the design before the link reset
# change, and the change stage wires that change into its routed database. The stages up to finish read the base
# design's netlist and constraints, which are taken from git into BASE_SOURCE, with each constraint file sourcing
# its neighbours from there.
BASE_COMMIT := da71e79
BASE_BUILD := build/base
BASE_SOURCE := $(BASE_BUILD)/src
BASE_SYNTH := $(BASE_BUILD)/synth
BASE_RTL_FILES := $(addprefix $(BASE_SOURCE)/,$(shell git show $(BASE_COMMIT):design.json 2>/dev/null | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))' 2>/dev/null))
BASE_CONSTRAINT_FILES := $(addprefix $(BASE_SOURCE)/,$(shell git ls-tree -r --name-only $(BASE_COMMIT) constraints 2>/dev/null | grep '\.sdc$$'))
BASE_ENV := BASE_NETLIST=$(BASE_SYNTH)/bdet.v BASE_CONSTRAINTS=$(BASE_SOURCE)/constraints/func.sdc
LAYOUT_COMMON := flow/settings/common.tcl flow/kit.tcl flow/checks.tcl flow/scan.tcl $(BASE_CONSTRAINT_FILES) $(MACRO_VIEW_FILES)

# Show a stage's own progress lines, and the end of its log if it fails
STAGE_LINES := grep -E '^(checks|floorplan|macros|pins|pdn|scan|place|cts|route|eco|trunk_draw|trunk_eco|timing|finish|change|room): |^worst slack|^tns|^Design area'
define run_stage
	@echo "flow: $(1)"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1).log"; exit 1; }
	@$(STAGE_LINES) $(FLOW_BUILD)/$(1).log || true
endef

# Content stamps
# A stamp holds the hashes of a stage's inputs and the command that runs it. It is rewritten only when that
# changes, so make restarts from the first stage whose inputs changed in content, not merely in time.
define stamp
$(FLOW_BUILD)/$(1).stamp: $(2) FORCE
	@mkdir -p $(FLOW_BUILD)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

.PHONY: layout-checks unconstrained-bad grade grade-check synth base-synth link_reset clock_room frozen-change frozen-change-check frozen-change-bad change-equivalence floorplan place cts groute trunk_draw trunk-drawn-report trunk-drawn-check trunk-drawn-faults-bad droute eco trunk_eco finish gds power-sources power-sources-check frozen-group frozen-group-check frozen-group-empty-bad trunk-report trunk-report-bad trunk-spacing-bad clock-report clock-path-check clock-path-bad clock-report-placed trunk-pins trunk-pins-bad clock-report-bad check-routing check-routing-bad check-floorplan check-floorplan-bad check-floorplan-straps-bad equivalence early picture flow-ci flow-clean FORCE
FORCE:

# Regenerate the grade from the kit's Liberty
grade:
	tclsh scripts/grade.tcl constraints/grade.sdc

# Check that the committed grade matches the kit
grade-check:
	@mkdir -p $(FLOW_BUILD)
	@tclsh scripts/grade.tcl $(FLOW_BUILD)/grade.sdc > /dev/null
	@cmp constraints/grade.sdc $(FLOW_BUILD)/grade.sdc && echo "flow: constraints/grade.sdc matches the kit"

# Write the run-time SRAM views
$(eval $(call stamp,kit,flow/macro_views.tcl $(SRAM_KIT_FILES),kit))
$(MACRO_VIEW_FILES) &: $(FLOW_BUILD)/kit.stamp
	tclsh flow/macro_views.tcl $(MACRO_VIEWS)

# Synthesize
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(CONSTRAINT_FILES) $(MACRO_VIEW_FILES)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIZE) $(RTL_TOP) $(RTL_INCLUDE) $(SYNTHESIS_VERSION)))
$(SYNTH_BUILD)/bdet.v: $(FLOW_BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files; give $(DESIGN_JSON) or RTL_FILES"; exit 1; }
	@mkdir -p $(SYNTH_BUILD)
	@echo "flow: synth"
	@$(SYNTHESIZE) $(SYNTH_BUILD) $(RTL_TOP) $(RTL_FILES) > $(SYNTH_BUILD)/synth.log 2>&1 || { tail -30 $(SYNTH_BUILD)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(SYNTH_BUILD)/synth.log || true
synth: $(SYNTH_BUILD)/bdet.v

# Take the base design from git
# The copy is made again only when BASE_COMMIT changes or a file of it is missing.
$(BASE_BUILD)/commit.stamp: FORCE
	@mkdir -p $(BASE_BUILD)
	@echo $(BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
$(BASE_RTL_FILES) $(BASE_CONSTRAINT_FILES) &: $(BASE_BUILD)/commit.stamp
	@test -n "$(BASE_RTL_FILES)" -a -n "$(BASE_CONSTRAINT_FILES)" || { echo "flow: git gives no design at commit $(BASE_COMMIT)"; exit 1; }
	@rm -rf $(BASE_SOURCE)
	@mkdir -p $(BASE_SOURCE)
	@git archive $(BASE_COMMIT) rtl constraints | tar -x -m -C $(BASE_SOURCE)
	@sed -i -E 's#^( *)source constraints/#\1source $(BASE_SOURCE)/constraints/#' $(BASE_SOURCE)/constraints/*.sdc
	@! grep -n 'source constraints/' $(BASE_SOURCE)/constraints/*.sdc || { echo "flow: a base constraint file still sources the design's own"; exit 1; }
	@echo "flow: base design of commit $(BASE_COMMIT) in $(BASE_SOURCE)"

# Synthesize the base design
BASE_SYNTH_INPUTS := $(BASE_RTL_FILES) tools/synth.tcl $(BASE_CONSTRAINT_FILES) $(MACRO_VIEW_FILES)
$(eval $(call stamp,base_synth,$(BASE_SYNTH_INPUTS),$(SYNTHESIZE) $(RTL_TOP) $(SYNTHESIS_VERSION)))
$(BASE_SYNTH)/bdet.v: $(FLOW_BUILD)/base_synth.stamp
	@mkdir -p $(BASE_SYNTH)
	@echo "flow: base synth"
	@SYNTH_CONSTRAINTS=$(BASE_SOURCE)/constraints/func.sdc $(SYNTHESIZE) $(BASE_SYNTH) $(RTL_TOP) $(BASE_RTL_FILES) > $(BASE_SYNTH)/synth.log 2>&1 || { tail -30 $(BASE_SYNTH)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(BASE_SYNTH)/synth.log || true
base-synth: $(BASE_SYNTH)/bdet.v

# Floorplan, scan flip-flops, macros, pins, taps and power grid
FLOORPLAN_INPUTS := $(BASE_SYNTH)/bdet.v flow/floorplan.tcl flow/settings/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pins.csv $(LAYOUT_COMMON)
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/floorplan.def &: $(FLOW_BUILD)/floorplan.stamp
	$(call run_stage,floorplan,$(BASE_ENV) $(RUN_LAYOUT) flow/floorplan.tcl)
floorplan: $(FLOW_BUILD)/floorplan.odb

# Global placement, scan chains, repair and detailed placement
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.odb flow/place.tcl flow/spares.tcl flow/clock_tree.tcl flow/ring_region.tcl flow/macro_flops.tcl flow/clock_gates.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON)
$(eval $(call stamp,place,$(PLACE_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.v &: $(FLOW_BUILD)/place.stamp
	$(call run_stage,place,$(BASE_ENV) $(RUN_LAYOUT) flow/place.tcl)
place: $(FLOW_BUILD)/place.odb

# Clock trees, timing repair and the SRAM pin buffers
SCENE_INPUTS := flow/scenes.tcl flow/settings/cts.tcl
CTS_INPUTS := $(FLOW_BUILD)/place.odb flow/cts.tcl flow/clock_feeds.tcl flow/spares.tcl flow/clock_tree.tcl flow/trunks.tcl flow/trunk_wires.tcl flow/trunk_place.tcl flow/clock_gates.tcl flow/ports.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,cts,$(CTS_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def &: $(FLOW_BUILD)/cts.stamp
	$(call run_stage,cts,$(BASE_ENV) $(RUN_LAYOUT) flow/cts.tcl)
cts: $(FLOW_BUILD)/cts.odb

# Trunk rules, global routes, antenna repair and decap
ROUTE_SETTINGS := flow/settings/route.tcl flow/settings/cts.tcl flow/settings/place.tcl
GROUTE_INPUTS := $(FLOW_BUILD)/cts.odb flow/groute.tcl $(wildcard $(LAYOUT_HOOKS)/groute.tcl) flow/trunks.tcl flow/clock_tree.tcl $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,groute,$(GROUTE_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/groute.odb $(FLOW_BUILD)/groute.def &: $(FLOW_BUILD)/groute.stamp
	$(call run_stage,groute,$(BASE_ENV) $(RUN_LAYOUT) flow/groute.tcl)
groute: $(FLOW_BUILD)/groute.odb

# Clock trunks routed alone, redrawn as via stacks at their columns, and held to double spacing
TRUNK_DRAW_INPUTS := $(FLOW_BUILD)/groute.odb flow/trunk_draw.tcl flow/trunks.tcl flow/trunk_wires.tcl flow/trunk_spacing.tcl flow/clock_tree.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,trunk_draw,$(TRUNK_DRAW_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/trunk_draw.odb $(FLOW_BUILD)/trunk_draw.def $(FLOW_BUILD)/trunk_plans.tcl $(FLOW_BUILD)/trunk_draw_open.txt &: $(FLOW_BUILD)/trunk_draw.stamp
	$(call run_stage,trunk_draw,$(BASE_ENV) $(RUN_LAYOUT) flow/trunk_draw.tcl)
trunk_draw: $(FLOW_BUILD)/trunk_draw.odb

# Judge the drawn trunks by the trunk report before any signal is routed, and print its totals
# The verdict is kept for trunk-drawn-check, so that the flow still runs to the end when it fails.
$(FLOW_BUILD)/trunk_drawn_report.log: $(FLOW_BUILD)/trunk_draw.def $(FLOW_BUILD)/trunk_draw_open.txt scripts/trunk_report.tcl scripts/layer_shapes.tcl flow/trunks.tcl flow/settings/cts.tcl
	@echo "flow: trunk-drawn-report"
	@TRUNK_DEF=$(FLOW_BUILD)/trunk_draw.def $(OPENROAD) scripts/trunk_report.tcl > $@.part 2>&1; echo $$? > $(FLOW_BUILD)/trunk_drawn_report.status; mv -f $@.part $@
	@grep -E '^trunk_report: ([0-9]+ (trunk nets|spacing faults|failures)|every|spacing unmeasured)' $@ || true
	@open=$$(cat $(FLOW_BUILD)/trunk_draw_open.txt 2>/dev/null); echo "flow: $${open:-unknown} trunk pins without a stack or parts left apart in the drawing"; \
	test "$$open" = 0 || echo 1 > $(FLOW_BUILD)/trunk_drawn_report.status
	@test "$$(cat $(FLOW_BUILD)/trunk_drawn_report.status)" = 0 && echo "flow: the drawn trunks pass the trunk report" || echo "flow: the drawn trunks FAIL the trunk report"
trunk-drawn-report: $(FLOW_BUILD)/trunk_drawn_report.log

# Fail unless the drawn trunks passed the trunk report and the router's check of them
TRUNK_DRAW_LOG ?= $(FLOW_BUILD)/trunk_draw.log
trunk-drawn-check: $(FLOW_BUILD)/trunk_drawn_report.log
	@grep -qxF 'trunk_report: reading $(FLOW_BUILD)/trunk_draw.def' $< || { echo "flow: $< is not the report of the drawn trunks"; exit 1; }
	@test "$$(cat $(FLOW_BUILD)/trunk_draw_open.txt)" = 0 || { echo "flow: the drawing left $$(cat $(FLOW_BUILD)/trunk_draw_open.txt) trunk pins without a stack or parts apart"; exit 1; }
	@test "$$(cat $(FLOW_BUILD)/trunk_drawn_report.status)" = 0 || { grep '^trunk_report: FAIL' $< | head -20; echo "flow: the drawn trunks fail the trunk report"; exit 1; }
	@faults=$$(sed -n 's/^trunk_draw: \([0-9][0-9]*\) router violations on the drawn trunks$$/\1/p' $(TRUNK_DRAW_LOG) | tail -1); \
	test -n "$$faults" || { echo "flow: $(TRUNK_DRAW_LOG) gives no count of router violations on the drawn trunks"; exit 1; }; \
	test "$$faults" = 0 || { echo "flow: the router finds $$faults violations on the drawn trunks"; exit 1; }
	@echo "flow: the drawn trunks pass the trunk report, with no router violation"

# Show that the check rejects drawn trunks with router violations, on a copy of the drawing's log with a
# seeded count
trunk-drawn-faults-bad: $(FLOW_BUILD)/trunk_drawn_report.log
	@mkdir -p $(FLOW_BUILD)/bad
	@sed 's/^trunk_draw: 0 router violations on the drawn trunks$$/trunk_draw: 3 router violations on the drawn trunks/' \
		$(FLOW_BUILD)/trunk_draw.log > $(FLOW_BUILD)/bad/trunk_draw.log
	@grep -q '^trunk_draw: 3 router violations on the drawn trunks$$' $(FLOW_BUILD)/bad/trunk_draw.log || { echo "flow: could not seed the count"; exit 1; }
	@if $(MAKE) --no-print-directory -f flow.mk trunk-drawn-check TRUNK_DRAW_LOG=$(FLOW_BUILD)/bad/trunk_draw.log > $(FLOW_BUILD)/bad/trunk_drawn.log 2>&1; then \
		echo "flow: trunk-drawn-check passed drawn trunks with router violations"; exit 1; fi
	@grep -F 'router finds 3 violations' $(FLOW_BUILD)/bad/trunk_drawn.log
	@echo "flow: trunk-drawn-check rejects drawn trunks with router violations, as it must"

# Detailed routes of the signal nets round the drawn trunks
DROUTE_INPUTS := $(FLOW_BUILD)/trunk_draw.odb $(FLOW_BUILD)/trunk_plans.tcl $(FLOW_BUILD)/trunk_drawn_report.log flow/droute.tcl flow/trunks.tcl flow/trunk_wires.tcl flow/trunk_spacing.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,droute,$(DROUTE_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/droute.odb $(FLOW_BUILD)/droute.def &: $(FLOW_BUILD)/droute.stamp
	$(call run_stage,droute,$(BASE_ENV) $(RUN_LAYOUT) flow/droute.tcl)
droute: $(FLOW_BUILD)/droute.odb

# Timing repair of the routed design, and signal nets routed again off met5
ECO_INPUTS := $(FLOW_BUILD)/droute.odb $(FLOW_BUILD)/trunk_plans.tcl flow/eco.tcl flow/trunks.tcl flow/trunk_wires.tcl $(wildcard $(LAYOUT_HOOKS)/eco.tcl $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,eco,$(ECO_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.def &: $(FLOW_BUILD)/eco.stamp
	$(call run_stage,eco,$(BASE_ENV) $(RUN_LAYOUT) flow/eco.tcl)
eco: $(FLOW_BUILD)/eco.odb

# Clock trunks redrawn to their width and spacing, and the signal nets beside them routed again
TRUNK_ECO_INPUTS := $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/trunk_plans.tcl flow/trunk_eco.tcl flow/trunks.tcl flow/trunk_wires.tcl flow/trunk_spacing.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,trunk_eco,$(TRUNK_ECO_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/trunk_eco.odb $(FLOW_BUILD)/trunk_eco.def &: $(FLOW_BUILD)/trunk_eco.stamp
	$(call run_stage,trunk_eco,$(BASE_ENV) $(RUN_LAYOUT) flow/trunk_eco.tcl)
trunk_eco: $(FLOW_BUILD)/trunk_eco.odb

# Checks and extracted timing of the base layout, and its database
FINISH_INPUTS := $(FLOW_BUILD)/trunk_eco.odb flow/finish.tcl flow/clock_tree.tcl $(ROUTE_SETTINGS) $(SCENE_INPUTS) $(LAYOUT_COMMON)
$(eval $(call stamp,finish,$(FINISH_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/finish.odb $(FLOW_BUILD)/finish.def $(FLOW_BUILD)/finish.v &: $(FLOW_BUILD)/finish.stamp
	$(call run_stage,finish,$(BASE_ENV) $(RUN_LAYOUT) flow/finish.tcl)
finish: $(FLOW_BUILD)/finish.odb

# Link reset change wired into the base layout, with the design's own constraints
CHANGE_INPUTS := $(FLOW_BUILD)/finish.odb flow/link_reset.tcl flow/settings/change.tcl flow/clock_tree.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) flow/settings/common.tcl flow/kit.tcl flow/checks.tcl $(CONSTRAINT_FILES) $(MACRO_VIEW_FILES)
$(eval $(call stamp,link_reset,$(CHANGE_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/link_reset.odb $(FLOW_BUILD)/link_reset.def $(FLOW_BUILD)/link_reset.v $(FLOW_BUILD)/link_reset_nets.txt &: $(FLOW_BUILD)/link_reset.stamp
	$(call run_stage,link_reset,$(RUN_LAYOUT) flow/link_reset.tcl)
link_reset: $(FLOW_BUILD)/link_reset.odb

# Clock path pins over the constraints' limit on the link reset layout, from the clock report at the room corner
ROOM_CORNER = $(shell sed -n 's/^set room_corner //p' flow/settings/clock_room.tcl)
$(FLOW_BUILD)/clock_room_over.txt: $(FLOW_BUILD)/link_reset.def scripts/clock_report.tcl flow/settings/clock_room.tcl
	@echo "flow: clock report of link_reset.def at $(ROOM_CORNER)"
	@rm -f $@.part
	@-CLOCK_DEF=$(FLOW_BUILD)/link_reset.def CLOCK_CORNER=$(ROOM_CORNER) CLOCK_PATH_OVER=$@.part $(OPENROAD) scripts/clock_report.tcl \
		> $(FLOW_BUILD)/clock_room_report.log 2>&1
	@grep -E '^clock_report: (pass|FAIL) clock path slew' $(FLOW_BUILD)/clock_room_report.log || { tail -5 $(FLOW_BUILD)/clock_room_report.log; echo "flow: the clock report of link_reset.def stopped"; exit 1; }
	@mv -f $@.part $@

# Clock room stage: the room leaves that load a clock net over the clock-path slew limit move to a driver of
# their own, and the final database
ROOM_INPUTS := $(FLOW_BUILD)/link_reset.odb $(FLOW_BUILD)/link_reset_nets.txt $(FLOW_BUILD)/clock_room_over.txt $(FLOW_BUILD)/finish.def flow/clock_room.tcl flow/settings/clock_room.tcl flow/settings/change.tcl flow/clock_tree.tcl flow/trunks.tcl flow/trunk_wires.tcl flow/trunk_spacing.tcl $(wildcard $(LAYOUT_HOOKS)/routes.tcl) $(ROUTE_SETTINGS) $(SCENE_INPUTS) flow/settings/common.tcl flow/kit.tcl flow/checks.tcl $(CONSTRAINT_FILES) $(MACRO_VIEW_FILES)
$(eval $(call stamp,clock_room,$(ROOM_INPUTS),$(RUN_LAYOUT) $(LAYOUT_VERSION)))
$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_frozen.toml &: $(FLOW_BUILD)/clock_room.stamp
	$(call run_stage,clock_room,$(RUN_LAYOUT) flow/clock_room.tcl)
clock_room: $(FLOW_BUILD)/final.odb

# Merge the drawn cells and macros into the final GDS
PYTHON ?= python3
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py $(MACRO_VIEW_FILES)
	@echo "flow: gds"
	@$(PYTHON) flow/gds.py $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.part.gds > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; rm -f $(FLOW_BUILD)/final.part.gds; exit 1; }
	@mv -f $(FLOW_BUILD)/final.part.gds $@
	@grep '^gds:' $(FLOW_BUILD)/gds.log
gds: $(FLOW_BUILD)/final.gds

# Show that the unconstrained endpoint check passes the placed design with its spare flip-flops, and fails on a
# functional flip-flop whose clock pin is cut
unconstrained-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@$(BASE_ENV) $(RUN_LAYOUT) scripts/unconstrained_seed.tcl > $(FLOW_BUILD)/bad/unconstrained.log 2>&1; status=$$?; \
	grep -E '^(unconstrained_seed|checks):' $(FLOW_BUILD)/bad/unconstrained.log; \
	test $$status -eq 0 && grep -q 'unconstrained_seed: the check fails as it must' $(FLOW_BUILD)/bad/unconstrained.log

# Commit the floorplan's supply feed points for the drop analysis
POWER_SOURCES := signoff/bdet.power.toml
power-sources: $(FLOW_BUILD)/floorplan.odb
	cp $(FLOW_BUILD)/power_sources.toml $(POWER_SOURCES)

# Check that the committed feed points are the floorplan's
power-sources-check: $(FLOW_BUILD)/floorplan.odb
	@cmp $(POWER_SOURCES) $(FLOW_BUILD)/power_sources.toml && echo "flow: $(POWER_SOURCES) matches the floorplan"

# Commit the trunk ECO's frozen group, which names the cells that it moved
# Sign-off's frozen check judges the link reset change (below), so this group is kept beside it and checked here.
FROZEN_GROUP := signoff/trunk_eco.frozen.toml
frozen-group: $(FLOW_BUILD)/trunk_eco.odb
	cp $(FLOW_BUILD)/trunk_eco_frozen.toml $(FROZEN_GROUP)

# Check that the committed frozen group is the trunk ECO's, and that an empty group means an unchanged layout
TRUNK_ECO_DEF ?= $(FLOW_BUILD)/trunk_eco.def
frozen-group-check: $(FLOW_BUILD)/trunk_eco.odb
	@cmp $(FROZEN_GROUP) $(FLOW_BUILD)/trunk_eco_frozen.toml && echo "flow: $(FROZEN_GROUP) matches the trunk ECO"
	@if ! grep -q '^\[frozen\]' $(FROZEN_GROUP); then \
		cmp -s $(FLOW_BUILD)/eco.def $(TRUNK_ECO_DEF) || { echo "flow: $(FROZEN_GROUP) holds no group, but $(TRUNK_ECO_DEF) differs from eco.def"; exit 1; }; \
		echo "flow: the trunk ECO left the layout unchanged, as its empty frozen group says"; fi

# Commit the frozen table of the link reset change and the clock room stage, which sign-off's frozen check reads
FROZEN_CHANGE := signoff/bdet.frozen.toml
frozen-change: $(FLOW_BUILD)/final_frozen.toml
	cp $(FLOW_BUILD)/final_frozen.toml $(FROZEN_CHANGE)

# Check that the committed frozen table is the clock room stage's
FROZEN_CHANGE_CHECKED ?= $(FROZEN_CHANGE)
frozen-change-check: $(FLOW_BUILD)/final_frozen.toml
	@cmp $(FROZEN_CHANGE_CHECKED) $(FLOW_BUILD)/final_frozen.toml && echo "flow: $(FROZEN_CHANGE_CHECKED) matches the clock room stage's table"

# Show that the check rejects a table that leaves out one of the change's nets
frozen-change-bad: $(FLOW_BUILD)/final_frozen.toml
	@mkdir -p $(FLOW_BUILD)/bad
	@grep -q -x '    "link_reset_core_delay1_out",' $(FROZEN_CHANGE) || { echo "flow: $(FROZEN_CHANGE) names no net link_reset_core_delay1_out"; exit 1; }
	@grep -v -x '    "link_reset_core_delay1_out",' $(FROZEN_CHANGE) > $(FLOW_BUILD)/bad/frozen_change.toml
	@! cmp -s $(FROZEN_CHANGE) $(FLOW_BUILD)/bad/frozen_change.toml || { echo "flow: could not take a net out of $(FROZEN_CHANGE)"; exit 1; }
	@if $(MAKE) --no-print-directory -f flow.mk frozen-change-check FROZEN_CHANGE_CHECKED=$(FLOW_BUILD)/bad/frozen_change.toml > $(FLOW_BUILD)/bad/frozen_change.log 2>&1; then \
		echo "flow: frozen-change-check passed a table without one of the change's nets"; exit 1; fi
	@grep -F 'differ' $(FLOW_BUILD)/bad/frozen_change.log
	@echo "flow: frozen-change-check rejects a table without one of the change's nets, as it must"

# Prove the changed netlist equal to the design's RTL, through the design's own synthesis
change-equivalence: $(FLOW_BUILD)/final.v $(SYNTH_BUILD)/bdet.v
	$(CHECK_EQUIVALENCE) $(FLOW_BUILD)/change_equivalence $(FLOW_BUILD)/final.v $(SYNTH_BUILD)/stages $(RTL_TOP) $(RTL_FILES)

# Show that the check rejects an empty frozen group on a changed layout
# Where the trunk ECO changed the layout, the seed is an empty group in place of the committed one; where it
# changed nothing, the seed is a trunk ECO layout with one filler cell moved.
frozen-group-empty-bad: $(FLOW_BUILD)/trunk_eco.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@if grep -q '^\[frozen\]' $(FROZEN_GROUP); then \
		echo "# Seeded fault: no frozen group, on a layout that the trunk ECO changed" > $(FLOW_BUILD)/bad/frozen.toml; \
		if $(MAKE) --no-print-directory -f flow.mk frozen-group-check FROZEN_GROUP=$(FLOW_BUILD)/bad/frozen.toml > $(FLOW_BUILD)/bad/frozen_group.log 2>&1; then \
			echo "flow: frozen-group-check passed an empty group on a changed layout"; exit 1; fi; \
		grep -E 'differ|holds no group, but' $(FLOW_BUILD)/bad/frozen_group.log || exit 1; \
	else \
		awk '!done && /^ *- FILL_.* PLACED \( [0-9]+ / { match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
			sub(/PLACED \( [0-9]+/, "PLACED ( " (x + 460)); done = 1 } { print }' $(FLOW_BUILD)/trunk_eco.def > $(FLOW_BUILD)/bad/trunk_eco.def; \
		! cmp -s $(FLOW_BUILD)/trunk_eco.def $(FLOW_BUILD)/bad/trunk_eco.def || { echo "flow: could not move a filler cell"; exit 1; }; \
		if $(MAKE) --no-print-directory -f flow.mk frozen-group-check TRUNK_ECO_DEF=$(FLOW_BUILD)/bad/trunk_eco.def > $(FLOW_BUILD)/bad/frozen_group.log 2>&1; then \
			echo "flow: frozen-group-check passed an empty group on a changed layout"; exit 1; fi; \
		grep -F 'holds no group, but' $(FLOW_BUILD)/bad/frozen_group.log || exit 1; \
	fi
	@echo "flow: frozen-group-check rejects an empty group on a changed layout, as it must"

# Report every clock trunk wire by layer and width
trunk-report: $(FLOW_BUILD)/final.def
	@$(OPENROAD) scripts/trunk_report.tcl > $(FLOW_BUILD)/trunk_report.log 2>&1; status=$$?; \
	grep '^trunk_report:' $(FLOW_BUILD)/trunk_report.log; test $$status -eq 0

# Write the trunk report's log for the seeded test, whatever its verdict, which trunk-report judges
$(FLOW_BUILD)/trunk_report.log: $(FLOW_BUILD)/final.def scripts/trunk_report.tcl scripts/layer_shapes.tcl
	-@$(OPENROAD) scripts/trunk_report.tcl > $@ 2>&1

# Show that the report rejects trunks without their double-width rule
trunk-report-bad: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/bad
	@sed -E 's/ \+ NONDEFAULTRULE clock_trunk//' $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad/final.def
	@! cmp -s $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/final.def || { echo "flow: no trunk carries the rule to remove"; exit 1; }
	@if TRUNK_DEF=$(FLOW_BUILD)/bad/final.def $(OPENROAD) scripts/trunk_report.tcl > $(FLOW_BUILD)/bad/trunk_report.log 2>&1; then \
		echo "flow: the trunk report passed trunks without their rule"; exit 1; fi
	@grep -q 'FAIL .* does not carry rule' $(FLOW_BUILD)/bad/trunk_report.log
	@echo "flow: the trunk report rejects trunks without their rule, as it must"

# Show that the report rejects a signal wire too close beside a trunk
# The seeded wire lies on met4 halfway between the layer spacing and twice it, beside a trunk that the real
# layout does not already fail, so that it is that trunk's closest neighbour, and clear of every other shape. The
# report must then find exactly one more fault, on that trunk and wire.
TRUNK_SPACING_DEF ?= $(FLOW_BUILD)/final.def
TRUNK_SPACING_LOG ?= $(FLOW_BUILD)/trunk_report.log
trunk-spacing-bad: $(TRUNK_SPACING_DEF) $(TRUNK_SPACING_LOG)
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(TRUNK_SPACING_LOG) || { echo "flow: run make trunk-report first"; exit 1; }
	@grep -qxF 'trunk_report: reading $(TRUNK_SPACING_DEF)' $(TRUNK_SPACING_LOG) || { echo "flow: $(TRUNK_SPACING_LOG) is not the report of $(TRUNK_SPACING_DEF)"; exit 1; }
	@grep -qE '^trunk_report: ([0-9]+ spacing faults|every trunk shape)' $(TRUNK_SPACING_LOG) || { echo "flow: $(TRUNK_SPACING_LOG) has no spacing summary"; exit 1; }
	@rm -f $(FLOW_BUILD)/bad/trunk_spacing.def $(FLOW_BUILD)/bad/trunk_spacing_seed.txt
	@TRUNK_DEF=$(TRUNK_SPACING_DEF) TRUNK_SPACING_LOG=$(TRUNK_SPACING_LOG) TRUNK_SPACING_COPY=$(FLOW_BUILD)/bad/trunk_spacing.def \
		TRUNK_SPACING_SEED=$(FLOW_BUILD)/bad/trunk_spacing_seed.txt $(OPENROAD) scripts/trunk_spacing_seed.tcl > $(FLOW_BUILD)/bad/trunk_spacing_seed.log 2>&1 || \
		{ tail -5 $(FLOW_BUILD)/bad/trunk_spacing_seed.log; echo "flow: could not seed a spacing fault"; exit 1; }
	@grep '^trunk_spacing_seed: laid' $(FLOW_BUILD)/bad/trunk_spacing_seed.log
	@read neighbour trunk < $(FLOW_BUILD)/bad/trunk_spacing_seed.txt; \
	! grep -qE "^trunk_report: FAIL .* to $$neighbour " $(TRUNK_SPACING_LOG) || { echo "flow: the real layout already fails beside $$neighbour"; exit 1; }
	@if TRUNK_DEF=$(FLOW_BUILD)/bad/trunk_spacing.def $(OPENROAD) scripts/trunk_report.tcl > $(FLOW_BUILD)/bad/trunk_spacing_report.log 2>&1; then \
		echo "flow: the trunk report passed a wire too close to a trunk"; exit 1; fi
	@read neighbour trunk < $(FLOW_BUILD)/bad/trunk_spacing_seed.txt; \
	grep -E "^trunk_report: FAIL $$trunk spacing [0-9.]+ um to $$neighbour \(signal\) on met4 " $(FLOW_BUILD)/bad/trunk_spacing_report.log || \
		{ echo "flow: the trunk report failed, but not on the seeded wire"; tail -5 $(FLOW_BUILD)/bad/trunk_spacing_report.log; exit 1; }
	@before=$$(sed -nE 's/^trunk_report: ([0-9]+) spacing faults.*/\1/p' $(TRUNK_SPACING_LOG)); \
	after=$$(sed -nE 's/^trunk_report: ([0-9]+) spacing faults.*/\1/p' $(FLOW_BUILD)/bad/trunk_spacing_report.log); \
	test "$$after" = "$$(( $${before:-0} + 1 ))" || { echo "flow: the seeded layout has $$after spacing faults, not one more than $${before:-0}"; exit 1; }
	@echo "flow: the trunk report rejects a signal wire too close to a trunk, as it must"

# Measure skew, insertion, clock pin slew and buffer levels at every corner
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
clock-report: $(FLOW_BUILD)/final.def
	@for corner in $(CLOCK_CORNERS); do \
		{ CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_$$corner.log 2>&1; \
		echo $$? > $(FLOW_BUILD)/clock_report_$$corner.status; } & \
	done; wait
	@status=0; for corner in $(CLOCK_CORNERS); do \
		grep '^clock_report:' $(FLOW_BUILD)/clock_report_$$corner.log; \
		test "$$(cat $(FLOW_BUILD)/clock_report_$$corner.status)" = 0 || status=1; \
	done; test $$status -eq 0

# Hold every pin of the routed clock networks to the constraints' clock-path slew limit at every corner
# This is the clock report's clock path item alone, from the logs of clock-report, which it runs first where they
# are missing or older than the layout; the report's other items are judged by clock-report.
clock-path-check: $(FLOW_BUILD)/final.def
	@for corner in $(CLOCK_CORNERS); do \
		test $(FLOW_BUILD)/clock_report_$$corner.log -nt $(FLOW_BUILD)/final.def || { $(MAKE) --no-print-directory -f flow.mk clock-report > /dev/null; break; }; \
	done; status=0; for corner in $(CLOCK_CORNERS); do \
		grep -E '^clock_report: (pass|FAIL) clock path slew' $(FLOW_BUILD)/clock_report_$$corner.log || { echo "flow: no clock path item at $$corner"; status=1; }; \
		grep -qE '^clock_report: pass clock path slew' $(FLOW_BUILD)/clock_report_$$corner.log || status=1; \
	done; test $$status -eq 0

# Show that the clock path item rejects a tree buffer too weak for its net
# The seeded fault weakens the driver of a net of the clk tree that the real layout keeps under the limit at the
# slow corner, and takes that net's wire out, since the smaller cell's pins no longer meet it.
BAD_TREE_NET := clknet_7_42__f_clk_spine1_out
clock-path-bad: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(FLOW_BUILD)/clock_report_ss_100C_1v60.log || { echo "flow: run make clock-report first"; exit 1; }
	@! grep -qE '^clock_report: over .* on $(BAD_TREE_NET)$$' $(FLOW_BUILD)/clock_report_ss_100C_1v60.log || { echo "flow: the real layout already has $(BAD_TREE_NET) over the limit"; exit 1; }
	@driver=$$(grep -m 1 -oE '^    - $(BAD_TREE_NET) \( [^ ]+ X \)' $(FLOW_BUILD)/final.def | awk '{ print $$4 }'); \
	test -n "$$driver" || { echo "flow: no buffer drives $(BAD_TREE_NET)"; exit 1; }; \
	awk -v driver="$$driver" '/^NETS/ { nets = 1 } nets && /^    - / { tree = ($$2 == "$(BAD_TREE_NET)") } \
		nets && tree && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } \
		!nets && $$1 == "-" && $$2 == driver { sub(/clkbuf_16/, "clkbuf_1") } { print }' $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad/clock_path.def
	@! cmp -s $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/clock_path.def || { echo "flow: could not weaken the driver of $(BAD_TREE_NET)"; exit 1; }
	@if CLOCK_DEF=$(FLOW_BUILD)/bad/clock_path.def CLOCK_CORNER=ss_100C_1v60 $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/bad/clock_path.log 2>&1; then \
		echo "flow: the clock report passed a weak tree buffer"; exit 1; fi
	@grep -E '^clock_report: FAIL clock path slew' $(FLOW_BUILD)/bad/clock_path.log
	@grep -qE '^clock_report: over .* on $(BAD_TREE_NET)$$' $(FLOW_BUILD)/bad/clock_path.log || \
		{ echo "flow: the clock report failed, but not on $(BAD_TREE_NET)"; tail -5 $(FLOW_BUILD)/bad/clock_path.log; exit 1; }
	@echo "flow: the clock path item rejects a weak tree buffer, as it must"

# Measure clock pin slew, skew and insertion on the placed tree, with wires estimated from the placement
clock-report-placed: $(FLOW_BUILD)/cts.def
	@for corner in $(CLOCK_CORNERS); do \
		{ CLOCK_DEF=$(FLOW_BUILD)/cts.def CLOCK_PARASITICS=placement CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
			> $(FLOW_BUILD)/clock_report_placed_$$corner.log 2>&1; echo $$? > $(FLOW_BUILD)/clock_report_placed_$$corner.status; } & \
	done; wait
	@status=0; for corner in $(CLOCK_CORNERS); do \
		grep '^clock_report:' $(FLOW_BUILD)/clock_report_placed_$$corner.log; \
		test "$$(cat $(FLOW_BUILD)/clock_report_placed_$$corner.status)" = 0 || status=1; \
	done; test $$status -eq 0

# Count the trunk pins of the placed tree and of the delay lines' word gates, each with its kept column
trunk-pins: $(FLOW_BUILD)/cts.odb
	@$(RUN_LAYOUT) scripts/trunk_pins.tcl > $(FLOW_BUILD)/trunk_pins.log 2>&1; status=$$?; \
	grep '^trunk_pins:' $(FLOW_BUILD)/trunk_pins.log | head -40; test $$status -eq 0

# Show that the count fails when one pin of the block has lost its column
trunk-pins-bad: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(FLOW_BUILD)/bad
	@if TRUNK_PINS_SEED=1 $(RUN_LAYOUT) scripts/trunk_pins.tcl > $(FLOW_BUILD)/bad/trunk_pins.log 2>&1; then \
		echo "flow: the trunk pin count passed a block pin without a column"; exit 1; fi
	@grep -m 1 'seeded fault' $(FLOW_BUILD)/bad/trunk_pins.log
	@grep -m 1 'has no column' $(FLOW_BUILD)/bad/trunk_pins.log
	@echo "flow: the trunk pin count rejects a block pin without a column, as it must"

# Show that the report rejects an SRAM leaf too weak for its clock pins
# The seeded fault must bring a failure that the typical corner of the real layout does not have. The leaf's
# wire goes with it, since a smaller cell's pins no longer meet the routed wire and extraction then stops.
BAD_LEAF := u_hop_input_u_hopbuf_u_sram_port1_clock_leaf1
clock-report-bad: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(FLOW_BUILD)/clock_report_tt_025C_1v80.log || { echo "flow: run make clock-report first"; exit 1; }
	@! grep -q 'FAIL clk clock pin slew' $(FLOW_BUILD)/clock_report_tt_025C_1v80.log || { echo "flow: the real layout already fails clk clock pin slew at tt"; exit 1; }
	@awk '/^NETS/ { nets = 1 } nets && /^    - / { leaf = ($$2 == "$(BAD_LEAF)_out") } \
		nets && leaf && /^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } \
		!nets && /^ *- $(BAD_LEAF) / { sub(/clkinv_16/, "clkinv_1") } { print }' $(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad/final.def
	@! cmp -s $(FLOW_BUILD)/final.def $(FLOW_BUILD)/bad/final.def || { echo "flow: could not weaken $(BAD_LEAF)"; exit 1; }
	@if CLOCK_DEF=$(FLOW_BUILD)/bad/final.def CLOCK_CORNER=tt_025C_1v80 $(OPENROAD) scripts/clock_report.tcl > $(FLOW_BUILD)/bad/clock_report.log 2>&1; then \
		echo "flow: the clock report passed a weak SRAM leaf"; exit 1; fi
	@grep -E 'FAIL clk clock pin slew [0-9.]+ ns at u_hop_input\.u_hopbuf\.' $(FLOW_BUILD)/bad/clock_report.log || \
		{ echo "flow: the clock report failed, but not on the weak leaf's pins"; tail -5 $(FLOW_BUILD)/bad/clock_report.log; exit 1; }
	@echo "flow: the clock report rejects a weak SRAM leaf, as it must"

# Hold every routed signal wire to met1 to met4
check-routing: $(FLOW_BUILD)/final.def
	@$(OPENROAD) scripts/check_routing.tcl > $(FLOW_BUILD)/check_routing.log 2>&1; status=$$?; \
	grep '^check_routing:' $(FLOW_BUILD)/check_routing.log; test $$status -eq 0

# Show that the check rejects a signal wire moved to met5
# The net whose wire is moved must not be among those that the real layout already fails. It is a synthesized
# net that no clock gate drives, because a gate's output is a trunk, which the check leaves to the trunk report,
# and its first wire must be a segment, not a patch (layout L19d).
check-routing-bad: $(FLOW_BUILD)/final.def
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(FLOW_BUILD)/check_routing.log || { echo "flow: run make check-routing first"; exit 1; }
	@awk -v moved=$(FLOW_BUILD)/bad/moved_net.txt '/^NETS/ { nets = 1 } nets && /^    - / { name = ($$2 ~ /^_[0-9]+_$$/ && /USE SIGNAL/ && !/ GCLK \)/) ? $$2 : "" } \
		nets && !done && name != "" && /^ *\+ ROUTED met2 / && !/RECT/ { sub(/ROUTED met2/, "ROUTED met5"); print name > moved; done = 1 } { print }' \
		$(FLOW_BUILD)/final.def > $(FLOW_BUILD)/bad/final.def
	@test -s $(FLOW_BUILD)/bad/moved_net.txt || { echo "flow: could not move a wire"; exit 1; }
	@! grep -qF "FAIL $$(cat $(FLOW_BUILD)/bad/moved_net.txt) runs on" $(FLOW_BUILD)/check_routing.log || { echo "flow: the moved net already fails"; exit 1; }
	@if CHECK_ROUTED_DEF=$(FLOW_BUILD)/bad/final.def $(OPENROAD) scripts/check_routing.tcl > $(FLOW_BUILD)/bad/check_routing.log 2>&1; then \
		echo "flow: check_routing passed a signal wire on met5"; exit 1; fi
	@grep -F "FAIL $$(cat $(FLOW_BUILD)/bad/moved_net.txt) runs on met5" $(FLOW_BUILD)/bad/check_routing.log
	@echo "flow: check_routing rejects a signal wire on met5, as it must"

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place.def
	@$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep '^check_floorplan:' $(FLOW_BUILD)/check_floorplan.log; \
	test $$status -eq 0 && grep -q 'check_floorplan: all checks passed' $(FLOW_BUILD)/check_floorplan.log

# Show that the check rejects a macro turned away from the plan
check-floorplan-bad: $(FLOW_BUILD)/place.def
	@mkdir -p $(FLOW_BUILD)/bad
	@sed -E '/^ *- [^ ]*hopbuf[^ ]* sky130_sram/ s/\) N ;/) S ;/' $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/bad/place.def
	@! cmp -s $(FLOW_BUILD)/place.def $(FLOW_BUILD)/bad/place.def || { echo "flow: could not turn the hop buffer macro"; exit 1; }
	@if CHECK_PLACED_DEF=$(FLOW_BUILD)/bad/place.def $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check_floorplan.log 2>&1; then \
		echo "flow: check_floorplan passed a turned macro"; exit 1; fi
	@grep 'FAIL macro .*hopbuf.*turned' $(FLOW_BUILD)/bad/check_floorplan.log
	@echo "flow: check_floorplan rejects the turned macro, as it must"

# Show that the check rejects north channels left without a met4 strap of one supply net
# The grid lays VSS at the met4 offset and VDD half a pitch east. At twice the pitch VSS keeps every other one of its
# straps and VDD takes the VSS straps between them, which drops every VDD strap of today. Short straps off the grid stay.
check-floorplan-straps-bad: $(FLOW_BUILD)/place.def $(FLOW_BUILD)/floorplan.def
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(FLOW_BUILD)/check_floorplan.log || { echo "flow: run make check-floorplan first"; exit 1; }
	@grep -q '^check_floorplan: pass channel ' $(FLOW_BUILD)/check_floorplan.log && ! grep -q 'FAIL channel ' $(FLOW_BUILD)/check_floorplan.log || \
		{ echo "flow: $(FLOW_BUILD)/check_floorplan.log does not pass the north channels"; exit 1; }
	@offset=$$(sed -n 's/^set met4_offset //p' flow/settings/floorplan.tcl); pitch=$$(sed -n 's/^set met4_pitch //p' flow/settings/floorplan.tcl); \
	test -n "$$offset" -a -n "$$pitch" || { echo "flow: no met4 offset and pitch in flow/settings/floorplan.tcl"; exit 1; }; \
	for stage in floorplan place; do \
		awk -v offset=$$offset -v pitch=$$pitch 'function slot(  distance, half) { distance = $$8 - core - int(offset * units + 0.5); half = int(pitch * units / 2 + 0.5); \
				return (distance >= 0 && distance % half == 0) ? distance / half : -1 } \
			FNR == 1 && NR > 1 { for (line in slots) { target = slots[line] % 4 == 0 ? first : slots[line] % 4 == 2 ? second : ""; \
				if (target == owner[line]) keep[line] = 1; else if (target != "") moved[target] = moved[target] text[line] "\n" } } \
			/^UNITS DISTANCE MICRONS / { units = $$4 } /^ROW / && (core == "" || $$4 + 0 < core) { core = $$4 + 0 } \
			/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } special && /^    - / { net = $$2 } \
			{ strap = special && /^      NEW met4 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$$/ && $$8 == $$12 && slot() >= 0 } \
			NR == FNR { if (strap) { slots[FNR] = slot(); owner[FNR] = net; text[FNR] = $$0; if (slot() % 2) second = net; else first = net }; next } \
			strap && !keep[FNR] { next } { print } special && /^      \+ ROUTED / { printf "%s", moved[net] }' \
			$(FLOW_BUILD)/$$stage.def $(FLOW_BUILD)/$$stage.def > $(FLOW_BUILD)/bad/straps_$$stage.def; \
		! cmp -s $(FLOW_BUILD)/$$stage.def $(FLOW_BUILD)/bad/straps_$$stage.def || { echo "flow: could not widen the met4 pitch in $$stage.def"; exit 1; }; \
	done
	@if CHECK_PLACED_DEF=$(FLOW_BUILD)/bad/straps_place.def CHECK_FLOORPLAN_DEF=$(FLOW_BUILD)/bad/straps_floorplan.def \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/bad/check_floorplan_straps.log 2>&1; then \
		echo "flow: check_floorplan passed north channels without a strap of each supply net"; exit 1; fi
	@grep 'channel ' $(FLOW_BUILD)/bad/check_floorplan_straps.log
	@grep -qE 'FAIL channel [^ ]*u_hist0[^ ]* to [^ ]*u_hist1[^ ]*, .*: row .* meets no VSS strap' $(FLOW_BUILD)/bad/check_floorplan_straps.log && \
	grep -qE 'FAIL channel [^ ]*u_map0[^ ]* to [^ ]*u_map1[^ ]*, .*: row .* meets no VDD strap' $(FLOW_BUILD)/bad/check_floorplan_straps.log || \
		{ echo "flow: check_floorplan failed, but not on the history channel's VSS and the map channel's VDD"; exit 1; }
	@! grep 'check_floorplan: FAIL' $(FLOW_BUILD)/bad/check_floorplan_straps.log | grep -vE 'FAIL channel [^ ]*(u_hist0[^ ]* to [^ ]*u_hist1[^ ]*, .* VSS|u_map0[^ ]* to [^ ]*u_map1[^ ]*, .* VDD) strap$$' || \
		{ echo "flow: the widened pitch fails more than the two channels"; exit 1; }
	@echo "flow: check_floorplan rejects north channels without a strap of each supply net, as it must"

# Prove the placed netlist equal to the base design's RTL
equivalence: $(FLOW_BUILD)/place.v
	$(CHECK_EQUIVALENCE) $(FLOW_BUILD)/equivalence $(FLOW_BUILD)/place.v $(BASE_SYNTH)/stages $(RTL_TOP) $(BASE_RTL_FILES)

# Hold the placed design's constraints and taps to the limits
early: $(FLOW_BUILD)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.def

# Draw the placed layout
picture: $(FLOW_BUILD)/place.def
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(FLOW_BUILD)/place.def PICTURE=$(PICTURE) $(OPENROAD) flow/picture.tcl

# Run the project's own checks of the routed layout, each also on its seeded fault, and keep going past a failure
# A seeded fault's target passes when its check fails on the seeded copy, and prints the FAIL lines that it found.
LAYOUT_CHECKS := check-floorplan check-floorplan-bad check-floorplan-straps-bad spare-map-placed spare-map-bad spare-map-routed power-sources-check frozen-group-check frozen-group-empty-bad frozen-change-check frozen-change-bad trunk-pins trunk-pins-bad clock-report-placed trunk-drawn-check trunk-drawn-faults-bad clock-report clock-report-bad clock-path-check clock-path-bad trunk-report trunk-report-bad trunk-spacing-bad check-routing check-routing-bad
layout-checks: $(FLOW_BUILD)/final.gds
	@failed=""; for check in $(LAYOUT_CHECKS); do \
		case $$check in *-bad) echo "flow: $$check, a seeded fault: the FAIL lines that it prints are the ones it must find";; \
			*) echo "flow: $$check";; esac; \
		$(MAKE) --no-print-directory -f flow.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "flow: failed layout checks:$$failed"; exit 1; fi; echo "flow: all layout checks passed"

# Run what CI runs of the flow
flow-ci: grade-check synth floorplan place check-floorplan check-floorplan-bad equivalence early

flow-clean:
	rm -rf $(SYNTH_BUILD) $(BASE_BUILD) $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.v $(FLOW_BUILD)/*.log $(FLOW_BUILD)/kit $(FLOW_BUILD)/bad $(FLOW_BUILD)/equivalence

include spares.mk
