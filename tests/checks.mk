# ==============================================================================
# checks.mk  Project checks beside signoff
# ==============================================================================

.PHONY: project-checks check-reset-x check-reset-x-netlist check-scan-shift check-claim-loop \
        check-clock-tree check-current-density check-peak-lists

project-checks: check-reset-x check-reset-x-netlist check-scan-shift check-claim-loop \
                check-current-density check-peak-lists check-clock-tree

# ==============================================================================
# Four-state reset simulation
# ==============================================================================
RESET_X_OUT = build/reset_x

check-reset-x:
	tests/reset_x/run.sh
	@echo "check-reset-x: a port reset held low must fail"
	@if tests/reset_x/run.sh tests/cases/bad_reset_x_port.plusargs \
	        > $(RESET_X_OUT)/bad_input.log 2>&1; then \
	    cat $(RESET_X_OUT)/bad_input.log; echo "check-reset-x passed a port reset held low"; exit 1; \
	 elif ! grep -q "a control output is unknown" $(RESET_X_OUT)/bad_input.log; then \
	    cat $(RESET_X_OUT)/bad_input.log; echo "check-reset-x failed for another reason"; exit 1; \
	 else grep "RESET_X \(ERROR\|FAIL\)" $(RESET_X_OUT)/bad_input.log; fi

# The same bench on a netlist. Gates pass on an unknown that an RTL if or
# case statement resolves, so this run is the stricter one. RESET_X_NETLIST
# names the netlist, or "placed" writes it from $(BUILD)/3_place.odb.
RESET_X_NETLIST ?= placed
RESET_X_NETLIST_OUT = build/reset_x_netlist

check-reset-x-netlist:
	tests/reset_x/run.sh --netlist $(RESET_X_NETLIST)
	@echo "check-reset-x-netlist: a lane gate enable without its reset term must fail"
	@if tests/reset_x/run.sh --netlist $(RESET_X_NETLIST) tests/cases/bad_reset_x_lane_gate.plusargs \
	        > $(RESET_X_NETLIST_OUT)/bad_input.log 2>&1; then \
	    cat $(RESET_X_NETLIST_OUT)/bad_input.log; echo "check-reset-x-netlist passed a lane gate without reset"; exit 1; \
	 elif ! grep -q "a control output is unknown" $(RESET_X_NETLIST_OUT)/bad_input.log; then \
	    cat $(RESET_X_NETLIST_OUT)/bad_input.log; echo "check-reset-x-netlist failed for another reason"; exit 1; \
	 else grep "RESET_X \(ERROR\|FAIL\)" $(RESET_X_NETLIST_OUT)/bad_input.log; fi

# ==============================================================================
# Peak-list writes
# ==============================================================================
# Every bench run of design.json, with each write into a peak-list macro
# compared with the model's lists. The SNR reaches no port, so only this
# check sees it. It runs on the RTL alone. The synthesised netlist keeps the
# buffers' ports, but with the kit's Verilog cells it never leaves reset in
# Verilator, and the routed netlist is flat. Sign-off's gatesim runs the
# bench itself on both netlists.
PEAK_LISTS_OUT = build/peak_lists

check-peak-lists:
	OUT=$(PEAK_LISTS_OUT) tests/peak_lists/run.sh
	@echo "check-peak-lists: lists with one SNR one count high must fail"
	@if OUT=$(PEAK_LISTS_OUT) tests/peak_lists/run.sh "+test=random%+seed=1%+lists=bad_lists_snr" \
	        > $(PEAK_LISTS_OUT)/bad_input.log 2>&1; then \
	    cat $(PEAK_LISTS_OUT)/bad_input.log; echo "check-peak-lists passed a wrong SNR"; exit 1; \
	 elif ! grep -q "^LISTS ERROR .*bad_lists_snr.lists.hex entry [0-9]* (section 0): expected" $(PEAK_LISTS_OUT)/bad_input.log; then \
	    cat $(PEAK_LISTS_OUT)/bad_input.log; echo "check-peak-lists failed for another reason"; exit 1; \
	 else grep "^LISTS \(ERROR\|FAIL\)" $(PEAK_LISTS_OUT)/bad_input.log | cut -c1-200; fi

