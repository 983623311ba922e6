# Hand-off views of revisions A and B at every level, with laypnr in the stock flow

# Each pair names a revision and a level, and build/handoff/REVISION/LEVEL
# receives its views.
HANDOFF_DIR := build/handoff
HANDOFF_PAIRS ?= reva/pdcp_lane reva/pdcp_delivery reva/pdcp_top revb/pdcp_lane revb/pdcp_delivery revb/pdcp_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_COMMIT ?= $(shell git describe --always --dirty --abbrev=12)

.PHONY: handoff handoff-record

# Views of one level, and those small enough to commit under handoff/
handoff_names = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1).spef $(call handoff_sdc_files,$(1)) $(1)_pins.txt
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
handoff_small = $(1).lef $(1)_pins.txt
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_names,$(notdir $(1))))
handoff_committed = $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_small,$(notdir $(1))))
handoff_revision = $(firstword $(subst /, ,$(1)))
handoff_label = $(if $(filter reva,$(1)),A,B)

# Routed layout and GDS of each pair, the partitions' views, and the targets
# that make them. Revision B's top is revision A's routed top, written as a
# layout of its own with revision B's partition abstracts by make revb-top.
handoff_def_reva/pdcp_lane := build/pdcp_lane/route/pdcp_lane.def
handoff_gds_reva/pdcp_lane := build/pdcp_lane/views/pdcp_lane.gds
handoff_views_reva/pdcp_lane := build/pdcp_lane/views
handoff_make_reva/pdcp_lane := abstract-lane
handoff_def_reva/pdcp_delivery := build/pdcp_delivery/route/pdcp_delivery.def
handoff_gds_reva/pdcp_delivery := build/pdcp_delivery/views/pdcp_delivery.gds
handoff_views_reva/pdcp_delivery := build/pdcp_delivery/views
handoff_make_reva/pdcp_delivery := abstract-delivery
handoff_def_reva/pdcp_top := build/pdcp_top/route/pdcp_top.def
handoff_gds_reva/pdcp_top := build/pdcp_top/orfs/results/asap7/pdcp_top/base/6_final.gds
handoff_make_reva/pdcp_top := route-top
handoff_def_revb/pdcp_lane := build/revb/pdcp_lane/pdcp_lane.def
handoff_gds_revb/pdcp_lane := build/revb/pdcp_lane/pdcp_lane.gds
handoff_views_revb/pdcp_lane := build/revb/pdcp_lane/views
handoff_make_revb/pdcp_lane := eco-lane
handoff_def_revb/pdcp_delivery := build/revb/pdcp_delivery/pdcp_delivery.def
handoff_gds_revb/pdcp_delivery := build/revb/pdcp_delivery/pdcp_delivery.gds
handoff_views_revb/pdcp_delivery := build/revb/pdcp_delivery/views
handoff_make_revb/pdcp_delivery := eco-delivery
handoff_def_revb/pdcp_top := build/revb/pdcp_top/pdcp_top.def
handoff_gds_revb/pdcp_top := build/revb/pdcp_top/pdcp_top.gds
handoff_make_revb/pdcp_top := revb-top

# Extraction of the routed top, whose wires both revisions share. Each
# revision's top views read its own database beside its DEF.
handoff_top_odb = $(handoff_def_$(1):.def=.odb)
HANDOFF_TOP_SPEF := build/pdcp_top/orfs/results/asap7/pdcp_top/base/6_final.spef
HANDOFF_TOP_NETLIST := build/pdcp_top/route/pdcp_top.v

# Name an existing result by its full path, so that make reads its time and
# never walks back through the layout flow's rules, whose scripts a fresh
# clone dates after the build. A missing result is made by its target.
handoff_input = $(if $(wildcard $(1)),$(abspath $(1)),$(2))

# A missing revision B top GDS is asked of its own rule
handoff_gds_input = $(if $(filter revb/pdcp_top,$(1)),$(call handoff_input,$(handoff_gds_$(1)),$(handoff_gds_$(1))),\
  $(call handoff_input,$(handoff_gds_$(1)),$(handoff_make_$(1))))

