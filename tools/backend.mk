# Canopus-ATS clock tree, routing, finishing and hand-off
#
# Included by the top Makefile after tools/flow.mk and run from the repository root.

POPPY ?= poppy
KLAYOUT ?= klayout
BACKEND_BUILD ?= build/backend
BACKEND_SIM := $(BACKEND_BUILD)/sim
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_DIR := $(FLOW_BUILD)/final
FINAL_DEF := $(FINAL_DIR)/canopus_ats.def
FINAL_GDS := $(FINAL_DIR)/canopus_ats.gds
FINAL_NETLIST := $(FINAL_DIR)/canopus_ats.v
FINAL_SPEF := $(FINAL_DIR)/canopus_ats.spef
VIEW_DIR := $(FLOW_BUILD)/views
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# laypnr's tree builder trades skew for slack unless bounded, so its own -max_skew comes in
# beside the OpenROAD options of flow/cts.tcl.
CTS_ARGS ?= -max_skew 30
export CTS_ARGS

# laypnr's hold repair pads ends that meet hold narrowly against crosstalk, which no limit asks for
# and which took over 2,000 buffers, so it keeps to the ends under the margin.
REPAIR_HOLD_ARGS ?= -hold_missed_only
export REPAIR_HOLD_ARGS

.PHONY: cts route eco final layout-image views views-bad-inputs views-bad-clock-rows views-cases backend-checks clock-report clock-report-global utilization utilization-bad-input vt-check \
	timing-correlation timing-correlation-bad-input correlation-cases timer-settings-bad-input wide-wires-case stage-power \
	scan-shift reset-x ir-map power-groups power-groups-bad-input power-reading power-reading-bad-input

cts: $(FLOW_BUILD)/8_cts.odb

route: $(FLOW_BUILD)/9_route.odb

eco: $(FLOW_BUILD)/10_eco_shift.odb

final: $(FINAL_GDS) $(FINAL_SPEF)

# layout stages, each reading the database of the one before
$(call stage_signature,8_cts): private SIGNATURE_SETTINGS = CTS_ARGS=$(CTS_ARGS) REPAIR_HOLD_ARGS=$(REPAIR_HOLD_ARGS)
$(call stage_signature,8_cts): $(FLOW_PLACED) flow/cts.tcl flow/load_stage.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(write_signature)

$(FLOW_BUILD)/8_cts.odb: $(call stage_signature,8_cts)
	$(call flow_logged,8_cts,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/cts.tcl)

$(call stage_signature,9_route): $(FLOW_BUILD)/8_cts.odb flow/route.tcl flow/load_stage.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(write_signature)

$(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_route.def: $(call stage_signature,9_route)
	$(call flow_logged,9_route,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/route.tcl)

# parasitics of a routed stage, from its DEF, by OpenROAD's extraction
# laypnr's own extraction read 9.5% more capacitance than sign-off's on the layout of 1.0.2, and no
# option of it moved that, while OpenROAD's with the platform's cut resistances writes sign-off's SPEF
# to the byte.
define extraction
$(call stage_signature,$(1)_spef): $(2) flow/extract.tcl FORCE
	$$(write_signature)

$(3): $(call stage_signature,$(1)_spef)
	$$(call flow_logged,$(1)_extract,EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3) \
		$(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit flow/extract.tcl)

endef
$(eval $(call extraction,9_route,$(FLOW_BUILD)/9_route.def,$(FLOW_BUILD)/9_route.spef))
$(eval $(call extraction,10_eco,$(FLOW_BUILD)/10_eco.def,$(FLOW_BUILD)/10_eco.spef))
$(eval $(call extraction,11_final,$(FINAL_DEF),$(FINAL_SPEF)))

$(call stage_signature,10_eco): $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_route.spef flow/eco.tcl flow/eco_edit.tcl \
		flow/load_stage.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(write_signature)

$(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/10_eco.def: $(call stage_signature,10_eco)
	$(call flow_logged,10_eco,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/eco.tcl)

$(call stage_signature,10_eco_shift): $(FLOW_BUILD)/10_eco.odb $(FLOW_BUILD)/10_eco.spef flow/eco_shift.tcl \
		flow/eco_edit.tcl flow/load_stage.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(write_signature)

$(FLOW_BUILD)/10_eco_shift.odb: $(call stage_signature,10_eco_shift)
	$(call flow_logged,10_eco_shift,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/eco_shift.tcl)

$(call stage_signature,11_finish): $(FLOW_BUILD)/10_eco_shift.odb flow/finish.tcl flow/load_stage.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FINAL_DEF) $(FINAL_NETLIST): $(call stage_signature,11_finish)
	$(call flow_logged,11_finish,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/finish.tcl)

# GDS merged by KLayout from the DEF, with the SRAMs as black boxes
$(call stage_signature,11_gds): $(FINAL_DEF) flow/stream_gds.py FORCE
	$(write_signature)

$(FINAL_GDS): $(call stage_signature,11_gds)
	$(call flow_logged,11_gds,$(KLAYOUT) -zz -rd def_file=$(FINAL_DEF) -rd out_file=$@ -rd top=canopus_ats \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SRAM_LEFS)" \
		-rd gds_files="$(CELL_GDS)" -rd allow_empty='fake.*' -r flow/stream_gds.py)

IMAGE_DIR ?= doc/images

layout-image: $(FINAL_DEF)
	mkdir -p $(IMAGE_DIR)
	IMAGE_DIR=$(IMAGE_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit flow/layout_image.tcl

# hand-off views, one session for each corner and kind
# The model's session extracts the corner's parasitics, which the later sessions read. The
# constraints are written by the sign-off timer, whose choice of reference register they name;
# under the shift constraints of 1.0.1, the router's own choice lay behind a clock gate that they
# left unclocked.
$(VIEW_DIR)/nodrive.sdc: $(FLOW_SDC)
	mkdir -p $(VIEW_DIR)
	sed '/set_driving_cell/d' $< > $@

STA ?= sta
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# The func model's session copies the SPEF that the shift model's session reads, so it runs first.
define view_session
$(call flow_logged,12_views_$(2)$(if $(3),_$(3))_$(1),VIEW_CORNER=$(1) VIEW_KIND=$(2) $(if $(3),VIEW_MODE=$(3)) \
	VIEW_SDC=$(VIEW_DIR)/nodrive.sdc $(ROUTER) -threads $(FLOW_THREADS) -exit flow/views.tcl)

endef

views: $(FINAL_DEF) $(FINAL_SPEF) $(VIEW_DIR)/nodrive.sdc flow/views.tcl flow/views_sdc.tcl
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(corner),model,$(mode))))
	$(call view_session,SS,netlist)
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		VIEW_STEP=constraints VIEW_CORNER=$$corner VIEW_MODE=$$mode $(STA) -threads 2 -exit flow/views_sdc.tcl \
			> $(FLOW_LOGS)/12_views_sdc_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^views:" $(FLOW_LOGS)/12_views_sdc_*.log; test $$status = 0
	rm -f $(FLOW_LOGS)/12_views_model_sdc_*.log; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		VIEW_CORNER=$$corner VIEW_MODE=$$mode $(STA) -threads 2 -exit flow/views_sdc.tcl \
			> $(FLOW_LOGS)/12_views_model_sdc_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^views:" $(FLOW_LOGS)/12_views_model_sdc_*.log; exit $$status

