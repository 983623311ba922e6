# Revision B ECOs on revision A's routed partitions with laypnr

.PHONY: eco-lane eco-delivery eco-timing-lane eco-timing-delivery

ECO_LEVELS := pdcp_lane pdcp_delivery
eco_script_pdcp_lane := flow/eco/lane_ooo.tcl
eco_script_pdcp_delivery := flow/eco/delivery_beyond.tcl
eco_files = $(eco_script_$(1)) flow/eco/eco_procs.tcl flow/grt_pins.tcl \
  constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# The stock flow's settings of a level, with a work folder under build/revb
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/revb/$(1)/$(or $(2),orfs) \
  PDCP_ROOT=$(CURDIR) NUM_CORES=$(PNR_CORES) OPENROAD_EXE=$(PNR_TOOL) \
  ASAP7_USE_VT="$(PNR_VTS)" DONT_USE_CELLS="$(PNR_DONT_USE)" PDCP_REPORTS=$(CURDIR)/build/revb/$(1)/reports
eco_results = build/revb/$(1)/orfs/results/asap7/$(1)/base

define eco_level
# Key the ECO by the revision A database, the script and the constraints
build/revb/$(1)/eco.key: FORCE build/$(1)/route/$(1).odb
	@mkdir -p $$(@D)
	@python3 tools/pnr_key.py flow/$(1)/config.mk route - $$@ \
	  flow/$(1)/config.mk build/$(1)/route/$(1).odb $(call eco_files,$(1))