# ==============================================================================
# Scan shift simulation
# ==============================================================================
# SCAN_NETLIST names a netlist to shift, for example the routed one. Without
# it the netlist is written from $(BUILD)/3_place.odb.
SCAN_NETLIST ?=
SCAN_OUT      = build/scan_shift

check-scan-shift:
	tests/scan_shift/run.sh $(SCAN_NETLIST)
	@echo "check-scan-shift: a chain report one flip-flop off must fail"
	@if OUT=$(SCAN_OUT)_bad_lengths tests/scan_shift/run.sh \
	        --lengths tests/cases/bad_scan_shift_lengths.txt $(SCAN_NETLIST) \
	        > $(SCAN_OUT)/bad_lengths.log 2>&1; then \
	    cat $(SCAN_OUT)/bad_lengths.log; echo "check-scan-shift passed a wrong chain length"; exit 1; \
	 elif ! grep -q "SCAN ERROR chain 5" $(SCAN_OUT)/bad_lengths.log; then \
	    cat $(SCAN_OUT)/bad_lengths.log; echo "check-scan-shift failed for another reason"; exit 1; \
	 else grep "SCAN \(ERROR\|FAIL\)" $(SCAN_OUT)/bad_lengths.log; fi
	@echo "check-scan-shift: scan_en raised 20 ns before the first edge must fail"
	@if OUT=$(SCAN_OUT)_bad_enable tests/scan_shift/run.sh \
	        --plusargs tests/cases/bad_scan_shift_enable.plusargs $(SCAN_NETLIST) \
	        > $(SCAN_OUT)/bad_enable.log 2>&1; then \
	    cat $(SCAN_OUT)/bad_enable.log; echo "check-scan-shift passed a late scan_en"; exit 1; \
	 elif ! grep -q "SCAN FAIL scan_en timing" $(SCAN_OUT)/bad_enable.log; then \
	    cat $(SCAN_OUT)/bad_enable.log; echo "check-scan-shift failed for another reason"; exit 1; \
	 else grep "SCAN \(ERROR\|FAIL\)" $(SCAN_OUT)/bad_enable.log; fi

# ==============================================================================
# Claim-loop report
# ==============================================================================
# CLAIM_LOOP_ODB defaults to $(BUILD)/6_final.odb in the script. CLAIM_LOOP_SPEF
# may name a SPEF, with CORNER standing for sign-off's corner name; make signoff
# gives it sign-off's own extraction. Without it the script estimates
# parasitics from placement, as CI does. Each corner is timed in a session of
# its own, and the two reports are joined in claim_loop.txt.
CLAIM_LOOP         = $(OPENROAD) flow/scripts/report_claim_loop.tcl
CLAIM_LOOP_REPORTS = $(BUILD)/reports
CLAIM_LOOP_BAD     = $(LOGS)/claim_loop_bad