# hand-off comparison seen to fail on bad input: a model written without the derates at SS,
# written constraints at FF whose core-clock budgets count from an SRAM's clock pin, which leads the
# registers, in place of the reference register, the func model at SS served as the shift model, and
# shift model constraints at TT with the input budget of chain 3 made 20 ps optimistic
# Constraints of another corner served before, but on the layout of 1.0.2 those of SS name the same
# register as FF, and those of TT read only 1.24 ps off at FF, inside the tolerance.
BAD_VIEWS := $(BACKEND_BUILD)/views-bad
BAD_REFERENCE := gen_row[0].u_row_ram.u_macro/clk

views-bad-inputs: views
	rm -rf $(BAD_VIEWS)
	mkdir -p $(BAD_VIEWS)/underated $(BAD_VIEWS)/moved-reference $(BAD_VIEWS)/func-as-shift $(BAD_VIEWS)/optimistic-scan
	sed '/set_timing_derate/d' $(VIEW_DIR)/nodrive.sdc > $(BAD_VIEWS)/underated.sdc
	VIEW_CORNER=SS VIEW_KIND=model VIEW_SDC=$(BAD_VIEWS)/underated.sdc VIEW_MODEL_DIR=$(BAD_VIEWS)/underated \
		$(ROUTER) -threads $(FLOW_THREADS) -exit flow/views.tcl > $(BAD_VIEWS)/underated_model.log 2>&1
	sed 's/^library (canopus_ats_ss) {/library (canopus_ats_shift_ss) {/' $(VIEW_DIR)/canopus_ats_ss.lib \
		> $(BAD_VIEWS)/func-as-shift/canopus_ats_shift_ss.lib
	grep -q "^library (canopus_ats_shift_ss) {" $(BAD_VIEWS)/func-as-shift/canopus_ats_shift_ss.lib
	awk '/^set_input_delay / && index($$0, "{scan_in[3]}") { $$2 = sprintf("%.4f", $$2 + (/ -max / ? -20 : 20)); changed++ } \
		{ print } END { exit changed != 2 }' $(VIEW_DIR)/canopus_ats_model_shift_tt.sdc \
		> $(BAD_VIEWS)/optimistic-scan/canopus_ats_model_shift_tt.sdc
	for folder in underated moved-reference func-as-shift optimistic-scan; do for view in $(VIEW_DIR)/canopus_ats*; do \
		test -e $(BAD_VIEWS)/$$folder/$$(basename $$view) || ln -s $(abspath $(VIEW_DIR))/$$(basename $$view) $(BAD_VIEWS)/$$folder/; \
	done; done
	for mode in func shift; do \
		rm $(BAD_VIEWS)/moved-reference/canopus_ats_$${mode}_ff.sdc; \
		sed '/core_clk/ s|reference_pin \[get_pins {[^}]*}\]|reference_pin [get_pins {$(BAD_REFERENCE)}]|' \
			$(VIEW_DIR)/canopus_ats_$${mode}_ff.sdc > $(BAD_VIEWS)/moved-reference/canopus_ats_$${mode}_ff.sdc; \
		grep -qF "$(BAD_REFERENCE)" $(BAD_VIEWS)/moved-reference/canopus_ats_$${mode}_ff.sdc || exit 1; \
	done
	! python3 scripts/compare_views.py --corners ss --views $(BAD_VIEWS)/underated --source-sdc $(FLOW_SDC) \
		--out $(BAD_VIEWS)/underated/compare > $(BAD_VIEWS)/underated.txt 2>&1
	! python3 scripts/compare_views.py --corners ff --views $(BAD_VIEWS)/moved-reference --source-sdc $(FLOW_SDC) \
		--out $(BAD_VIEWS)/moved-reference/compare > $(BAD_VIEWS)/moved-reference.txt 2>&1
	! python3 scripts/compare_views.py --corners ss --modes shift --views $(BAD_VIEWS)/func-as-shift \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/func-as-shift/compare > $(BAD_VIEWS)/func-as-shift.txt 2>&1
	grep -q "^model shift SS setup scan_out\[" $(BAD_VIEWS)/func-as-shift/compare/misses.txt
	grep -q "^model shift SS hold scan_en:" $(BAD_VIEWS)/func-as-shift/compare/misses.txt
	grep -q "^model shift SS setup scan_en@ring_clk: none against " $(BAD_VIEWS)/func-as-shift/compare/misses.txt
	! grep -v "^model shift SS \(setup\|hold\) scan_\(en\(@[a-z_>]*\)\?\|out\[[0-9]*\]\):" $(BAD_VIEWS)/func-as-shift/compare/misses.txt
	! HANDOFF_DIR=$(BAD_VIEWS)/func-as-shift HANDOFF_PART=model HANDOFF_MODE=shift HANDOFF_CORNER=ss \
		$(OPENROAD) -threads 1 -exit scripts/read_handoff.tcl > $(BAD_VIEWS)/func-as-shift-read.txt 2>&1
	grep -q "read_handoff: FAIL: the shift model lacks .* of scan_en from core_clk" $(BAD_VIEWS)/func-as-shift-read.txt
	! python3 scripts/compare_views.py --corners tt --modes shift --views $(BAD_VIEWS)/optimistic-scan \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/optimistic-scan/compare > $(BAD_VIEWS)/optimistic-scan.txt 2>&1
	test $$(wc -l < $(BAD_VIEWS)/optimistic-scan/compare/misses.txt) = 2
	grep -q "^model shift TT setup scan_in\[3\]: .*(+" $(BAD_VIEWS)/optimistic-scan/compare/misses.txt
	grep -q "^model shift TT hold scan_in\[3\]: .*(+" $(BAD_VIEWS)/optimistic-scan/compare/misses.txt
	grep -h "compare_views: \(model\|written\)\|FAIL" $(BAD_VIEWS)/underated.txt $(BAD_VIEWS)/moved-reference.txt \
		$(BAD_VIEWS)/func-as-shift.txt $(BAD_VIEWS)/optimistic-scan.txt
	grep -h "read_handoff: FAIL" $(BAD_VIEWS)/func-as-shift-read.txt
	$(MAKE) --no-print-directory views-bad-clock-rows