# Partition views of a revision, the top's timing views read them
handoff_parts_reva := $(handoff_views_reva/pdcp_lane) $(handoff_views_reva/pdcp_delivery)
handoff_parts_revb := $(handoff_views_revb/pdcp_lane) $(handoff_views_revb/pdcp_delivery)
handoff_parts_make_reva := abstract-lane abstract-delivery
handoff_parts_make_revb := eco-lane eco-delivery
handoff_part_libs = $(foreach folder,$(handoff_parts_$(1)),$(folder)/$(notdir $(patsubst %/views,%,$(folder)))_$(2).lib)
handoff_part_lefs = $(foreach folder,$(handoff_parts_$(1)),$(folder)/$(notdir $(patsubst %/views,%,$(folder))).lef)

# Stock flow of the top in a work folder of the hand-off, four threads, with
# the partitions' views of the revision at each corner
handoff_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pdcp_top/config.mk WORK_HOME=$(CURDIR)/$(HANDOFF_DIR)/work/$(2)/orfs \
  PDCP_ROOT=$(CURDIR) NUM_CORES=$(PNR_CORES) OPENROAD_EXE=$(PNR_TOOL) \
  ASAP7_USE_VT="$(PNR_VTS)" DONT_USE_CELLS="$(PNR_DONT_USE)" \
  ADDITIONAL_LEFS='$(addprefix $(CURDIR)/,$(call handoff_part_lefs,$(1)))' \
  ADDITIONAL_LIBS='$(addprefix $(CURDIR)/,$(call handoff_part_libs,$(1),slow))' \
  SLOW_LIB_FILES='$$$$(WC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(1),slow))' \
  TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(1),typical))' \
  FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(1),fast))'

# Header of a hand-off LEF in place of the tool's stamp, since the LEF is committed
handoff_lef_header = \# Written by make handoff: LEF abstract of $(notdir $(1)) at revision \
  $(call handoff_label,$(call handoff_revision,$(1))), by write_abstract_lef in flow/abstract.tcl from $(handoff_def_$(1):.def=.odb)

# Views of every level: GDS and pin order
define handoff_level
$(HANDOFF_DIR)/$(1)/$(2).gds: $(call handoff_gds_input,$(1))
	@mkdir -p $$(@D)
	@cp $(handoff_gds_$(1)) $$@
	@echo "handoff: $$@"

$(HANDOFF_DIR)/$(1)/$(2)_pins.txt: $(call handoff_input,$(handoff_def_$(1)),$(handoff_make_$(1))) scripts/pin_order.py
	@mkdir -p $$(@D)
	@python3 scripts/pin_order.py --def $(handoff_def_$(1)) --level $(2) \
	  --revision $(call handoff_label,$(call handoff_revision,$(1))) --out $$@ || { rm -f $$@; exit 1; }
endef

# One view copied from the results of the flow or the ECO
define handoff_copy
$(1): $(call handoff_input,$(2),$(3))
	@mkdir -p $$(@D)
	@cp $(2) $$@
	@echo "handoff: $$@"
endef

# Views of a partition: the LEF with its header, then timing views, netlist and SPEF
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(2).lef: $(call handoff_input,$(handoff_views_$(1))/$(2).lef,$(handoff_make_$(1)))
	@mkdir -p $$(@D)
	@{ echo "$(call handoff_lef_header,$(1))"; \
	  grep -v '^# generated-by' $(handoff_views_$(1))/$(2).lef; } > $$@
	@echo "handoff: $$@"
endef