check-claim-loop:
	@mkdir -p $(LOGS) $(CLAIM_LOOP_REPORTS)
	@rm -f $(foreach corner,$(CORNERS),$(CLAIM_LOOP_REPORTS)/claim_loop_$(corner).txt)
	@status=0; \
	for corner in $(CORNERS); do \
	    echo "check-claim-loop: corner $$corner"; \
	    CLAIM_LOOP_CORNER=$$corner $(CLAIM_LOOP) > $(LOGS)/claim_loop_$$corner.log 2>&1 || status=1; \
	    test -f $(CLAIM_LOOP_REPORTS)/claim_loop_$$corner.txt || { cat $(LOGS)/claim_loop_$$corner.log; exit 1; }; \
	done; \
	cat $(foreach corner,$(CORNERS),$(CLAIM_LOOP_REPORTS)/claim_loop_$(corner).txt) > $(CLAIM_LOOP_REPORTS)/claim_loop.txt; \
	sed -n '/^Claim loop/,/^Proof/p' $(CLAIM_LOOP_REPORTS)/claim_loop.txt; \
	echo $$status > $(LOGS)/claim_loop.status
	@echo "check-claim-loop: a multicycle path on the entries must fail"
	@if CLAIM_LOOP_SPEF= CLAIM_LOOP_SDC=tests/cases/bad_claim_loop_exception.sdc \
	    CLAIM_LOOP_REPORT=$(CLAIM_LOOP_BAD)_exception.txt $(CLAIM_LOOP) \
	        > $(CLAIM_LOOP_BAD)_exception.log 2>&1; then \
	    cat $(CLAIM_LOOP_BAD)_exception.log; echo "check-claim-loop passed a claim-loop multicycle"; exit 1; \
	 elif ! grep -q "^FAIL set_multicycle_path names" $(CLAIM_LOOP_BAD)_exception.log; then \
	    cat $(CLAIM_LOOP_BAD)_exception.log; echo "check-claim-loop failed for another reason"; exit 1; \
	 else grep "^FAIL" $(CLAIM_LOOP_BAD)_exception.log | cut -c1-160; fi
	@echo "check-claim-loop: a truncated SPEF must fail"
	@if CLAIM_LOOP_SPEF=tests/cases/bad_claim_loop_truncated.spef \
	    CLAIM_LOOP_REPORT=$(CLAIM_LOOP_BAD)_spef.txt $(CLAIM_LOOP) \
	        > $(CLAIM_LOOP_BAD)_spef.log 2>&1; then \
	    cat $(CLAIM_LOOP_BAD)_spef.log; echo "check-claim-loop passed a truncated SPEF"; exit 1; \
	 elif ! grep -q "bad_claim_loop_truncated.spef could not be read" $(CLAIM_LOOP_BAD)_spef.log; then \
	    cat $(CLAIM_LOOP_BAD)_spef.log; echo "check-claim-loop failed for another reason"; exit 1; \
	 else grep "could not be read" $(CLAIM_LOOP_BAD)_spef.log | cut -c1-160; fi
	@if [ "$$(cat $(LOGS)/claim_loop.status)" != 0 ]; then \
	    grep -h "^Error" $(foreach corner,$(CORNERS),$(LOGS)/claim_loop_$(corner).log); exit 1; fi

# ==============================================================================
# Clock tree report
# ==============================================================================
# CLOCK_TREE_ODB defaults to $(BUILD)/6_final.odb in the script. CLOCK_TREE_SPEF
# names sign-off's extraction, with CORNER standing for sign-off's corner
# name. Empty, it makes the script estimate parasitics from placement, or from
# global route with CLOCK_TREE_ESTIMATE=global_routing, as after the tree and
# after global route; CLOCK_TREE_RC_FILE=flow/clock_rc.tcl then lays the
# clock nets' fitted layer RC over the platform's. The bounds are the CLOCK_TREE settings of
# flow/config.mk. Each corner is timed in a session of its own, and the two
# reports are joined in clock_tree.txt.
CLOCK_TREE_SPEF    ?= $(SIGNOFF_PARASITICS)/CORNER.spef
CLOCK_TREE          = CLOCK_TREE_SPEF='$(CLOCK_TREE_SPEF)' $(OPENROAD) flow/scripts/check_clock_tree.tcl
CLOCK_TREE_REPORTS  = $(BUILD)/reports
CLOCK_TREE_BAD      = $(LOGS)/clock_tree_bad
CLOCK_TREE_BAD_CASE = tests/cases/bad_clock_tree_late_leaf.tcl