# the per-clock rows seen to fail: scan_en's ring_clk budget made 20 ps optimistic, which the row of its paths
# into core_clk's registers reads as well, and left out in the shift model constraints, the model's reset bounds into the synchronizers left out, a shift model without
# scan_en's ring_clk arcs, the shift model constraints with scan_en's bound from ring_clk into core_clk
# left out, as release 1.4 wrote them, and its bound the other way made 20 ps longer, and written shift
# constraints that make scan_en's paths from ring_clk into core_clk false
views-bad-clock-rows: views
	rm -rf $(BAD_VIEWS)/clock-rows
	mkdir -p $(addprefix $(BAD_VIEWS)/clock-rows/,optimistic-scan-ring no-scan-ring no-reset-bound shift-without-ring-arcs \
		scan-en-crossings scan-en-crossing-false)
	awk '/^set_input_delay / && index($$0, "get_clocks {ring_clk}") && index($$0, "{scan_en}") \
		{ $$2 = sprintf("%.4f", $$2 + (/ -max / ? -20 : 20)); changed++ } { print } END { exit changed != 2 }' \
		$(VIEW_DIR)/canopus_ats_model_shift_tt.sdc > $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/canopus_ats_model_shift_tt.sdc
	awk '/^set_input_delay / && index($$0, "get_clocks {ring_clk}") && index($$0, "{scan_en}") { changed++; next } \
		{ print } END { exit changed != 2 }' $(VIEW_DIR)/canopus_ats_model_shift_tt.sdc \
		> $(BAD_VIEWS)/clock-rows/no-scan-ring/canopus_ats_model_shift_tt.sdc
	awk '/^set_max_delay -ignore_clock_latency -from \[get_ports \{[a-z]+_rst_n\}\] -to \[get_clocks / { changed++; next } \
		{ print } END { exit changed != 2 }' $(VIEW_DIR)/canopus_ats_model_ss.sdc \
		> $(BAD_VIEWS)/clock-rows/no-reset-bound/canopus_ats_model_ss.sdc
	awk '/^    pin\(/ { in_scan_en = /"scan_en"/ } \
		in_scan_en && /^      timing\(\) \{/ { group = $$0; held = 1; next } \
		held { group = group "\n" $$0; if (/related_pin/) ring = /"ring_clk"/; \
			if (/^      \}/) { held = 0; if (ring) dropped++; else print group }; next } \
		{ print } END { exit dropped != 2 }' $(VIEW_DIR)/canopus_ats_shift_ss.lib \
		> $(BAD_VIEWS)/clock-rows/shift-without-ring-arcs/canopus_ats_shift_ss.lib
	awk '/^set_max_delay .* -through \[get_ports \{scan_en\}\] / && index($$0, "-from [get_clocks {ring_clk}]") { changed++; next } \
		/^set_max_delay .* -through \[get_ports \{scan_en\}\] / && index($$0, "-from [get_clocks {core_clk}]") \
		{ $$NF = sprintf("%.4f", $$NF + 20); changed++ } { print } END { exit changed != 2 }' \
		$(VIEW_DIR)/canopus_ats_model_shift_tt.sdc > $(BAD_VIEWS)/clock-rows/scan-en-crossings/canopus_ats_model_shift_tt.sdc
	{ cat $(VIEW_DIR)/canopus_ats_shift_tt.sdc; echo "set_false_path -setup -from [get_clocks {ring_clk}]" \
		"-through [get_ports {scan_en}] -to [get_clocks {core_clk}]"; } \
		> $(BAD_VIEWS)/clock-rows/scan-en-crossing-false/canopus_ats_shift_tt.sdc
	for folder in optimistic-scan-ring no-scan-ring no-reset-bound shift-without-ring-arcs scan-en-crossings \
			scan-en-crossing-false; do for view in $(VIEW_DIR)/canopus_ats*; do \
		test -e $(BAD_VIEWS)/clock-rows/$$folder/$$(basename $$view) || \
			ln -s $(abspath $(VIEW_DIR))/$$(basename $$view) $(BAD_VIEWS)/clock-rows/$$folder/; \
	done; done
	! python3 scripts/compare_views.py --corners tt --modes shift --views $(BAD_VIEWS)/clock-rows/optimistic-scan-ring \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/compare > $(BAD_VIEWS)/clock-rows/optimistic-scan-ring.txt 2>&1
	test $$(wc -l < $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/compare/misses.txt) = 3
	grep -q "^model shift TT setup scan_en@ring_clk: .*(+" $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/compare/misses.txt
	grep -q "^model shift TT hold scan_en@ring_clk: .*(+" $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/compare/misses.txt
	grep -q "^model shift TT setup scan_en@ring_clk>core_clk: .*(+" $(BAD_VIEWS)/clock-rows/optimistic-scan-ring/compare/misses.txt
	! python3 scripts/compare_views.py --corners tt --modes shift --views $(BAD_VIEWS)/clock-rows/no-scan-ring \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/clock-rows/no-scan-ring/compare > $(BAD_VIEWS)/clock-rows/no-scan-ring.txt 2>&1
	grep -q "^model shift TT setup scan_en@ring_clk: none against " $(BAD_VIEWS)/clock-rows/no-scan-ring/compare/misses.txt
	grep -q "^model shift TT hold scan_en@ring_clk: none against " $(BAD_VIEWS)/clock-rows/no-scan-ring/compare/misses.txt
	! python3 scripts/compare_views.py --corners ss --modes func --views $(BAD_VIEWS)/clock-rows/no-reset-bound \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/clock-rows/no-reset-bound/compare > $(BAD_VIEWS)/clock-rows/no-reset-bound.txt 2>&1
	grep -q "^model func SS setup core_rst_n@core_clk: .*(+" $(BAD_VIEWS)/clock-rows/no-reset-bound/compare/misses.txt
	grep -q "^model func SS setup ring_rst_n@ring_clk: .*(+" $(BAD_VIEWS)/clock-rows/no-reset-bound/compare/misses.txt
	! HANDOFF_DIR=$(BAD_VIEWS)/clock-rows/shift-without-ring-arcs HANDOFF_PART=model HANDOFF_MODE=shift HANDOFF_CORNER=ss \
		$(OPENROAD) -threads 1 -exit scripts/read_handoff.tcl > $(BAD_VIEWS)/clock-rows/shift-without-ring-arcs.txt 2>&1
	grep -q "read_handoff: FAIL: the shift model lacks 2 scan arcs, .* of scan_en from ring_clk" \
		$(BAD_VIEWS)/clock-rows/shift-without-ring-arcs.txt
	! python3 scripts/compare_views.py --corners tt --modes shift --views $(BAD_VIEWS)/clock-rows/scan-en-crossings \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/clock-rows/scan-en-crossings/compare > $(BAD_VIEWS)/clock-rows/scan-en-crossings.txt 2>&1
	test $$(wc -l < $(BAD_VIEWS)/clock-rows/scan-en-crossings/compare/misses.txt) = 2
	grep -q "^model shift TT setup scan_en@ring_clk>core_clk: .*(+" $(BAD_VIEWS)/clock-rows/scan-en-crossings/compare/misses.txt
	grep -q "^model shift TT setup scan_en@core_clk>ring_clk: .*(+" $(BAD_VIEWS)/clock-rows/scan-en-crossings/compare/misses.txt
	! python3 scripts/compare_views.py --corners tt --modes shift --views $(BAD_VIEWS)/clock-rows/scan-en-crossing-false \
		--source-sdc $(FLOW_SDC) --out $(BAD_VIEWS)/clock-rows/scan-en-crossing-false/compare \
		> $(BAD_VIEWS)/clock-rows/scan-en-crossing-false.txt 2>&1
	grep -q "^compare_views: FAIL: written shift tt: scan_en@ring_clk>core_clk has setup slack 'none'" \
		$(BAD_VIEWS)/clock-rows/scan-en-crossing-false.txt
	cat $(BAD_VIEWS)/clock-rows/*/compare/misses.txt
	grep -h "read_handoff: FAIL" $(BAD_VIEWS)/clock-rows/shift-without-ring-arcs.txt
	grep -h "compare_views: FAIL" $(BAD_VIEWS)/clock-rows/scan-en-crossing-false.txt

# smallest cases behind the views: the model writer's derates, two modes in one session, and the arrivals
# that CRPR keeps apart at a port
views-cases:
	mkdir -p build/views-cases
	CASE_OUT=build/views-cases $(ROUTER) -exit tests/cases/views/model_derates.tcl 2>&1 | grep "^model_derates"
	for derated in 0 1; do CASE_OUT=build/views-cases CASE_DERATED=$$derated \
		$(STA) -no_splash -exit tests/cases/views/model_wrap.tcl 2>&1 | grep "^model_derates"; done
	for mode in light heavy; do CASE_OUT=build/views-cases CASE_HOW=alone CASE_MODE=$$mode \
		$(STA) -no_splash -exit tests/cases/views/scene_loads.tcl 2>&1 | grep "^scene_loads"; done
	for how in scenes interleaved; do CASE_OUT=build/views-cases CASE_HOW=$$how \
		$(STA) -no_splash -exit tests/cases/views/scene_loads.tcl 2>&1 | grep "^scene_loads"; done
	for without in nothing crpr derates reference max_delay false_path; do CASE_WITHOUT=$$without \
		$(STA) -no_splash -exit tests/cases/views/crpr_tags.tcl 2>&1 | grep "^crpr_tags"; done

# checks of the layout that sign-off leaves to the project
backend-checks: clock-report utilization utilization-bad-input vt-check scan-shift reset-x

# the clock tree on global routes, ahead of detailed routing
clock-report-global: $(FLOW_BUILD)/9_route.odb
	$(call flow_logged,clock_global_ss,CLOCK_CORNER=SS CLOCK_LAYOUT=$(FLOW_BUILD)/9_1_global.odb CLOCK_SPEF=global \
		CLOCK_REPORT_DIR=$(BACKEND_BUILD)/global $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)
	$(call flow_logged,clock_global_tt,CLOCK_CORNER=TT CLOCK_LAYOUT=$(FLOW_BUILD)/9_1_global.odb CLOCK_SPEF=global \
		CLOCK_REPORT_DIR=$(BACKEND_BUILD)/global $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)
	$(call flow_logged,clock_global_ff,CLOCK_CORNER=FF CLOCK_LAYOUT=$(FLOW_BUILD)/9_1_global.odb CLOCK_SPEF=global \
		CLOCK_REPORT_DIR=$(BACKEND_BUILD)/global $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)

clock-report: $(FINAL_DEF) $(FINAL_SPEF)
	$(call flow_logged,clock_ss,CLOCK_CORNER=SS CLOCK_REPORT_DIR=$(BACKEND_BUILD) $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)
	$(call flow_logged,clock_tt,CLOCK_CORNER=TT CLOCK_REPORT_DIR=$(BACKEND_BUILD) $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)
	$(call flow_logged,clock_ff,CLOCK_CORNER=FF CLOCK_REPORT_DIR=$(BACKEND_BUILD) $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/clock_report.tcl)

utilization: $(FINAL_DEF)
	python3 scripts/check_utilization.py $(FINAL_DEF) --lef $(CELL_LEFS) $(SRAM_LEFS) $(UTILIZATION_ARGS) \
		--output $(BACKEND_BUILD)/utilization.txt

# the same check seen to fail on a DEF without its top row of sites, and on one that holds every SRAM twice; the
# compact part's also on its DEF with the standard core's 22 rows more, under the band
UTILIZATION_BAD := $(BACKEND_BUILD)/utilization-bad

utilization-bad-input: $(FINAL_DEF)
	rm -rf $(UTILIZATION_BAD)
	mkdir -p $(UTILIZATION_BAD)
	awk '/^ROW / && $$5 > top { top = $$5 } { lines[NR] = $$0 } END { for (i = 1; i <= NR; i++) \
		{ split(lines[i], field, " "); if (!(field[1] == "ROW" && field[5] == top)) print lines[i] } }' \
		$(FINAL_DEF) > $(UTILIZATION_BAD)/short_core.def
	! python3 scripts/check_utilization.py $(UTILIZATION_BAD)/short_core.def --lef $(CELL_LEFS) $(SRAM_LEFS) $(UTILIZATION_ARGS) \
		--output $(UTILIZATION_BAD)/short_core.txt > $(UTILIZATION_BAD)/short_core.log
	grep "FAIL: core .* is not the frozen" $(UTILIZATION_BAD)/short_core.log
	awk -v masters="$(SRAM_MASTERS)" 'BEGIN { split(masters, names); for (i in names) sram[names[i]] = 1 } \
		{ print } /^ *- / && ($$3 in sram) { $$2 = $$2 "_copy"; copies++; print } END { exit copies == 0 }' \
		$(FINAL_DEF) > $(UTILIZATION_BAD)/twice.def
	! python3 scripts/check_utilization.py $(UTILIZATION_BAD)/twice.def --lef $(CELL_LEFS) $(SRAM_LEFS) $(UTILIZATION_ARGS) \
		--output $(UTILIZATION_BAD)/twice.txt > $(UTILIZATION_BAD)/twice.log
	grep "FAIL: .* is over the band's upper edge" $(UTILIZATION_BAD)/twice.log
ifeq ($(OUTLINE),compact)
	awk '/^ROW / { if ($$5 > top) { top = $$5; last = $$0 } } { print } END { split(last, field, " "); name = field[2]; \
		for (row = 1; row <= 22; row++) { field[2] = name "_added_" row; field[5] = top + 270 * row; \
		field[6] = (field[6] == "N") ? "FS" : "N"; line = field[1]; for (i = 2; i <= length(field); i++) line = line " " field[i]; \
		print line } }' $(FINAL_DEF) > $(UTILIZATION_BAD)/standard_core.def
	! python3 scripts/check_utilization.py $(UTILIZATION_BAD)/standard_core.def --lef $(CELL_LEFS) $(SRAM_LEFS) \
		$(UTILIZATION_ARGS) --output $(UTILIZATION_BAD)/standard_core.txt > $(UTILIZATION_BAD)/standard_core.log
	grep "FAIL: core 260.23 x 162.54 um is not the frozen 260.23 x 156.60 um" $(UTILIZATION_BAD)/standard_core.log
	grep "FAIL: .* is under the band's lower edge of 52.0%" $(UTILIZATION_BAD)/standard_core.log
endif

vt-check: $(FINAL_DEF)
	python3 scripts/check_vt.py $(FINAL_DEF) --lef $(CELL_LEFS) $(SRAM_LEFS) --output $(BACKEND_BUILD)/vt.txt

# gate-level runs of the final netlist; the scripts write the benches and judge the logs
scan-shift: scan-description
	$(call scan_shift_run,$(SCAN_DEF),$(SCAN_TEXT),$(BACKEND_SIM),$(BACKEND_BUILD)/scan_shift.txt)

reset-x: $(FINAL_NETLIST)
	python3 scripts/reset_x.py generate --netlist $(FINAL_NETLIST) --kit-models $(KIT_MODELS) --out-dir $(BACKEND_SIM)
	-$(POPPY) sim -f $(BACKEND_SIM)/reset_x.f --top reset_x_tb -nospecify > $(BACKEND_SIM)/reset_x.log 2>&1
	python3 scripts/reset_x.py judge $(BACKEND_SIM)/reset_x.log --output $(BACKEND_BUILD)/reset_x.txt

# maps of sign-off's static drop; run after a sign-off run that reached the drop check
ir-map:
	python3 scripts/ir_map.py --ir-dir $(SIGNOFF_OUT)/ir --images $(IMAGE_DIR) --def $(FINAL_DEF) --output $(BACKEND_BUILD)/ir_drop.txt

# sign-off's power of the power-virus window by group; set POWER_BEFORE to the folder of an earlier
# sign-off run (holding power/instances.tsv and report.json) for a before-and-after table
POWER_DIR := $(SIGNOFF_OUT)
POWER_BEFORE ?=

# The limits' [power] table adds the specification's estimate to a macro whose views fall short of it. The
# limits file is the one that the part's configuration includes, since the 1 GHz grade shares the 900 MHz part's.
POWER_LIMITS := $(firstword $(shell grep -o 'signoff/[a-z0-9_]*\.limits\.toml' $(SIGNOFF_CONFIG)))

power-groups:
	python3 scripts/power_groups.py --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/report.json \
		--limits $(POWER_LIMITS) \
		$(if $(POWER_BEFORE),--before-instances $(POWER_BEFORE)/power/instances.tsv --before-report $(POWER_BEFORE)/report.json) \
		--output $(BACKEND_BUILD)/power_groups.txt

# reading of the power-virus window: registers by unit and group, the registers clocked on every edge that hold
# their value, the clock tree, logic by unit and buffers by origin, from a sign-off power run of this layout
POWER_READING := $(BACKEND_BUILD)/power_reading
POWER_LEFS = $(CELL_LEFS) $(SRAM_LEFS)

define power_reading_run
python3 scripts/power_reading.py --instances $(1) --activity $(2) --netlist $(POWER_DIR)/layout/final.v \
	--signoff-report $(POWER_DIR)/report.json $(foreach lef,$(POWER_LEFS),--lef $(lef)) --rtl rtl --output $(3)
endef

power-reading:
	mkdir -p $(POWER_READING)
	$(call power_reading_run,$(POWER_DIR)/power/instances.tsv,$(POWER_DIR)/activity/activity.tcl,$(POWER_READING)/reading.txt)

# the reading seen to fail on an activity file without one register's output, and a table cut off mid-row
power-reading-bad-input:
	rm -rf $(POWER_READING)/bad
	mkdir -p $(POWER_READING)/bad
	grep -v 'u_merge.context_tag\\\[0\\\]\\$$_DFFE_PP_.QN' $(POWER_DIR)/activity/activity.tcl > $(POWER_READING)/bad/activity.tcl
	! cmp -s $(POWER_DIR)/activity/activity.tcl $(POWER_READING)/bad/activity.tcl
	! $(call power_reading_run,$(POWER_DIR)/power/instances.tsv,$(POWER_READING)/bad/activity.tcl,$(POWER_READING)/bad/activity.txt) \
		> $(POWER_READING)/bad/activity.log 2>&1
	grep "^power_reading: FAIL: register u_merge.context_tag\[0\].*has no activity entry" $(POWER_READING)/bad/activity.log
	head -c 6000000 $(POWER_DIR)/power/instances.tsv > $(POWER_READING)/bad/instances.tsv
	! $(call power_reading_run,$(POWER_READING)/bad/instances.tsv,$(POWER_DIR)/activity/activity.tcl,$(POWER_READING)/bad/instances.txt) \
		> $(POWER_READING)/bad/instances.log 2>&1
	grep "^power_reading: FAIL: .*truncated" $(POWER_READING)/bad/instances.log

# power groups seen to fail on bad input: one SRAM's power doubled, so the rows no longer add up to
# the report's total, a table cut off in the middle of a row, a row short of its last two fields, and limits
# that add power to the work queue's macros, which sign-off did not
POWER_BAD := $(BACKEND_BUILD)/power-bad

power-groups-bad-input:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	awk -F'\t' -v masters="$(SRAM_MASTERS)" 'BEGIN { OFS = "\t"; split(masters, names, " "); for (i in names) sram[names[i]] = 1 } \
		!done && ($$2 in sram) { $$6 = 2 * $$6; done = 1 } { print }' \
		$(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/doubled.tsv
	! cmp -s $(POWER_DIR)/power/instances.tsv $(POWER_BAD)/doubled.tsv
	! python3 scripts/power_groups.py --instances $(POWER_BAD)/doubled.tsv --report $(POWER_DIR)/report.json \
		--limits $(POWER_LIMITS) --output $(POWER_BAD)/doubled.txt > $(POWER_BAD)/doubled.log 2>&1
	grep -q "FAIL: .*: instances add up to" $(POWER_BAD)/doubled.log
	head -n 1000 $(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/truncated.tsv
	sed -n 1001p $(POWER_DIR)/power/instances.tsv | cut -f 1-3 | tr -d '\n' >> $(POWER_BAD)/truncated.tsv
	! python3 scripts/power_groups.py --instances $(POWER_BAD)/truncated.tsv --report $(POWER_DIR)/report.json \
		--limits $(POWER_LIMITS) --output $(POWER_BAD)/truncated.txt > $(POWER_BAD)/truncated.log 2>&1
	grep -q "FAIL: .*truncated" $(POWER_BAD)/truncated.log
	awk -F'\t' 'NR == 1001 { print $$1 "\t" $$2 "\t" $$3 "\t" $$4; next } { print }' \
		$(POWER_DIR)/power/instances.tsv > $(POWER_BAD)/short-row.tsv
	! python3 scripts/power_groups.py --instances $(POWER_BAD)/short-row.tsv --report $(POWER_DIR)/report.json \
		--limits $(POWER_LIMITS) --output $(POWER_BAD)/short-row.txt > $(POWER_BAD)/short-row.log 2>&1
	grep -q "FAIL: .*:1001: 4 fields" $(POWER_BAD)/short-row.log
	awk '/^\[power\]/ { print; print "macro_mw.fakeram_256x64 = 1.0"; found = 1; next } { print } \
		END { if (!found) { print "[power]"; print "macro_mw.fakeram_256x64 = 1.0" } }' $(POWER_LIMITS) > $(POWER_BAD)/limits.toml
	! python3 scripts/power_groups.py --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/report.json \
		--limits $(POWER_BAD)/limits.toml --output $(POWER_BAD)/added.txt > $(POWER_BAD)/added.log 2>&1
	grep -q "FAIL: .*: instances add up to" $(POWER_BAD)/added.log
	grep -h "power_groups: FAIL" $(POWER_BAD)/doubled.log $(POWER_BAD)/truncated.log $(POWER_BAD)/short-row.log

# the router's timing of the final layout against sign-off's reports of the same layout
# The router's session times both corners as the ECO does. Run it after a sign-off run that reached timing.
SIGNOFF_OUT ?= build/signoff/canopus_ats
CORRELATION_DIR := $(BACKEND_BUILD)/correlation

define endpoint_sessions
for mode in func shift; do \
	ENDPOINTS_LAYOUT=11_final.odb ENDPOINTS_MODE=$$mode ENDPOINTS_SPEF=$(1) ENDPOINTS_OUTPUT=$(2)/$${mode}_endpoints.tsv \
		$(ROUTER) -threads 4 -exit scripts/flow_endpoints.tcl > $(2)/$${mode}_endpoints.log 2>&1 & \
done; \
status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
grep -h "^endpoints:" $(2)/*_endpoints.log; test $$status = 0
endef

timing-correlation: $(FINAL_DEF) $(FINAL_SPEF)
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	$(call endpoint_sessions,$(FINAL_SPEF),$(CORRELATION_DIR))
	status=0; for mode in func shift; do \
		python3 scripts/compare_timing.py --flow $(CORRELATION_DIR)/$${mode}_endpoints.tsv --signoff $(SIGNOFF_OUT)/timing/$$mode \
			--report $(SIGNOFF_OUT)/report.json --def $(FINAL_DEF) --output $(CORRELATION_DIR)/$$mode.txt || status=1; \
	done; exit $$status

# seen to fail on the router's own extraction of the same layout
CORRELATION_BAD := $(BACKEND_BUILD)/correlation-bad

timing-correlation-bad-input: $(FINAL_DEF)
	rm -rf $(CORRELATION_BAD)
	mkdir -p $(CORRELATION_BAD)
	CASE_SPEF=$(CORRELATION_BAD)/router.spef $(ROUTER) -threads $(FLOW_THREADS) -exit tests/cases/correlation/router_extraction.tcl \
		> $(CORRELATION_BAD)/router_extraction.log 2>&1
	python3 tests/cases/correlation/spef_totals.py $(CORRELATION_BAD)/router.spef $(FINAL_SPEF)
	$(call endpoint_sessions,$(CORRELATION_BAD)/router.spef,$(CORRELATION_BAD))
	for mode in func shift; do \
		! python3 scripts/compare_timing.py --flow $(CORRELATION_BAD)/$${mode}_endpoints.tsv --signoff $(SIGNOFF_OUT)/timing/$$mode \
			--report $(SIGNOFF_OUT)/report.json --def $(FINAL_DEF) --output $(CORRELATION_BAD)/$$mode.txt > /dev/null || exit 1; \
		grep "^FAIL" $(CORRELATION_BAD)/$$mode.txt; \
	done

# smallest case behind the router's timer setting: gates whose inputs carry one signal
# The router's slacks with tools/timer.tcl must equal sign-off's timer's, and without it they must not.
correlation-cases:
	mkdir -p build/correlation-cases
	CASE_LABEL=case $(LAYPNR) -exit tests/cases/correlation/joint_inputs.tcl 2>&1 | grep "^joint_inputs" \
		> build/correlation-cases/router_joint.txt
	CASE_LABEL=case $(ROUTER) -exit tests/cases/correlation/joint_inputs.tcl 2>&1 \
		| grep "^joint_inputs" > build/correlation-cases/router_alone.txt
	CASE_LABEL=case $(STA) -no_splash -exit tests/cases/correlation/joint_inputs.tcl 2>&1 | grep "^joint_inputs" \
		> build/correlation-cases/signoff_timer.txt
	paste -d '|' build/correlation-cases/router_joint.txt build/correlation-cases/signoff_timer.txt
	test $$(wc -l < build/correlation-cases/signoff_timer.txt) -eq 6
	cmp build/correlation-cases/router_alone.txt build/correlation-cases/signoff_timer.txt
	! cmp -s build/correlation-cases/router_joint.txt build/correlation-cases/signoff_timer.txt

# the timer settings seen to stop a session that lacks their command: sta, given them on the same case
timer-settings-bad-input:
	mkdir -p build/correlation-cases
	! TIMER_SETTINGS=$(TIMER_SETTINGS) $(STA) -no_splash -exit tests/cases/correlation/joint_inputs.tcl \
		> build/correlation-cases/timer_settings_bad.log 2>&1
	grep 'invalid command name "set_joint_inputs"' build/correlation-cases/timer_settings_bad.log

# smallest case behind a fault of the extraction that sign-off runs: the clock feeder's wide wires
# The feeder's nets are extracted as drawn and from a DEF copy without their wide rule, beside hand figures.
wide-wires-case: $(FINAL_DEF)
	mkdir -p build/correlation-cases
	set -o pipefail; CASE_DEF=$(FINAL_DEF) CASE_OUT=build/correlation-cases \
		$(OPENROAD) -threads 4 -no_init -exit tests/cases/correlation/wide_wires.tcl 2>&1 | grep "^wide_wires"

# power of a layout stage by group, with the activity of a sign-off run
# Judges a lever at placement or global route: POWER_LAYOUT=9_1_global.odb POWER_PARASITICS=global_routing.
POWER_LAYOUT ?= 11_final.odb
POWER_PARASITICS ?= $(FINAL_SPEF)
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
STAGE_POWER := $(BACKEND_BUILD)/stage_power

stage-power:
	rm -rf $(STAGE_POWER)
	mkdir -p $(STAGE_POWER)
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_PARASITICS=$(POWER_PARASITICS) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_OUTPUT=$(STAGE_POWER) $(ROUTER) -threads 4 -exit scripts/stage_power.tcl > $(STAGE_POWER)/stage_power.log 2>&1 \
		|| { tail -n 5 $(STAGE_POWER)/stage_power.log; exit 1; }
	grep "^stage_power:" $(STAGE_POWER)/stage_power.log
	python3 scripts/power_groups.py --instances $(STAGE_POWER)/instances.tsv --report $(STAGE_POWER)/report.json \
		--output $(STAGE_POWER)/groups.txt