# Views of the top: a timing view for each corner, each in a session of its
# own as for the partitions, from the routed top with the revision's
# partition views and the same SDC as the partitions' views. The slow session
# also writes the LEF abstract and the netlist.
define handoff_top
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/pdcp_top_$(corner).lib) \
  $(HANDOFF_DIR)/$(1)/pdcp_top.lef $(HANDOFF_DIR)/$(1)/pdcp_top.v &: \
    $(call handoff_input,$(call handoff_top_odb,$(1)),$(handoff_make_$(1))) $(call handoff_input,$(HANDOFF_TOP_SPEF),route-top) \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(call handoff_part_libs,$(call handoff_revision,$(1)),$(corner)),\
      $(call handoff_input,$(lib),$(handoff_parts_make_$(call handoff_revision,$(1)))))) \
    constraints/pdcp_top_func.sdc flow/abstract.tcl
	@rm -rf $(HANDOFF_DIR)/work/$(1) && mkdir -p $(HANDOFF_DIR)/work/$(1)/views $(HANDOFF_DIR)/$(1)
	@$(call pnr_view_sdc,pdcp_top) > $(HANDOFF_DIR)/work/$(1)/pdcp_top_views.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) timing view at $$$$corner, log in $(HANDOFF_DIR)/work/$(1)/abstract_$$$$corner.log"; \
	  start=$$$$(date +%s); \
	  $(call handoff_flow,$(call handoff_revision,$(1)),$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner CORNERS=$$$$corner ABSTRACT_RESETS="rst_n tb_rst_n" \
	    ABSTRACT_ODB=$(CURDIR)/$(call handoff_top_odb,$(1)) ABSTRACT_SPEF=$(CURDIR)/$(HANDOFF_TOP_SPEF) \
	    ABSTRACT_SDC=$(CURDIR)/$(HANDOFF_DIR)/work/$(1)/pdcp_top_views.sdc \
	    ABSTRACT_DIR=$(CURDIR)/$(HANDOFF_DIR)/work/$(1)/views \
	    > $(HANDOFF_DIR)/work/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/abstract_$$$$corner.log; exit 1; }; \
	  grep -q '^abstract: pdcp_top at '$$$$corner' written' $(HANDOFF_DIR)/work/$(1)/abstract_$$$$corner.log \
	    || { tail -n 20 $(HANDOFF_DIR)/work/$(1)/abstract_$$$$corner.log; exit 1; }; \
	  echo "handoff: $(1) timing view at $$$$corner took $$$$(( $$$$(date +%s) - start )) s"; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_DIR)/work/$(1)/views/pdcp_top_$$$$corner.lib $(HANDOFF_DIR)/$(1)/; done
	@cp $(HANDOFF_DIR)/work/$(1)/views/pdcp_top.v $(HANDOFF_DIR)/$(1)/pdcp_top.v
	@{ echo "$(call handoff_lef_header,$(1))"; \
	  grep -v '^# generated-by' $(HANDOFF_DIR)/work/$(1)/views/pdcp_top.lef; } > $(HANDOFF_DIR)/$(1)/pdcp_top.lef
	@echo "handoff: $(1) timing views, LEF and netlist written"

$(HANDOFF_DIR)/$(1)/pdcp_top.spef: $(call handoff_input,$(HANDOFF_TOP_SPEF),route-top)
	@mkdir -p $$(@D)
	@cp $(HANDOFF_TOP_SPEF) $$@
	@echo "handoff: $$@"
endef

# Stand-alone SDCs, one for each mode and corner, since sign-off times every
# mode and corner in a laypnr session of its own and sdc.tcl picks the
# register for the port budgets from that corner's clock tree alone. A
# session in the flow loads the routed layout at one corner, reads the
# project's SDC, records the words that at_mean_arrival returns and writes
# them out in place of its calls. A fresh session at the same corner reads
# the written SDC alone and must give the same worst setup and hold, and the
# same worst slack at each port, within 0.5 ps. A third session reads it on
# the pair's hand-off netlist, as an integrator would. The six chains of a
# pair run HANDOFF_SDC_JOBS at a time, one thread each. HANDOFF_SDC_CHECK_DIR
# points make handoff-sdc-check at other copies of the SDCs, checked against
# the last reference slacks. The check was seen to fail on copies of the
# lane's SDCs with the at_mean_arrival call left in, a budget raised by
# 10 ps, set_propagated_clock taken out, a misspelt port, and the typical
# file in place of the slow one.
HANDOFF_SDC_THREADS := 1
HANDOFF_SDC_JOBS := 4
HANDOFF_SDC_CHECK_DIR ?= $(HANDOFF_DIR)
HANDOFF_CHECK_PAIRS ?= $(HANDOFF_PAIRS)
handoff_odb = $(handoff_def_$(1):.def=.odb)
handoff_spef = $(if $(filter %/pdcp_top,$(1)),$(HANDOFF_TOP_SPEF),$(handoff_views_$(1))/$(notdir $(1)).spef)
handoff_sdc_work = $(HANDOFF_DIR)/work/$(1)/sdc
handoff_sdc_parts = $(if $(filter %/pdcp_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach lib,$(call handoff_part_libs,$(call handoff_revision,$(1)),$(corner)),\
    $(call handoff_input,$(lib),$(handoff_parts_make_$(call handoff_revision,$(1)))))))

# The stock flow of a pair's level at the corner in the shell variable
# corner; a top reads the partition views of its revision
handoff_sdc_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(notdir $(1))/config.mk WORK_HOME=$(CURDIR)/$(call handoff_sdc_work,$(1))/orfs \
  PDCP_ROOT=$(CURDIR) NUM_CORES=$(HANDOFF_SDC_THREADS) OPENROAD_EXE=$(PNR_TOOL) \
  ASAP7_USE_VT="$(PNR_VTS)" DONT_USE_CELLS="$(PNR_DONT_USE)" CORNERS=$$$$corner \
  $(if $(filter %/pdcp_top,$(1)),\
    ADDITIONAL_LIBS='$(addprefix $(CURDIR)/,$(call handoff_part_libs,$(call handoff_revision,$(1)),slow))' \
    SLOW_LIB_FILES='$$$$(WC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(call handoff_revision,$(1)),slow))' \
    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(call handoff_revision,$(1)),typical))' \
    FAST_LIB_FILES='$$$$(BC_NLDM_LIB_FILES) $(addprefix $(CURDIR)/,$(call handoff_part_libs,$(call handoff_revision,$(1)),fast))',\
    TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(MACRO_LIBS)') \
  HANDOFF_ODB=$(CURDIR)/$(call handoff_odb,$(1)) HANDOFF_SPEF=$(CURDIR)/$(call handoff_spef,$(1)) \
  run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl

# Run command $(1) once for every mode and corner, in the shell variables
# mode and corner, at most HANDOFF_SDC_JOBS at a time
handoff_sdc_each = running=0; \
  for corner in $(HANDOFF_CORNERS); do \
    for mode in $(HANDOFF_MODES); do \
      if [ $$$$running -ge $(HANDOFF_SDC_JOBS) ]; then wait -n; running=$$$$(( running - 1 )); fi; \
      { $(1); } & running=$$$$(( running + 1 )); \
    done; \
  done; \
  wait

# Check and netlist sessions of one SDC of pair $(1) in folder $(3), with
# the logs in folder $(4)
handoff_sdc_test = \
  $(call handoff_sdc_flow,$(1)) RUN_LOG_NAME_STEM=check_$$$${mode}_$$$$corner HANDOFF_STEP=check \
    HANDOFF_SDC=$(abspath $(3))/$(2)_$$$${mode}_$$$$corner.sdc \
    HANDOFF_SLACKS=$(CURDIR)/$(call handoff_sdc_work,$(1))/$(2)_$$$${mode}_$$$${corner}_slacks.txt \
    > $(4)/check_$(2)_$$$${mode}_$$$$corner.log 2>&1; \
  $(call handoff_sdc_flow,$(1)) RUN_LOG_NAME_STEM=netlist_$$$${mode}_$$$$corner HANDOFF_STEP=netlist \
    HANDOFF_SDC=$(abspath $(3))/$(2)_$$$${mode}_$$$$corner.sdc HANDOFF_NETLIST=$(CURDIR)/$(HANDOFF_DIR)/$(1)/$(2).v \
    > $(4)/netlist_$(2)_$$$${mode}_$$$$corner.log 2>&1

