# Merge unit benches

RTL   ?= ../../../rtl
CASES ?= ../../cases
BUILD ?= $(abspath ../../../build/unit_merge)
SEED  ?= 1
ROWS  ?= 2000
COUNT ?= 400000
JOBS  ?= 4

VERILATOR_FLAGS := --binary --timing --assert -O2 -j $(JOBS) -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC

FP_SOURCES   := merge_reference.sv tb_fp.sv $(RTL)/fp_mul.sv $(RTL)/fp_add.sv $(RTL)/fp_exp2.sv $(RTL)/fp_recip.sv \
                host_float.cpp
PATH_SOURCES := merge_reference.sv clock_gate.sv $(wildcard $(RTL)/fp_*.sv) $(RTL)/merge_lane.sv \
                $(RTL)/merge_scalar.sv $(RTL)/partial_store.sv $(RTL)/merge_path.sv tb_merge_path.sv

.PHONY: all fp path4 path2 vectors4 vectors2 lint wide path4w path2w vectors4w vectors2w lint-wide clean

all: fp path4 path2 vectors4 vectors2 lint

# the same benches on the wide-memory store
wide: path4w path2w vectors4w vectors2w lint-wide

WIDE := +define+CANOPUS_WIDE_MEMORY

fp:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/fp --top-module tb_fp $(abspath $(FP_SOURCES))
	$(BUILD)/fp/Vtb_fp +count=$(COUNT)

path4 path2: path%:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ -GLANES=$* --top-module tb_merge_path $(abspath $(PATH_SOURCES))
	$(BUILD)/$@/Vtb_merge_path +seed=$(SEED) +rows=$(ROWS)

path4w path2w: path%w:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(WIDE) --Mdir $(BUILD)/$@ -GLANES=$* --top-module tb_merge_path $(abspath $(PATH_SOURCES))
	$(BUILD)/$@/Vtb_merge_path +seed=$(SEED) +rows=$(ROWS)

LINT_SOURCES := $(abspath clock_gate.sv $(wildcard $(RTL)/fp_*.sv) $(RTL)/merge_lane.sv $(RTL)/merge_scalar.sv \
                $(RTL)/partial_store.sv $(RTL)/merge_path.sv)

VECTOR_SOURCES := clock_gate.sv $(wildcard $(RTL)/fp_*.sv) $(RTL)/merge_lane.sv $(RTL)/merge_scalar.sv \
                  $(RTL)/partial_store.sv $(RTL)/merge_path.sv tb_vectors.sv

vectors4 vectors2: vectors%:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$@ -GLANES=$* -GCASES='"$(abspath $(CASES))"' \
	  --top-module tb_vectors $(abspath $(VECTOR_SOURCES))
	$(BUILD)/$@/Vtb_vectors

vectors4w vectors2w: vectors%w:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(WIDE) --Mdir $(BUILD)/$@ -GLANES=$* -GCASES='"$(abspath $(CASES))"' \
	  --top-module tb_vectors $(abspath $(VECTOR_SOURCES))
	$(BUILD)/$@/Vtb_vectors

# The gathered words are written from three blocks, one behind each word's own clock gate, and each block writes
# only its word, so the array's several drivers are expected.
lint:
	verilator --lint-only -Wall -Wno-MULTIDRIVEN -GLANES=4 --top-module merge_path $(LINT_SOURCES)
	verilator --lint-only -Wall -Wno-MULTIDRIVEN -GLANES=2 --top-module merge_path $(LINT_SOURCES)
	yosys -q -p 'read_slang $(LINT_SOURCES); hierarchy -top merge_path; proc; check -assert'

# The wide store gathers seven words, each behind its own clock gate. Both lane counts are linted before the
# target fails, so one report shows every warning.
lint-wide:
	yosys -q -p 'read_slang -D CANOPUS_WIDE_MEMORY $(LINT_SOURCES); hierarchy -top merge_path; proc; check -assert'
	yosys -q -p 'read_slang -D CANOPUS_WIDE_MEMORY -G LANES=2 $(LINT_SOURCES); hierarchy -top merge_path; proc; check -assert'
	status=0; for lanes in 4 2; do \
	  echo "lint merge_path, wide store, LANES=$$lanes"; \
	  verilator --lint-only -Wall -Wno-MULTIDRIVEN $(WIDE) -GLANES=$$lanes --top-module merge_path $(LINT_SOURCES) || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
