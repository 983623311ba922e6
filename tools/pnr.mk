# Floorplan, placement, clock tree and routing of the levels with laypnr in the stock flow

export FLOW_HOME ?= /opt/orfs/flow
export PNR_TOOL := /usr/local/bin/laypnr
export PNR_VTS ?= $(if $(SYNTH_VTS),$(SYNTH_VTS),RVT LVT)
export PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*
PNR_CORES := 4
PNR_LEVELS := pdcp_lane pdcp_delivery pdcp_top
PNR_ROUTE_LEVELS := pdcp_lane pdcp_delivery pdcp_top
PNR_VIEW_CORNERS := slow typical fast
pnr_netlist = $(if $(PNR_NETLIST_$(1)),$(PNR_NETLIST_$(1)),build/$(1)/synth/$(1).v)

.PHONY: place-lane place-delivery place-top floorplan-lane floorplan-delivery floorplan-top
.PHONY: abstract-lane abstract-delivery pictures pnr-pictures FORCE
.PHONY: check-floorplan-lane check-floorplan-delivery check-floorplan-top
.PHONY: congestion-lane congestion-delivery congestion-top ir-lane ir-delivery
.PHONY: cts-lane cts-delivery cts-top grt-lane grt-delivery grt-top route-lane route-delivery route-top

# Run a level's targets under a lock of the level, so that a second make
# waits for the first and then finds the stages up to date
PNR_MAKEFILE := $(lastword $(MAKEFILE_LIST))
pnr_locked = @mkdir -p build/$(1) && flock build/$(1)/pnr.lock \
  $(MAKE) --no-print-directory -f $(PNR_MAKEFILE) PNR_VTS="$(PNR_VTS)" $(2)

place-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,build/pdcp_lane/place/checks.ok)
place-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,build/pdcp_delivery/place/checks.ok)
place-top: $(call pnr_netlist,pdcp_top) abstract-lane abstract-delivery
	$(call pnr_locked,pdcp_top,build/pdcp_top/place/checks.ok)
floorplan-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,build/pdcp_lane/floorplan/pdcp_lane.def)
floorplan-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,build/pdcp_delivery/floorplan/pdcp_delivery.def)
floorplan-top: $(call pnr_netlist,pdcp_top) abstract-lane abstract-delivery
	$(call pnr_locked,pdcp_top,build/pdcp_top/floorplan/pdcp_top.def)
check-floorplan-lane:
	$(call pnr_locked,pdcp_lane,check-floorplan-pdcp_lane)
check-floorplan-delivery:
	$(call pnr_locked,pdcp_delivery,check-floorplan-pdcp_delivery)
check-floorplan-top:
	$(call pnr_locked,pdcp_top,check-floorplan-pdcp_top)
congestion-lane:
	$(call pnr_locked,pdcp_lane,congestion-pdcp_lane)
congestion-delivery:
	$(call pnr_locked,pdcp_delivery,congestion-pdcp_delivery)
congestion-top:
	$(call pnr_locked,pdcp_top,congestion-pdcp_top)
ir-lane:
	$(call pnr_locked,pdcp_lane,ir-pdcp_lane)
ir-delivery:
	$(call pnr_locked,pdcp_delivery,ir-pdcp_delivery)
cts-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,build/pdcp_lane/stamps/cts.done)
cts-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,build/pdcp_delivery/stamps/cts.done)
grt-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,build/pdcp_lane/stamps/grt.done)
grt-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,build/pdcp_delivery/stamps/grt.done)
route-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,route-pdcp_lane)
route-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,route-pdcp_delivery)
cts-top: $(call pnr_netlist,pdcp_top) abstract-lane abstract-delivery
	$(call pnr_locked,pdcp_top,build/pdcp_top/stamps/cts.done)
grt-top: $(call pnr_netlist,pdcp_top) abstract-lane abstract-delivery
	$(call pnr_locked,pdcp_top,build/pdcp_top/stamps/grt.done)
