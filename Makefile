# PDCP receive engine

SHELL := bash

include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include tools/owncheck.mk

# Judge the lane on its placement once the layout flow is present
ifneq ($(wildcard tools/pnr.mk),)
EARLY_pdcp_lane := build/pdcp_lane/place/pdcp_lane.def
EQUIV_LANE_NETLIST := build/pdcp_lane/place/pdcp_lane.v
early-lane equiv-lane: place-lane
endif

.PHONY: model bench ci signoff

# Protocol models, outside CI
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run.sh

# Bench, design description and mutants of the top
bench:
	signoff run signoff/pdcp_top.toml --only lock,design,bench,mutants -j 8

# Everything that CI runs, in order
ci:
	@echo "ci: bench"
	$(MAKE) bench
	@echo "ci: synthesis"
	$(MAKE) synth
	@echo "ci: lane floorplan, placement and their checks"
	$(MAKE) place-lane
	$(MAKE) check-floorplan-lane
	$(MAKE) scan-shift-lane reset-xcheck-lane
	@echo "ci: early sign-off"
	$(MAKE) early
	@echo "ci: lane equivalence"
	$(MAKE) equiv-lane
	@echo "ci: PASS"

# Sign-off of what is built so far
signoff: bench early
