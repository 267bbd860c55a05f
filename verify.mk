# Four-state reset check, reset crossing check, scan shift check and seeded gate enables

VERIFY_BUILD := build/verify
SCAN_NETLIST ?= build/flow/place.v
SIMULATE ?= tools/simulate.sh
export SIMULATE

.PHONY: xcheck xcheck-bad xcheck-bad-detect xcheck-bad-read reset-check reset-check-bad enable-seeds scan-check scan-check-bad

# Check that no output is unknown after each reset, and no descriptor or ring read is unknown
xcheck:
	@bash scripts/xcheck.sh rtl $(VERIFY_BUILD)/xcheck

# Leave the descriptor count without reset in a copy of the RTL, which must fail the check
xcheck-bad:
	@rm -rf $(VERIFY_BUILD)/xcheck_bad
	@mkdir -p $(VERIFY_BUILD)/xcheck_bad/rtl
	@cp rtl/*.sv $(VERIFY_BUILD)/xcheck_bad/rtl/
	@sed -i -E "/if \(!rst_n\) begin/,/end else begin/ { /^ *count <= '0;$$/d }" $(VERIFY_BUILD)/xcheck_bad/rtl/bdet_desc_out.sv
	@! cmp -s rtl/bdet_desc_out.sv $(VERIFY_BUILD)/xcheck_bad/rtl/bdet_desc_out.sv || { echo "verify: could not remove the count reset"; exit 1; }
	@if bash scripts/xcheck.sh $(VERIFY_BUILD)/xcheck_bad/rtl $(VERIFY_BUILD)/xcheck_bad > $(VERIFY_BUILD)/xcheck_bad/xcheck.out 2>&1; then \
		echo "verify: xcheck passed an RTL copy whose desc_tvalid is unknown after reset"; exit 1; fi
	@grep -m 3 'xcheck: desc_tvalid is x' $(VERIFY_BUILD)/xcheck_bad/xcheck.out
	@grep '^xcheck: FAIL' $(VERIFY_BUILD)/xcheck_bad/xcheck.out
	@echo "verify: xcheck rejects the RTL copy without the count reset, as it must"

# Leave the peak Q field unassigned in a copy of the RTL, which only a detection shows
xcheck-bad-detect:
	@rm -rf $(VERIFY_BUILD)/xcheck_bad_detect
	@mkdir -p $(VERIFY_BUILD)/xcheck_bad_detect/rtl
	@cp rtl/*.sv $(VERIFY_BUILD)/xcheck_bad_detect/rtl/
	@sed -i -E "/^ *peak_q <= peak_im;$$/d" $(VERIFY_BUILD)/xcheck_bad_detect/rtl/bdet_refine.sv
	@! cmp -s rtl/bdet_refine.sv $(VERIFY_BUILD)/xcheck_bad_detect/rtl/bdet_refine.sv || { echo "verify: could not remove the peak Q assignment"; exit 1; }
	@if bash scripts/xcheck.sh $(VERIFY_BUILD)/xcheck_bad_detect/rtl $(VERIFY_BUILD)/xcheck_bad_detect > $(VERIFY_BUILD)/xcheck_bad_detect/xcheck.out 2>&1; then \
		echo "verify: xcheck passed an RTL copy whose descriptors carry an unknown peak Q"; exit 1; fi
	@grep -m 3 'xcheck: desc_tdata is [01]*x' $(VERIFY_BUILD)/xcheck_bad_detect/xcheck.out
	@! grep -E 'xcheck: (hop_tready|desc_tvalid|scan_out|ring_out_valid|ring_out_data) is ' $(VERIFY_BUILD)/xcheck_bad_detect/xcheck.out
	@grep '^xcheck: FAIL' $(VERIFY_BUILD)/xcheck_bad_detect/xcheck.out
	@echo "verify: xcheck rejects the RTL copy without the peak Q assignment, as it must"

# Leave PEAK_MEAN without reset in a copy of the RTL, which only a register read shows
xcheck-bad-read:
	@rm -rf $(VERIFY_BUILD)/xcheck_bad_read
	@mkdir -p $(VERIFY_BUILD)/xcheck_bad_read/rtl
	@cp rtl/*.sv $(VERIFY_BUILD)/xcheck_bad_read/rtl/
	@sed -i -E "/if \(!rst_n\) begin/,/end else begin/ { /^ *peak_mean <= 8'd0;$$/d }" $(VERIFY_BUILD)/xcheck_bad_read/rtl/bdet_register_copy.sv
	@! cmp -s rtl/bdet_register_copy.sv $(VERIFY_BUILD)/xcheck_bad_read/rtl/bdet_register_copy.sv || { echo "verify: could not remove the PEAK_MEAN reset"; exit 1; }
	@if bash scripts/xcheck.sh $(VERIFY_BUILD)/xcheck_bad_read/rtl $(VERIFY_BUILD)/xcheck_bad_read > $(VERIFY_BUILD)/xcheck_bad_read/xcheck.out 2>&1; then \
		echo "verify: xcheck passed an RTL copy whose PEAK_MEAN reads unknown after reset"; exit 1; fi
	@grep -m 3 'xcheck: ring_out_data is [01]*x' $(VERIFY_BUILD)/xcheck_bad_read/xcheck.out
	@! grep -E 'xcheck: (hop_tready|desc_tvalid|desc_tdata|scan_out|ring_out_valid) is ' $(VERIFY_BUILD)/xcheck_bad_read/xcheck.out
	@grep '^xcheck: FAIL' $(VERIFY_BUILD)/xcheck_bad_read/xcheck.out
	@echo "verify: xcheck rejects the RTL copy without the PEAK_MEAN reset, as it must"

# Reset crossing check of the synthesized netlist, with the slow-corner cells and the run-time SRAM views
RESET_NETLIST ?= $(SYNTH_BUILD)/bdet.v
RESET_VIEWS := $(filter %.lib,$(MACRO_VIEW_FILES))
RESET_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(RESET_VIEWS)
RESET_CHECK = python3 scripts/reset_crossings.py --liberty $(RESET_LIBERTY) --waivers scripts/reset_crossings.toml

# List every register pair that one reset splits, clearing the source at once while the sink runs on
reset-check: $(RESET_NETLIST) $(RESET_VIEWS)
	@mkdir -p $(VERIFY_BUILD)/reset_check
	@$(RESET_CHECK) --report $(VERIFY_BUILD)/reset_check/report.txt $(RESET_NETLIST)

# Clear a sequencer flip-flop with the ring reset in a copy of the netlist, which must fail the check
reset-check-bad: $(SYNTH_BUILD)/bdet.v $(RESET_VIEWS)
	@mkdir -p $(VERIFY_BUILD)/reset_check_bad
	@sed -E '/^ *sky130_fd_sc_hd__dfrtp_[0-9]+ \\u_seq\.busy\[0\]\$$_/,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(\\u_ring_reset.second_stage )/' \
		$(SYNTH_BUILD)/bdet.v > $(VERIFY_BUILD)/reset_check_bad/bdet.v
	@test "$$(diff $(SYNTH_BUILD)/bdet.v $(VERIFY_BUILD)/reset_check_bad/bdet.v | grep -c '^>')" -eq 1 || { echo "verify: could not rewire the reset of u_seq.busy[0]"; exit 1; }
	@if $(RESET_CHECK) --report $(VERIFY_BUILD)/reset_check_bad/report.txt $(VERIFY_BUILD)/reset_check_bad/bdet.v > $(VERIFY_BUILD)/reset_check_bad/check.out 2>&1; then \
		echo "verify: the reset check passed a netlist whose u_seq.busy[0] is cleared by the ring reset"; exit 1; fi
	@grep -m 2 -E '^  u_seq\.busy\[0\] \{ring_rst_n\} -> .*\{rst_n\}' $(VERIFY_BUILD)/reset_check_bad/report.txt
	@grep -m 2 -E ' \{rst_n\}\*? -> u_seq\.busy\[0\] \{ring_rst_n\}' $(VERIFY_BUILD)/reset_check_bad/report.txt
	@grep '^reset-check: FAIL' $(VERIFY_BUILD)/reset_check_bad/check.out
	@echo "verify: the reset check rejects the ring reset on u_seq.busy[0], as it must"

# Seed each gate enable with a bad edit in its own copy of the RTL, which its assertion must catch
enable-seeds:
	@bash scripts/enable_seeds.sh scripts/enable_seeds.txt $(VERIFY_BUILD)/enable_seeds

# Shift a pattern through every scan chain of the placed netlist
scan-check:
	@bash scripts/scan_check.sh $(SCAN_NETLIST) $(VERIFY_BUILD)/scan

# Swap the scan inputs of chains 0 and 1 in a copy of the netlist, which must fail the check
scan-check-bad:
	@mkdir -p $(VERIFY_BUILD)/scan_bad
	@test -s $(SCAN_NETLIST) || { echo "verify: missing $(SCAN_NETLIST) (make place writes it)"; exit 1; }
	@sed -E 's/\.A\(scan_in\[0\]\)/.A(scan_in[SWAP])/; s/\.A\(scan_in\[1\]\)/.A(scan_in[0])/; s/\.A\(scan_in\[SWAP\]\)/.A(scan_in[1])/' \
		$(SCAN_NETLIST) > $(VERIFY_BUILD)/scan_bad/place.v
	@test "$$(diff $(SCAN_NETLIST) $(VERIFY_BUILD)/scan_bad/place.v | grep -c '^>')" -eq 2 || { echo "verify: could not swap scan_in[0] and scan_in[1]"; exit 1; }
	@if bash scripts/scan_check.sh $(VERIFY_BUILD)/scan_bad/place.v $(VERIFY_BUILD)/scan_bad > $(VERIFY_BUILD)/scan_bad/scan.out 2>&1; then \
		echo "verify: the scan check passed swapped chains"; exit 1; fi
	@grep -E 'chain [01] returns the pattern of scan_in|starts at scan_in' $(VERIFY_BUILD)/scan_bad/scan.out
	@grep '^scan: FAIL' $(VERIFY_BUILD)/scan_bad/scan.out | tail -1
	@echo "verify: the scan check rejects the swapped chains, as it must"
