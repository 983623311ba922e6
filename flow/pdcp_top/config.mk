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
export ADDITIONAL_LIBS = $(PDCP_ROOT)/build/pdcp_lane/abstract/pdcp_lane_slow.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/abstract/pdcp_delivery_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PDCP_ROOT)/build/pdcp_lane/abstract/pdcp_lane_slow.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/abstract/pdcp_delivery_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PDCP_ROOT)/build/pdcp_lane/abstract/pdcp_lane_fast.lib \
  $(PDCP_ROOT)/build/pdcp_delivery/abstract/pdcp_delivery_fast.lib
export ADDITIONAL_LEFS = $(PDCP_ROOT)/build/pdcp_lane/abstract/pdcp_lane.lef \
  $(PDCP_ROOT)/build/pdcp_delivery/abstract/pdcp_delivery.lef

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