route-top: $(call pnr_netlist,pdcp_top) abstract-lane abstract-delivery
	$(call pnr_locked,pdcp_top,route-pdcp_top)
abstract-lane: $(call pnr_netlist,pdcp_lane)
	$(call pnr_locked,pdcp_lane,build/pdcp_lane/views/pdcp_lane.lef)
abstract-delivery: $(call pnr_netlist,pdcp_delivery)
	$(call pnr_locked,pdcp_delivery,build/pdcp_delivery/views/pdcp_delivery.lef)

# Stock flow of one level, four threads
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  PDCP_ROOT=$(CURDIR) NUM_CORES=$(PNR_CORES) OPENROAD_EXE=$(PNR_TOOL) \
  ASAP7_USE_VT="$(PNR_VTS)" DONT_USE_CELLS="$(PNR_DONT_USE)" PDCP_REPORTS=$(CURDIR)/build/$(1)/route
pnr_results = build/$(1)/orfs/results/asap7/$(1)/base
pnr_logs = build/$(1)/orfs/logs/asap7/$(1)/base

# Stages, their steps in the stock flow, the flow's part that reads their
# settings, and the project files that they read
PNR_STAGES := import floorplan macros tapcell pdn global_place resize detail_place repair \
  cts grt route finish
pnr_steps_import := 1_synth
pnr_steps_floorplan := 2_1_floorplan
pnr_steps_macros := 2_2_floorplan_macro
pnr_steps_tapcell := 2_3_floorplan_tapcell
pnr_steps_pdn := 2_4_floorplan_pdn 2_floorplan 2_floorplan.sdc
pnr_steps_global_place := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
pnr_steps_resize := 3_4_place_resized
pnr_steps_detail_place := 3_5_place_dp 3_place 3_place.sdc
pnr_steps_repair := place_repair
pnr_steps_cts := 4_1_cts cts_shift
pnr_steps_grt := 5_1_grt
pnr_steps_route := 5_2_route eco_shift
pnr_steps_finish := 5_3_fillcell 5_route 5_route.sdc route_final route_shift gds
pnr_part_import := synth
pnr_part_floorplan := floorplan
pnr_part_macros := floorplan
pnr_part_tapcell := floorplan
pnr_part_pdn := floorplan
pnr_part_global_place := place
pnr_part_resize := place
pnr_part_detail_place := place
pnr_part_repair := place
pnr_part_cts := cts
pnr_part_grt := grt
pnr_part_route := route
pnr_part_finish := final
pnr_files_import = $(call pnr_netlist,$(1)) constraints/$(1)_func.sdc /opt/signoff/sdc.tcl \
  $(if $(filter pdcp_top,$(1)),$(pnr_abstract_views))
pnr_files_floorplan = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl
pnr_files_macros = flow/macros.tcl
pnr_files_tapcell = $(FLOW_HOME)/platforms/asap7/openRoad/tapcell.tcl
pnr_files_pdn = flow/pdn.tcl
pnr_files_global_place = flow/scan.tcl
pnr_files_resize =
pnr_files_detail_place =
pnr_files_repair = flow/place_repair.tcl
pnr_files_cts = flow/cts_pre.tcl flow/cts_repair.tcl flow/shift_mode.tcl flow/scan_enable.tcl flow/stage_report.tcl \
  constraints/$(1)_shift.sdc
pnr_files_grt = flow/grt_pins.tcl flow/grt_report.tcl flow/stage_report.tcl $(FLOW_HOME)/platforms/asap7/fastroute.tcl
pnr_files_route = flow/eco_hold.tcl flow/scan_enable.tcl flow/stage_report.tcl constraints/$(1)_shift.sdc
pnr_files_finish = flow/route_final.tcl flow/shift_mode.tcl flow/scan_enable.tcl flow/stage_report.tcl \
  constraints/$(1)_shift.sdc
