SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/kit.mk
include tools/tools.mk
include tools/equiv.mk
include .ci/ci.mk
include tools/checks.mk

STAGE       := flow/stage.sh
OPENROAD    := openroad
RTL_INCLUDE := rtl
SYNTH_LIBS   = $(call kit_libs,SS) $(MACRO_LIB)
KIT_LEFS     = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Every stage runs through $(STAGE), which redoes it when the content of its
# inputs changes. The do- targets do the work unconditionally.
FLOW_COMMON  = tools/tools.mk tools/repair.tcl flow/kit.mk flow/stage.sh flow/repair_hook.tcl \
               flow/hold_eco.tcl flow/net_pins.tcl flow/extract.tcl

.PHONY: all synth-port floorplan-port place-port report-port check-port report-top \
        cts-port grt-port route-port final-port views-port \
        cts-top grt-top route-top final-top top-final port-final eco-rtl synth-top-eco synth-port-eco \
        eco-port views-port-eco eco-top \
        synth-top floorplan-top place-top ci-flow test-checks figures do-figures macro-lib handoff clean

all: report-port check-port top-final

# SYNTHESIS
# $(1) level, $(2) modules kept as black boxes, $(3) output folder, $(4) design
# file
define synth_recipe
	mkdir -p $(3)
	tclsh flow/file_list.tcl $(4) > $(3)/files.f
	$(call synth_run,$(1),$(3)/files.f,constraints/$(1).flow.sdc,$(3),$(2)) \
	  || { tail -20 $(3)/synth.log; exit 1; }
	grep -h "FLOW-040" $(3)/synth.log
endef

synth-port:
	$(STAGE) build/synth/qos_port.stamp designs/qos_port.json rtl constraints \
	  tools/synth.tcl flow/file_list.tcl Makefile $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-synth-port
do-synth-port:
	$(call synth_recipe,qos_port,,build/synth/qos_port,designs/qos_port.json)

synth-top:
	$(STAGE) build/synth/qos_regulator.stamp designs/qos_regulator.json rtl constraints \
	  tools/synth.tcl flow/file_list.tcl Makefile $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-synth-top
do-synth-top:
	$(call synth_recipe,qos_regulator,qos_port,build/synth/qos_regulator,designs/qos_regulator.json)

# PLACE AND ROUTE
# The stock flow's Makefile runs the steps, with the router and the level's
# settings. $(1) level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1) \
  $(PNR_FLOW_VARS) DONT_USE_CELLS="$(FLOW_DONT_USE)" HOLD_CELLS="$(HOLD_CELLS)"
results = build/flow/$(1)/results/asap7/$(1)/$(or $(2),base)
reports = build/flow/$(1)/reports/asap7/$(1)/$(or $(2),base)

# Each level's final layout: its base, or its ECO where the release has one
# (PORT_ECO_CHANGES, TOP_ECO_CHANGES).
level_eco     = $(if $(filter qos_port,$(1)),$(PORT_ECO_CHANGES),$(TOP_ECO_CHANGES))
final_variant = $(if $(call level_eco,$(1)),eco,base)
final_results = $(call results,$(1),$(call final_variant,$(1)))
final_reports = $(call reports,$(1),$(call final_variant,$(1)))

floorplan-port: synth-port
	$(STAGE) build/flow/qos_port/floorplan.stamp build/synth/qos_port.stamp constraints \
	  flow/scan_swap.tcl $(addprefix flow/qos_port/,config.mk outline.tcl macros.tcl \
	  pins.tcl taps.tcl pdn.tcl) $(FLOW_COMMON) -- \
	  $(call orfs,qos_port) do-yosys do-1_synth do-floorplan

place-port: floorplan-port
	$(STAGE) build/flow/qos_port/place.stamp build/flow/qos_port/floorplan.stamp \
	  flow/scan_stitch.tcl flow/port_buffers.tcl flow/spare_cells.tcl flow/write_def.tcl \
	  $(addprefix flow/qos_port/,config.mk blockages.tcl scan.tcl spares.tcl post_place.tcl) $(FLOW_COMMON) -- \
	  $(call orfs,qos_port) do-place

