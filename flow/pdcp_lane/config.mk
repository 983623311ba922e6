# Reorder lane

export PLATFORM = asap7
export DESIGN_NAME = pdcp_lane
export DESIGN_NICKNAME = pdcp_lane

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PDCP_ROOT)/build/pdcp_lane/synth/pdcp_lane.v
export SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_lane_func.sdc

# Corners, with the SRAM views in both
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export GDS_ALLOW_EMPTY = fake.*

# Keep every setting in every stage, so that the pin placement step still
# sees FOOTPRINT_TCL and leaves the pins where pins.tcl put them
export KEEP_VARS = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(PDCP_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PDCP_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PDCP_ROOT)/flow/scan.tcl
export MACRO_PLACEMENT_TCL = $(PDCP_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PDCP_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PDCP_ROOT)/flow/scan.tcl

# Clock tree
# Bound the skew, since the tree builder otherwise spends skew on timing, and
# the port budgets count from the registers' mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -balance_levels
export PRE_CTS_TCL = $(PDCP_ROOT)/flow/cts_pre.tcl
# Keep the SRAM clock pins on the tree, and give the clock gates more drive
export CTS_SRAM_SINKS = 1
export CTS_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PDCP_ROOT)/flow/cts_repair.tcl
export CTS_SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_lane_func.sdc
export SHIFT_SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_lane_shift.sdc
export HOLD_SLACK_MARGIN = 10

# Repair shift-mode hold on the routed layout to this margin
export ECO_HOLD_MARGIN = 5

# Global route, with the antennas repaired in the hook
export PRE_GLOBAL_ROUTE_TCL = $(PDCP_ROOT)/flow/grt_pins.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PDCP_ROOT)/flow/grt_report.tcl