pnr_previous_import := -
pnr_previous_floorplan := import
pnr_previous_macros := floorplan
pnr_previous_tapcell := macros
pnr_previous_pdn := tapcell
pnr_previous_global_place := pdn
pnr_previous_resize := global_place
pnr_previous_detail_place := resize
pnr_previous_repair := detail_place
pnr_previous_cts := repair
pnr_previous_grt := cts
pnr_previous_route := grt
pnr_previous_finish := route

pnr_abstract_views = $(foreach part,pdcp_lane pdcp_delivery,build/$(part)/views/$(part).lef \
  $(foreach corner,$(PNR_VIEW_CORNERS),build/$(part)/views/$(part)_$(corner).lib) \
  build/$(part)/views/$(part).gds)

# A global route qualifies for detailed routing without overflow and with
# the slow corner's setup slack at PNR_ROUTE_FLOOR ps or better. The check
# was seen to fail with a floor above the slack and on a global route log
# without its overflow line.
PNR_ROUTE_FLOOR ?= -12

# Key each stage by content, so that the key file changes only with its inputs
define pnr_stage
build/$(1)/stamps/$(2).key: FORCE $(if $(filter -,$(pnr_previous_$(2))),$(call pnr_netlist,$(1)),build/$(1)/stamps/$(pnr_previous_$(2)).key)
	@mkdir -p $$(@D)
	@python3 tools/pnr_key.py flow/$(1)/config.mk $(pnr_part_$(2)) \
	  $(if $(filter -,$(pnr_previous_$(2))),-,build/$(1)/stamps/$(pnr_previous_$(2)).key) $$@ \
	  flow/$(1)/config.mk $(call pnr_files_$(2),$(1))

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2).key \
  $(if $(filter -,$(pnr_previous_$(2))),,build/$(1)/stamps/$(pnr_previous_$(2)).done)
	@echo "pnr: $(1) $(2), log in $(call pnr_logs,$(1))"
	@start=$$$$(date +%s); : > build/$(1)/stamps/$(2).log; \
	$(if $(filter import,$(2)),mkdir -p $(call pnr_results,$(1)) && \
	  cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v && \
	  cp constraints/$(1)_func.sdc $(call pnr_results,$(1))/1_2_yosys.sdc && ) \
	for step in $(pnr_steps_$(2)); do \
	  case $$$$step in \
	    place_repair) target="run RUN_SCRIPT=$(CURDIR)/flow/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair";; \
	    cts_shift) target="run RUN_SCRIPT=$(CURDIR)/flow/shift_mode.tcl RUN_LOG_NAME_STEM=4_2_cts_shift SHIFT_STAGE=cts";; \
	    eco_shift) target="run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_2_route_eco_shift \
	      ECO_SDC_FILE=$(CURDIR)/constraints/$(1)_shift.sdc";; \
	    route_final) target="run RUN_SCRIPT=$(CURDIR)/flow/route_final.tcl RUN_LOG_NAME_STEM=6_route_final";; \
	    route_shift) target="run RUN_SCRIPT=$(CURDIR)/flow/shift_mode.tcl RUN_LOG_NAME_STEM=6_route_shift SHIFT_STAGE=final";; \
	    *) target=do-$$$$step;; \
	  esac; \
	  $(call pnr_flow,$(1)) $$$$target >> build/$(1)/stamps/$(2).log 2>&1 \
	    || { tail -n 40 build/$(1)/stamps/$(2).log; exit 1; }; \
	done; \
	$(if $(filter repair,$(2)),cp $(call pnr_results,$(1))/3_6_place_repair_timing.odb $(call pnr_results,$(1))/3_place.odb; ) \
	$(if $(filter grt,$(2)),python3 tools/pnr_route_summary.py --gate $(PNR_ROUTE_FLOOR) build/$(1)/stamps \
	  || { echo "pnr: $(1) global route does not qualify for detailed routing"; exit 1; }; ) \
	echo "pnr: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
	@touch $$@