# Clock tree, with the post-tree repair in its hook, then global route, then
# detailed route and fillers. Each stage starts from the last one's database.
PORT_ROUTE = flow/qos_port/config.mk flow/qos_port/route.mk $(FLOW_COMMON)

cts-port: place-port
	$(STAGE) build/flow/qos_port/cts.stamp build/flow/qos_port/place.stamp constraints \
	  flow/clock_pre.tcl flow/clock_post.tcl $(PORT_ROUTE) -- \
	  $(call orfs,qos_port) do-cts

grt-port: cts-port
	$(STAGE) build/flow/qos_port/grt.stamp build/flow/qos_port/cts.stamp $(PORT_ROUTE) -- \
	  $(call orfs,qos_port) do-5_1_grt

route-port: grt-port
	$(STAGE) build/flow/qos_port/route.stamp build/flow/qos_port/grt.stamp $(PORT_ROUTE) -- \
	  $(call orfs,qos_port) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-port: route-port
	$(STAGE) build/flow/qos_port/final.stamp build/flow/qos_port/route.stamp flow/gds_pins.py \
	  flow/report_final.tcl flow/extract.tcl $(PORT_ROUTE) -- $(MAKE) --no-print-directory do-final-port
do-final-port:
	$(call orfs,qos_port) do-finish do-gds
	$(call final_recipe,qos_port,$(MACRO_LIB),base,$(MACRO_LEF))

# The final database, DEF and GDS, with port shapes copied onto drawn metal,
# the final SPEF extracted as sign-off extracts it, and timing in each mode
# at SS, TT and FF, one session each. $(1) level, $(2) its own views of
# hardened blocks, with CORNER for slow, typical or fast, $(3) flow variant,
# $(4) their LEF
FINAL_RUNS = func:SS:slow func:TT:typical func:FF:fast shift:SS:slow shift:TT:typical shift:FF:fast

