export PLATFORM = asap7
export DESIGN_NAME = sas_link
export DESIGN_NICKNAME = sas_link
export FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR = $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/sas_link/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/sas_link.flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# LIBRARIES
# The lanes come as hardened blocks, with the abstract and timing views of the placed lane.
export CORNER = WC
export CORNERS = slow fast
export LANE_VIEWS = $(PROJECT_DIR)/build/sas_lane/views
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/sas_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/sas_lane_fast.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/sas_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sas_lane_slow.lib
export GDS_ALLOW_EMPTY = sas_lane

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sas_link/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sas_link/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sas_link/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sas_link/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export OR_SEED = 1
