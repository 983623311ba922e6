# Revision B sources and bench

# Revision A's rtl/, tb/ and model/ are copied to build/revb/ and the patches
# are applied there in this order, so that revision A's own files never change.
REVB_DIR := build/revb
REVB_PATCHES := eco/revb_lane.patch eco/revb_delivery.patch eco/revb_bench.patch
REVB_JOBS ?= 3
REVB_CHECKS ?= lock,design,bench,mutants
REVB_OUT ?= build/sg_bench_revb

.PHONY: revb-sources revb-source bench-revb

# Copy the sources and apply every patch; a patch that needs fuzz or leaves a
# reject stops the build with the copy removed.
revb-sources:
	@rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/model
	@mkdir -p $(REVB_DIR)
	@cp -r rtl tb model $(REVB_DIR)/
	@for patch_file in $(REVB_PATCHES); do \
	  echo "revb: applying $$patch_file"; \
	  if ! patch -d $(REVB_DIR) -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -s -r - < $$patch_file; then \
	    echo "revb: $$patch_file does not apply cleanly"; \
	    rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb $(REVB_DIR)/model; \
	    exit 1; \
	  fi; \
	done
	@echo "revb: sources ready in $(REVB_DIR)"

revb-source: revb-sources

# Design, bench and mutant checks of the revision B top on the patched copy
bench-revb: revb-sources
	signoff run signoff/pdcp_top_revb.toml --only $(REVB_CHECKS) --out $(REVB_OUT) -j $(REVB_JOBS)