# Verdicts of the check and netlist sessions above. Besides its own
# verdicts, a session fails on a warning or error of the timer while it
# reads the SDC, and on a log without its closing line. The shell variable
# status holds the verdict.
handoff_sdc_verdict = \
  for corner in $(HANDOFF_CORNERS); do \
    for mode in $(HANDOFF_MODES); do \
      for step in check netlist; do \
        log=$(4)/$$$${step}_$(2)_$$$${mode}_$$$$corner.log; \
        echo "handoff: $$$$step of $(3)/$(2)_$$$${mode}_$$$$corner.sdc at $$$$corner, log in $$$$log"; \
        grep -E '^(PASS|FAIL|handoff_sdc: worst)|^  ' $$$$log; \
        if awk '/^handoff_sdc: reading /,/^handoff_sdc: read /' $$$$log | grep -E '\[(WARNING|ERROR) (STA|ORD)-[0-9]+\]'; then \
          echo "FAIL: the timer warned as above while it read the SDC"; status=1; \
        fi; \
        grep -q '^handoff_sdc: read ' $$$$log || { echo "FAIL: $$$$log does not show the SDC read"; status=1; }; \
        if ! grep -q "^handoff_sdc: $$$$step of .* at $$$$corner done in " $$$$log; then \
          tail -n 5 $$$$log; echo "FAIL: $$$$log has no closing line"; status=1; \
        elif ! grep -q "^handoff_sdc: $$$$step of .* done in .*, 0 failures$$$$" $$$$log; then \
          echo "FAIL: $(1) $$$$mode SDC at $$$$corner, $$$$step"; status=1; \
        fi; \
      done; \
    done; \
  done

# Write each SDC with its reference slacks, then check it. A chain whose
# write fails leaves no check logs, which the verdicts count as failures.
define handoff_sdc
$(foreach file,$(call handoff_sdc_files,$(2)),$(HANDOFF_DIR)/$(1)/$(file)) &: \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) flow/handoff_sdc.tcl \
    $(call handoff_input,$(call handoff_odb,$(1)),$(handoff_make_$(1))) \
    $(call handoff_input,$(call handoff_spef,$(1)),$(handoff_make_$(1))) $(call handoff_sdc_parts,$(1)) \
    $(HANDOFF_DIR)/$(1)/$(2).v
	@rm -rf $(call handoff_sdc_work,$(1)) && mkdir -p $(call handoff_sdc_work,$(1)) $(HANDOFF_DIR)/$(1)
	@rm -f $(foreach file,$(call handoff_sdc_files,$(2)),$(HANDOFF_DIR)/$(1)/$(file)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)_$(mode).sdc)
	@echo "handoff: $(1) SDCs at each corner from the routed layout, logs in $(call handoff_sdc_work,$(1))"
	@start=$$$$(date +%s); status=0; folder=$(call handoff_sdc_work,$(1)); \
	$(call handoff_sdc_each,\
	  $(call handoff_sdc_flow,$(1)) RUN_LOG_NAME_STEM=write_$$$${mode}_$$$$corner HANDOFF_STEP=write \
	    HANDOFF_SDC=$(CURDIR)/constraints/$(2)_$$$$mode.sdc \
	    HANDOFF_OUT=$(CURDIR)/$$$$folder/$(2)_$$$${mode}_$$$$corner.sdc \
	    HANDOFF_SLACKS=$(CURDIR)/$$$$folder/$(2)_$$$${mode}_$$$${corner}_slacks.txt \
	    HANDOFF_REVISION=$(call handoff_label,$(call handoff_revision,$(1))) HANDOFF_COMMIT=$(HANDOFF_COMMIT) \
	    > $$$$folder/write_$(2)_$$$${mode}_$$$$corner.log 2>&1 \
	  && { $(call handoff_sdc_test,$(1),$(2),$(call handoff_sdc_work,$(1)),$(call handoff_sdc_work,$(1))); }); \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$$$$folder/write_$(2)_$$$${mode}_$$$$corner.log; \
	    echo "handoff: write of $(1) $$$$mode SDC at $$$$corner, log in $$$$log"; \
	    grep -E '^(FAIL|handoff_sdc: (reference|.* budgets as|.* off the mean))' $$$$log; \
	    grep -q '^handoff_sdc: write of .* done in .*, 0 failures$$$$' $$$$log \
	      || { tail -n 10 $$$$log; echo "FAIL: $(1) $$$$mode SDC at $$$$corner not written"; status=1; }; \
	  done; \
	done; \
	$(call handoff_sdc_verdict,$(1),$(2),$(call handoff_sdc_work,$(1)),$(call handoff_sdc_work,$(1))); \
	[ $$$$status -eq 0 ] || { echo "handoff: $(1) SDCs fail their check"; exit 1; }; \
	for file in $(call handoff_sdc_files,$(2)); do \
	  cp $$$$folder/$$$$file $(HANDOFF_DIR)/$(1)/ && echo "handoff: $(HANDOFF_DIR)/$(1)/$$$$file"; \
	done; \
	echo "handoff: $(1) SDCs written and checked in $$$$(( $$$$(date +%s) - start )) s"

