# Revision B runs of the project's own checks, in laypnr, Poppy and Python

# Revision B's partitions come from the ECOs under build/revb, and its top is
# revision A's routed top holding them, written as a layout of its own by
# make revb-top. Each target reads the same scripts as its revision A twin and
# writes its log into REVB_CHECK_DIR. Every input can be pointed elsewhere on
# the make command line, as for a bad copy.
REVB_CHECK_DIR ?= build/owncheck/revb
REVB_LABEL ?= revision B
REVB_NETLIST_pdcp_lane ?= build/revb/pdcp_lane/pdcp_lane.v
REVB_NETLIST_pdcp_delivery ?= build/revb/pdcp_delivery/pdcp_delivery.v
REVB_NETLIST_pdcp_top ?= build/pdcp_top/route/pdcp_top.v
REVB_SPEF_pdcp_lane ?= build/revb/pdcp_lane/pdcp_lane.spef
REVB_SPEF_pdcp_delivery ?= build/revb/pdcp_delivery/pdcp_delivery.spef
REVB_DEF_pdcp_lane ?= build/revb/pdcp_lane/pdcp_lane.def
REVB_DEF_pdcp_delivery ?= build/revb/pdcp_delivery/pdcp_delivery.def
REVB_DEF_pdcp_top ?= build/revb/pdcp_top/pdcp_top.def
REVB_ODB_pdcp_lane ?= build/revb/pdcp_lane/pdcp_lane.odb
REVB_ODB_pdcp_delivery ?= build/revb/pdcp_delivery/pdcp_delivery.odb
REVB_ODB_pdcp_top ?= build/revb/pdcp_top/pdcp_top.odb
REVB_VIEWS ?= build/revb
REVB_SCAN_ORDER_pdcp_delivery ?= build/revb/pdcp_delivery/scan_order.txt

# Revision A's routed netlists that the ECOs start from, and the registers
# that each ECO adds to them: none in the lane, the beyond-window count and
# flag in delivery
REVB_REFERENCE_pdcp_lane ?= build/pdcp_lane/route/pdcp_lane.v
REVB_REFERENCE_pdcp_delivery ?= build/pdcp_delivery/route/pdcp_delivery.v
REVB_ADDED_pdcp_lane := 0
REVB_ADDED_pdcp_delivery := 9

REVB_CHECK_LEVELS := lane:pdcp_lane delivery:pdcp_delivery top:pdcp_top
revb_partition_targets = $(if $(filter pdcp_top,$(1)),eco-lane eco-delivery revb-top,eco-$(patsubst pdcp_%,%,$(1)))

OWNCHECKS_REVB := check-floorplan-lane-revb check-floorplan-delivery-revb check-floorplan-top-revb \
  scan-shift-revb reset-xcheck-revb clock-tree-lane-revb clock-tree-delivery-revb clock-tree-top-revb \
  vt-share-revb flat-timing-lane-revb flat-timing-delivery-revb flat-timing-top-revb \
  ir-lane-revb ir-delivery-revb ir-top-revb gds-cells-top-revb

.PHONY: owncheck-revb scan-shift-revb reset-xcheck-revb vt-share-revb revb-synth-lane revb-synth-delivery
.PHONY: gds-cells-top-revb
$(foreach level,lane delivery top,$(eval .PHONY: check-floorplan-$(level)-revb scan-shift-$(level)-revb \
  reset-xcheck-$(level)-revb clock-tree-$(level)-revb vt-share-$(level)-revb flat-timing-$(level)-revb ir-$(level)-revb))

scan-shift-revb: scan-shift-lane-revb scan-shift-delivery-revb scan-shift-top-revb
reset-xcheck-revb: reset-xcheck-lane-revb reset-xcheck-delivery-revb reset-xcheck-top-revb
vt-share-revb: vt-share-lane-revb vt-share-delivery-revb vt-share-top-revb

# Run every revision B check, each even when an earlier one failed
owncheck-revb:
	@failed=""; \
	for check in $(OWNCHECKS_REVB); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "owncheck: revision B failed:$$failed"; exit 1; fi; \
	echo "owncheck: every revision B check passed"

# Run a check into its log and show the lines that the pattern picks. A
# check fails on its exit status, and also where its closing line is
# missing, as after a crash. The log ends with the check's wall time.
# Arguments: what, log, command, lines to show, closing line
define revb_step
echo "owncheck: $(1), log in $(2)"; start=$$$$(date +%s); \
	  $(3) > $(2) 2>&1; status=$$$$?; \
	  grep -E '$(4)' $(2); \
	  grep -qE '$(5)' $(2) || { tail -n 20 $(2); status=1; }; \
	  [ $$$$status -eq 0 ] || failed=1; \
	  echo "owncheck: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(2);
