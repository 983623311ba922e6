# Checks of the project's own targets that sign-off does not measure, run in laypnr

OWNCHECK_TOOL ?= /usr/local/bin/laypnr
OWNCHECK_DIR := build/owncheck
OWNCHECK_CORNERS := SS FF

# laypnr times the flat hierarchy in seconds where sta takes minutes. sta
# gave the same lane slacks to 0.1 ps and may stand in with OWNCHECK_TIMER=sta.
OWNCHECK_TIMER ?= $(OWNCHECK_TOOL)
owncheck_timer = $(if $(filter sta,$(notdir $(OWNCHECK_TIMER))),$(OWNCHECK_TIMER) -no_init -no_splash,$(OWNCHECK_TIMER)) -threads 4 -exit

# Sign-off output folders of whole runs; point them at --only runs with
# make SIGNOFF_OUT_pdcp_lane=build/signoff/pdcp_lane_final
SIGNOFF_OUT_pdcp_top ?= build/signoff/pdcp_top
SIGNOFF_OUT_pdcp_lane ?= build/signoff/pdcp_lane
SIGNOFF_OUT_pdcp_delivery ?= build/signoff/pdcp_delivery

OWNCHECK_LEVELS := lane:pdcp_lane delivery:pdcp_delivery top:pdcp_top
owncheck_level = $(word 2,$(subst :, ,$(filter $(1):%,$(OWNCHECK_LEVELS))))

.PHONY: flat-timing-lane flat-timing-delivery flat-timing-top
.PHONY: clock-tree-lane clock-tree-delivery clock-tree-top
.PHONY: vt-share-lane vt-share-delivery vt-share-top vt-share ir-top owncheck

owncheck: flat-timing-top clock-tree-top vt-share ir-top
vt-share: vt-share-lane vt-share-delivery vt-share-top

# Run a check into its log and show its verdicts. A check fails on its exit
# status, and also where its summary line is missing, as after a crash.
# Arguments: what, log, command, summary word
define owncheck_step
echo "owncheck: $(1), log in $(2)"; \
	  $(3) > $(2) 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|$(4):)' $(2); \
	  grep -qE '^$(4): .*failures$$$$' $(2) || { tail -n 20 $(2); status=1; }; \
	  [ $$$$status -eq 0 ] || failed=1;
endef

# Flat timing: a partition alone against its own constraints, the top with
# every partition's netlist and parasitics, in functional mode and, with the
# SE pins that only it times, in shift mode
flat_levels_pdcp_top = $(SIGNOFF_OUT_pdcp_top) $(SIGNOFF_OUT_pdcp_lane) $(SIGNOFF_OUT_pdcp_delivery)
flat_levels_pdcp_lane = $(SIGNOFF_OUT_pdcp_lane)
flat_levels_pdcp_delivery = $(SIGNOFF_OUT_pdcp_delivery)
FLAT_SDC_pdcp_top ?= constraints/pdcp_top_func.sdc
FLAT_SDC_pdcp_lane ?= constraints/pdcp_lane_func.sdc
FLAT_SDC_pdcp_delivery ?= constraints/pdcp_delivery_func.sdc
FLAT_SHIFT_SDC_pdcp_top ?= constraints/pdcp_top_shift.sdc
FLAT_SHIFT_SDC_pdcp_lane ?= constraints/pdcp_lane_shift.sdc
FLAT_SHIFT_SDC_pdcp_delivery ?= constraints/pdcp_delivery_shift.sdc

define owncheck_flat
flat-timing-$(1): scripts/flat_timing.tcl
	@mkdir -p $(OWNCHECK_DIR); failed=0; \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call owncheck_step,flat timing of $(2) at $(corner),$(OWNCHECK_DIR)/flat_$(2)_$(corner).log,\
	  FLAT_DESIGN=$(2) FLAT_CORNER=$(corner) FLAT_LEVELS="$(flat_levels_$(2))" FLAT_SDC=$(FLAT_SDC_$(2)) \
	  $(owncheck_timer) scripts/flat_timing.tcl,flat_timing)) \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call owncheck_step,flat timing of $(2) in shift mode at $(corner),$(OWNCHECK_DIR)/flat_$(2)_shift_$(corner).log,\
	  FLAT_DESIGN=$(2) FLAT_CORNER=$(corner) FLAT_LEVELS="$(flat_levels_$(2))" FLAT_SDC=$(FLAT_SHIFT_SDC_$(2)) \
	  $(owncheck_timer) scripts/flat_timing.tcl,flat_timing)) \
	exit $$$$failed
endef
$(foreach level,lane delivery top,$(eval $(call owncheck_flat,$(level),$(call owncheck_level,$(level)))))

