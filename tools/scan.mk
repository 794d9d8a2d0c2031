# Canopus-ATS scan description

SCAN_DIR := $(GRADE_BUILD)/scan
SCAN_DEF := $(SCAN_DIR)/canopus_ats_scan.def
SCAN_TEXT := $(SCAN_DIR)/canopus_ats_scan.txt
SCAN_CHAINS := $(FLOW_BUILD)/scan_chains.txt
SCAN_SHIFT_SDC := $(VIEW_DIR)/canopus_ats_shift_ss.sdc
SCAN_LIBERTY := $(foreach flavour,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SCAN_BAD := $(GRADE_BUILD)/scan-bad

# A metal change on a base lists the spares that it uses; the base itself has none.
SCAN_SPARES_USED = $(wildcard $(FLOW_BUILD)/spares_used.txt)

.PHONY: scan-description scan-description-bad-inputs

# writer: scan_write,CHAINS,SHIFT_SDC,OUT_DIR[,NETLIST[,SPARES_USED]]
define scan_write
python3 scripts/write_scan_def.py --netlist $(or $(4),$(FINAL_NETLIST)) --def $(FINAL_DEF) --chains $(1) \
	--lef $(CELL_LEFS) $(SRAM_LEFS) --liberty $(SCAN_LIBERTY) --spares $(FLOW_BUILD)/spares.txt \
	$(if $(or $(5),$(SCAN_SPARES_USED)),--spares-used $(or $(5),$(SCAN_SPARES_USED))) --shift-sdc $(2) --out-dir $(3)
endef

# read-back of a scan DEF over a layout DEF: scan_read,LAYOUT,SCAN_DEF,TABLE,LOG
# The reader only warns of each missing instance or pin (ODB-0126) before it stops, so the log is searched too.
define scan_read
SCAN_LAYOUT=$(1) SCAN_DEF=$(2) SCAN_TABLE=$(3) SCAN_CHAINS=$(SCAN_CHAINS) \
	$(OPENROAD) -threads 2 -no_init -exit scripts/read_scan_def.tcl > $(4) 2>&1; status=$$?; \
	grep -h "^read_scan_def: \(chain_16\|[0-9]* chains\|PASS\|FAIL\)\|ODB-0126" $(4); \
	test $$status = 0 && ! grep -q "ODB-0126" $(4)
endef

# shift test of the final netlist from a description: scan_shift_run,SCAN_DEF,TABLE,SIM_DIR,REPORT
# The simulator exits 1 on the bench's own failure, so its log is judged either way.
define scan_shift_run
python3 scripts/scan_shift.py generate --netlist $(FINAL_NETLIST) --scan-def $(1) --description $(2) \
	--kit-models $(KIT_MODELS) --out-dir $(3) && \
{ $(POPPY) sim -f $(3)/scan_shift.f --top scan_shift_tb -nospecify --threads 1 > $(3)/scan_shift.log 2>&1; true; } && \
python3 scripts/scan_shift.py judge $(3)/scan_shift.log --output $(4)
endef

# scan DEF and chain description of the final layout, read back over its DEF
# The targets test for the layout's files in place of depending on them, so that make never rebuilds a layout
# stage for them.
scan-description:
	@for file in $(FINAL_NETLIST) $(FINAL_DEF) $(SCAN_CHAINS) $(SCAN_SHIFT_SDC); do \
		test -f $$file || { echo "scan-description: FAIL: no $$file; build the layout and its views first"; exit 1; }; \
	done
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(call scan_write,$(SCAN_CHAINS),$(SCAN_SHIFT_SDC),$(SCAN_DIR)) > $(SCAN_DIR)/write_scan_def.log 2>&1; status=$$?; \
		grep -v "cells checked" $(SCAN_DIR)/write_scan_def.log; exit $$status
	$(call scan_read,$(FINAL_DEF),$(SCAN_DEF),$(SCAN_TEXT),$(SCAN_DIR)/read_scan_def.log)

# each check seen to fail on bad input
# The writer takes a chain list with two cells swapped, one short of a cell, shift constraints that hold scan_en
# at its port as release 1.0.1's did, shift constraints that hold one SE pin as those of 1.3.2 held them all,
# a netlist copy with a scan cell on the wrong clock and enable and a clock
# gate whose test enable skips scan_en, and, where a change uses spares, an empty list of them. The read-back
# takes a scan DEF with an instance and one with a pin that the layout lacks, and the one with two cells swapped,
# against the chain list. The shift test takes a description with two cells swapped, and one whose chain 5 is a
# cell short in both files, which only the shift can tell.
scan-description-bad-inputs: scan-description
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)
	for kind in swapped-list short-list; do \
		python3 tests/cases/scan/bad_description.py $$kind --chains $(SCAN_CHAINS) --out-dir $(SCAN_BAD)/$$kind || exit 1; \
		! $(call scan_write,$(SCAN_BAD)/$$kind/scan_chains.txt,$(SCAN_SHIFT_SDC),$(SCAN_BAD)/$$kind) \
			> $(SCAN_BAD)/$$kind/write_scan_def.log 2>&1 || exit 1; \
	done
	grep -m 1 "FAIL: chain 3: .*/SI comes from .*/QN, not .*/QN" $(SCAN_BAD)/swapped-list/write_scan_def.log
	grep -m 1 "FAIL: chain 16: scan_out_gate_16/Y takes .*, not .*/QN and test_mode" $(SCAN_BAD)/short-list/write_scan_def.log
	grep -m 1 "FAIL: off chain: no reason for" $(SCAN_BAD)/short-list/write_scan_def.log
	grep -m 1 "FAIL: [0-9]* cells on chains .* but the netlist holds" $(SCAN_BAD)/short-list/write_scan_def.log
	mkdir -p $(SCAN_BAD)/port-held
	{ cat $(SCAN_SHIFT_SDC); echo "set_case_analysis 1 [get_ports {scan_en}]"; } > $(SCAN_BAD)/port-held/shift.sdc
	! $(call scan_write,$(SCAN_CHAINS),$(SCAN_BAD)/port-held/shift.sdc,$(SCAN_BAD)/port-held) \
		> $(SCAN_BAD)/port-held/write_scan_def.log 2>&1
	grep "FAIL: .*scan_en is held at its port" $(SCAN_BAD)/port-held/write_scan_def.log
	mkdir -p $(SCAN_BAD)/se-held
	{ cat $(SCAN_SHIFT_SDC); awk '/^chain 5 / { getline; print "set_case_analysis 1 [get_pins {" $$1 "/SE}]"; exit }' \
		$(SCAN_CHAINS); } > $(SCAN_BAD)/se-held/shift.sdc
	! $(call scan_write,$(SCAN_CHAINS),$(SCAN_BAD)/se-held/shift.sdc,$(SCAN_BAD)/se-held) \
		> $(SCAN_BAD)/se-held/write_scan_def.log 2>&1
	grep "FAIL: .*SE held on 1 scan cells" $(SCAN_BAD)/se-held/write_scan_def.log
	mkdir -p $(SCAN_BAD)/rewired
	python3 tests/cases/scan/bad_description.py rewired-netlist --chains $(SCAN_CHAINS) --netlist $(FINAL_NETLIST) \
		--out-dir $(SCAN_BAD)/rewired
	! $(call scan_write,$(SCAN_CHAINS),$(SCAN_SHIFT_SDC),$(SCAN_BAD)/rewired,$(SCAN_BAD)/rewired/canopus_ats.v) \
		> $(SCAN_BAD)/rewired/write_scan_def.log 2>&1
	grep "FAIL: clock gate .*: SE comes from test_mode, not scan_en AND test_mode" $(SCAN_BAD)/rewired/write_scan_def.log
	grep "FAIL: chain 0: .*/SE comes from test_mode, not scan_en" $(SCAN_BAD)/rewired/write_scan_def.log
	grep "FAIL: chain 0: .*/CLK comes from ring_clk, not core_clk" $(SCAN_BAD)/rewired/write_scan_def.log
	if [ -n "$(SCAN_SPARES_USED)" ]; then \
		mkdir -p $(SCAN_BAD)/no-spares-used && \
		python3 tests/cases/scan/bad_description.py no-spares-used --out-dir $(SCAN_BAD)/no-spares-used && \
		! $(call scan_write,$(SCAN_CHAINS),$(SCAN_SHIFT_SDC),$(SCAN_BAD)/no-spares-used,,$(SCAN_BAD)/no-spares-used/spares_used.txt) \
			> $(SCAN_BAD)/no-spares-used/write_scan_def.log 2>&1 && \
		grep "FAIL: off chain: spare .* is listed as unused, but its D is not tied" $(SCAN_BAD)/no-spares-used/write_scan_def.log; \
	fi
	for kind in wrong-instance wrong-pin; do \
		python3 tests/cases/scan/bad_description.py $$kind --scan-def $(SCAN_DEF) --description $(SCAN_TEXT) \
			--out-dir $(SCAN_BAD)/$$kind || exit 1; \
		! { $(call scan_read,$(FINAL_DEF),$(SCAN_BAD)/$$kind/canopus_ats_scan.def,$(SCAN_TEXT),$(SCAN_BAD)/$$kind/read_scan_def.log); } \
			|| exit 1; \
	done
	grep "ODB-0126.* Inst .*_missing does not exist" $(SCAN_BAD)/wrong-instance/read_scan_def.log
	grep "^read_scan_def: FAIL: .*ODB-0421" $(SCAN_BAD)/wrong-instance/read_scan_def.log
	grep "ODB-0126.* pin SIN does not exist" $(SCAN_BAD)/wrong-pin/read_scan_def.log
	grep "^read_scan_def: FAIL: .*ODB-0421" $(SCAN_BAD)/wrong-pin/read_scan_def.log
	for kind in swapped short; do \
		python3 tests/cases/scan/bad_description.py $$kind --scan-def $(SCAN_DEF) --description $(SCAN_TEXT) \
			--out-dir $(SCAN_BAD)/$$kind || exit 1; \
		mkdir -p $(SCAN_BAD)/$$kind/sim; \
		! { $(call scan_shift_run,$(SCAN_BAD)/$$kind/canopus_ats_scan.def,$(SCAN_BAD)/$$kind/canopus_ats_scan.txt,$(SCAN_BAD)/$$kind/sim,$(SCAN_BAD)/$$kind/scan_shift.txt); } \
			> $(SCAN_BAD)/$$kind/scan_shift.out 2>&1 || exit 1; \
	done
	grep "^scan_shift: chain 3 position 100 .* expected" $(SCAN_BAD)/swapped/scan_shift.txt
	grep "^scan_shift: chain 3 position 101 .* expected" $(SCAN_BAD)/swapped/scan_shift.txt
	grep -m 3 "^scan_shift: chain 5 scan_out\[5\] is ., expected" $(SCAN_BAD)/short/scan_shift.txt
	grep -h "^scan_shift: FAIL" $(SCAN_BAD)/swapped/scan_shift.out $(SCAN_BAD)/short/scan_shift.out
	! { $(call scan_read,$(FINAL_DEF),$(SCAN_BAD)/swapped/canopus_ats_scan.def,$(SCAN_TEXT),$(SCAN_BAD)/swapped/read_scan_def.log); }
	grep "^read_scan_def: FAIL: chain_3: position 100 holds .*, the chain list " $(SCAN_BAD)/swapped/read_scan_def.log

