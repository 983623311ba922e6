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
early-top: abstract-lane abstract-delivery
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
	@echo "ci: layouts of every level to GDS"
	$(MAKE) -j 2 route-lane route-delivery
	$(MAKE) route-top
	$(MAKE) clock-tree-lane clock-tree-delivery clock-tree-top
	@echo "ci: early sign-off"
	$(MAKE) early
	@echo "ci: lane equivalence"
	$(MAKE) equiv-lane
	@echo "ci: PASS"

# Every level from synthesis to GDS, the sign-off command on each, the
# partitions first since the top's level check reads their verdicts, then
# the project's own checks. Each step runs even when an earlier one fails,
# and the target fails at the end if any did.
SIGNOFF_LEVELS := pdcp_lane pdcp_delivery pdcp_top
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) synth
	$(MAKE) -j 2 route-lane route-delivery
	$(MAKE) route-top
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed="$$failed $$level"; \
	done; \
	for check in check-floorplan-lane check-floorplan-delivery check-floorplan-top scan-shift reset-xcheck \
	    clock-tree-lane clock-tree-delivery clock-tree-top vt-share flat-timing-lane flat-timing-delivery \
	    flat-timing-top ir-lane ir-delivery ir-top; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