endef
$(foreach level,$(PNR_LEVELS),$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(level),$(stage)))))

# Save the floorplan and the placement as database and DEF
define pnr_export
build/$(1)/floorplan/$(1).def: build/$(1)/stamps/pdn.done
	@mkdir -p $$(@D)
	@cp $(call pnr_results,$(1))/2_floorplan.odb build/$(1)/floorplan/$(1).odb
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=export_floorplan \
	  EXPORT_ODB=$(CURDIR)/build/$(1)/floorplan/$(1).odb EXPORT_DEF=$(CURDIR)/$$@ > build/$(1)/floorplan/export.log 2>&1 \
	  || { tail -n 20 build/$(1)/floorplan/export.log; exit 1; }
	@echo "pnr: $$@ written"

build/$(1)/place/$(1)_gp.def: build/$(1)/stamps/global_place.done
	@mkdir -p $$(@D)
	@cp $(call pnr_results,$(1))/3_3_place_gp.odb build/$(1)/place/$(1)_gp.odb
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=export_gp \
	  EXPORT_ODB=$(CURDIR)/build/$(1)/place/$(1)_gp.odb EXPORT_DEF=$(CURDIR)/$$@ > build/$(1)/place/export_gp.log 2>&1 \
	  || { tail -n 20 build/$(1)/place/export_gp.log; exit 1; }
	@echo "pnr: $$@ written"

build/$(1)/place/$(1).def: build/$(1)/stamps/repair.done build/$(1)/place/$(1)_gp.def
	@mkdir -p $$(@D)
	@cp $(call pnr_results,$(1))/3_place.odb build/$(1)/place/$(1).odb
	@cp $(call pnr_results,$(1))/3_place.sdc build/$(1)/place/$(1).sdc
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=export_place \
	  EXPORT_ODB=$(CURDIR)/build/$(1)/place/$(1).odb EXPORT_DEF=$(CURDIR)/$$@ \
	  EXPORT_NETLIST=$(CURDIR)/build/$(1)/place/$(1).v > build/$(1)/place/export.log 2>&1 \
	  || { tail -n 20 build/$(1)/place/export.log; exit 1; }
	@echo "pnr: $$@ and build/$(1)/place/$(1).v written"
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_export,$(level))))

# Checks that fail a placement: constraints, legality and supplies
# Warnings of the constraint reader name what an SDC line failed to match.
# The check was seen to fail on a copy of the delivery SDC with an added
# set_false_path from a port that does not exist.
pnr_sdc_warnings = grep -hE '\[WARNING STA-[0-9]+\].*(not found|does nothing)' \
  $(call pnr_logs,$(1))/1_synth.log $(call pnr_logs,$(1))/3_3_place_gp.log

define pnr_checks
.PHONY: check-floorplan-$(1)
build/$(1)/place/checks.ok: build/$(1)/place/$(1).def flow/place_checks.tcl
	@rm -f $$@
	@echo "pnr: $(1) checks, reports in build/$(1)/place"
	@if $(call pnr_sdc_warnings,$(1)) > build/$(1)/place/sdc_warnings.rpt; then \
	  cat build/$(1)/place/sdc_warnings.rpt; echo "FAIL: constraints that match nothing"; exit 1; fi
	@echo "PASS: every constraint matches"
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl RUN_LOG_NAME_STEM=place_checks \
	  CHECK_REPORTS=$(CURDIR)/build/$(1)/place > build/$(1)/place/place_checks.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|WNS|TNS)' build/$(1)/place/place_checks.log; \
	  grep -q '^place checks done' build/$(1)/place/place_checks.log || { tail -n 20 build/$(1)/place/place_checks.log; exit 1; }; \
	  exit $$$$status
	@python3 tools/pnr_summary.py $(call pnr_logs,$(1)) build/$(1)/place/place_checks.log \
	  | tee build/$(1)/place/timing_summary.txt
	@touch $$@

