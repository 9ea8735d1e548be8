SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/binturong.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include scripts/checks.mk
include flow/signoff.mk
include flow/views.mk
include eco/depth.mk

.PHONY: help cases model-test bench function early-check floorplan-check scan-check ci

help:
	@echo "make ci          checks run on every landing (function, model, flow to placement, early sign-off, floorplan, layout check cases)"
	@echo "make bench       the testbench runs on the RTL"
	@echo "make function    bench, coverage and mutants"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make place       synthesis, floorplan and global placement"
	@echo "make signoff     the whole chip to GDS, then sign-off and the own checks"
	@echo "make views       GDS, abstract, timing models, netlists, SPEF and SDC of the signed layout in build/views"

cases:
	python3 tests/gen_cases.py

model-test:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

early-check: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early -j $(SIGNOFF_CORES)

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACED_ODB)

PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v

$(PLACED_NETLIST): $(PLACED_ODB)
	NETLIST_ODB=$< NETLIST_OUT=$@ openroad -exit -no_init scripts/write_netlist.tcl

scan-check: $(PLACED_NETLIST)
	python3 scripts/scan_shift_sim.py $< --folder build/scan_shift

ci: model-test function place-checks early-check floorplan-check scan-check layout-check-cases