# test timing of the package netlist
# scan_enable times scan_en into every SE pin with the constraints' SE case values released, and capture times the
# crossings between the clocks on one capture edge. Both run at SS and FF, one session a measurement and corner.
TEST_TIMING_DIR := $(GRADE_BUILD)/test-timing
TEST_TIMING_BAD := $(GRADE_BUILD)/test-timing-bad
TEST_TIMING_SDC ?= $(FLOW_SDC)
TEST_TIMING_SESSIONS := scan_enable_ss scan_enable_ff capture_ss capture_ff

# The hold floor is sign-off's, in ps. A config without it leaves the value empty, which the script refuses.
TEST_TIMING_HOLD_FLOOR = $(shell python3 -c 'import sys, tomllib; \
	print(1000 * float(tomllib.load(open(sys.argv[1], "rb"))["vars"]["hold_floor_ns"]))' $(SIGNOFF_CONFIG))

.PHONY: test-timing test-timing-report test-timing-bad-input

# session in the background: test_timing_session,SESSION,SDC,OUT_DIR
# SESSION is the measurement and corner, as scan_enable_ff. Each session leaves its exit status beside its log.
define test_timing_session
{ TEST_TIMING_MEASUREMENT=$(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1)) \
	TEST_TIMING_CORNER=$(lastword $(subst _, ,$(1))) TEST_TIMING_NETLIST=$(VIEW_DIR)/canopus_ats.v \
	TEST_TIMING_SPEF=$(VIEW_DIR)/canopus_ats_$(lastword $(subst _, ,$(1))).spef TEST_TIMING_SDC=$(2) \
	TEST_TIMING_OUTPUT=$(3) TEST_TIMING_HOLD_FLOOR=$(TEST_TIMING_HOLD_FLOOR) \
	$(STA) -no_splash -threads 2 -exit scripts/test_timing.tcl > $(3)/$(1).log 2>&1; echo $$? > $(3)/$(1).status; } &