# Floorplan and scan targets of the placed level
check-floorplan-$(1): build/$(1)/place/checks.ok scripts/check_floorplan.tcl
	@CHECK_LEVEL=$(1) CHECK_DEF=build/$(1)/place/$(1).def CHECK_NETLIST=$(call pnr_netlist,$(1)) $(PNR_TOOL) -exit scripts/check_floorplan.tcl \
	  > build/$(1)/place/check_floorplan.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)' build/$(1)/place/check_floorplan.log; \
	  grep -q '^check_floorplan: $(1), ' build/$(1)/place/check_floorplan.log || { tail -n 20 build/$(1)/place/check_floorplan.log; exit 1; }; \
	  exit $$$$status
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_checks,$(level))))

# Congestion of the placement by a global route, which changes nothing saved
define pnr_congestion
.PHONY: congestion-$(1)
congestion-$(1): build/$(1)/place/checks.ok flow/congestion.tcl
	@echo "pnr: $(1) global route for congestion"
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  CONGESTION_REPORT=$(CURDIR)/build/$(1)/place/congestion.rpt > build/$(1)/place/congestion.log 2>&1 \
	  || { tail -n 20 build/$(1)/place/congestion.log; exit 1; }
	@grep -E '^(Layer|M[0-9]|Total)|overflow|^congestion:' build/$(1)/place/congestion.log
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_congestion,$(level))))

# Static IR drop of a placed partition, fed over its top grid layer
define pnr_ir
.PHONY: ir-$(1)
ir-$(1): build/$(1)/place/checks.ok flow/ir.tcl
	@echo "pnr: $(1) static IR drop"
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/ir.tcl RUN_LOG_NAME_STEM=ir \
	  > build/$(1)/place/ir.log 2>&1 || { tail -n 20 build/$(1)/place/ir.log; exit 1; }
	@grep -E '^(Total power|Worstcase IR drop|Percentage drop)' build/$(1)/place/ir.log
endef
$(foreach level,pdcp_lane pdcp_delivery,$(eval $(call pnr_ir,$(level))))

# Hand-off views of a routed partition: LEF, GDS, netlist, SPEF, SDC and a
# timing view for each corner, each in a session of its own and from an SDC
# without driving cells, so that no arc counts the port's driver. With
# several corners loaded, the fast view took the slow clock-to-output. The
# views' SDC also leaves scan_en free, since a view written with scan_en
# held at 0 had no arc on it, and the level above then left scan_en into
# the partition untimed in shift mode.
pnr_view_sdc = grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' constraints/$(1)_func.sdc

