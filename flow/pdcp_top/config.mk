# Engine top

export PLATFORM = asap7
export DESIGN_NAME = pdcp_top
export DESIGN_NICKNAME = pdcp_top

# Netlist with the partitions as blocks, and constraints
export SYNTH_NETLIST_FILES = $(PDCP_ROOT)/build/pdcp_top/synth/pdcp_top.v
export SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_top_func.sdc

# Corners, with the partitions' views of each
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(PDCP_ROOT)/build/pdcp_lane/views/pdcp_lane_slow.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/views/pdcp_delivery_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PDCP_ROOT)/build/pdcp_lane/views/pdcp_lane_slow.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/views/pdcp_delivery_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PDCP_ROOT)/build/pdcp_lane/views/pdcp_lane_fast.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/views/pdcp_delivery_fast.lib
export ADDITIONAL_LEFS = $(PDCP_ROOT)/build/pdcp_lane/views/pdcp_lane.lef \
  $(PDCP_ROOT)/build/pdcp_delivery/views/pdcp_delivery.lef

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
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(PDCP_ROOT)/flow/scan.tcl

# Clock tree
# The partitions' clock pins come off the net before the tree is built and
# hang on the register tree after it, so that each pin is clocked with the
# top's own registers, where the partitions' port budgets count from.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -balance_levels
export PRE_CTS_TCL = $(PDCP_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PDCP_ROOT)/flow/cts_repair.tcl
export CTS_SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_top_func.sdc
export SHIFT_SDC_FILE = $(PDCP_ROOT)/constraints/pdcp_top_shift.sdc
export HOLD_SLACK_MARGIN = 10
# Repair setup after the clock tree to 80 ps on the placement estimate. The
# routed wires of the config paths from delivery through the arbiter's
# fan-out trees read up to 61 ps worse than that estimate, so a smaller
# margin left the routed top below zero.
export SETUP_SLACK_MARGIN = 80

# Repair shift-mode hold on the routed top to 15 ps. rst_n is a synchronous
# input in shift mode, and its removal check at the reset synchronizers, which
# the flow reads 5 ps above sign-off at the typical corner, had kept 0.4 ps.
export ECO_HOLD_MARGIN = 15

# Global route, with the antennas repaired in the hook
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PDCP_ROOT)/flow/grt_report.tcl

# GDS, with the partitions' layouts merged in
export ADDITIONAL_GDS = $(PDCP_ROOT)/build/pdcp_lane/views/pdcp_lane.gds \
  $(PDCP_ROOT)/build/pdcp_delivery/views/pdcp_delivery.gds
export GDS_ALLOW_EMPTY = fake.*