# Apply the ECO to a copy of the routed database
build/revb/$(1)/$(1).def: build/revb/$(1)/eco.key
	@rm -rf build/revb/$(1)/source && mkdir -p build/revb/$(1)/source
	@cp build/$(1)/route/$(1).odb build/$(1)/route/$(1).sdc build/revb/$(1)/source/
	@echo "eco: $(1), log in build/revb/$(1)/eco.log"
	@start=$$$$(date +%s); \
	$(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/$(eco_script_$(1)) RUN_LOG_NAME_STEM=eco_revb \
	  ECO_SOURCE_ODB=$(CURDIR)/build/revb/$(1)/source/$(1).odb ECO_DIR=$(CURDIR)/build/revb/$(1) \
	  ECO_HOLD_MARGIN=5 > build/revb/$(1)/eco.log 2>&1; status=$$$$?; \
	  grep -E '^eco: ' build/revb/$(1)/eco.log; \
	  grep -q '^eco: done' build/revb/$(1)/eco.log || { tail -n 30 build/revb/$(1)/eco.log; rm -f $$@; exit 1; }; \
	  [ $$$$status -eq 0 ] || { rm -f $$@; exit 1; }; \
	  echo "eco: $(1) took $$$$(( $$$$(date +%s) - start )) s"

# Stream the GDS from the patched DEF, as the stock flow streams revision A's
build/revb/$(1)/$(1).gds: build/revb/$(1)/$(1).def
	@mkdir -p $(call eco_results,$(1))
	@cp build/revb/$(1)/$(1).def $(call eco_results,$(1))/6_final.def
	@cp build/revb/$(1)/$(1).odb $(call eco_results,$(1))/6_final.odb
	@$(call eco_flow,$(1)) do-gds > build/revb/$(1)/gds.log 2>&1 || { tail -n 20 build/revb/$(1)/gds.log; exit 1; }
	@cp $(call eco_results,$(1))/6_final.gds $$@
	@echo "eco: $$@ written"

# Hand-off views of the patched partition, one corner a session as for
# revision A, and the LEF of revision A's database to compare with
build/revb/$(1)/views/$(1).lef: build/revb/$(1)/$(1).def flow/abstract.tcl
	@mkdir -p $$(@D) build/revb/$(1)/views_reva
	@$(call pnr_view_sdc,$(1)) > build/revb/$(1)/views/$(1)_views.sdc
	@cp build/revb/$(1)/$(1).spef build/revb/$(1)/views/$(1).spef
	@cp build/revb/$(1)/source/$(1).sdc build/revb/$(1)/views/$(1).sdc
	@for corner in $(PNR_VIEW_CORNERS); do \
	  echo "eco: $(1) timing view at $$$$corner"; \
	  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(MACRO_LIBS)' \
	    ABSTRACT_ODB=$(CURDIR)/build/revb/$(1)/$(1).odb \
	    ABSTRACT_SPEF=$(CURDIR)/build/revb/$(1)/views/$(1).spef \
	    ABSTRACT_SDC=$(CURDIR)/build/revb/$(1)/views/$(1)_views.sdc ABSTRACT_DIR=$(CURDIR)/build/revb/$(1)/views \
	    > build/revb/$(1)/views/abstract_$$$$corner.log 2>&1 || { tail -n 20 build/revb/$(1)/views/abstract_$$$$corner.log; exit 1; }; \
	done
	@$(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/lef.tcl RUN_LOG_NAME_STEM=lef_reva \
	  LEF_ODB=$(CURDIR)/build/revb/$(1)/source/$(1).odb LEF_FILE=$(CURDIR)/build/revb/$(1)/views_reva/$(1).lef \
	  > build/revb/$(1)/views_reva/lef.log 2>&1 || { tail -n 20 build/revb/$(1)/views_reva/lef.log; exit 1; }
	@if cmp -s build/revb/$(1)/views/$(1).lef build/revb/$(1)/views_reva/$(1).lef; then \
	  echo "eco: PASS, the LEF of revision B equals revision A's"; \
	else \
	  diff build/revb/$(1)/views_reva/$(1).lef build/revb/$(1)/views/$(1).lef | head -n 20; \
	  echo "eco: FAIL, the LEF of revision B differs from revision A's"; rm -f $$@; exit 1; \
	fi

# Setup and hold of revision A and revision B at both corners in both modes
.PHONY: eco-timing-$(1)
eco-timing-$(1): build/revb/$(1)/views/$(1).lef flow/eco/timing.tcl
	@rm -rf build/revb/$(1)/timing && mkdir -p build/revb/$(1)/timing
	@for run in reva:func reva:shift revb:func revb:shift; do \
	  revision=$$$${run%:*}; mode=$$$${run#*:}; \
	  case $$$$revision in \
	    reva) odb=build/revb/$(1)/source/$(1).odb;; \
	    revb) odb=build/revb/$(1)/$(1).odb;; \
	  esac; \
	  log=build/revb/$(1)/timing/$$$${revision}_$$$$mode.log; \
	  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$$$${revision}_$$$$mode \
	    TIMING_ODB=$(CURDIR)/$$$$odb TIMING_LABEL=$$$$revision TIMING_MODE=$$$$mode \
	    TIMING_DIR=$(CURDIR)/build/revb/$(1)/timing > $$$$log 2>&1 || { tail -n 20 $$$$log; exit 1; }; \
	  grep -q '^timing: done' $$$$log || { tail -n 20 $$$$log; exit 1; }; \
	  grep '^timing: ' $$$$log | grep -v done; \
	done
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

eco-lane: build/revb/pdcp_lane/views/pdcp_lane.lef build/revb/pdcp_lane/pdcp_lane.gds
eco-delivery: build/revb/pdcp_delivery/views/pdcp_delivery.lef build/revb/pdcp_delivery/pdcp_delivery.gds
eco-timing-lane: eco-timing-pdcp_lane
eco-timing-delivery: eco-timing-pdcp_delivery

# ECO a's queries alone on bad copies of revision A's routed lane. A renamed
# select and a select behind a buffer must be found. A select split over
# copies of its driver, a second net on a select's bits, a split release
# term, a select that reaches its bits in both polarities, a select whose
# other load reaches another event bit, a handle word without hd_ok, a
# handle word with a load outside the walk, a park branch merged with the
# hold override and a park term without its reset must stop the script
# with its message. The copy script writes what each case expects into
# expect.txt beside the copy. The script's own output goes into a folder
# below, so that a script without the query-only stop can't overwrite the
# copy.
ECO_BAD_CASES := renamed buffered cloned cloned_ahead doubled handle_split inverted select_leak \
  handle_word_lost handle_word_shared branch_merged reset_lost
.PHONY: eco-lane-bad-inputs
eco-lane-bad-inputs: build/pdcp_lane/route/pdcp_lane.odb
	@failed=""; \
	for case in $(ECO_BAD_CASES); do \
	  dir=build/revb/pdcp_lane/bad/$$case; rm -rf $$dir; mkdir -p $$dir; \
	  echo "eco-bad: $$case, logs in $$dir"; \
	  $(call eco_flow,pdcp_lane,bad/orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/lane_bad_layout.tcl \
	    RUN_LOG_NAME_STEM=bad_$$case ECO_SOURCE_ODB=$(CURDIR)/build/pdcp_lane/route/pdcp_lane.odb \
	    BAD_CASE=$$case BAD_DIR=$(CURDIR)/$$dir > $$dir/copy.log 2>&1; \
	  grep -E '^(bad|eco): ' $$dir/copy.log; \
	  if [ ! -s $$dir/pdcp_lane.odb ] || [ ! -s $$dir/expect.txt ]; then \
	    tail -n 20 $$dir/copy.log; echo "eco-bad: FAIL, $$case, no bad copy written"; failed="$$failed $$case"; continue; \
	  fi; \
	  $(call eco_flow,pdcp_lane,bad/orfs) run RUN_SCRIPT=$(CURDIR)/$(eco_script_pdcp_lane) \
	    RUN_LOG_NAME_STEM=query_$$case ECO_SOURCE_ODB=$(CURDIR)/$$dir/pdcp_lane.odb ECO_DIR=$(CURDIR)/$$dir/eco \
	    ECO_HOLD_MARGIN=5 ECO_QUERY_ONLY=1 > $$dir/eco.log 2>&1; status=$$?; \
	  grep -E '^eco: (select|handle|FAIL|queries)' $$dir/eco.log; \
	  outcome=$$(sed -n 1p $$dir/expect.txt); text=$$(sed -n 2p $$dir/expect.txt); \
	  if ! grep -qF -- "$$text" $$dir/eco.log; then \
	    echo "eco-bad: FAIL, $$case, the log lacks: $$text"; failed="$$failed $$case"; \
	  elif [ $$outcome = pass ] && { [ $$status -ne 0 ] || ! grep -q '^eco: queries done' $$dir/eco.log; }; then \
	    tail -n 20 $$dir/eco.log; echo "eco-bad: FAIL, $$case, the script ended with exit $$status, not at its query-only stop"; failed="$$failed $$case"; \
	  elif [ $$outcome = fail ] && [ $$status -eq 0 ]; then \
	    echo "eco-bad: FAIL, $$case, the queries passed"; failed="$$failed $$case"; \
	  else \
	    echo "eco-bad: PASS, $$case, the queries $$( [ $$outcome = pass ] && echo passed || echo stopped) as expected"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-bad: FAIL:$$failed"; exit 1; fi; \
	echo "eco-bad: PASS, every bad copy gave its expected answer"

# Equivalence of each patched netlist with the synthesis of revision A's RTL
# under the ECO's patch, register by register, and with that RTL itself. The
# revision B sources keep the patches in eco/.
.PHONY: eco-equiv-lane eco-equiv-delivery
ECO_PATCH_pdcp_lane ?= eco/revb_lane.patch
ECO_PATCH_pdcp_delivery ?= eco/revb_delivery.patch
eco-equiv-lane: build/revb/pdcp_lane/pdcp_lane.def
	bash tools/eco_eqcheck.sh pdcp_lane build/revb/pdcp_lane/pdcp_lane.v $(ECO_PATCH_pdcp_lane) rtl
eco-equiv-delivery: build/revb/pdcp_delivery/pdcp_delivery.def
	bash tools/eco_eqcheck.sh pdcp_delivery build/revb/pdcp_delivery/pdcp_delivery.v $(ECO_PATCH_pdcp_delivery) rtl

# Synthesis of revision B's RTL, which the sign-off command's equivalence
# check compares with each patched netlist. The sources come from the patched
# copy under build/revb, and the stamp keys the run by their content.
revb_synth_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1)_revb.json)