define pnr_abstract
build/$(1)/views/$(1).lef: build/$(1)/route/$(1).def flow/abstract.tcl
	@mkdir -p $$(@D)
	@$(call pnr_view_sdc,$(1)) > build/$(1)/views/$(1)_views.sdc
	@cp $(call pnr_results,$(1))/6_final.spef build/$(1)/views/$(1).spef
	@cp $(call pnr_results,$(1))/6_final.gds build/$(1)/views/$(1).gds
	@cp $(call pnr_results,$(1))/5_route.sdc build/$(1)/views/$(1).sdc
	@for corner in $(PNR_VIEW_CORNERS); do \
	  echo "pnr: $(1) timing view at $$$$corner"; \
	  $(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $$$$(MACRO_LIBS)' \
	    ABSTRACT_ODB=$(CURDIR)/build/$(1)/route/$(1).odb \
	    ABSTRACT_SPEF=$(CURDIR)/build/$(1)/views/$(1).spef \
	    ABSTRACT_SDC=$(CURDIR)/build/$(1)/views/$(1)_views.sdc ABSTRACT_DIR=$(CURDIR)/build/$(1)/views \
	    > build/$(1)/views/abstract_$$$$corner.log 2>&1 || { tail -n 20 build/$(1)/views/abstract_$$$$corner.log; exit 1; }; \
	done

$(foreach corner,$(PNR_VIEW_CORNERS),build/$(1)/views/$(1)_$(corner).lib) build/$(1)/views/$(1).gds: build/$(1)/views/$(1).lef
endef
$(foreach level,pdcp_lane pdcp_delivery,$(eval $(call pnr_abstract,$(level))))

build/pdcp_top/stamps/import.key: $(pnr_abstract_views)

# Pictures of the routed levels, which show the placement, the clock tree
# and the routing usage, written into the build folder. make pictures-record
# copies them into runs/. They are drawn from this build folder, or from the
# routed DEF and partition views of another one given as PICTURE_BUILD. The
# rule fails unless the log holds the script's closing line, so that a
# session that stops early fails whatever its exit code. The check was seen
# to fail on a DEF that could not be read.
PICTURE_BUILD ?= build
picture_views_pdcp_top = $(foreach part,pdcp_lane pdcp_delivery,$(PICTURE_BUILD)/$(part)/views/$(part).lef)
picture_max_layer = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)
picture_files = $(foreach view,place route congestion,build/$(1)/pictures/$(1)_$(view).png)

pictures: $(foreach level,$(PNR_LEVELS),$(call picture_files,$(level)))
pnr-pictures: pictures

define pnr_picture
$(call picture_files,$(1)) &: $(PICTURE_BUILD)/$(1)/route/$(1).def $(picture_views_$(1)) \
    scripts/picture.tcl
	@mkdir -p build/$(1)/pictures
	@QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=$(1) PICTURE_DEF=$(PICTURE_BUILD)/$(1)/route/$(1).def \
	  PICTURE_VIEWS=$(PICTURE_BUILD) PICTURE_DIR=build/$(1)/pictures PICTURE_MAX_LAYER=$(call picture_max_layer,$(1)) \
	  openroad -gui -no_splash -exit scripts/picture.tcl > build/$(1)/pictures/picture.log 2>&1; \
	  grep -q 'all three pictures written' build/$(1)/pictures/picture.log \
	  || { tail -n 20 build/$(1)/pictures/picture.log; echo "pnr: pictures of $(1) failed"; exit 1; }
	@grep '^picture: .* wrote' build/$(1)/pictures/picture.log
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_picture,$(level))))

# Routed partitions: database, DEF, netlist, stage summary and pictures. The
# final check was seen to fail on a copy of the lane's final log with eight
# design rule violations and on one without the antenna count.
define pnr_route
.PHONY: route-$(1)
build/$(1)/route/$(1).def: build/$(1)/stamps/finish.done
	@mkdir -p $$(@D)
	@cp $(call pnr_results,$(1))/6_final.odb build/$(1)/route/$(1).odb
	@cp $(call pnr_results,$(1))/5_route.sdc build/$(1)/route/$(1).sdc
	@$(call pnr_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl RUN_LOG_NAME_STEM=export_route \
	  EXPORT_ODB=$(CURDIR)/build/$(1)/route/$(1).odb EXPORT_DEF=$(CURDIR)/$$@ \
	  EXPORT_NETLIST=$(CURDIR)/build/$(1)/route/$(1).v > build/$(1)/route/export.log 2>&1 \
	  || { tail -n 20 build/$(1)/route/export.log; exit 1; }
	@echo "pnr: $$@ and build/$(1)/route/$(1).v written"

route-$(1): build/$(1)/route/$(1).def $(call picture_files,$(1))
	@python3 tools/pnr_route_summary.py build/$(1)/stamps build/$(1)/route | tee build/$(1)/route/summary.txt
	@python3 tools/pnr_route_summary.py --final build/$(1)/stamps
endef
$(foreach level,$(PNR_ROUTE_LEVELS),$(eval $(call pnr_route,$(level))))

FORCE:
