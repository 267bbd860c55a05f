# Spare group map

# Corners, rounds of the corners at most, and the per-group lines that stay in the logs
SPARE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SPARE_ROUNDS := 4
SPARE_GROUP_LINES := '^spare_map: spare_g[0-9]+ (at|leaf) '

.PHONY: spare-map-placed spare-map-tree spare-map-routed spare-map-bad spare-list

# Map the spare groups of the placed layout, whose tree is not built yet
spare-map-placed: $(FLOW_BUILD)/place.def
	@SPARE_STAGE=placed SPARE_DEF=$(FLOW_BUILD)/place.def $(OPENROAD) scripts/spare_map.tcl > $(FLOW_BUILD)/spare_map_placed.log 2>&1; status=$$?; \
	grep '^spare_map:' $(FLOW_BUILD)/spare_map_placed.log | grep -vE $(SPARE_GROUP_LINES); \
	test $$status -eq 0 && grep -qx 'spare_map: all checks passed' $(FLOW_BUILD)/spare_map_placed.log

# Map the groups on a layout with its clk tree at every corner, one session each, and combine the corners
# Where the corners pick different leaves for a group, they run again without the leaves that failed anywhere.
# Sessions after the first read the SPEF that the first extracted. Arguments: log name, DEF, stage.
define spare_map_corners
	@rm -f $(FLOW_BUILD)/spare_map_$(1)_exclude.txt
	@round=1; while :; do \
		echo "flow: spare map of $(2), round $$round at $(SPARE_CORNERS)"; \
		for corner in $(SPARE_CORNERS); do \
			rm -f $(FLOW_BUILD)/spare_map_$(1)_$$corner.txt; \
			spef=""; test $$round -gt 1 -a "$(3)" = routed && spef=SPARE_SPEF=$(basename $(2)).spare_map_$$corner.spef; \
			env SPARE_STAGE=$(3) SPARE_DEF=$(2) SPARE_CORNER=$$corner SPARE_RESULT=$(FLOW_BUILD)/spare_map_$(1)_$$corner.txt \
				SPARE_EXCLUDE=$(FLOW_BUILD)/spare_map_$(1)_exclude.txt $$spef \
				$(OPENROAD) scripts/spare_map.tcl > $(FLOW_BUILD)/spare_map_$(1)_$$corner.log 2>&1 & \
		done; wait; \
		last=0; test $$round -lt $(SPARE_ROUNDS) || last=1; \
		SPARE_STAGE=summary SPARE_RESULTS="$(foreach corner,$(SPARE_CORNERS),$(FLOW_BUILD)/spare_map_$(1)_$(corner).txt)" \
			SPARE_EXCLUDE=$(FLOW_BUILD)/spare_map_$(1)_exclude.txt SPARE_LAST_ROUND=$$last \
			$(OPENROAD) scripts/spare_map.tcl > $(FLOW_BUILD)/spare_map_$(1).log 2>&1; status=$$?; \
		test $$status -eq 3 || break; \
		grep '^spare_map: the corners chose' $(FLOW_BUILD)/spare_map_$(1).log; \
		round=$$((round + 1)); \
	done; \
	for corner in $(SPARE_CORNERS); do grep '^spare_map: round' $(FLOW_BUILD)/spare_map_$(1)_$$corner.log; done; \
	grep -h '^spare_map: FAIL' $(foreach corner,$(SPARE_CORNERS),$(FLOW_BUILD)/spare_map_$(1)_$(corner).log) | grep -v 'has no clk leaf that meets' | sort -u; \
	grep '^spare_map:' $(FLOW_BUILD)/spare_map_$(1).log | grep -vE $(SPARE_GROUP_LINES); \
	test $$status -eq 0 && grep -qx 'spare_map: all checks passed' $(FLOW_BUILD)/spare_map_$(1).log
endef

# Map the groups on the placed layout with its tree, from estimated wires
spare-map-tree: $(FLOW_BUILD)/cts.def
	$(call spare_map_corners,tree,$(FLOW_BUILD)/cts.def,placed)

# Map the groups on the routed layout, from extracted wires
spare-map-routed: $(FLOW_BUILD)/final.def
	$(call spare_map_corners,routed,$(FLOW_BUILD)/final.def,routed)