endef
revb_shown := ^(PASS|FAIL|[a-z_]+: )
revb_closing = ^$(1): .*failures$$$$
revb_closing_python = ^$(1): (PASS|FAIL), 

# Synthesis of revision B's RTL, for the floorplan's starting utilization,
# comes from the rule in eco.mk
revb-synth-lane: build/revb/pdcp_lane/synth/pdcp_lane.v
revb-synth-delivery: build/revb/pdcp_delivery/synth/pdcp_delivery.v
revb_synth_netlist = $(if $(filter pdcp_top,$(1)),build/pdcp_top/synth/pdcp_top.v,build/revb/$(1)/synth/$(1).v)

# Floorplan targets on revision B's routed DEFs, the top with the partitions'
# revision B LEF
define revb_floorplan
check-floorplan-$(1)-revb: $(call revb_partition_targets,$(2)) $(call revb_synth_netlist,$(2)) scripts/check_floorplan.tcl
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,floorplan of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/floorplan_$(2).log,\
	  CHECK_LEVEL=$(2) CHECK_DEF=$(REVB_DEF_$(2)) CHECK_NETLIST=$(call revb_synth_netlist,$(2)) CHECK_VIEWS=$(REVB_VIEWS) \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/check_floorplan.tcl,^(PASS|FAIL|INFO|check_floorplan),^check_floorplan: $(2)$(comma) .*failures$$$$) \
	exit $$$$failed
endef
comma := ,

# Scan flush and reset X check of revision B's netlists. Delivery's chain 9
# is followed flop by flop in the ECO's order file, at delivery and in the
# top, and the registers that the ECOs add must reach their reset values.
revb_netlists_pdcp_lane = --netlist-of pdcp_lane=$(REVB_NETLIST_pdcp_lane)
revb_netlists_pdcp_delivery = --netlist-of pdcp_delivery=$(REVB_NETLIST_pdcp_delivery)
revb_netlists_pdcp_top = --netlist-of pdcp_top=$(REVB_NETLIST_pdcp_top) $(revb_netlists_pdcp_lane) $(revb_netlists_pdcp_delivery)
revb_orders_pdcp_lane =
revb_orders_pdcp_delivery = --order pdcp_delivery=$(REVB_SCAN_ORDER_pdcp_delivery)
revb_orders_pdcp_top = $(revb_orders_pdcp_delivery)
revb_added = --reference $(1)=$(REVB_REFERENCE_$(1)) --added $(1)=$(REVB_ADDED_$(1))
revb_references_pdcp_lane = $(call revb_added,pdcp_lane)
revb_references_pdcp_delivery = $(call revb_added,pdcp_delivery)
revb_references_pdcp_top = $(call revb_added,pdcp_lane) $(call revb_added,pdcp_delivery)

define revb_gates
scan-shift-$(1)-revb: $(call revb_partition_targets,$(2))
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,scan flush of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/scan_$(2).log,\
	  python3 scripts/scan_shift.py $(2) --work build/revb/$(2)/scan_shift $(revb_netlists_$(2)) $(revb_orders_$(2)) \
	  --simulator $(CHECK_SIM) --timeout $(CHECK_TIMEOUT),FAIL|order|$(call revb_closing_python,scan_shift),$(call revb_closing_python,scan_shift)) \
	exit $$$$failed

reset-xcheck-$(1)-revb: $(call revb_partition_targets,$(2))
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,reset X check of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/reset_$(2).log,\
	  python3 scripts/reset_xcheck.py $(2) --work build/revb/$(2)/reset_xcheck $(revb_netlists_$(2)) $(revb_references_$(2)) \
	  --simulator $(CHECK_SIM) --timeout $(CHECK_TIMEOUT),FAIL|register|$(call revb_closing_python,reset_xcheck),$(call revb_closing_python,reset_xcheck)) \
	exit $$$$failed
endef

# Clock arrival on revision B's routed partitions, where every register
# that the ECO adds must hang on a leaf of revision A's tree, and at the top
# with the partitions' revision B timing views
revb_clock_libs = $(foreach part,pdcp_lane pdcp_delivery,$(REVB_VIEWS)/$(part)/views/$(part)_$(clock_views_$(1)).lib)
revb_clock_reference = $(if $(filter pdcp_top,$(1)),,CLOCK_REFERENCE=$(REVB_REFERENCE_$(1)) CLOCK_ADDED=$(REVB_ADDED_$(1)))

