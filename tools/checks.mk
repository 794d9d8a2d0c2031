# Canopus-ATS checks of the placed layout

EQCHECK ?= eqcheck
PLACE_GATE_SDC ?= $(FLOW_SDC)
EQUIV_WALL ?= 240
EQUIV_TEMPLATE := tools/equiv.yaml.in
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LVT_LIBS := $(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz \
	SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz)
EQUIV_SLVT_LIBS := $(subst _LVT_,_SLVT_,$(EQUIV_LVT_LIBS))
EQUIV_SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(EQUIV_LIB_DIR)/$(master).lib)

# The checker refuses paths through a link, and build is one, so it runs in the resolved folder with its inputs in
# a folder below. Recursive, so that the folder is resolved only once the flow has made it.
EQUIV_DIR = $(or $(shell readlink -f $(FLOW_BUILD)),$(error cannot resolve $(FLOW_BUILD)))/equiv

.PHONY: place-gate place-equiv

# constraints, placement, macros and supplies of the placed database
place-gate: $(FLOW_PLACED) flow/place_gate.tcl
	set -o pipefail; mkdir -p $(FLOW_LOGS); \
	SDC_FILE=$(PLACE_GATE_SDC) $(ROUTER) -threads $(FLOW_THREADS) -exit flow/place_gate.tcl 2>&1 \
		| tee $(FLOW_LOGS)/place_gate.log

# placed netlist against the RTL
place-equiv: $(FLOW_PLACED) flow/write_netlist.tcl $(EQUIV_TEMPLATE)
	@echo "place-equiv: preparing $(EQUIV_DIR)"
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(FLOW_LOGS)
	test -f $(FLOW_BUILD)/synth/stages/hints.lec || { echo "place-equiv: no synthesis stages in $(FLOW_BUILD)/synth"; exit 1; }
	cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages

	@echo "place-equiv: writing the reference without scan outputs, defines: $(or $(SYNTH_DEFINES),none)"
	@$(GATESYN) ref --top canopus_ats $(addprefix --lib ,$(EQUIV_LVT_LIBS) $(EQUIV_SRAM_LIBS)) $(addprefix -D ,$(SYNTH_DEFINES)) \
		--remove-port scan_out \
		--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(FLOW_RTL) > $(FLOW_LOGS)/equiv_ref.log 2>&1 \
		|| { cat $(FLOW_LOGS)/equiv_ref.log; exit 1; }

	@echo "place-equiv: writing the placed netlist without scan outputs and taps"
	$(call flow_logged,equiv_netlist,EQUIV_NETLIST=$(EQUIV_DIR)/in/net.v $(ROUTER) -threads $(FLOW_THREADS) -exit flow/write_netlist.tcl)

	@echo "place-equiv: writing the job"
	@libraries="$$(printf "'%s', " $(EQUIV_LVT_LIBS) $(EQUIV_SLVT_LIBS) $(EQUIV_SRAM_LIBS))"; \
	sed -e "s|@LIBERTY_FILES@|[$${libraries%, }]|" -e 's|@THREADS@|$(FLOW_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
		$(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml

	@echo "place-equiv: running the checker, at most $(EQUIV_WALL) s"
	@(cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml); status=$$?; \
	cp $(EQUIV_DIR)/eqcheck.log $(FLOW_LOGS)/equiv.log 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "place-equiv: FAIL, eqcheck exit $$status (0 only on a proof)"; exit 1; fi; \
	echo "place-equiv: passed, report in $(EQUIV_DIR)/report.json"