# Show that the map rejects a layout without the group that some logic cells need
# The group is the one whose removal leaves the largest distance in the placed map. Its cells leave COMPONENTS
# and their pins leave NETS. Nets left without a pin, its tie nets, leave too, and both counts follow.
spare-map-bad: $(FLOW_BUILD)/place.def
	@mkdir -p $(FLOW_BUILD)/bad
	@test -f $(FLOW_BUILD)/spare_map_placed.log || { echo "flow: run make spare-map-placed first"; exit 1; }
	@grep -q '^spare_map: reading $(FLOW_BUILD)/place.def ' $(FLOW_BUILD)/spare_map_placed.log || \
		{ echo "flow: $(FLOW_BUILD)/spare_map_placed.log is not the map of $(FLOW_BUILD)/place.def"; exit 1; }
	@! grep -q '^spare_map: FAIL logic cell out of reach' $(FLOW_BUILD)/spare_map_placed.log || \
		{ echo "flow: the placed layout already has a logic cell out of reach"; exit 1; }
	@sed -nE 's/^spare_map: without (spare_g[0-9]+) the largest distance would be .*/\1/p' $(FLOW_BUILD)/spare_map_placed.log > $(FLOW_BUILD)/bad/spare_group.txt
	@test -s $(FLOW_BUILD)/bad/spare_group.txt || { echo "flow: the placed map names no group to remove"; exit 1; }
	@grep -E '^spare_map: without spare_g[0-9]+ .*, over [0-9.]+ um$$' $(FLOW_BUILD)/spare_map_placed.log || \
		{ grep '^spare_map: without' $(FLOW_BUILD)/spare_map_placed.log; echo "flow: no single group's removal puts a logic cell out of reach"; exit 1; }
	@awk -v prefix=$$(cat $(FLOW_BUILD)/bad/spare_group.txt)_ ' \
		FNR == 1 { pass++ } \
		/^COMPONENTS [0-9]+ ;/ { section = "components"; if (pass == 2) { print "COMPONENTS " ($$2 - cells) " ;"; next } } \
		/^NETS [0-9]+ ;/ { section = "nets"; if (pass == 2) { print "NETS " ($$2 - nets) " ;"; next } } \
		/^END (COMPONENTS|NETS)/ { section = "" } \
		section == "components" && $$1 == "-" && index($$2, prefix) == 1 { if (pass == 1) cells++; next } \
		section == "nets" && !/^NETS / { \
			line = $$0; gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", "", line); held = held line "\n"; \
			if (line !~ /;[ ]*$$/) next; \
			if (held ~ /\( [^ 0-9*-][^ ]* [^ ]+ \)/) { if (pass == 2) printf "%s", held } else if (pass == 1) nets++; \
			held = ""; next } \
		pass == 2 { print }' $(FLOW_BUILD)/place.def $(FLOW_BUILD)/place.def > $(FLOW_BUILD)/bad/spare_place.def
	@group=$$(cat $(FLOW_BUILD)/bad/spare_group.txt); \
	! grep -q "$${group}_" $(FLOW_BUILD)/bad/spare_place.def && grep -q "^    - $${group}_" $(FLOW_BUILD)/place.def || \
		{ echo "flow: could not remove $$group from a copy of $(FLOW_BUILD)/place.def"; exit 1; }
	@if SPARE_STAGE=placed SPARE_DEF=$(FLOW_BUILD)/bad/spare_place.def $(OPENROAD) scripts/spare_map.tcl > $(FLOW_BUILD)/spare_map_bad.log 2>&1; then \
		echo "flow: the spare map passed a layout without $$(cat $(FLOW_BUILD)/bad/spare_group.txt)"; exit 1; fi
	@before=$$(sed -nE 's/^spare_map: ([0-9]+) groups,.*/\1/p' $(FLOW_BUILD)/spare_map_placed.log); \
	after=$$(sed -nE 's/^spare_map: ([0-9]+) groups,.*/\1/p' $(FLOW_BUILD)/spare_map_bad.log); \
	test -n "$$before" && test "$$after" = "$$((before - 1))" || { tail -5 $(FLOW_BUILD)/spare_map_bad.log; echo "flow: the copy maps $$after groups, not one fewer than $$before"; exit 1; }
	@grep '^spare_map: FAIL logic cell out of reach' $(FLOW_BUILD)/spare_map_bad.log || \
		{ tail -5 $(FLOW_BUILD)/spare_map_bad.log; echo "flow: the spare map failed, but not on a logic cell out of reach"; exit 1; }
	@! grep '^spare_map: FAIL' $(FLOW_BUILD)/spare_map_bad.log | grep -v '^spare_map: FAIL logic cell out of reach' || \
		{ echo "flow: the copy fails more than the reach"; exit 1; }
	@echo "flow: the spare map rejects a layout without $$(cat $(FLOW_BUILD)/bad/spare_group.txt), as it must"

# List the groups of the routed layout for the integration notes (a generated file, committed)
SPARE_LIST := doc/spare_groups.csv
spare-list: $(FLOW_BUILD)/final.def scripts/spare_list.py
	python3 scripts/spare_list.py $(FLOW_BUILD)/final.def spare_ > $(SPARE_LIST)
	@echo "flow: $(SPARE_LIST) lists $$(grep -c '^spare_' $(SPARE_LIST)) groups"
