LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(abspath $(LEVEL_DIR)/..)
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
include $(FLOW_DIR)/kit.mk

# DESIGN
export PLATFORM            = asap7
export DESIGN_NAME         = qos_port
export DESIGN_NICKNAME     = qos_port
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/synth/qos_port/qos_port.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(REPO_DIR)/constraints/qos_port.flow.sdc
export ADDITIONAL_LEFS     = $(MACRO_LEF)
export ADDITIONAL_LIBS     = $(MACRO_LIB)
export GDS_ALLOW_EMPTY     = fake.*

# CORNERS
# Setup closes at SS, hold at SS and FF. The macro's typical view serves both.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL         = $(LEVEL_DIR)/taps.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export PLACE_DENSITY       = 0.62
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/blockages.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_place.tcl
# No input buffer is moved to its pin (flow/port_buffers.tcl). At the west
# pins the buffers drive the wires to the logic, whose switching power then
# counts in the partition: +0.040 mW of switching power took it over its
# power goal (run P15, 21.829 mW against 21.81).
export INPUT_BUFFER_SIDES  =
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_def.tcl

include $(LEVEL_DIR)/route.mk
