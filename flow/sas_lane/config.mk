export PLATFORM = asap7
export DESIGN_NAME = sas_lane
export DESIGN_NICKNAME = sas_lane
export FLOW_DIR = $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_DIR = $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/sas_lane/synth/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/sas_lane.flow.sdc
export ASAP7_USE_VT = RVT LVT SLVT

# LIBRARIES
# Setup is repaired at the slow corner and hold at the fast one. The SRAM has a typical view only, which serves both.
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# FLOORPLAN
# The outline of the first placement, at 56% utilization, around which the block is built
export DIE_AREA = 0 0 100.980 83.970
export CORE_AREA = 1.080 1.080 99.900 82.890
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/sas_lane/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/sas_lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sas_lane/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sas_lane/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sas_lane/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_repair.tcl
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Setup and hold are repaired in POST_CTS_TCL, once the port budgets follow the tree.
# SLVT buffers take the lane's tree from about 300 to 210 ps of insertion at the slow corner, which the top's registers
# must match.
export CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export PRE_CTS_TCL = $(FLOW_DIR)/sas_lane/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CLOCK_BUFFERS)} $(CLOCK_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/sas_lane/cts_post.tcl
export LAYOUT_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 6
