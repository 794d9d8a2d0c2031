# Canopus-ATS build

SHELL := /bin/bash
.DEFAULT_GOAL := place
SIGNOFF_CONFIG := signoff/canopus_ats.toml

include tools/flow.mk
include tools/backend.mk
include tools/checks.mk

.PHONY: model-test vectors bench signoff signoff-layout handoff ci ci-function ci-flow ci-equiv ci-early ci-floorplan clean

# reference model
model-test:
	python3 -m unittest discover model

vectors:
	python3 model/gen_vectors.py

# testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# full rebuild to GDS, sign-off and the project's own checks
signoff: final views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) backend-checks ir-map

# hand-off views
handoff: final views
	mkdir -p build/handoff
	cp $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) build/handoff/
	cp $(VIEW_DIR)/* build/handoff/

# continuous integration stages
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: place place-gate

ci-equiv: place-equiv

ci-early: $(FLOW_PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED) --out build/signoff/early

ci-floorplan: place-check

ci: 
	.ci/run

clean:
	rm -rf build/flow build/backend build/signoff