define revb_clock
clock-tree-$(1)-revb: $(call revb_partition_targets,$(2)) scripts/clock_tree.tcl
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call revb_step,clock tree of $(2) $(REVB_LABEL) at $(corner),$(REVB_CHECK_DIR)/clock_$(2)_$(corner).log,\
	  CLOCK_ODB=$(REVB_ODB_$(2)) CLOCK_SDC=constraints/$(2)_func.sdc CLOCK_CORNER=$(corner) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_LIBS="$(if $(filter pdcp_top,$(2)),$(call revb_clock_libs,$(corner)))" $(call revb_clock_reference,$(2)) \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/clock_tree.tcl,$(revb_shown),$(call revb_closing,clock_tree))) \
	exit $$$$failed
endef

# Flat timing of each partition from its ECO netlist and parasitics, and of
# revision A's top with revision B's partitions in it
revb_flat_pdcp_lane = $(REVB_NETLIST_pdcp_lane),$(REVB_SPEF_pdcp_lane)
revb_flat_pdcp_delivery = $(REVB_NETLIST_pdcp_delivery),$(REVB_SPEF_pdcp_delivery)
revb_flat_pdcp_top = $(SIGNOFF_OUT_pdcp_top) $(revb_flat_pdcp_lane) $(revb_flat_pdcp_delivery)

define revb_flat
flat-timing-$(1)-revb: $(call revb_partition_targets,$(2)) scripts/flat_timing.tcl
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call revb_step,flat timing of $(2) $(REVB_LABEL) at $(corner),$(REVB_CHECK_DIR)/flat_$(2)_$(corner).log,\
	  FLAT_DESIGN=$(2) FLAT_CORNER=$(corner) FLAT_LEVELS="$(revb_flat_$(2))" FLAT_SDC=$(FLAT_SDC_$(2)) \
	  $(owncheck_timer) scripts/flat_timing.tcl,$(revb_shown),$(call revb_closing,flat_timing))) \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call revb_step,flat timing of $(2) $(REVB_LABEL) in shift mode at $(corner),$(REVB_CHECK_DIR)/flat_$(2)_shift_$(corner).log,\
	  FLAT_DESIGN=$(2) FLAT_CORNER=$(corner) FLAT_LEVELS="$(revb_flat_$(2))" FLAT_SDC=$(FLAT_SHIFT_SDC_$(2)) \
	  $(owncheck_timer) scripts/flat_timing.tcl,$(revb_shown),$(call revb_closing,flat_timing))) \
	exit $$$$failed
endef

# SLVT share of revision B's partitions and of the top they sit in
revb_vt_netlist = $(if $(filter pdcp_top,$(1)),$(SIGNOFF_OUT_pdcp_top)/layout/final.v,$(REVB_NETLIST_$(1)))

define revb_vt
vt-share-$(1)-revb: $(call revb_partition_targets,$(2)) scripts/vt_share.py
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,SLVT share of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/vt_$(2).log,\
	  python3 scripts/vt_share.py $(call revb_vt_netlist,$(2)) --level $(2),$(revb_shown),$(call revb_closing,vt_share)) \
	exit $$$$failed
endef

