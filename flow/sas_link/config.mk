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
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/sas_lane_typical.lib
export ADDITIONAL_LEFS = $(LANE_VIEWS)/sas_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/sas_lane_slow.lib
# The lanes' layout comes from their own GDS, whose SRAMs have none.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/sas_lane/final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sas_link/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sas_link/floorplan.tcl
# The pin shift of the I/O ECO revision (ECO_PIN_SHIFT of its make include), for the strips that the base keeps free
export ECO_PIN_SHIFT = 153.024
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sas_link/macros.tcl
# Rows and the top's M5 straps stop 2 um from a lane's north and south edges, to leave the router room at its pins.
export MACRO_PLACE_HALO = 0.54 2.0
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sas_link/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sas_link/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The trunk is built by hand in PRE_CTS_TCL, and the tree builder adds the leaves under each lane column. Setup and hold
# are repaired in POST_CTS_TCL, once the port budgets follow the tree.
# SLVT buffers take the lane's tree from about 300 to 210 ps of insertion at the slow corner, which the top's registers
# must match.
export CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL = $(FLOW_DIR)/sas_link/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} $(CLOCK_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6
# The repair aims 5 ps above zero, because sign-off times the port budgets from a reference register chosen on the
# extracted wires and read a scan input path 1.7 ps lower than the flow's session did.
export SETUP_SLACK_MARGIN = 5

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/sas_link/final.tcl
