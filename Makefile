# PDCP receive engine

SHELL := bash

include tools/synth.mk
-include tools/pnr.mk
-include tools/checks.mk
-include tools/owncheck.mk
-include tools/mutant_proof.mk
-include tools/eco.mk
-include tools/handoff.mk
include eco/revb.mk
-include tools/bound_checks.mk
-include tools/owncheck_revb.mk
-include tools/draws.mk

# Judge the lane on its placement once the layout flow is present
ifneq ($(wildcard tools/pnr.mk),)
EARLY_pdcp_lane := build/pdcp_lane/place/pdcp_lane.def
EQUIV_LANE_NETLIST := build/pdcp_lane/place/pdcp_lane.v
early-lane equiv-lane: place-lane
early-top: abstract-lane abstract-delivery
endif

.PHONY: model model-revb bench ci signoff records pictures-record prove-mutants

# Formal checks of surviving mutants against the RTL, outside CI
# Each check applies tests/cases/mutants/NAME.patch to a copy of rtl/ in
# build/mutants/NAME and passes only on a proof. A single-design check runs
# through prove.sh, a comparison of the original and mutated copies through
# prove_pair.sh.
# lane_100 answered a survivor of the lane draw of commit a670e18, in a
# handle store that the lane no longer has; its files stay and run there.
MUTANT_PROOFS :=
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

# Revision B's pipeline model, run from a patched copy of model/
# Its limit is 450 s, because the run took 230 to 282 s on a loaded machine.
model-revb:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rm -rf build/revb_model
	mkdir -p build/revb_model
	cp -r model build/revb_model/
	@echo "model-revb: applying eco/revb_model.patch"
	@patch -d build/revb_model -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -s -r - < eco/revb_model.patch \
	  || { echo "model-revb: eco/revb_model.patch does not apply cleanly"; exit 1; }
	MODEL_BUILD=$(CURDIR)/build/revb_model/work MODEL_LIST="pdcp_messages pdcp_pipeline" MODEL_TIME_LIMIT=$${MODEL_TIME_LIMIT:-450} \
	  bash build/revb_model/model/run.sh

# Bench, design description and mutants of the top
bench:
	signoff run signoff/pdcp_top.toml --only lock,design,bench,mutants -j 8

# Everything that CI runs, in order
ci:
	@echo "ci: bench"
	$(MAKE) bench
	@echo "ci: revision B bench"
	$(MAKE) bench-revb REVB_CHECKS=lock,design,bench REVB_JOBS=8
	@echo "ci: bound checkers on both revisions, and the changes they catch"
	$(MAKE) bound-checks bound-checks-revb bound-checks-caught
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

# Both revisions from synthesis to GDS, the sign-off command on each level,
# then the project's own checks and the bound-checker runs of the bench.
# Revision B's partitions come from revision A's routed ones by the ECO
# scripts, and its top is revision A's routed top written again with
# revision B's partition abstracts. The two revisions are
# signed off side by side, each with its partitions first and its top after
# them, since a top's level check reads their verdicts. Each step runs even
# when an earlier one fails, and the target fails at the end if any did.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_TOP_JOBS ?= 7
SIGNOFF_ARGS ?=
OWNCHECKS := check-floorplan-lane check-floorplan-delivery check-floorplan-top scan-shift reset-xcheck \
  clock-tree-lane clock-tree-delivery clock-tree-top vt-share flat-timing-lane flat-timing-delivery \
  flat-timing-top ir-lane ir-delivery ir-top
signoff:
	$(MAKE) synth
	$(MAKE) -j 2 route-lane route-delivery
	$(MAKE) -j 3 route-top eco-lane eco-delivery
	$(MAKE) synth-revb revb-top
	$(MAKE) handoff
	@failed=""; \
	bash scripts/signoff_levels.sh "" $(SIGNOFF_JOBS) $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) > build/signoff_reva.log 2>&1 & reva=$$!; \
	bash scripts/signoff_levels.sh _revb $(SIGNOFF_JOBS) $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) > build/signoff_revb.log 2>&1 & revb=$$!; \
	wait $$reva || failed="$$failed revision-A"; \
	wait $$revb || failed="$$failed revision-B"; \
	cat build/signoff_reva.log build/signoff_revb.log; \
	for check in $(OWNCHECKS) $(OWNCHECKS_REVB) bound-checks bound-checks-revb bound-checks-caught; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both revisions, every level and check passed"

# Records of a whole make signoff for runs/, read from its build folder:
# the worst paths and the checksums of the layouts at netlist freeze
RECORD_COMMIT ?= $(shell git rev-parse --short HEAD)
records: pictures-record
	python3 scripts/path_excerpts.py --commit $(RECORD_COMMIT) --out runs/paths.rst
	python3 scripts/freeze_sums.py --commit $(RECORD_COMMIT) --out runs/freeze.rst

# Copy the layout pictures of the build into runs/
RECORD_PICTURES := $(foreach level,pdcp_lane pdcp_delivery pdcp_top,$(foreach view,place route congestion,$(level)_$(view).png))
pictures-record: pictures
	@for picture in $(RECORD_PICTURES); do \
	  cp build/$${picture%_*}/pictures/$$picture runs/$$picture; \
	  echo "records: runs/$$picture"; \
	done

# Readings of revision A on revision B's footing: flat timing on the
# flow's extraction of the routed netlists, and the top's IR drop with
# revision A's routed partitions, each into a folder of its own
.PHONY: revb-footing
revb-footing:
	$(MAKE) flat-timing-lane-revb flat-timing-delivery-revb flat-timing-top-revb \
	  REVB_CHECK_DIR=build/owncheck/reva_flow \
	  REVB_NETLIST_pdcp_lane=build/pdcp_lane/route/pdcp_lane.v \
	  REVB_SPEF_pdcp_lane=build/pdcp_lane/views/pdcp_lane.spef \
	  REVB_NETLIST_pdcp_delivery=build/pdcp_delivery/route/pdcp_delivery.v \
	  REVB_SPEF_pdcp_delivery=build/pdcp_delivery/views/pdcp_delivery.spef
	$(MAKE) ir-top-revb REVB_CHECK_DIR=build/owncheck/reva_final \
	  REVB_ODB_pdcp_lane=build/revb/pdcp_lane/source/pdcp_lane.odb \
	  REVB_ODB_pdcp_delivery=build/revb/pdcp_delivery/source/pdcp_delivery.odb

# Record of the own checks on both revisions, read from the logs of
# make owncheck-revb, revision A's own checks and make revb-footing. The
# runs on bad copies are read from build/revb_bad where it exists, and are
# otherwise carried over from the committed record with their commit.
.PHONY: records-revb
records-revb:
	python3 scripts/revb_checks_record.py --commit $(RECORD_COMMIT) --out runs/revb_checks.rst