# Clock arrival at registers, SRAMs and partitions of a routed level, on
# extracted wires; the top times its partitions by their views
CLOCK_ODB_pdcp_lane ?= build/pdcp_lane/route/pdcp_lane.odb
CLOCK_ODB_pdcp_delivery ?= build/pdcp_delivery/route/pdcp_delivery.odb
CLOCK_ODB_pdcp_top ?= build/pdcp_top/route/pdcp_top.odb
CLOCK_SPEF ?= extract
clock_views_SS = slow
clock_views_FF = fast
clock_libs_pdcp_top = $(foreach part,pdcp_lane pdcp_delivery,build/$(part)/views/$(part)_$(clock_views_$(1)).lib)

define owncheck_clock
clock-tree-$(1): scripts/clock_tree.tcl
	@mkdir -p $(OWNCHECK_DIR); failed=0; \
	$(foreach corner,$(OWNCHECK_CORNERS),$(call owncheck_step,clock tree of $(2) at $(corner),$(OWNCHECK_DIR)/clock_$(2)_$(corner).log,\
	  CLOCK_ODB=$(CLOCK_ODB_$(2)) CLOCK_SDC=constraints/$(2)_func.sdc CLOCK_CORNER=$(corner) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_LIBS="$(if $(filter pdcp_top,$(2)),$(call clock_libs_pdcp_top,$(corner)))" \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/clock_tree.tcl,clock_tree)) \
	exit $$$$failed
endef
$(foreach level,lane delivery top,$(eval $(call owncheck_clock,$(level),$(call owncheck_level,$(level)))))

# SLVT share of each level's final netlist
define owncheck_vt
vt-share-$(1): scripts/vt_share.py
	@mkdir -p $(OWNCHECK_DIR); failed=0; \
	$(call owncheck_step,SLVT share of $(2),$(OWNCHECK_DIR)/vt_$(2).log,\
	  python3 scripts/vt_share.py $(SIGNOFF_OUT_$(2))/layout/final.v --level $(2),vt_share) \
	exit $$$$failed
endef
$(foreach level,lane delivery top,$(eval $(call owncheck_vt,$(level),$(call owncheck_level,$(level)))))

# Static IR drop of the top's placement, each partition drawing the power of
# its routed database and adding its own drop from its IR run
IR_ODB ?= build/pdcp_top/orfs/results/asap7/pdcp_top/base/3_place.odb
POWER_ODB_pdcp_lane ?= build/pdcp_lane/route/pdcp_lane.odb
POWER_ODB_pdcp_delivery ?= build/pdcp_delivery/route/pdcp_delivery.odb
IR_PARTITION_LOGS ?= build/pdcp_lane/place/ir.log build/pdcp_delivery/place/ir.log

define owncheck_power
$(OWNCHECK_DIR)/power_$(1).txt: scripts/partition_power.tcl $(POWER_ODB_$(1)) constraints/$(1)_func.sdc
	@mkdir -p $(OWNCHECK_DIR); rm -f $$@; failed=0; \
	$(call owncheck_step,power of $(1),$(OWNCHECK_DIR)/power_$(1).log,\
	  POWER_ODB=$(POWER_ODB_$(1)) POWER_SDC=constraints/$(1)_func.sdc POWER_FILE=$$@ \
	  $(OWNCHECK_TOOL) -threads 4 -exit scripts/partition_power.tcl,partition_power) \
	exit $$$$failed
endef
$(foreach level,pdcp_lane pdcp_delivery,$(eval $(call owncheck_power,$(level))))

define owncheck_ir
ir-top: scripts/ir_top.tcl $(OWNCHECK_DIR)/power_pdcp_lane.txt $(OWNCHECK_DIR)/power_pdcp_delivery.txt
	@mkdir -p $(OWNCHECK_DIR); failed=0; \
	$(call owncheck_step,static IR drop of pdcp_top,$(OWNCHECK_DIR)/ir_pdcp_top.log,\
	  IR_ODB=$(IR_ODB) IR_SDC=constraints/pdcp_top_func.sdc IR_REPORTS=$(OWNCHECK_DIR)/ir_pdcp_top \
	  IR_POWER_FILES="$(OWNCHECK_DIR)/power_pdcp_lane.txt $(OWNCHECK_DIR)/power_pdcp_delivery.txt" \
	  IR_PARTITION_LOGS="$(IR_PARTITION_LOGS)" $(OWNCHECK_TOOL) -threads 4 -exit scripts/ir_top.tcl,ir_top) \
	exit $$$$failed
endef
$(eval $(owncheck_ir))
