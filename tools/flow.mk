# Canopus-ATS synthesis and layout up to placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
GATESYN ?= gatesyn
LAYPNR ?= laypnr
GRADE ?= 900
export GRADE

# commands that the build needs, checked before it starts
PREREQUISITE_TOOLS = $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) $(STA) $(KLAYOUT) signoff yosys verilator
OPENROAD ?= openroad
export FLOW_HOME FLOW_BUILD

FLOW_RTL := rtl/canopus_pkg.sv $(filter-out rtl/canopus_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC := constraints/canopus_ats.sdc
FLOW_SETTINGS := flow/settings.tcl flow/macros.tcl tools/timer.tcl tools/repair.tcl

# settings of laypnr's own, which its sessions read through flow/settings.tcl
# They go to laypnr's sessions alone, since OpenROAD and sta have no such commands.
TIMER_SETTINGS := tools/timer.tcl
REPAIR_SETTINGS := tools/repair.tcl
ROUTER = TIMER_SETTINGS=$(TIMER_SETTINGS) REPAIR_SETTINGS=$(REPAIR_SETTINGS) $(LAYPNR)
FLOW_NETLIST := $(FLOW_BUILD)/synth/canopus_ats.v
FLOW_PLACED := $(FLOW_BUILD)/7_repair.def
FLOW_LOGS := $(FLOW_BUILD)/logs

# A stage reruns when the content of its inputs changes, not their dates. Each stage depends on a
# signature file of its inputs' checksums and settings, which is rewritten only when one changes.
FLOW_SIGNATURES := $(FLOW_BUILD)/signatures
stage_signature = $(FLOW_SIGNATURES)/$(1).sig
define write_signature
	@mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); \
		echo "GRADE=$(GRADE)$(if $(filter compact,$(OUTLINE)), OUTLINE=compact)$(if $(filter wide,$(MEMORY)), MEMORY=wide) $(SIGNATURE_SETTINGS)"; } > $@.new; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "signature: $(@F) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Run a command into a log, show its tail, and keep its exit status.
flow_logged = mkdir -p $(FLOW_LOGS); { $(2); } > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	tail -n 12 $(FLOW_LOGS)/$(1).log; exit $$status

.PHONY: synth floorplan place place-check place-early place-image

synth: $(FLOW_NETLIST)

floorplan: $(FLOW_BUILD)/3_pdn.odb

place: $(FLOW_PLACED)

# synthesis
# The trial settings default to the release's; tools/synth.tcl describes them. SYNTH_DEFINES holds the
# Verilog defines of the part.
SYNTH_GOAL ?= balanced
SYNTH_POWER ?= 0
SYNTH_FRACTIONAL ?= 1
SYNTH_PERIOD ?=
SYNTH_DEFINES ?=
SYNTH_SETTINGS = SYNTH_GOAL=$(SYNTH_GOAL) SYNTH_POWER=$(SYNTH_POWER) SYNTH_FRACTIONAL=$(SYNTH_FRACTIONAL) \
	$(if $(SYNTH_PERIOD),SYNTH_PERIOD=$(SYNTH_PERIOD))$(if $(SYNTH_DEFINES), SYNTH_DEFINES="$(SYNTH_DEFINES)")

# SRAM masters that the part's RTL instantiates, largest first, each with its LEF and Liberty in the kit
SRAM_MASTERS = $(or $(shell python3 scripts/rtl_macros.py --top canopus_ats --platform $(FLOW_HOME)/platforms/asap7 \
	$(addprefix --define ,$(SYNTH_DEFINES)) $(FLOW_RTL)),$(error no SRAM masters found in the RTL))

$(call stage_signature,synth): SIGNATURE_SETTINGS = $(SYNTH_SETTINGS)
$(call stage_signature,synth): tools/synth.tcl scripts/rtl_macros.py $(FLOW_SDC) $(FLOW_RTL) FORCE
	$(write_signature)

ifeq ($(OUTLINE)-$(MEMORY),compact-standard)
# The compact part takes the 900 MHz part's netlist and synthesis stages, so both parts hold one netlist.
STANDARD_SYNTH := build/flow/synth

$(FLOW_NETLIST): FORCE
	$(MAKE) --no-print-directory OUTLINE=standard GRADE=900 synth
	mkdir -p $(FLOW_BUILD)/synth
	rsync -a --delete $(STANDARD_SYNTH)/ $(FLOW_BUILD)/synth/
else
$(FLOW_NETLIST): $(call stage_signature,synth)
	$(call flow_logged,synth,$(SYNTH_SETTINGS) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SRAMS="$(SRAM_MASTERS)" \
		$(GATESYN) tools/synth.tcl $(FLOW_BUILD)/synth $(FLOW_SDC) $(FLOW_RTL))
endif

# pin order
flow/pin_order.txt: scripts/make_pin_order.py
	python3 scripts/make_pin_order.py $@

# layout stages, each reading the database of the one before
$(call stage_signature,1_floorplan): $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/1_floorplan.odb: $(call stage_signature,1_floorplan)
	$(call flow_logged,1_floorplan,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/floorplan.tcl)

$(call stage_signature,2_pins): $(FLOW_BUILD)/1_floorplan.odb flow/pins.tcl flow/pin_order.txt $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/2_pins.odb: $(call stage_signature,2_pins)
	$(call flow_logged,2_pins,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/pins.tcl)

$(call stage_signature,3_pdn): $(FLOW_BUILD)/2_pins.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/3_pdn.odb: $(call stage_signature,3_pdn)
	$(call flow_logged,3_pdn,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/pdn.tcl)

$(call stage_signature,4_scan_replace): $(FLOW_BUILD)/3_pdn.odb flow/scan_replace.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/4_scan_replace.odb: $(call stage_signature,4_scan_replace)
	$(call flow_logged,4_scan_replace,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/scan_replace.tcl)

$(call stage_signature,5_place): $(FLOW_BUILD)/4_scan_replace.odb flow/place.tcl $(FLOW_SDC) $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/5_place.odb: $(call stage_signature,5_place)
	$(call flow_logged,5_place,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/place.tcl)

$(call stage_signature,5_spares): $(FLOW_BUILD)/5_place.odb flow/spares.tcl $(FLOW_SDC) $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/5_spares.odb: $(call stage_signature,5_spares)
	$(call flow_logged,5_spares,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/spares.tcl)

$(call stage_signature,6_scan_stitch): $(FLOW_BUILD)/5_spares.odb flow/scan_stitch.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_BUILD)/6_scan_stitch.odb: $(call stage_signature,6_scan_stitch)
	$(call flow_logged,6_scan_stitch,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/scan_stitch.tcl)

$(call stage_signature,7_repair): $(FLOW_BUILD)/6_scan_stitch.odb flow/repair.tcl flow/scan_enable.tcl $(FLOW_SETTINGS) FORCE
	$(write_signature)

$(FLOW_PLACED): $(call stage_signature,7_repair)
	$(call flow_logged,7_repair,$(ROUTER) -threads $(FLOW_THREADS) -exit flow/repair.tcl)

# checks and picture of the placement
place-check: $(FLOW_PLACED)
	python3 scripts/check_floorplan.py $(FLOW_PLACED) --chains $(FLOW_BUILD)/scan_chains.txt --spares $(FLOW_BUILD)/spares.txt \
		--memory $(MEMORY)

place-early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED)

place-image: $(FLOW_PLACED)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(FLOW_THREADS) -no_init -exit flow/placement_image.tcl
