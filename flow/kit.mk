# ASAP7 KIT
FLOW_HOME     ?= /opt/orfs/flow
KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(KIT_DIR)/lib/NLDM
KIT_VTS       := LVT RVT SLVT

# Standard cell Liberty of one corner (SS, TT or FF) in every threshold
kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# SRAM MACRO
MACRO_NAME    := fakeregfile_128x64
MACRO_LEF     := $(KIT_DIR)/lef/$(MACRO_NAME).lef
MACRO_LIB     := $(KIT_LIB_DIR)/$(MACRO_NAME).lib

# CELLS KEPT OUT
# The x4 flops have no scan twin, and the asynchronous and falling-edge flops
# and the latches have no place in this design. Synthesis also leaves out the
# scan flops and clock gates, which come only from the scan swap and the
# clock_gate wrapper; the router may resize the scan flops.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* \
                  DFFASRHQN* DHL* DLL* ICG*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

# HOLD CELLS
# The kit's hold buffers, kept out with the weak xp cells above, are freed
# for hold repair alone (flow/repair_hook.tcl). Each gives two to four times
# the delay of a BUFx2 in less or equal area. Left free for every step,
# setup repair and repair_design took 3,733 of them as small buffers at the
# top (release 1.3, run T21).
HOLD_CELLS     := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# TIMING AFTER ROUTING
# The final report reads a copy of the sequential Liberty whose clock gate
# arcs from CLK to GCLK have no when condition. With SE held at 1 in the
# shift mode the timer passes no rising edge through the kit's ICG, so the
# registers behind it would go untimed, where sign-off times them.
TIMING_LIB_DIR := build/liberty
timing_libs = $(patsubst $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_%,$(TIMING_LIB_DIR)/asap7sc7p5t_SEQ_%,$(call kit_libs,$(1)))
