# PDCP receive engine

SHELL := bash

include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include tools/owncheck.mk
-include tools/mutant_proof.mk
-include tools/eco.mk
include eco/revb.mk

# Judge the lane on its placement once the layout flow is present
ifneq ($(wildcard tools/pnr.mk),)
EARLY_pdcp_lane := build/pdcp_lane/place/pdcp_lane.def
EQUIV_LANE_NETLIST := build/pdcp_lane/place/pdcp_lane.v
early-lane equiv-lane: place-lane
early-top: abstract-lane abstract-delivery
endif

.PHONY: model bench ci signoff records prove-mutants

# Formal checks of surviving mutants against the RTL, outside CI
# Each check applies tests/cases/mutants/NAME.patch to a copy of rtl/ in
# build/mutants/NAME and passes only on a proof. A single-design check runs
# through prove.sh, a comparison of the original and mutated copies through
# prove_pair.sh.
MUTANT_PROOFS := lane_100
MUTANT_PAIR_PROOFS := lane_19
prove-mutants: mutant-proofs-delivery-top
	@for name in $(MUTANT_PROOFS); do bash tests/cases/mutants/prove.sh $$name || exit 1; done
	@for name in $(MUTANT_PAIR_PROOFS); do bash tests/cases/mutants/prove_pair.sh $$name || exit 1; done
prove-mutant-%:
	bash tests/cases/mutants/$(if $(filter $*,$(MUTANT_PAIR_PROOFS)),prove_pair.sh,prove.sh) $*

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
	@echo "ci: revision B bench"
	$(MAKE) bench-revb REVB_CHECKS=lock,design,bench REVB_JOBS=8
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
# partitions side by side and then the top, whose level check reads their
# verdicts, then the project's own checks. Each step runs even when an
# earlier one fails, and the target fails at the end if any did.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 7
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) synth
	$(MAKE) -j 2 route-lane route-delivery
	$(MAKE) route-top
	@failed=""; \
	echo "signoff: pdcp_lane and pdcp_delivery"; \
	signoff run signoff/pdcp_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_pdcp_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/pdcp_delivery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > build/signoff_pdcp_delivery.log 2>&1 & delivery=$$!; \
	wait $$lane || failed="$$failed pdcp_lane"; \
	wait $$delivery || failed="$$failed pdcp_delivery"; \
	tail -n 3 build/signoff_pdcp_lane.log build/signoff_pdcp_delivery.log; \
	echo "signoff: pdcp_top"; \
	signoff run signoff/pdcp_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed pdcp_top"; \
	for check in check-floorplan-lane check-floorplan-delivery check-floorplan-top scan-shift reset-xcheck \
	    clock-tree-lane clock-tree-delivery clock-tree-top vt-share flat-timing-lane flat-timing-delivery \
	    flat-timing-top ir-lane ir-delivery ir-top; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

# Records of a whole make signoff for runs/, read from its build folder:
# the worst paths and the checksums of the layouts at netlist freeze
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
records:
	python3 scripts/path_excerpts.py --commit $(RECORD_COMMIT) --out runs/paths.rst
	python3 scripts/freeze_sums.py --commit $(RECORD_COMMIT) --out runs/freeze.rst
