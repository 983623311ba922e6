# Bench runs with checkers bound into the RTL, outside CI

# The sign-off command's design check refuses a bind in the bench, and its
# mutated designs are flattened, so these runs go beside it in the simulator.
# Each target runs all twelve bench runs of the top. A target on a change
# passes only when some run fails on a checker's own message.
BOUND_CHECKERS := tb/pdcp_delivery_checks.sv tb/pdcp_lane_checks.sv
BOUND_CHECKERS_REVB := $(REVB_DIR)/tb/pdcp_delivery_checks.sv $(REVB_DIR)/tb/pdcp_lane_checks.sv \
  $(REVB_DIR)/tb/pdcp_revb_checks.sv
BOUND_MUTANTS := delivery_109 top_91 lane_101 lane_106 top_1 top_94 top_101
BOUND_CHANGES_REVB := revb_ooo_handle_read revb_ooo_output_wait revb_beyond_clear_first

.PHONY: bound-checks bound-checks-revb bound-checks-caught

bound-checks:
	tools/bound_bench.sh designs/pdcp_top.json build/bound/reva $(BOUND_CHECKERS)

bound-checks-revb: revb-sources
	tools/bound_bench.sh designs/pdcp_top_revb.json build/bound/revb $(BOUND_CHECKERS_REVB)

# Mutants of revision A and hand-made changes of revision B's patched logic
bound-checks-caught: revb-sources
	@failed=""; \
	for name in $(BOUND_MUTANTS) $(BOUND_CHANGES_REVB); do \
	  case $$name in \
	    revb_*) design=designs/pdcp_top_revb.json; checkers="$(BOUND_CHECKERS_REVB)" ;; \
	    *) design=designs/pdcp_top.json; checkers="$(BOUND_CHECKERS)" ;; \
	  esac; \
	  if tools/bound_bench.sh $$design build/bound/$$name $$checkers -- tests/cases/mutants/$$name.patch; then \
	    echo "bound checks: $$name NOT caught"; failed="$$failed $$name"; \
	  elif grep -qs 'ERROR: .*_checks.sv' build/bound/$$name/*.log; then \
	    echo "bound checks: $$name caught"; \
	  else \
	    echo "bound checks: $$name failed without a checker's message"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bound checks: FAIL:$$failed"; exit 1; fi; \
	echo "bound checks: PASS, every change caught"
