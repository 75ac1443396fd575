LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR  := $(abspath $(LEVEL_DIR)/..)
REPO_DIR  := $(abspath $(LEVEL_DIR)/../..)
include $(FLOW_DIR)/kit.mk
PORT_VIEWS := $(REPO_DIR)/build/flow/qos_port/views
PORT_GDS   := $(REPO_DIR)/build/flow/qos_port/results/asap7/qos_port/base/6_final.gds

# DESIGN
# The eight partitions are one hardened block, read as its abstract, its
# timing views of each corner and its layout.
export PLATFORM            = asap7
export DESIGN_NAME         = qos_regulator
export DESIGN_NICKNAME     = qos_regulator
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/synth/qos_regulator/qos_regulator.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(REPO_DIR)/constraints/qos_regulator.flow.sdc
export ADDITIONAL_LEFS     = $(PORT_VIEWS)/qos_port.lef
export ADDITIONAL_GDS      = $(PORT_GDS)
export GDS_ALLOW_EMPTY     = fake.*

# CORNERS
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/qos_port_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/qos_port_fast.lib

# FLOORPLAN
# Widths of the spine west of the partition column and of the strip east of
# it (specification, Top)
export SPINE_WIDTH         = 58.32
export EAST_STRIP_WIDTH    = 16.2
export PRE_FLOORPLAN_TCL   = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL         = $(LEVEL_DIR)/taps.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ROUTING LAYERS
# M7 is the top's own layer over the partitions; M8 and M9 carry power only.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# PLACEMENT
export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_place.tcl
# The network and AHB inputs' buffers stand at their pins on the west edge
# (flow/port_buffers.tcl). The link inputs on the east edge reach the
# partitions' pins 16 um away and keep their buffers where placement puts
# them: at the pins, at either level, they took hold buffers that cost
# link_req_ready up to 9 ps of setup (runs T25 and T26).
export INPUT_BUFFER_SIDES  = west
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_def.tcl

include $(LEVEL_DIR)/route.mk