$(foreach level,$(REVB_CHECK_LEVELS),$(eval $(call revb_floorplan,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
$(foreach level,$(REVB_CHECK_LEVELS),$(eval $(call revb_gates,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
$(foreach level,$(REVB_CHECK_LEVELS),$(eval $(call revb_clock,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
$(foreach level,$(REVB_CHECK_LEVELS),$(eval $(call revb_flat,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))
$(foreach level,$(REVB_CHECK_LEVELS),$(eval $(call revb_vt,$(word 1,$(subst :, ,$(level))),$(word 2,$(subst :, ,$(level))))))

# Static IR drop of each revision B partition on its routed database, with
# the cells' power estimated from placement as at revision A, and of
# revision A's top grid with each partition drawing its revision B power
define revb_ir
ir-$(1)-revb: $(call revb_partition_targets,$(2)) flow/ir.tcl
	@mkdir -p $(REVB_CHECK_DIR) $(call eco_results,$(2)); failed=0; \
	cp $(REVB_ODB_$(2)) $(call eco_results,$(2))/ir_input.odb && \
	cp build/revb/$(2)/source/$(2).sdc $(call eco_results,$(2))/ir_input.sdc || exit 1; \
	$(call revb_step,static IR drop of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/ir_$(2).log,\
	  $(call eco_flow,$(2)) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir IR_STAGE=ir_input,^(Total power|Worstcase IR drop|Percentage drop),^Percentage drop) \
	rm -f $(call eco_results,$(2))/ir_input.odb; \
	exit $$$$failed

$(REVB_CHECK_DIR)/power_$(2).txt: $(call revb_partition_targets,$(2)) scripts/partition_power.tcl
	@mkdir -p $(REVB_CHECK_DIR); rm -f $$@; failed=0; \
	$(call revb_step,power of $(2) $(REVB_LABEL),$(REVB_CHECK_DIR)/power_$(2).log,\
	  POWER_ODB=$(REVB_ODB_$(2)) POWER_SDC=constraints/$(2)_func.sdc POWER_FILE=$$@ \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/partition_power.tcl,$(revb_shown),$(call revb_closing,partition_power)) \
	exit $$$$failed
endef
$(eval $(call revb_ir,lane,pdcp_lane))
$(eval $(call revb_ir,delivery,pdcp_delivery))

revb_power_files = $(REVB_CHECK_DIR)/power_pdcp_lane.txt $(REVB_CHECK_DIR)/power_pdcp_delivery.txt
.PHONY: $(revb_power_files)

define revb_ir_top
ir-top-revb: ir-lane-revb ir-delivery-revb $(revb_power_files) scripts/ir_top.tcl
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,static IR drop of pdcp_top $(REVB_LABEL),$(REVB_CHECK_DIR)/ir_pdcp_top.log,\
	  IR_ODB=$(IR_ODB) IR_SDC=constraints/pdcp_top_func.sdc IR_REPORTS=$(REVB_CHECK_DIR)/ir_pdcp_top \
	  IR_POWER_FILES="$(revb_power_files)" \
	  IR_PARTITION_LOGS="$(REVB_CHECK_DIR)/ir_pdcp_lane.log $(REVB_CHECK_DIR)/ir_pdcp_delivery.log" \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/ir_top.tcl,$(revb_shown),$(call revb_closing,ir_top)) \
	exit $$$$failed
endef
$(eval $(revb_ir_top))

# Partition cells of revision B's merged top GDS, compared layer by layer
# with revision B's partition GDS, which they must equal, and with revision
# A's, from which they must differ
REVB_GDS_pdcp_top ?= build/revb/pdcp_top/pdcp_top.gds
REVB_GDS_pdcp_lane ?= build/revb/pdcp_lane/pdcp_lane.gds
REVB_GDS_pdcp_delivery ?= build/revb/pdcp_delivery/pdcp_delivery.gds
REVB_REFERENCE_GDS_pdcp_lane ?= build/pdcp_lane/views/pdcp_lane.gds
REVB_REFERENCE_GDS_pdcp_delivery ?= build/pdcp_delivery/views/pdcp_delivery.gds
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define revb_gds_cells
gds-cells-top-revb: revb-top scripts/gds_cells.py
	@mkdir -p $(REVB_CHECK_DIR); failed=0; \
	$(call revb_step,partition cells of the pdcp_top GDS $(REVB_LABEL),$(REVB_CHECK_DIR)/gds_cells_pdcp_top.log,\
	  $(GDS_PYTHON) scripts/gds_cells.py --gds $(REVB_GDS_pdcp_top) --top pdcp_top \
	  $(foreach part,pdcp_lane pdcp_delivery,--partition $(part) $(REVB_GDS_$(part)) $(REVB_REFERENCE_GDS_$(part))),$(revb_shown),$(call revb_closing_python,gds_cells)) \
	exit $$$$failed
endef
$(eval $(revb_gds_cells))

# Revision B targets on bad copies of their inputs under build/revb_bad,
# each of which must fail. The database edits run in laypnr, since
# OpenROAD can't read its databases. REVB_BAD_ARGS passes options such as
# --only CASE.
REVB_BAD_ARGS ?=
.PHONY: revb-bad
revb-bad: eco-lane eco-delivery scripts/revb_bad_inputs.py scripts/revb_bad_db.tcl
	python3 scripts/revb_bad_inputs.py --tool $(OWNCHECK_TOOL) --make "$(MAKE)" $(REVB_BAD_ARGS)
