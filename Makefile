# Canopus-ATS build

SHELL := /bin/bash
.DEFAULT_GOAL := place

# speed grade in MHz: the 900 MHz part by default, GRADE=1000 for the 1 GHz part
# OUTLINE=compact builds the compact part, the 900 MHz logic in its own shorter outline.
# MEMORY=wide builds the wide-memory part, the compact part with its partial rows in four 256x256 SRAMs.
# Each part has its own build folder, sign-off configuration and sign-off reports.
MEMORY ?= standard
ifeq ($(MEMORY),wide)
ifneq ($(filter-out compact,$(OUTLINE)),)
$(error the wide-memory part has the compact outline, not OUTLINE=$(OUTLINE))
endif
ifneq ($(filter-out 900,$(GRADE)),)
$(error the wide-memory part runs at 900 MHz, not GRADE=$(GRADE))
endif
OUTLINE := compact
GRADE := 900
else ifneq ($(MEMORY),standard)
$(error MEMORY is standard or wide, not $(MEMORY))
endif
GRADE ?= 900
OUTLINE ?= standard
ifeq ($(OUTLINE),compact)
ifneq ($(GRADE),900)
$(error the compact part runs at 900 MHz, not GRADE=$(GRADE))
endif
ifeq ($(MEMORY),wide)
GRADE_BUILD := build/wide
SIGNOFF_NAME := canopus_ats_wide
IMAGE_DIR := doc/images/wide
SYNTH_DEFINES := CANOPUS_WIDE_MEMORY
else
GRADE_BUILD := build/compact
SIGNOFF_NAME := canopus_ats_compact
IMAGE_DIR := doc/images/compact
endif
# core of the compact outline, and the utilization band that sized it
FROZEN_CORE := 260.23x156.60
UTILIZATION_ARGS := --frozen-core $(FROZEN_CORE) --judge-lower
# The wide-memory part has the compact part's die and grid, so it writes the compact part's file unchanged.
BUMPS_FILE := signoff/canopus_ats_compact.bumps.toml
BUMPS_PART := the compact part
# The bump rows keep the standard die's distance from the north edge, which a chip keeps on one line for both parts.
BUMPS_ARGS := --north-offset 32.35
else ifneq ($(OUTLINE),standard)
$(error OUTLINE is standard or compact, not $(OUTLINE))
else ifeq ($(GRADE),900)
GRADE_BUILD := build
SIGNOFF_NAME := canopus_ats
IMAGE_DIR := doc/images
else ifeq ($(GRADE),1000)
GRADE_BUILD := build/grade1000
SIGNOFF_NAME := canopus_ats_1000
IMAGE_DIR := doc/images/grade1000
else
$(error GRADE is 900 or 1000, not $(GRADE))
endif
FROZEN_CORE ?= 260.23x162.54
BUMPS_FILE ?= signoff/canopus_ats.bumps.toml
BUMPS_PART ?= both speed grades
UTILIZATION_ARGS ?= --frozen-core $(FROZEN_CORE)
export GRADE OUTLINE
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT := build/signoff/$(SIGNOFF_NAME)
FLOW_BUILD := $(GRADE_BUILD)/flow
BACKEND_BUILD := $(GRADE_BUILD)/backend

include tools/flow.mk
include tools/backend.mk
include tools/checks.mk
include tools/scan.mk

.PHONY: prerequisites model-test vectors bench signoff bumps congestion-map base-check base-check-bad-input handoff ci ci-function ci-flow ci-equiv ci-early ci-floorplan clean \
	clocked-registers clocked-registers-bad-input clock-gate-case spares-bad-input spare-map

# Python packages and tools, checked before a long build starts; it comes first among the
# prerequisites of signoff and handoff, which make builds in order
prerequisites:
	python3 scripts/check_prerequisites.py --requirements requirements.txt --tools $(PREREQUISITE_TOOLS)