endef

# every session, measured and written, whatever its verdict
# A session counts when it exits 0 or 1 with its closing line, which comes after its table. A crash, a time-out or
# a stop before the table leaves no closing line.
test-timing-report:
	@for file in $(VIEW_DIR)/canopus_ats.v $(VIEW_DIR)/canopus_ats_ss.spef $(VIEW_DIR)/canopus_ats_ff.spef; do \
		test -f $$file || { echo "test-timing: FAIL: no $$file; make views first"; exit 1; }; \
	done
	rm -rf $(TEST_TIMING_DIR)
	mkdir -p $(TEST_TIMING_DIR)
	@echo "test-timing: $(words $(TEST_TIMING_SESSIONS)) sessions on $(VIEW_DIR), hold floor $(TEST_TIMING_HOLD_FLOOR) ps"
	$(foreach session,$(TEST_TIMING_SESSIONS),$(call test_timing_session,$(session),$(TEST_TIMING_SDC),$(TEST_TIMING_DIR))) wait
	@cd $(TEST_TIMING_DIR) && { ran=0; for session in $(TEST_TIMING_SESSIONS); do \
		status=$$(cat $$session.status); \
		measurement=$${session%_*}; corner=$$(echo $${session##*_} | tr a-z A-Z); \
		if [[ $$status =~ ^[01]$$ ]] && test -f $$session.txt && \
				grep -q "^test_timing: $$measurement at $$corner: \(PASS\|FAIL\|measured\)," $$session.log; then \
			ran=$$((ran + 1)); \
		else \
			echo "test-timing: FAIL: $$session stopped with status $$status before its table; see $(TEST_TIMING_DIR)/$$session.log"; \
			grep -h "^test_timing: FAIL" $$session.log; \
		fi; \
	done; \
	grep -h "^test_timing: \(FAIL: \)\?[a-z_]* at [A-Z]*: " $(TEST_TIMING_SESSIONS:=.log); \
	echo "test-timing: $$ran of $(words $(TEST_TIMING_SESSIONS)) sessions measured, tables in $(TEST_TIMING_DIR)"; \
	} | tee summary.txt; test $$(grep -c "^test-timing: FAIL" summary.txt) = 0

# the same, failing on any miss
# The scan_enable measurement fails while a hold check on an SE pin is missing or under the floor.
test-timing: test-timing-report
	@cd $(TEST_TIMING_DIR) && failed=$$(grep -l "^test_timing: [a-z_]* at [A-Z]*: FAIL," $(TEST_TIMING_SESSIONS:=.log)); \
	test -z "$$failed" || { echo "test-timing: FAIL: misses in" $$failed; exit 1; }

# each check seen to fail on bad input
# scan_enable takes the constraints of release 1.0.1, which hold scan_en at its port, so that no SE pin switches.
# capture takes constraints that declare the clocks asynchronous, which leaves it no crossing to time.
# scan_enable also takes the constraints of release 1.3.2, under which chain 16's SE pins have no hold check.
test-timing-bad-input:
	rm -rf $(TEST_TIMING_BAD)
	mkdir -p $(TEST_TIMING_BAD)
	$(call test_timing_session,scan_enable_ff,tests/cases/clock_gate/port_held.sdc,$(TEST_TIMING_BAD)) \
	$(call test_timing_session,capture_ff,tests/cases/test_timing/asynchronous_clocks.sdc,$(TEST_TIMING_BAD)) wait
	grep -h "^test_timing: FAIL" $(TEST_TIMING_BAD)/*.log
	test $$(cat $(TEST_TIMING_BAD)/scan_enable_ff.status) = 1 && test $$(cat $(TEST_TIMING_BAD)/capture_ff.status) = 1
	grep "^test_timing: FAIL: scan_enable at FF: scan_en is held at 1 at its port" $(TEST_TIMING_BAD)/scan_enable_ff.log
	grep "^test_timing: FAIL: scan_enable at FF: core_clk: [0-9]* SE pins with no hold check" $(TEST_TIMING_BAD)/scan_enable_ff.log
	grep "^test_timing: scan_enable at FF: FAIL," $(TEST_TIMING_BAD)/scan_enable_ff.log
	grep "^test_timing: FAIL: no path from ring_clk to core_clk" $(TEST_TIMING_BAD)/capture_ff.log
	! grep "^test_timing: capture at FF:" $(TEST_TIMING_BAD)/capture_ff.log
	mkdir -p $(TEST_TIMING_BAD)/release_1_3_2
	$(call test_timing_session,scan_enable_ff,tests/cases/test_timing/release_1_3_2.sdc,$(TEST_TIMING_BAD)/release_1_3_2) wait
	test $$(cat $(TEST_TIMING_BAD)/release_1_3_2/scan_enable_ff.status) = 1
	grep "^test_timing: FAIL: scan_enable at FF: ring_clk: [0-9]* SE pins with no hold check" \
		$(TEST_TIMING_BAD)/release_1_3_2/scan_enable_ff.log
