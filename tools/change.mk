# Canopus-ATS change order on the frozen base
#
# The base's sources stay as released in 1.3. The change is a patch in eco/ applied to a copy of the
# sources, and a metal patch of spare cells on the base's routed database. The base must rebuild to the
# DEF whose checksum 1.3 recorded, or nothing further runs.

CHANGE_PATCH := eco/credit_error.patch
CHANGE_GATES := eco/credit_error_gates.tcl
CHANGE_BASE_SUMS := eco/base.sha256
CHANGE_BUILD := $(GRADE_BUILD)/change
CHANGE_SRC := $(CHANGE_BUILD)/src
CHANGE_FLOW := $(CHANGE_BUILD)/flow
CHANGE_NAME := $(SIGNOFF_NAME)_change
CHANGE_CONFIG := signoff/$(CHANGE_NAME).toml
CHANGE_DEF := $(CHANGE_FLOW)/final/canopus_ats.def
CHANGE_NETLIST := $(CHANGE_FLOW)/final/canopus_ats.v
CHANGE_ODB := $(CHANGE_FLOW)/11_final.odb
CHANGE_SYNTH := $(CHANGE_FLOW)/synth/canopus_ats.v

# the base's make, run on the changed layout, whose final stage make must not rebuild
CHANGE_MAKE = $(MAKE) GRADE=$(GRADE) GRADE_BUILD=$(CHANGE_BUILD) SIGNOFF_NAME=$(CHANGE_NAME) IMAGE_DIR=$(IMAGE_DIR)/change \
	-o $(CHANGE_DEF) -o $(CHANGE_NETLIST) -o $(CHANGE_ODB)

.PHONY: change-source change-synth change-base change-layout change-views change-signoff change-paths change-paths-bad-input change-image change-handoff change-bench ci-change

change-source: $(CHANGE_SRC)/design.json

change-synth: $(CHANGE_SYNTH)

change-layout: $(CHANGE_DEF)

