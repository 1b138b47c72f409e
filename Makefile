# Colonsay-HAD build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
CONFIG := signoff/colonsay_had.toml

include tools/tools.mk
include flow/flow.mk
include model/model.mk

.PHONY: help ci bench-signoff mutants coverage

help:
	@echo "make ci          checks run on every landing (bench in both simulators, mutants, coverage, model, stream, floor, control, survivor and STATUS reset cases, flow to placement, equivalence, early sign-off)"
	@echo "make bench-signoff  sign-off's design and bench checks on the RTL"
	@echo "make model-test  the reference model's own tests"
	@echo "make gds views   the layout from synthesis to GDS, and the hand-off views"
	@echo "make signoff     the whole sign-off of the layout at both grades (160 MHz and the requirements' 140 MHz), then the own checks"
	@echo "make own-checks  scan shift and four-state simulations of the routed netlist"
	@echo "make spare-report  the spare groups of the routed layout, their ties and the nearest group to each lane and unit"

# Sign-off's function checks on the RTL
bench-signoff:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff-mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff-coverage

# Everything CI runs, in order
ci: tools-present bench-signoff bench-four-state mutants coverage model-test stream-cases stream-cases-fault \
    floor-cases floor-cases-fault control-cases control-cases-fault survivor-cases survivor-cases-fault \
    status-reset-cases status-reset-cases-fault \
    sram-lead-fault electrical-fault flow-ci flow-check-fault equivalence early check-floorplan check-floorplan-fault \
    spare-placed spare-placed-fault