# reference model
model-test:
	python3 -m unittest discover model

vectors:
	python3 model/gen_vectors.py

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# full rebuild to GDS, sign-off and the project's own checks
# SIGNOFF_ARGS=--release applies the release bars in the same run.
SIGNOFF_ARGS ?=
signoff: prerequisites final views
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)
	$(MAKE) backend-checks clocked-registers ir-map timing-correlation power-groups test-timing-report

# bump feed points of sign-off's power configuration, written from the final DEF
bumps: $(FINAL_DEF)
	python3 scripts/bump_sources.py $(FINAL_DEF) --part "$(BUMPS_PART)" $(BUMPS_ARGS) --output $(BUMPS_FILE)

# map of wire demand on the global routes, from the router's guides
congestion-map: $(FLOW_BUILD)/9_route.odb
	mkdir -p $(BACKEND_BUILD)
	GUIDE_LAYOUT=$(FLOW_BUILD)/9_1_global.odb GUIDE_FILE=$(BACKEND_BUILD)/9_global.guide \
		$(ROUTER) -threads $(FLOW_THREADS) -exit scripts/write_guides.tcl
	python3 scripts/congestion_map.py $(BACKEND_BUILD)/9_global.guide $(FLOW_BUILD)/9_route.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --title "Wire demand on global routes, $(SIGNOFF_NAME)" \
		--image $(IMAGE_DIR)/congestion.png --output $(BACKEND_BUILD)/congestion.txt

# the layout against the DEF checksum that eco/base.sha256 records for this part
BASE_SUMS ?= eco/base.sha256

base-check: $(FINAL_DEF)
	@expected=$$(awk '$$1 == "$(SIGNOFF_NAME)" { print $$2 }' $(BASE_SUMS)); actual=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then echo "base-check: FAIL no checksum for part $(SIGNOFF_NAME) in $(BASE_SUMS)"; exit 1; fi; \
	if [ "$$expected" != "$$actual" ]; then echo "base-check: FAIL $(FINAL_DEF) is $$actual, recorded $$expected"; exit 1; fi; \
	echo "base-check: $(FINAL_DEF) is the recorded base ($$actual)"

# the same check seen to fail on a copy of the checksums with this part's row changed
base-check-bad-input: $(FINAL_DEF)
	mkdir -p $(GRADE_BUILD)/base-check-bad
	awk '$$1 == "$(SIGNOFF_NAME)" { $$2 = (substr($$2, 1, 1) == "0" ? "1" : "0") substr($$2, 2); changed++ } { print } \
		END { exit changed != 1 }' \
		$(BASE_SUMS) > $(GRADE_BUILD)/base-check-bad/base.sha256
	! $(MAKE) --no-print-directory base-check BASE_SUMS=$(GRADE_BUILD)/base-check-bad/base.sha256 \
		> $(GRADE_BUILD)/base-check-bad/base-check.log 2>&1
	grep "base-check: FAIL $(FINAL_DEF) is .*, recorded [01]" $(GRADE_BUILD)/base-check-bad/base-check.log

# hand-off package
# The IR maps need sign-off's power and drop analysis of this layout, so the package runs those two checks
# in a folder of their own. The package is then read back, each view's port slack compared with the
# source constraints at every corner, and the views loaded as three corners of one session.
HANDOFF := $(GRADE_BUILD)/handoff
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)_handoff
# interface page and register map of the part that the package holds
HANDOFF_INTERFACE ?= doc/interface.rst