.PHONY: handoff-sdc-check/$(1)
handoff-sdc-check/$(1):
	@mkdir -p $(call handoff_sdc_work,$(1))/recheck
	@start=$$$$(date +%s); status=0; \
	$(call handoff_sdc_each,$(call handoff_sdc_test,$(1),$(2),$(HANDOFF_SDC_CHECK_DIR)/$(1),$(call handoff_sdc_work,$(1))/recheck)); \
	$(call handoff_sdc_verdict,$(1),$(2),$(HANDOFF_SDC_CHECK_DIR)/$(1),$(call handoff_sdc_work,$(1))/recheck); \
	[ $$$$status -eq 0 ] && echo "handoff: PASS, SDCs of $(1) in $(HANDOFF_SDC_CHECK_DIR) in $$$$(( $$$$(date +%s) - start )) s" \
	  || { echo "handoff: FAIL, SDCs of $(1) in $(HANDOFF_SDC_CHECK_DIR)"; exit 1; }
endef

.PHONY: handoff-sdc-check
handoff-sdc-check: $(addprefix handoff-sdc-check/,$(HANDOFF_CHECK_PAIRS))

HANDOFF_ALL_PAIRS := reva/pdcp_lane reva/pdcp_delivery reva/pdcp_top revb/pdcp_lane revb/pdcp_delivery revb/pdcp_top
$(foreach pair,$(HANDOFF_ALL_PAIRS),$(eval $(call handoff_level,$(pair),$(notdir $(pair)))))
$(foreach pair,$(HANDOFF_ALL_PAIRS),$(eval $(call handoff_sdc,$(pair),$(notdir $(pair)))))
$(foreach pair,$(filter-out %/pdcp_top,$(HANDOFF_ALL_PAIRS)),$(eval $(call handoff_partition,$(pair),$(notdir $(pair)))) \
  $(foreach view,$(foreach corner,$(HANDOFF_CORNERS),$(notdir $(pair))_$(corner).lib) $(notdir $(pair)).v $(notdir $(pair)).spef,\
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(pair)/$(view),$(handoff_views_$(pair))/$(view),$(handoff_make_$(pair))))))
$(foreach pair,$(filter %/pdcp_top,$(HANDOFF_ALL_PAIRS)),$(eval $(call handoff_top,$(pair))))

# Checksums of every view that is not committed, rewritten when a view changes
handoff_views = $(foreach pair,$(HANDOFF_PAIRS),$(call handoff_files,$(pair)))
handoff_small_views = $(foreach pair,$(HANDOFF_PAIRS),$(call handoff_committed,$(pair)))
$(HANDOFF_DIR)/checksums.txt: $(filter-out $(handoff_small_views),$(handoff_views)) scripts/handoff_views.py
	@python3 scripts/handoff_views.py sums --root $(HANDOFF_DIR) --commit $(HANDOFF_COMMIT) --out $@ \
	  $(filter-out $(handoff_small_views),$(handoff_views))

# Every view of every pair, each present and not empty
handoff: $(handoff_views) $(HANDOFF_DIR)/checksums.txt
	@python3 scripts/handoff_views.py check $(handoff_views) $(HANDOFF_DIR)/checksums.txt

# Commit the small views and the checksums under handoff/
handoff-record: handoff
	@for view in $(handoff_small_views) $(HANDOFF_DIR)/checksums.txt; do \
	  mkdir -p $$(dirname handoff/$${view#$(HANDOFF_DIR)/}); \
	  cp $$view handoff/$${view#$(HANDOFF_DIR)/}; \
	  echo "handoff: recorded handoff/$${view#$(HANDOFF_DIR)/}"; \
	done