check-clock-tree:
	@mkdir -p $(LOGS) $(CLOCK_TREE_REPORTS)
	@rm -f $(foreach corner,$(CORNERS),$(CLOCK_TREE_REPORTS)/clock_tree_$(corner).txt)
	@status=0; \
	for corner in $(CORNERS); do \
	    echo "check-clock-tree: corner $$corner"; \
	    CLOCK_TREE_CORNER=$$corner $(CLOCK_TREE) > $(LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	    test -f $(CLOCK_TREE_REPORTS)/clock_tree_$$corner.txt || { grep -v '^\[INFO' $(LOGS)/clock_tree_$$corner.log | tail -20; exit 1; }; \
	    grep "^PASS\|^FAIL\|^clock tree report" $(LOGS)/clock_tree_$$corner.log; \
	done; \
	cat $(foreach corner,$(CORNERS),$(CLOCK_TREE_REPORTS)/clock_tree_$(corner).txt) > $(CLOCK_TREE_REPORTS)/clock_tree.txt; \
	echo $$status > $(LOGS)/clock_tree.status
	@echo "check-clock-tree: the earliest leaf buffer made 0.5 ns later than the latest register must fail"
	@if CLOCK_TREE_CORNER=$(firstword $(CORNERS)) CLOCK_TREE_CASE=$(CLOCK_TREE_BAD_CASE) \
	    CLOCK_TREE_REPORT=$(CLOCK_TREE_BAD).txt $(CLOCK_TREE) > $(CLOCK_TREE_BAD).log 2>&1; then \
	    cat $(CLOCK_TREE_BAD).log; echo "check-clock-tree passed a slowed leaf"; exit 1; \
	 fi; \
	 leaf=$$(sed -n 's/^case: leaf \([^ ]*\) slowed by .*/\1/p' $(CLOCK_TREE_BAD).log); \
	 if [ -z "$$leaf" ] || ! grep "^FAIL $(firstword $(CORNERS)) spread of all registers" $(CLOCK_TREE_BAD).log | \
	        grep -qF "behind $$leaf)"; then \
	    grep -v '^\[INFO' $(CLOCK_TREE_BAD).log | tail -30; echo "check-clock-tree failed for another reason"; exit 1; \
	 else grep "^case: \|^FAIL $(firstword $(CORNERS)) spread of all" $(CLOCK_TREE_BAD).log | cut -c1-200; fi
	@if [ "$$(cat $(LOGS)/clock_tree.status)" != 0 ]; then \
	    echo "check-clock-tree: bounds failed, see $(CLOCK_TREE_REPORTS)/clock_tree.txt"; exit 1; fi

# ==============================================================================
# DC current density
# ==============================================================================
# The current files come from signoff's ir check, run on the layout in
# CURRENT_DEF.
CURRENT_DEF   ?= $(BUILD)/6_final.def
CURRENT_FILES ?= $(wildcard build/signoff/$(DESIGN_NAME)/ir/*.current.csv)
CURRENT_CHECK  = $(or $(PYTHON_EXE),python3) flow/scripts/check_current_density.py --lef $(TECH_LEF)

check-current-density:
	@mkdir -p $(LOGS)
	@test -n "$(CURRENT_FILES)" || { echo "check-current-density: no ir/NET.current.csv from signoff"; exit 1; }
	$(CURRENT_CHECK) --def $(CURRENT_DEF) $(CURRENT_FILES)
	@echo "check-current-density: a rail segment at 1.14 times its limit must fail"
	@if $(CURRENT_CHECK) --def tests/cases/bad_current_density.def \
	        tests/cases/bad_current_density.VDD.current.csv > $(LOGS)/current_density_bad_input.log 2>&1; then \
	    cat $(LOGS)/current_density_bad_input.log; echo "check-current-density passed an overloaded rail"; exit 1; \
	 elif ! grep -q "worst ratio above 1.0" $(LOGS)/current_density_bad_input.log; then \
	    cat $(LOGS)/current_density_bad_input.log; echo "check-current-density failed for another reason"; exit 1; \
	 else cat $(LOGS)/current_density_bad_input.log; fi