handoff: prerequisites final views scan-description
	signoff run $(SIGNOFF_CONFIG) --only power,ir --out $(HANDOFF_SIGNOFF)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(FINAL_DEF) $(HANDOFF)/
	cp $(FLOW_BUILD)/11_final.odb $(HANDOFF)/canopus_ats.odb
	cp $(VIEW_DIR)/canopus_ats.v $(VIEW_DIR)/canopus_ats.lef $(HANDOFF)/
	cp $(VIEW_DIR)/canopus_ats_{ss,tt,ff}.lib $(VIEW_DIR)/canopus_ats_{ss,tt,ff}.spef $(HANDOFF)/
	cp $(VIEW_DIR)/canopus_ats_shift_{ss,tt,ff}.lib $(HANDOFF)/
	cp $(VIEW_DIR)/canopus_ats_{func,shift,model,model_shift}_{ss,tt,ff}.sdc $(HANDOFF)/
	{ head -n 1 constraints/canopus_ats.sdc; printf '\n# speed grade of this hand-off\nset GRADE %s\n' $(GRADE); \
		tail -n +2 constraints/canopus_ats.sdc; } > $(HANDOFF)/canopus_ats.sdc
	cp flow/pin_order.txt $(HANDOFF)/canopus_ats_pin_order.txt
	cp $(HANDOFF_INTERFACE) $(HANDOFF)/canopus_ats_interface.rst
	cp $(SCAN_DEF) $(SCAN_TEXT) $(HANDOFF)/
	$(call scan_read,$(HANDOFF)/canopus_ats.def,$(HANDOFF)/canopus_ats_scan.def,$(HANDOFF)/canopus_ats_scan.txt,$(SCAN_DIR)/read_handoff.log)
	python3 scripts/ir_map.py --ir-dir $(HANDOFF_SIGNOFF)/ir --images $(HANDOFF) --def $(FINAL_DEF) --output $(HANDOFF)/ir_drop.txt
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -threads $(FLOW_THREADS) -exit scripts/read_handoff.tcl
	mkdir -p $(GRADE_BUILD)/compare
	python3 scripts/compare_views.py --views $(HANDOFF) --source-sdc $(HANDOFF)/canopus_ats.sdc \
		--out $(GRADE_BUILD)/compare --jobs 5 --threads 3 > $(GRADE_BUILD)/compare/summary.txt; status=$$?; \
		grep -v " ports$$" $(GRADE_BUILD)/compare/summary.txt; exit $$status
	mkdir -p $(GRADE_BUILD)/compare-together
	python3 scripts/compare_views.py --together --views $(HANDOFF) --source-sdc $(HANDOFF)/canopus_ats.sdc \
		--out $(GRADE_BUILD)/compare-together --jobs 4 --threads 3 > $(GRADE_BUILD)/compare-together/summary.txt; status=$$?; \
		grep -v " ports$$" $(GRADE_BUILD)/compare-together/summary.txt; exit $$status

# every register clocked and every scan input timed, in each mode at each corner
# Sign-off's copy of the sequential libraries drops the condition on the clock gates' arcs, so its timer clocks
# registers through a gate whose enable it holds, while the router and a stock timer do not. The constraints
# are held to what the stock timer sees. One session a mode and corner.
CLOCKED_DIR := $(BACKEND_BUILD)/clocked
CLOCKED_SDC ?= $(FLOW_SDC)

define clocked_session
CLOCKED_MODE=$(1) CLOCKED_CORNER=$(2) CLOCKED_NETLIST=$(VIEW_DIR)/canopus_ats.v \
	CLOCKED_SPEF=$(VIEW_DIR)/canopus_ats_$(shell echo $(2) | tr A-Z a-z).spef CLOCKED_SDC=$(CLOCKED_SDC) \
	CLOCKED_CHAINS=$(FLOW_BUILD)/scan_chains.txt CLOCKED_OUTPUT=$(CLOCKED_DIR)/$(1)_$(2).csv \
	CLOCKED_PATHS=$(CLOCKED_DIR)/$(1)_$(2)_paths.txt \
	$(STA) -no_splash -threads 1 -exit scripts/clocked_registers.tcl > $(CLOCKED_DIR)/$(1)_$(2).log 2>&1 &
endef