.PHONY: synth-revb
synth-revb: build/revb/pdcp_lane/synth/pdcp_lane.v build/revb/pdcp_delivery/synth/pdcp_delivery.v

define revb_synth_level
build/revb/$(1)/synth/inputs.sha256: FORCE revb-sources
	@mkdir -p $$(@D)
	@{ gatesyn --version; echo "vts $(SYNTH_VTS)"; sha256sum $$(call revb_synth_files,$(1)) constraints/$(1)_func.sdc \
	  tools/synth.tcl tools/synth_summary.py; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synth: $(1) revision B inputs changed"; fi

build/revb/$(1)/synth/$(1).v: build/revb/$(1)/synth/inputs.sha256
	@echo "synth: $(1) revision B with $(SYNTH_VTS), log in build/revb/$(1)/synth/$(1).log"
	@rm -rf build/revb/$(1)/synth/stages
	@gatesyn tools/synth.tcl $(1) build/revb/$(1)/synth constraints/$(1)_func.sdc "$(SYNTH_VTS)" \
	  $$(call revb_synth_files,$(1)) > build/revb/$(1)/synth/$(1).log 2>&1 \
	  || { tail -n 30 build/revb/$(1)/synth/$(1).log; exit 1; }
	@python3 tools/synth_summary.py $(1) build/revb/$(1)/synth
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call revb_synth_level,$(level))))