define final_recipe
	python3 flow/gds_pins.py $(call results,$(1),$(3))/6_1_merged.gds $(call results,$(1),$(3))/6_final.gds
	PLATFORM_DIR=$(KIT_DIR) EXTRACT_LEFS="$(KIT_LEFS) $(4)" EXTRACT_DEF=$(call results,$(1),$(3))/6_final.def \
	EXTRACT_SPEF=$(call results,$(1),$(3))/6_final.spef \
	  $(OPENROAD) -no_splash -threads $(PNR_THREADS) -exit flow/extract.tcl > $(call reports,$(1),$(3))/final_extract.log 2>&1 \
	  || { tail -20 $(call reports,$(1),$(3))/final_extract.log; exit 1; }
	rm -f $(call reports,$(1),$(3))/final_timing*
	mkdir -p $(TIMING_LIB_DIR)
	for lib in $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*_nldm_220123.lib; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(TIMING_LIB_DIR)/$$(basename $$lib) || exit 1; \
	done
	for run in $(FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; view=$${corner#*:}; corner=$${corner%:*}; blocks="$(2)"; \
	  REPORT_LEFS="$(KIT_LEFS) $(4)" REPORT_DEF=$(call results,$(1),$(3))/6_final.def \
	  REPORT_SPEF=$(call results,$(1),$(3))/6_final.spef REPORT_SDC=constraints/$(1).$$mode.sdc \
	  REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIBS="$(call timing_libs,$${corner}) $${blocks//CORNER/$$view}" \
	  REPORT_OUT=$(call reports,$(1),$(3))/final_timing_$${mode}_$$corner.rpt \
	    $(OPENROAD) -no_splash -threads 2 -exit flow/report_final.tcl > $(call reports,$(1),$(3))/final_timing_$${mode}_$$corner.log 2>&1 & \
	done; wait
	for run in $(FINAL_RUNS); do \
	  mode=$${run%%:*}; corner=$${run#*:}; corner=$${corner%:*}; \
	  cat $(call reports,$(1),$(3))/final_timing_$${mode}_$$corner.rpt || exit 1; \
	done > $(call reports,$(1),$(3))/final_timing.rpt
	cat $(call reports,$(1),$(3))/final_timing.rpt
endef

# LEF abstract and pin list, then Liberty at SS, TT and FF, each written in a
# session of its own. $(1) level, $(2) folder, $(3) SDC, $(4) timing views of
# the blocks it places, with CORNER for slow, typical or fast, $(5) 1 to write
# each corner's SPEF too, $(6) the layout's results folder
define views_recipe
	mkdir -p $(2)
	for view in lef:TT slow:SS typical:TT fast:FF; do \
	  corner=$${view%:*}; blocks="$(4)"; \
	  PLATFORM_DIR=$(KIT_DIR) VIEW_CORNER=$$corner \
	  VIEW_LIBS="$(call kit_libs,$${view#*:}) $${blocks//CORNER/$${corner/lef/typical}}" \
	  VIEW_DB=$(6)/6_final.odb VIEW_PARASITICS=$(6)/6_final.spef \
	  VIEW_SDC=$(3) VIEW_DIR=$(2) VIEW_SPEF=$(5) \
	    $(call pnr_run,flow/abstract.tcl) > $(2)/$$corner.log 2>&1 \
	    || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
endef

# The partition's views for the top: the base's, which the top's base is
# built with, and the final layout's, which the top's ECO is timed with.
PORT_VIEW_DIR       = build/flow/qos_port/views
PORT_ECO_VIEW_DIR   = build/flow/qos_port/views-eco
PORT_FINAL_VIEW_DIR = $(if $(PORT_ECO_CHANGES),$(PORT_ECO_VIEW_DIR),$(PORT_VIEW_DIR))

views-port: final-port
	$(STAGE) build/flow/qos_port/views.stamp build/flow/qos_port/final.stamp \
	  flow/abstract.tcl constraints Makefile -- \
	  $(MAKE) --no-print-directory do-views-port
do-views-port:
	$(call views_recipe,qos_port,$(PORT_VIEW_DIR),constraints/qos_port.views.sdc,$(MACRO_LIB),,$(call results,qos_port))

floorplan-top: synth-top views-port
	$(STAGE) build/flow/qos_regulator/floorplan.stamp build/synth/qos_regulator.stamp \
	  build/flow/qos_port/views.stamp constraints flow/scan_swap.tcl \
	  $(addprefix flow/qos_regulator/,config.mk outline.tcl partitions.tcl pins.tcl \
	  taps.tcl pdn.tcl scan_swap.tcl) $(FLOW_COMMON) -- \
	  $(call orfs,qos_regulator) do-yosys do-1_synth do-floorplan

place-top: floorplan-top
	$(STAGE) build/flow/qos_regulator/place.stamp build/flow/qos_regulator/floorplan.stamp \
	  flow/scan_stitch.tcl flow/port_buffers.tcl flow/spare_cells.tcl flow/write_def.tcl \
	  $(addprefix flow/qos_regulator/,config.mk scan.tcl spares.tcl post_place.tcl) $(FLOW_COMMON) -- \
	  $(call orfs,qos_regulator) do-place

TOP_ROUTE = flow/qos_regulator/config.mk flow/qos_regulator/route.mk $(FLOW_COMMON)

cts-top: place-top
	$(STAGE) build/flow/qos_regulator/cts.stamp build/flow/qos_regulator/place.stamp constraints \
	  flow/clock_pre.tcl flow/clock_post.tcl flow/qos_regulator/clock_trunk.tcl $(TOP_ROUTE) -- \
	  $(call orfs,qos_regulator) do-cts

grt-top: cts-top
	$(STAGE) build/flow/qos_regulator/grt.stamp build/flow/qos_regulator/cts.stamp \
	  flow/qos_regulator/clock_layers.tcl $(TOP_ROUTE) -- \
	  $(call orfs,qos_regulator) do-5_1_grt

route-top: grt-top
	$(STAGE) build/flow/qos_regulator/route.stamp build/flow/qos_regulator/grt.stamp $(TOP_ROUTE) -- \
	  $(call orfs,qos_regulator) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: route-top
	$(STAGE) build/flow/qos_regulator/final.stamp build/flow/qos_regulator/route.stamp \
	  flow/qos_regulator/final_rc.tcl flow/gds_pins.py flow/report_final.tcl flow/extract.tcl $(TOP_ROUTE) -- \
	  $(MAKE) --no-print-directory do-final-top
do-final-top:
	$(call orfs,qos_regulator) do-finish do-gds
	$(call final_recipe,qos_regulator,$(PORT_VIEW_DIR)/qos_port_CORNER.lib,base,$(PORT_VIEW_DIR)/qos_port.lef)

# METAL-ONLY ECO
# A release after the base is a list of patches to a copy of the RTL, model
# and bench, and lists of layout changes that apply to each level's routed
# base in the order given here. The changed nets are routed again, and the
# layout is extracted and streamed out as the flow variant eco.
ECO_DIR          = build/eco
# Release 1.5 is a new base of both levels and has no ECO. Release 1.4's
# patches and change lists stay in eco/ and run at its commit (eco/README.rst).
ECO_PATCHES      =
PORT_ECO_CHANGES =
PORT_ECO_NAMES   =
TOP_ECO_CHANGES  =
PORT_ECO         = $(call results,qos_port,eco)

eco-rtl:
	$(STAGE) $(ECO_DIR)/source.stamp designs/qos_regulator.json designs/qos_port.json rtl model tb \
	  $(ECO_PATCHES) Makefile -- $(MAKE) --no-print-directory do-eco-rtl
do-eco-rtl:
	rm -rf $(ECO_DIR)/source
	mkdir -p $(ECO_DIR)/source
	cp -r rtl model tb $(ECO_DIR)/source/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/source < $$patch || exit 1; done
	for design in qos_regulator qos_port; do \
	  sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_DIR)/source/\1/#' designs/$$design.json > $(ECO_DIR)/$$design.json || exit 1; \
	done

synth-top-eco: eco-rtl
	$(STAGE) build/synth/qos_regulator_eco.stamp $(ECO_DIR)/source.stamp constraints \
	  tools/synth.tcl flow/file_list.tcl Makefile $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-synth-top-eco
do-synth-top-eco:
	$(call synth_recipe,qos_regulator,qos_port,build/synth/qos_regulator_eco,$(ECO_DIR)/qos_regulator.json)

synth-port-eco: eco-rtl
	$(STAGE) build/synth/qos_port_eco.stamp $(ECO_DIR)/source.stamp constraints \
	  tools/synth.tcl flow/file_list.tcl Makefile $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-synth-port-eco
do-synth-port-eco:
	$(call synth_recipe,qos_port,,build/synth/qos_port_eco,$(ECO_DIR)/qos_port.json)

# Each level's final layout, with the release's ECO if it has one. The
# partition's ECO comes with its own views, which the top's ECO is timed with.
PORT_FINAL_STAMP = build/flow/qos_port/$(if $(PORT_ECO_CHANGES),views-eco,final).stamp
TOP_FINAL_STAMP  = build/flow/qos_regulator/$(if $(TOP_ECO_CHANGES),eco,final).stamp
port-final: $(if $(PORT_ECO_CHANGES),views-port-eco,final-port)
top-final: $(if $(TOP_ECO_CHANGES),eco-top,final-top)

# $(1) level, $(2) its change lists, $(3) signal layers, $(4) clock layers,
# $(5) settings of the level's flow for the final steps
define eco_recipe
	rm -rf $(call results,$(1),eco) $(call reports,$(1),eco)
	mkdir -p $(call results,$(1),eco) $(call reports,$(1),eco) build/flow/$(1)/logs/asap7/$(1)/eco
	PLATFORM_DIR=$(KIT_DIR) ECO_BASE_DB=$(call results,$(1))/6_final.odb ECO_CHANGES="$(2)" \
	ECO_SIGNAL_LAYERS=$(3) ECO_CLOCK_LAYERS=$(4) ECO_BOTTOM_LAYER=$(firstword $(subst -, ,$(3))) \
	ECO_TOP_LAYER=$(lastword $(subst -, ,$(3))) \
	ECO_REPORTS=$(call reports,$(1),eco) ECO_OUT=$(call results,$(1),eco)/6_1_fill.odb \
	  $(call pnr_run,flow/eco.tcl) > build/flow/$(1)/logs/asap7/$(1)/eco/6_0_eco.log 2>&1 \
	  || { tail -20 build/flow/$(1)/logs/asap7/$(1)/eco/6_0_eco.log; exit 1; }
	grep "^ECO" build/flow/$(1)/logs/asap7/$(1)/eco/6_0_eco.log
	cp $(call results,$(1))/5_route.sdc $(call results,$(1))/6_1_fill.sdc $(call results,$(1),eco)/
	$(call orfs,$(1)) FLOW_VARIANT=eco $(5) do-6_final.sdc do-6_report do-gds
endef

eco-port: final-port
	@test -n "$(PORT_ECO_CHANGES)" || { echo "eco-port: this release has no change list"; exit 1; }
	$(STAGE) build/flow/qos_port/eco.stamp build/flow/qos_port/final.stamp $(PORT_ECO_CHANGES) \
	  flow/eco.tcl flow/gds_pins.py flow/report_final.tcl flow/extract.tcl $(PORT_ROUTE) -- \
	  $(MAKE) --no-print-directory do-eco-port
do-eco-port:
	$(call eco_recipe,qos_port,$(PORT_ECO_CHANGES),M2-M6,M4-M6,)
	$(call final_recipe,qos_port,$(MACRO_LIB),eco,$(MACRO_LEF))

views-port-eco: eco-port
	$(STAGE) build/flow/qos_port/views-eco.stamp build/flow/qos_port/eco.stamp \
	  flow/abstract.tcl constraints Makefile -- \
	  $(MAKE) --no-print-directory do-views-port-eco
do-views-port-eco:
	$(call views_recipe,qos_port,$(PORT_ECO_VIEW_DIR),constraints/qos_port.views.sdc,$(MACRO_LIB),,$(PORT_ECO))

# The top's ECO streams out with the partition's final GDS and is reported
# with its final views, in place of the base's that the top's base is built
# with.
TOP_ECO_PORT = PORT_GDS=$(CURDIR)/$(call final_results,qos_port)/6_final.gds \
  PORT_VIEWS=$(CURDIR)/$(PORT_FINAL_VIEW_DIR)

eco-top: final-top port-final
	@test -n "$(TOP_ECO_CHANGES)" || { echo "eco-top: this release has no change list"; exit 1; }
	$(STAGE) build/flow/qos_regulator/eco.stamp build/flow/qos_regulator/final.stamp $(PORT_FINAL_STAMP) \
	  $(TOP_ECO_CHANGES) flow/eco.tcl flow/qos_regulator/final_rc.tcl flow/gds_pins.py flow/report_final.tcl \
	  flow/extract.tcl $(TOP_ROUTE) -- $(MAKE) --no-print-directory do-eco-top
do-eco-top:
	$(call eco_recipe,qos_regulator,$(TOP_ECO_CHANGES),M2-M7,M4-M7,$(TOP_ECO_PORT))
	$(call final_recipe,qos_regulator,$(PORT_FINAL_VIEW_DIR)/qos_port_CORNER.lib,eco,$(PORT_VIEW_DIR)/qos_port.lef)

# HAND-OFF
# Each level's routed database with the flow's constraints, DEF, GDS and
# netlist; its LEF, pin list, Liberty and SPEF of each corner; and the
# constraints of each mode, written out on the layout. The partition's views
# are written again by the script that wrote those the top was built with. A
# failed check takes the stamp away, so that the next run writes them anew.
HANDOFF_DIR = build/handoff

# $(1) level, $(2) timing views of the blocks it places, as for views_recipe
define handoff_recipe
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(call final_results,$(1))/6_final.odb $(HANDOFF_DIR)/$(1)/$(1).odb
	cp $(call final_results,$(1))/6_final.sdc $(HANDOFF_DIR)/$(1)/$(1).flow.sdc
	cp $(call final_results,$(1))/6_final.def $(HANDOFF_DIR)/$(1)/$(1).def
	cp $(call final_results,$(1))/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(call final_results,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	$(call views_recipe,$(1),$(HANDOFF_DIR)/$(1),constraints/$(1).views.sdc,$(2),1,$(call final_results,$(1)))
	for mode in func shift; do \
	  blocks="$(2)"; \
	  PLATFORM_DIR=$(KIT_DIR) MODE_DB=$(call final_results,$(1))/6_final.odb MODE_SDC=constraints/$(1).$$mode.sdc \
	  SLOW_LIBS="$(call kit_libs,SS) $${blocks//CORNER/slow}" FAST_LIBS="$(call kit_libs,FF) $${blocks//CORNER/fast}" \
	  MODE_OUT=$(HANDOFF_DIR)/$(1)/$(1).$$mode.sdc \
	    $(call pnr_run,flow/mode_sdc.tcl) > $(HANDOFF_DIR)/$(1)/$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/$$mode.log; exit 1; }; \
	done
endef

handoff: port-final top-final
	$(STAGE) $(HANDOFF_DIR)/handoff.stamp $(PORT_FINAL_STAMP) $(TOP_FINAL_STAMP) \
	  build/flow/qos_port/views.stamp flow/abstract.tcl flow/mode_sdc.tcl constraints Makefile -- \
	  $(MAKE) --no-print-directory do-handoff
	$(MAKE) --no-print-directory check-handoff || { rm -f $(HANDOFF_DIR)/handoff.stamp; exit 1; }
do-handoff:
	$(call handoff_recipe,qos_port,$(MACRO_LIB))
	$(call handoff_recipe,qos_regulator,$(PORT_FINAL_VIEW_DIR)/qos_port_CORNER.lib)

# Timing at the slow and fast corners in the functional mode, and a picture.
# $(1) level, $(2) its own views of hardened blocks: Liberty at SS, at FF, LEF
define report_recipe
	PLATFORM_DIR=$(KIT_DIR) REPORT_DB=$(call results,$(1))/3_place.odb REPORT_SDC=constraints/$(1).func.sdc \
	REPORT_OUT=$(call reports,$(1))/place_timing.rpt \
	SLOW_LIBS="$(call kit_libs,SS) $(word 1,$(2))" FAST_LIBS="$(call kit_libs,FF) $(word 2,$(2))" \
	  $(call pnr_run,flow/report_timing.tcl) > $(call reports,$(1))/place_timing.log
	grep -A4 "^slow\|^fast" $(call reports,$(1))/place_timing.rpt
	VIEW_LEFS="$(KIT_LEFS) $(word 3,$(2))" VIEW_DEF=$(call results,$(1))/3_place.def \
	VIEW_IMAGE=$(call reports,$(1))/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(call reports,$(1))/picture.log 2>&1
endef
PORT_VIEWS = $(PORT_VIEW_DIR)/qos_port_slow.lib $(PORT_VIEW_DIR)/qos_port_fast.lib \
             $(PORT_VIEW_DIR)/qos_port.lef

report-port: place-port
	$(STAGE) build/flow/qos_port/report.stamp build/flow/qos_port/place.stamp \
	  flow/report_timing.tcl flow/picture.tcl constraints Makefile -- $(MAKE) --no-print-directory do-report-port
do-report-port:
	$(call report_recipe,qos_port,$(MACRO_LIB) $(MACRO_LIB) $(MACRO_LEF))

report-top: place-top
	$(STAGE) build/flow/qos_regulator/report.stamp build/flow/qos_regulator/place.stamp \
	  flow/report_timing.tcl flow/picture.tcl constraints Makefile -- $(MAKE) --no-print-directory do-report-top
do-report-top:
	$(call report_recipe,qos_regulator,$(PORT_VIEWS))

# MACRO POWER VIEW
# The register file has no characterized power, and the specification takes
# 1.5 mW for each at the workload. The platform's Liberty view also gives its
# clock pins a placeholder energy of 1.345 pJ an edge, about 5.5 mW at 1 GHz,
# which sign-off would add, so sign-off reads a copy without it.
macro-lib:
	mkdir -p build/macro
	python3 flow/macro_lib.py $(MACRO_LIB) build/macro/$(MACRO_NAME).lib

# FIGURES
# Pictures of both routed levels for the documents, without the supply grid,
# a small one of the partition for the README, and the partition's ECO with
# only the wires that the ECO stage routed again.
figure = VIEW_LEFS="$(KIT_LEFS) $(2)" VIEW_DEF=$(call final_results,$(1))/6_final.def \
  VIEW_IMAGE=doc/figures/$(1)_final.png QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(call final_reports,$(1))/final_picture.log 2>&1

figures: port-final top-final
	$(MAKE) --no-print-directory do-figures
do-figures:
	$(call figure,qos_port,$(MACRO_LEF))
	$(call figure,qos_regulator,$(PORT_VIEW_DIR)/qos_port.lef)
	VIEW_PIXELS=950 VIEW_LEFS="$(KIT_LEFS) $(MACRO_LEF)" VIEW_DEF=$(call final_results,qos_port)/6_final.def \
	VIEW_IMAGE=doc/figures/qos_port_small.jpg QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(call final_reports,qos_port)/small_picture.log 2>&1
	$(if $(PORT_ECO_CHANGES),VIEW_PIXELS=1400 VIEW_ECO_LOG=build/flow/qos_port/logs/asap7/qos_port/eco/6_0_eco.log \
	VIEW_LEFS="$(KIT_LEFS) $(MACRO_LEF)" VIEW_DEF=$(PORT_ECO)/6_final.def VIEW_IMAGE=doc/figures/qos_port_eco.jpg \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/eco_picture.tcl \
	  > $(call reports,qos_port,eco)/eco_picture.log 2>&1 || { tail -5 $(call reports,qos_port,eco)/eco_picture.log; exit 1; })

# CHECKS
# The placed partition and the flow's settings against the floorplan and scan
# targets.
check_floorplan = CHECK_LEFS="$(KIT_LEFS) $(MACRO_LEF)" CHECK_DEF=$(call results,qos_port)/3_place.def \
  CHECK_CONFIG=flow/qos_port/config.mk $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

check-port: place-port
	$(check_floorplan) > $(call reports,qos_port)/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|rror" $(call reports,qos_port)/check_floorplan.log; exit 1; }
	grep "PASS" $(call reports,qos_port)/check_floorplan.log

# Each case in tests/cases edits the placed layout into a bad one, which the
# check must fail with the message that the case expects.
test-checks: place-port
	for edit in tests/cases/floorplan_*.tcl; do \
	  expected=$$(sed -n 's/^# Expect: //p' $$edit); \
	  log=$(call reports,qos_port)/$$(basename $$edit .tcl).log; \
	  if CHECK_EDIT=$$edit $(check_floorplan) > $$log 2>&1; then \
	    echo "$$edit: the check passed a bad layout"; exit 1; \
	  fi; \
	  grep -F "$$expected" $$log || { echo "$$edit: no '$$expected' in $$log"; exit 1; }; \
	done

ci-flow: report-port check-port test-checks

clean:
	rm -rf build/synth build/flow
