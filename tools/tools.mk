# SYNTHESIS
SYNTH         := gatesyn
SYNTH_THREADS := 8

# $(1) top, $(2) file list, $(3) SDC, $(4) output folder, $(5) black boxes
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_BLACKBOXES="$(5)" \
  $(SYNTH) --run-record $(4)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) \
  > $(4)/synth.log 2>&1

# PLACE AND ROUTE
# The stock flow runs every step in the router, which takes OpenROAD's command
# line and Tcl.
PNR_EXE       := /usr/local/bin/laypnr
PNR_THREADS   := 8
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) REPAIR_HOOK=$(CURDIR)/tools/repair.tcl
pnr_run = $(PNR_EXE) -threads $(PNR_THREADS) -exit $(1)