# Revision B's top: revision A's routed top read with revision B's partition
# abstracts by flow/eco/top_revb.tcl in laypnr, which checks each
# partition's size and pins against revision A's abstract and writes the
# top's own DEF and database. The GDS merge streams that DEF with revision B's
# partition layouts.
revb_top_results = build/revb/pdcp_top/orfs/results/asap7/pdcp_top/base
revb_top_lefs = build/revb/pdcp_lane/views/pdcp_lane.lef build/revb/pdcp_delivery/views/pdcp_delivery.lef
revb_top_reference_lefs = build/pdcp_lane/views/pdcp_lane.lef build/pdcp_delivery/views/pdcp_delivery.lef
.PHONY: revb-top
revb-top: build/revb/pdcp_top/pdcp_top.gds

build/revb/pdcp_top/pdcp_top.def: build/pdcp_top/route/pdcp_top.def $(revb_top_lefs) flow/eco/top_revb.tcl
	@rm -rf build/revb/pdcp_top/orfs && mkdir -p build/revb/pdcp_top
	@rm -f $@ build/revb/pdcp_top/pdcp_top.odb build/revb/pdcp_top/pdcp_top.gds
	@echo "eco: pdcp_top revision B layout, log in build/revb/pdcp_top/layout.log"
	@start=$$(date +%s); \
	$(call eco_flow,pdcp_top) run RUN_SCRIPT=$(CURDIR)/flow/eco/top_revb.tcl RUN_LOG_NAME_STEM=top_revb \
	  REVB_TOP_DEF=$(CURDIR)/build/pdcp_top/route/pdcp_top.def REVB_TOP_DIR=$(CURDIR)/build/revb/pdcp_top \
	  REVB_TOP_LEFS="$(addprefix $(CURDIR)/,$(revb_top_lefs))" \
	  REVB_TOP_REFERENCE_LEFS="$(addprefix $(CURDIR)/,$(revb_top_reference_lefs))" \
	  > build/revb/pdcp_top/layout.log 2>&1; status=$$?; \
	  grep -E '^(top_revb: |FAIL)' build/revb/pdcp_top/layout.log; \
	  grep -q '^top_revb: done' build/revb/pdcp_top/layout.log || { tail -n 20 build/revb/pdcp_top/layout.log; rm -f $@; exit 1; }; \
	  [ $$status -eq 0 ] || { rm -f $@; exit 1; }; \
	  echo "eco: pdcp_top revision B layout took $$(( $$(date +%s) - start )) s"

# The merge's LEF list stays the flow's, with revision A's partition
# abstracts, since laypnr's check above found revision B's equal to them and
# the merge takes the partitions' shapes from their GDS.
build/revb/pdcp_top/pdcp_top.gds: build/revb/pdcp_top/pdcp_top.def build/revb/pdcp_lane/pdcp_lane.gds \
    build/revb/pdcp_delivery/pdcp_delivery.gds
	@rm -rf $(revb_top_results) && mkdir -p $(revb_top_results) build/revb/pdcp_top/orfs/logs/asap7/pdcp_top/base
	@cp build/revb/pdcp_top/pdcp_top.def $(revb_top_results)/6_final.def
	@cp build/revb/pdcp_top/pdcp_top.odb $(revb_top_results)/6_final.odb
	@echo "eco: pdcp_top revision B GDS, log in build/revb/pdcp_top/gds.log"
	@start=$$(date +%s); \
	$(call eco_flow,pdcp_top) do-gds \
	  ADDITIONAL_GDS="$(CURDIR)/build/revb/pdcp_lane/pdcp_lane.gds $(CURDIR)/build/revb/pdcp_delivery/pdcp_delivery.gds" \
	  > build/revb/pdcp_top/gds.log 2>&1 || { tail -n 20 build/revb/pdcp_top/gds.log; exit 1; }; \
	echo "eco: pdcp_top revision B GDS took $$(( $$(date +%s) - start )) s"
	@cp $(revb_top_results)/6_final.gds $@
	@echo "eco: $@ written"