clocked-registers:
	test -f $(VIEW_DIR)/canopus_ats.v || { echo "clocked-registers: no netlist in $(VIEW_DIR); make views first"; exit 1; }
	rm -rf $(CLOCKED_DIR)
	mkdir -p $(CLOCKED_DIR)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call clocked_session,$(mode),$(corner)))) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^clocked_registers: \(PASS\|FAIL\)" $(CLOCKED_DIR)/*.log; \
	test $$(grep -l "^clocked_registers: PASS" $(CLOCKED_DIR)/*.log | wc -l) = 6 && test $$status = 0

# the same check seen to fail on the constraints of release 1.0.1, which held scan enable at the port, and on
# those of release 1.3.2, which held it at the SE pins
clocked-registers-bad-input:
	! $(MAKE) clocked-registers CLOCKED_SDC=tests/cases/clock_gate/port_held.sdc CLOCKED_DIR=$(GRADE_BUILD)/clocked-bad
	grep -h "^clocked_registers: FAIL" $(GRADE_BUILD)/clocked-bad/*.log
	! $(MAKE) clocked-registers CLOCKED_SDC=tests/cases/test_timing/release_1_3_2.sdc \
		CLOCKED_DIR=$(GRADE_BUILD)/clocked-bad-1.3.2
	grep -h "^clocked_registers: FAIL: shift at FF: .*scan flops with SE held at 1" $(GRADE_BUILD)/clocked-bad-1.3.2/*.log

# the timer's handling of a gate whose enable is held, on two cells
clock-gate-case:
	$(STA) -no_splash -exit tests/cases/clock_gate/held_enable.tcl

# the floorplan check's spare items seen to fail on a bad spare list, and on a list a group short
spares-bad-input: $(FLOW_PLACED)
	! python3 scripts/check_floorplan.py $(FLOW_PLACED) --memory $(MEMORY) --spares tests/cases/spares/logic_as_spares.txt \
		> $(GRADE_BUILD)/spares-bad.txt
	grep "FAIL spare inputs: .*scan_out_gate_0/A" $(GRADE_BUILD)/spares-bad.txt
	grep "FAIL spare clocks: .*spare_ring_first_0" $(GRADE_BUILD)/spares-bad.txt
	awk '/^group / { groups++ } groups < 28 { print }' $(FLOW_BUILD)/spares.txt > $(GRADE_BUILD)/spares-short.txt
	! python3 scripts/check_floorplan.py $(FLOW_PLACED) --memory $(MEMORY) --spares $(GRADE_BUILD)/spares-short.txt \
		> $(GRADE_BUILD)/spares-short-check.txt
	grep "FAIL spare cells: .* in 27 groups (planned 454 in 28)" $(GRADE_BUILD)/spares-short-check.txt

# map of the spare cells over the floorplan, with those that a change uses when SPARES_USED names its list
SPARES_USED ?=
spare-map: $(FINAL_DEF)
	mkdir -p $(IMAGE_DIR)
	python3 scripts/spare_map.py $(FINAL_DEF) $(FLOW_BUILD)/spares.txt $(if $(SPARES_USED),--used $(SPARES_USED)) \
		--output $(IMAGE_DIR)/spares.png --title "Spare cells, GRADE=$(GRADE)"

# unit benches
# The infrastructure bench runs on the real units and again on stubs of them. The infrastructure and merge benches
# then run once more on the wide-memory RTL, in folders of their own. Every run is a target that writes only its
# folder, which lets make -j run them side by side. The longest come first, and the merge runs hand their builds
# to the same job slots.
UNIT_RUNS := unit-merge unit-merge-wide unit-infra unit-infra-wide unit-infra-skew unit-infra-stubs unit-dispatch
.PHONY: unit unit-bad-input $(UNIT_RUNS)

UNIT_JOBS ?= 4
UNIT_FP_COUNT ?= 50000
UNIT_MERGE_ROWS ?= 2000

unit: $(UNIT_RUNS)

unit-infra:
	BUILD=$(abspath build)/unit_infra UNIT_RTL=$(abspath rtl) UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh

unit-infra-stubs:
	STUBS=1 BUILD=$(abspath build)/unit_infra_stubs UNIT_RTL=$(abspath rtl) UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) \
		tests/unit/infra/run.sh

unit-infra-skew:
	SKEW=1 BUILD=$(abspath build)/unit_infra_skew UNIT_RTL=$(abspath rtl) UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) \
		tests/unit/infra/run.sh

unit-dispatch:
	BUILD=$(abspath build)/unit_dispatch UNIT_RTL=$(abspath rtl) UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) \
		tests/unit/dispatch/run.sh

unit-merge:
	$(MAKE) --no-print-directory -C tests/unit/merge BUILD=$(abspath build)/unit_merge RTL=$(abspath rtl) \
		CASES=$(abspath tests/cases) JOBS=$(UNIT_JOBS) COUNT=$(UNIT_FP_COUNT) ROWS=$(UNIT_MERGE_ROWS)

unit-infra-wide:
	WIDE=1 BUILD=$(abspath build)/unit_infra_wide UNIT_RTL=$(abspath rtl) UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) \
		tests/unit/infra/run.sh

unit-merge-wide:
	$(MAKE) --no-print-directory -C tests/unit/merge wide BUILD=$(abspath build)/unit_merge_wide RTL=$(abspath rtl) \
		CASES=$(abspath tests/cases) JOBS=$(UNIT_JOBS) ROWS=$(UNIT_MERGE_ROWS)

# the stub check on a stub without one of its unit's ports, the VERSION check on a copy of the RTL that reads
# 0x0100, the dispatch bench on a copy that counts a pulse in the cycle of its own slot's transfer as an error,
# and the STATUS reads in a core reset on copies whose units keep CREDIT_ERROR, ITEM_ERROR or ROW_ERROR through
# it. The ring window runs on a copy that lets the data word of a dropped frame act, and the BIST race on a copy
# whose work queue stays open in the cycle after a BIST request, so that an item taken then is lost.
# The wide-memory infrastructure bench runs on a copy whose BIST holds the test enables of the high halves low,
# which masks their comparison, and on a copy whose wide macro 3 never reads idle and macro 1 always does. The
# wide merge bench runs on copies of the store that lose the deferred write or take the merged element of its own
# cycle for it instead of the buffered one. At LANES = 4 beat b of a merged row carries element b of each lane, so
# the second copy must miss on beats 7, 15, 23 and 31 alone.
# Each copy is a target that clears and fills one folder under build/unit_bad and touches no other, which lets
# make -j run the copies side by side. The longest builds are listed first.
UNIT_BAD_COPIES := unit-bad-version unit-bad-credit-reset unit-bad-item-reset unit-bad-row-reset unit-bad-window \
	unit-bad-bist-port unit-bad-wide-half unit-bad-wide-idle unit-bad-wide-lost unit-bad-wide-stale unit-bad-pulse \
	unit-bad-stub
.PHONY: $(UNIT_BAD_COPIES)

unit-bad-input: $(UNIT_BAD_COPIES)

# folder of each copy
$(foreach copy,$(UNIT_BAD_COPIES),$(eval $(copy): BAD_COPY := build/unit_bad/$(subst -,_,$(copy:unit-bad-%=%))))

unit-bad-stub:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	sed '/wi_long_ready/d' tests/unit/infra/stub_dispatch_path.sv > $(BAD_COPY)/stub_dispatch_path.sv
	! python3 tests/unit/infra/check_stub_ports.py --rtl rtl --macros macros $(BAD_COPY)/stub_dispatch_path.sv \
		> $(BAD_COPY)/stub_ports.log
	grep "FAIL dispatch_path: port wi_long_ready (output logic) missing from the stub" $(BAD_COPY)/stub_ports.log

unit-bad-version:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/VERSION = 16'h0101;/VERSION = 16'h0100;/" $(BAD_COPY)/rtl/canopus_pkg.sv
	! cmp -s rtl/canopus_pkg.sv $(BAD_COPY)/rtl/canopus_pkg.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) UNIT_MACROS=$(abspath macros) \
		JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "register 1f reads 0100, expected 0101" $(BAD_COPY)/infra/run.frames.log

unit-bad-pulse:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i 's/ & ~arrive;$$/;/' $(BAD_COPY)/rtl/tile_balancer.sv
	! cmp -s rtl/tile_balancer.sv $(BAD_COPY)/rtl/tile_balancer.sv
	! BUILD=$(abspath $(BAD_COPY)/dispatch) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) UNIT_MACROS=$(abspath macros) \
		JOBS=$(UNIT_JOBS) tests/unit/dispatch/run.sh > $(BAD_COPY)/dispatch.log
	grep "^FAIL  credit_error " $(BAD_COPY)/dispatch.log

unit-bad-credit-reset:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/credit_error <= 1'b0;/credit_error <= credit_error;/" $(BAD_COPY)/rtl/tile_balancer.sv
	! cmp -s rtl/tile_balancer.sv $(BAD_COPY)/rtl/tile_balancer.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL status_clear " $(BAD_COPY)/infra.log
	grep "STATUS read at ring edge 5 after core_rst_n fell (45.95 ns) reads 0040, expected 0000" \
		$(BAD_COPY)/infra/run.status_clear.log

unit-bad-item-reset:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/error_flag <= 1'b0;/error_flag <= error_flag;/" $(BAD_COPY)/rtl/work_queue.sv
	! cmp -s rtl/work_queue.sv $(BAD_COPY)/rtl/work_queue.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL status_clear_item " $(BAD_COPY)/infra.log
	grep "STATUS read at ring edge 5 after core_rst_n fell (45.95 ns) reads 0010, expected 0000" \
		$(BAD_COPY)/infra/run.status_clear_item.log

unit-bad-row-reset:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/row_error <= 1'b0;/row_error <= row_error;/" $(BAD_COPY)/rtl/merge_path.sv
	! cmp -s rtl/merge_path.sv $(BAD_COPY)/rtl/merge_path.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL status_clear_row " $(BAD_COPY)/infra.log
	grep "STATUS read at ring edge 5 after core_rst_n fell (45.95 ns) reads 0020, expected 0000" \
		$(BAD_COPY)/infra/run.status_clear_row.log

unit-bad-window:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/command_open <= settle\[1\];/command_open <= 1'b1;/" $(BAD_COPY)/rtl/cfg_ring.sv
	! cmp -s rtl/cfg_ring.sv $(BAD_COPY)/rtl/cfg_ring.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL ring_window " $(BAD_COPY)/infra.log
	grep "read at edge 4, reset of 4 ring cycles .*: ring_out 0101 at edge 7, expected none" \
		$(BAD_COPY)/infra/run.ring_window.log

unit-bad-bist-port:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i 's/ & ~bist_request;$$/;/' $(BAD_COPY)/rtl/work_queue.sv
	! cmp -s rtl/work_queue.sv $(BAD_COPY)/rtl/work_queue.sv
	! BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL bist_item " $(BAD_COPY)/infra.log
	grep "wi_ready and wi_long_ready 11 in the cycle after E" $(BAD_COPY)/infra/run.bist_item.log
	grep "FIGURE bist_item_lost [1-9]" $(BAD_COPY)/infra/run.bist_item.log

unit-bad-wide-half:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/bist_ce = {12{running}};/bist_ce = 12'h55F \& {12{running}};/" $(BAD_COPY)/rtl/mem_bist.sv
	! cmp -s rtl/mem_bist.sv $(BAD_COPY)/rtl/mem_bist.sv
	! WIDE=1 BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL fault_rows " $(BAD_COPY)/infra.log
	grep "BIST_FAIL 0550, expected 0ff0" $(BAD_COPY)/infra/run.fault_rows.log
	grep "^FAIL fault_rows_high " $(BAD_COPY)/infra.log
	grep "BIST_FAIL 0000, expected 0aa0" $(BAD_COPY)/infra/run.fault_rows_high.log

unit-bad-wide-idle:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i '/sram_256x256 u_row_ram (/,/);/ s/\.idle_read(idle_read),/.idle_read(row == 1 || (idle_read \&\& row != 3)),/' \
		$(BAD_COPY)/rtl/canopus_ats.sv
	! cmp -s rtl/canopus_ats.sv $(BAD_COPY)/rtl/canopus_ats.sv
	! WIDE=1 BUILD=$(abspath $(BAD_COPY)/infra) UNIT_RTL=$(abspath $(BAD_COPY)/rtl) \
		UNIT_MACROS=$(abspath macros) JOBS=$(UNIT_JOBS) tests/unit/infra/run.sh > $(BAD_COPY)/infra.log
	grep "^FAIL idle_read " $(BAD_COPY)/infra.log
	grep "idle reads missing in 50 cycles" $(BAD_COPY)/infra/run.idle_read.log
	grep "accesses while idle reads are off in 50 cycles" $(BAD_COPY)/infra/run.idle_read.log

unit-bad-wide-lost:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i "s/assign defer     = row_write \&\& !write_now;/assign defer     = 1'b0;/" $(BAD_COPY)/rtl/partial_store.sv
	! cmp -s rtl/partial_store.sv $(BAD_COPY)/rtl/partial_store.sv
	! $(MAKE) --no-print-directory -C tests/unit/merge path4w BUILD=$(abspath $(BAD_COPY)/merge) \
		RTL=$(abspath $(BAD_COPY)/rtl) JOBS=$(UNIT_JOBS) ROWS=$(UNIT_MERGE_ROWS) \
		> $(BAD_COPY)/merge.log 2>&1
	grep "merge bench: [0-9]* write-backs, 0 deferred behind a read of their macro" $(BAD_COPY)/merge.log
	grep "^FAIL no write-back met a read on its macro" $(BAD_COPY)/merge.log
	grep -m 5 "^FAIL row [0-9]* beat [0-9]* element " $(BAD_COPY)/merge.log

unit-bad-wide-stale:
	rm -rf $(BAD_COPY)
	mkdir -p $(BAD_COPY)
	cp -r rtl $(BAD_COPY)/rtl
	sed -i 's/{deferred ? deferred_last\[lane\] : write_data\[lane\]\[255:224\],/{write_data[lane][255:224],/' \
		$(BAD_COPY)/rtl/partial_store.sv
	! cmp -s rtl/partial_store.sv $(BAD_COPY)/rtl/partial_store.sv
	! $(MAKE) --no-print-directory -C tests/unit/merge path4w BUILD=$(abspath $(BAD_COPY)/merge) \
		RTL=$(abspath $(BAD_COPY)/rtl) JOBS=$(UNIT_JOBS) ROWS=$(UNIT_MERGE_ROWS) \
		> $(BAD_COPY)/merge.log 2>&1
	grep -m 5 "^FAIL row [0-9]* beat \(7\|15\|23\|31\) element " $(BAD_COPY)/merge.log
	! grep "^FAIL row " $(BAD_COPY)/merge.log | grep -v " beat \(7\|15\|23\|31\) element "
	grep "merge bench FAILED with [0-9]* errors" $(BAD_COPY)/merge.log

# continuous integration stages
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)_ci

ci-flow: place place-gate

ci-equiv: place-equiv

ci-early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out $(SIGNOFF_OUT)_early

ci-floorplan: place-check

ci: 
	.ci/run

clean:
	rm -rf $(FLOW_BUILD) $(BACKEND_BUILD) $(SIGNOFF_OUT)