# copy of the sources with the change
$(call stage_signature,change_source): $(CHANGE_PATCH) tools/change.mk design.json $(FLOW_RTL) $(wildcard tb/* model/*.py doc/*.rst) FORCE
	$(write_signature)

$(CHANGE_SRC)/design.json: $(call stage_signature,change_source)
	rm -rf $(CHANGE_SRC)
	mkdir -p $(CHANGE_SRC)
	cp -r rtl tb model doc design.json $(CHANGE_SRC)/
	rm -rf $(CHANGE_SRC)/model/__pycache__
	patch -p1 --no-backup-if-mismatch -d $(CHANGE_SRC) < $(CHANGE_PATCH)
	ln -s $(abspath tests) $(CHANGE_SRC)/tests
	sed -i -e 's#"\(rtl\|tb\|doc\|model\)/#"$(CHANGE_SRC)/\1/#' $(CHANGE_SRC)/design.json
	! grep -n '"\(rtl\|tb\|doc\|model\)/' $(CHANGE_SRC)/design.json || { rm -f $(CHANGE_SRC)/design.json; exit 1; }

# synthesis of the changed RTL, as the base's
CHANGE_RTL = $(CHANGE_SRC)/rtl/canopus_pkg.sv $(filter-out $(CHANGE_SRC)/rtl/canopus_pkg.sv,$(sort $(wildcard $(CHANGE_SRC)/rtl/*.sv)))

$(call stage_signature,change_synth): $(CHANGE_SRC)/design.json $(CHANGE_PATCH) $(FLOW_RTL) tools/synth.tcl $(FLOW_SDC) FORCE
	$(write_signature)

$(CHANGE_SYNTH): $(call stage_signature,change_synth)
	$(call flow_logged,change_synth,SYNTH_THREADS=$(FLOW_THREADS) $(GATESYN) tools/synth.tcl $(CHANGE_FLOW)/synth $(FLOW_SDC) $(CHANGE_RTL))

# the base as released
change-base: $(FINAL_DEF)
	@expected=$$(awk '$$1 == "$(GRADE)" { print $$2 }' $(CHANGE_BASE_SUMS)); actual=$$(sha256sum $(FINAL_DEF) | cut -d ' ' -f 1); \
	if [ -z "$$expected" ]; then echo "change-base: FAIL no checksum for grade $(GRADE) in $(CHANGE_BASE_SUMS)"; exit 1; fi; \
	if [ "$$expected" != "$$actual" ]; then echo "change-base: FAIL $(FINAL_DEF) is $$actual, 1.3 recorded $$expected"; exit 1; fi; \
	echo "change-base: $(FINAL_DEF) is the base of 1.3 ($$actual)"

# metal patch on the base's routed database
$(call stage_signature,change_route): $(FINAL_DEF) $(FLOW_BUILD)/11_final.odb $(CHANGE_GATES) flow/change_connect.tcl \
		flow/change_route.tcl flow/load_stage.tcl $(FLOW_SETTINGS) $(FLOW_SDC) FORCE
	$(write_signature)

$(CHANGE_DEF) $(CHANGE_NETLIST) $(CHANGE_ODB): $(call stage_signature,change_route) | change-base
	mkdir -p $(CHANGE_FLOW)
	cp $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/spares.txt $(CHANGE_FLOW)/
	$(call flow_logged,change_route,CHANGE_BUILD=$(CHANGE_FLOW) CHANGE_GATES=$(CHANGE_GATES) \
		$(ROUTER) -threads $(FLOW_THREADS) -exit flow/change_route.tcl)

# sign-off of the changed layout, then the project's own checks on it, the nets that the router rewired
# beside the patch's own, and the map of the spares used
change-views: change-base $(CHANGE_SYNTH) $(CHANGE_DEF)
	$(CHANGE_MAKE) final views

change-signoff: prerequisites change-views
	signoff run $(CHANGE_CONFIG) $(SIGNOFF_ARGS)
	$(CHANGE_MAKE) backend-checks clocked-registers ir-map timing-correlation power-groups
	$(MAKE) change-paths
	python3 scripts/rerouted_nets.py $(FINAL_DEF) $(CHANGE_DEF) --patch-nets $(CHANGE_FLOW)/nets_changed.txt \
		--output $(CHANGE_BUILD)/rerouted_nets.txt
	$(CHANGE_MAKE) spare-map SPARES_USED=$(CHANGE_FLOW)/spares_used.txt
	$(MAKE) change-image

# layout picture of the change, with the spares that it uses marked
change-image: $(CHANGE_DEF)
	mkdir -p $(IMAGE_DIR)/change
	CHANGE_IMAGE_DEF=$(CHANGE_DEF) CHANGE_IMAGE_OUT=$(CHANGE_BUILD)/die.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit flow/change_image.tcl > $(CHANGE_BUILD)/image.log 2>&1
	python3 scripts/spare_map.py $(CHANGE_DEF) $(CHANGE_FLOW)/spares.txt --used $(CHANGE_FLOW)/spares_used.txt \
		--background $(CHANGE_BUILD)/die.png --output $(IMAGE_DIR)/change/layout.png --title "Release 1.3.1, GRADE=$(GRADE)"

# setup and hold through the change's spares at SS and FF
define change_paths_session
$(call flow_logged,change_paths_$(1),CHANGE_CORNER=$(1) CHANGE_LAYOUT=$(CHANGE_ODB) \
	CHANGE_SPEF=$(CHANGE_FLOW)/final/canopus_ats.spef CHANGE_USED=$(CHANGE_FLOW)/spares_used.txt \
	CHANGE_OUTPUT=$(CHANGE_BUILD)/paths_$(1).txt $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/change_paths.tcl)

endef

change-paths: $(CHANGE_DEF)
	$(call change_paths_session,SS)
	$(call change_paths_session,FF)

# the same check seen to fail on the base, where the spares that the change uses still carry no path
change-paths-bad-input: $(CHANGE_DEF)
	! CHANGE_CORNER=SS CHANGE_LAYOUT=$(FLOW_BUILD)/11_final.odb CHANGE_SPEF=$(FINAL_SPEF) \
		CHANGE_USED=$(CHANGE_FLOW)/spares_used.txt CHANGE_OUTPUT=$(CHANGE_BUILD)/paths_bad.txt \
		$(ROUTER) -threads $(FLOW_THREADS) -exit scripts/change_paths.tcl > $(CHANGE_BUILD)/paths_bad.log 2>&1
	grep "^change_paths: FAIL: no max path through" $(CHANGE_BUILD)/paths_bad.log

change-handoff: prerequisites change-base $(CHANGE_SYNTH) $(CHANGE_DEF)
	$(CHANGE_MAKE) handoff-base

# testbench of the changed RTL, as sign-off runs it
change-bench: $(CHANGE_SRC)/design.json
	signoff run $(CHANGE_CONFIG) --only lock,design,bench --out build/signoff/change_bench

# the change's model tests, testbench, coverage and mutants, as CI runs them
ci-change: $(CHANGE_SRC)/design.json
	cd $(CHANGE_SRC) && python3 -m unittest discover model
	signoff run $(CHANGE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_change
