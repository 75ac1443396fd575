# OWN CHECKS
# Each check writes under CHECK_DIR, and fails when an input is missing or its
# tool ends without a verdict.
CHECK_DIR      = build/checks
SIM           := poppy
SIM_THREADS   := 4
STA           := sta
CELL_MODEL_DIR = $(KIT_DIR)/verilog/stdcell
PORT_FINAL     = $(call final_results,qos_port)
TOP_FINAL      = $(call final_results,qos_regulator)
PORT_SIGNOFF   = build/signoff/qos_port-$(call final_variant,qos_port)
TOP_SIGNOFF    = build/signoff/qos_regulator-$(call final_variant,qos_regulator)
PORT_VIEW_LEF  = $(PORT_VIEW_DIR)/qos_port.lef

# Inputs, which the cases in tests/cases replace with bad ones
SCAN_PORT_NETLIST = $(PORT_FINAL)/6_final.v
SCAN_TOP_NETLIST  = $(TOP_FINAL)/6_final.v
SCAN_DIR          = $(CHECK_DIR)/scan
XPROP_DIR         = $(CHECK_DIR)/xprop
XPROP_REPLACE     =
MBIST_DIR         = $(CHECK_DIR)/mbist
MBIST_REPLACE     =
FLAT_DIR          = $(CHECK_DIR)/flat
FLAT_SDC_func     = constraints/qos_regulator.func.sdc
FLAT_SDC_shift    = constraints/qos_regulator.shift.sdc
FLAT_RUNS         = slow:func slow:shift fast:func fast:shift
MEASURE_DIR       = $(CHECK_DIR)/measures

.PHONY: signoff check-scan check-scan-port check-scan-top check-xprop check-measures check-spares \
        check-flat check-views check-ir-spread check-virus-ir check-mbist check-cases hold-classes

# SCAN SHIFT
# $(1) folder, $(2) partition netlist, $(3) top netlist, empty for the
# partition alone
define scan_recipe
	@test -f $(2) && test -f $(call reports,qos_port)/scan_chains.rpt \
	  $(if $(3),&& test -f $(3) && test -f $(call reports,qos_regulator)/scan_chains.rpt) \
	  || { echo "FAIL scan: a final netlist or a stitching report is missing"; exit 1; }
	mkdir -p $(1)
	tclsh scripts/cell_models.tcl $(CELL_MODEL_DIR) $(1)/cell_flavours.v
	tclsh scripts/scan_lengths.tcl $(2) $(call reports,qos_port)/scan_chains.rpt \
	  $(if $(3),$(3) $(call reports,qos_regulator)/scan_chains.rpt) > $(1)/lengths.txt \
	  || { echo "FAIL scan: chains and netlist disagree"; exit 1; }
	{ ls $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v; echo $(1)/cell_flavours.v; \
	  echo rtl/macro/fakeregfile_128x64.sv; echo $(2); $(if $(3),echo $(3);) \
	  echo tests/checks/scan_shift_tb.sv; } > $(1)/files.f
	$(SIM) sim -f $(1)/files.f --top scan_shift_tb -nospecify --threads $(SIM_THREADS) \
	  $(if $(3),+define+SCAN_TOP) +lengths=$(1)/lengths.txt > $(1)/shift.log 2>&1 \
	  || { grep -v " PASS$$" $(1)/shift.log | tail -20; echo "FAIL scan: see $(1)/shift.log"; exit 1; }
	grep "^scan shift: all" $(1)/shift.log
endef

check-scan-port:
	$(call scan_recipe,$(SCAN_DIR)/qos_port,$(SCAN_PORT_NETLIST),)

check-scan-top:
	$(call scan_recipe,$(SCAN_DIR)/qos_regulator,$(SCAN_PORT_NETLIST),$(SCAN_TOP_NETLIST))

check-scan: check-scan-port check-scan-top

# UNKNOWNS AFTER RESET
# The RTL top of the release (with its ECO patches) in four states, with the
# kit's models of the clock gate and the tie cells. XPROP_REPLACE takes
# FILE=COPY pairs that swap an RTL file for an edited copy.
XPROP_DESIGN = $(if $(ECO_PATCHES),$(ECO_DIR)/qos_regulator.json,designs/qos_regulator.json)
RELEASE_RTL  = $(if $(ECO_PATCHES),$(ECO_DIR)/source/rtl,rtl)

check-xprop:
	$(if $(ECO_PATCHES),$(MAKE) --no-print-directory eco-rtl)
	mkdir -p $(XPROP_DIR)
	tclsh flow/file_list.tcl $(XPROP_DESIGN) > $(XPROP_DIR)/rtl.f
	{ sed $(foreach pair,$(XPROP_REPLACE),-e 's|^$(word 1,$(subst =, ,$(pair)))$$|$(word 2,$(subst =, ,$(pair)))|') \
	    -e '' $(XPROP_DIR)/rtl.f; \
	  echo rtl/macro/fakeregfile_128x64.sv; \
	  echo $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  echo tests/checks/xprop_tb.sv; } > $(XPROP_DIR)/files.f
	$(SIM) sim -f $(XPROP_DIR)/files.f --top xprop_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  > $(XPROP_DIR)/xprop.log 2>&1 \
	  || { tail -20 $(XPROP_DIR)/xprop.log; echo "FAIL xprop: see $(XPROP_DIR)/xprop.log"; exit 1; }
	grep "^xprop: no control output unknown" $(XPROP_DIR)/xprop.log

# MEMORY TEST WITH PLANTED FAULTS
# The partition's RTL of the release (with its ECO patches) with the macro
# model swapped for one that takes a fault from the testbench. MBIST_REPLACE
# swaps RTL files as XPROP_REPLACE does.
MBIST_DESIGN = $(if $(ECO_PATCHES),$(ECO_DIR)/qos_port.json,designs/qos_port.json)

check-mbist:
	$(if $(ECO_PATCHES),$(MAKE) --no-print-directory eco-rtl)
	mkdir -p $(MBIST_DIR)
	tclsh flow/file_list.tcl $(MBIST_DESIGN) > $(MBIST_DIR)/rtl.f
	{ echo tests/checks/macro_fault_pkg.sv; \
	  sed $(foreach pair,$(MBIST_REPLACE),-e 's|^$(word 1,$(subst =, ,$(pair)))$$|$(word 2,$(subst =, ,$(pair)))|') \
	    -e '' $(MBIST_DIR)/rtl.f; \
	  echo tests/checks/fault_regfile_128x64.sv; \
	  echo $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo tests/checks/mbist_fault_tb.sv; } > $(MBIST_DIR)/files.f
	$(SIM) sim -f $(MBIST_DIR)/files.f --top mbist_fault_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	  > $(MBIST_DIR)/mbist.log 2>&1 \
	  || { grep "FAIL" $(MBIST_DIR)/mbist.log | head -20; echo "FAIL mbist: see $(MBIST_DIR)/mbist.log"; exit 1; }
	grep "^mbist: " $(MBIST_DIR)/mbist.log

# PLACEMENT AND CLOCK MEASURES
# Threshold share, partition utilization and channels from each level's final
# DEF; clock insertion and skew at the slow and fast corners from each level's
# SPEF. The limits can be changed on the command line (SLVT_LIMIT_PCT,
# UTILIZATION_TARGET_PCT, UTILIZATION_TOLERANCE_PCT, CHANNEL_LIMIT_UM,
# CLOCK_SKEW_LIMIT_PS, CLOCK_INSERTION_LIMIT_PS).
measure_run = MEASURE_LEVEL=$(1) MEASURE_DEF=$(2) MEASURE_LEFS="$(3)" MEASURE_OUT=$(MEASURE_DIR)/$(1).txt \
  $(OPENROAD) -no_splash -exit -threads 1 scripts/measures.tcl > $(MEASURE_DIR)/$(1).log 2>&1

# $(1) level, $(2) SDC, $(3) corner, $(4) its kit corner
clock_run = CLOCK_LEVEL=$(1) CLOCK_CORNER=$(3) CLOCK_LIBS="$(call kit_libs,$(4)) $(MACRO_LIB)" \
  CLOCK_PORT_NETLIST=$(PORT_FINAL)/6_final.v CLOCK_PORT_SPEF=$(PORT_FINAL)/6_final.spef \
  CLOCK_TOP_NETLIST=$(TOP_FINAL)/6_final.v CLOCK_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
  CLOCK_SDC=$(2) CLOCK_OUT=$(MEASURE_DIR)/clock_$(1)_$(3).txt \
  $(STA) -no_splash -exit scripts/clock_tree.tcl > $(MEASURE_DIR)/clock_$(1)_$(3).log 2>&1

check-measures:
	mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/*.txt
	status=0; \
	$(call measure_run,port,$(PORT_FINAL)/6_final.def,$(KIT_LEFS) $(MACRO_LEF)) || status=1; \
	MEASURE_PORT_RESULT=$(MEASURE_DIR)/port.txt \
	  $(call measure_run,top,$(TOP_FINAL)/6_final.def,$(KIT_LEFS) $(PORT_VIEW_LEF)) || status=1; \
	clocks=""; \
	for corner in slow:SS fast:FF; do \
	  ( $(call clock_run,port,constraints/qos_port.func.sdc,$${corner%:*},$${corner#*:}) ) & clocks="$$clocks $$!"; \
	  ( $(call clock_run,flat,constraints/qos_regulator.func.sdc,$${corner%:*},$${corner#*:}) ) & clocks="$$clocks $$!"; \
	done; \
	for job in $$clocks; do wait $$job || status=1; done; \
	for run in port top clock_port_slow clock_port_fast clock_flat_slow clock_flat_fast; do \
	  grep -h "^PASS\|^FAIL\|^AIM" $(MEASURE_DIR)/$$run.log; \
	  tail -1 $(MEASURE_DIR)/$$run.txt 2> /dev/null | grep -qx complete \
	    || { echo "FAIL measures: $$run did not finish, see $(MEASURE_DIR)/$$run.log"; status=1; }; \
	done; \
	exit $$status

# SPARE CELL REACH
# Every register of the logic that a level's spare cells serve lies within a
# wire distance of a cluster, on the level's final layout. The limits can be
# changed on the command line.
SPARE_REACH_PORT_UM = 20
SPARE_REACH_TOP_UM  = 40
SPARE_PORT_DEF      = $(PORT_FINAL)/6_final.def

check-spares:
	status=0; \
	python3 scripts/spare_reach.py $(SPARE_PORT_DEF) $(SPARE_REACH_PORT_UM) flow/qos_port/spares.tcl || status=1; \
	python3 scripts/spare_reach.py $(TOP_FINAL)/6_final.def $(SPARE_REACH_TOP_UM) flow/qos_regulator/spares.tcl \
	  || status=1; \
	exit $$status

# HOLD BUFFERS BY CLASS
# Each level's hold buffers counted by the start and end points of their
# paths, on the final netlist with the fast corner's views.
HOLD_DIR          = $(CHECK_DIR)/hold
HOLD_PORT_NETLIST = $(PORT_FINAL)/6_final.v
HOLD_TOP_NETLIST  = $(TOP_FINAL)/6_final.v
hold_run = HOLD_LEVEL=$(1) HOLD_NETLIST=$(2) HOLD_LIBS="$(call kit_libs,FF) $(3)" HOLD_OUT=$(HOLD_DIR)/$(1).txt \
  $(STA) -no_splash -exit scripts/hold_classes.tcl > $(HOLD_DIR)/$(1).log 2>&1

hold-classes:
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.txt
	status=0; \
	$(call hold_run,port,$(HOLD_PORT_NETLIST),$(MACRO_LIB)) || status=1; \
	$(call hold_run,top,$(HOLD_TOP_NETLIST),$(PORT_FINAL_VIEW_DIR)/qos_port_fast.lib) || status=1; \
	for level in port top; do \
	  grep -h "^FAIL\|^hold buffers\|^  " $(HOLD_DIR)/$$level.log; \
	  tail -1 $(HOLD_DIR)/$$level.txt 2> /dev/null | grep -qx complete \
	    || { echo "FAIL hold: $$level did not finish, see $(HOLD_DIR)/$$level.log"; status=1; }; \
	done; \
	exit $$status

# HOLD CELLS BY NEED
# Each hold cell's worst hold slack less its own delay, over both modes at
# SS, TT and FF on the final SPEF, against the margin that the flow's routed
# trim keeps (ROUTED_TRIM_MARGIN).
NEED_RUNS = func:SS func:TT func:FF shift:SS shift:TT shift:FF
NEED_MARGIN_port = 12
NEED_MARGIN_top  = 8
need_run = NEED_DESIGN=$(1) NEED_NETLIST=$(2) NEED_SPEF=$(3) NEED_LIBS="$(call kit_libs,$${corner}) $(4)" \
  NEED_SDC=constraints/$(1).$$mode.sdc NEED_CLASSES=$(HOLD_DIR)/$(5).txt NEED_OUT=$(HOLD_DIR)/$(5)_$${mode}_$$corner.need \
  $(STA) -no_splash -exit scripts/hold_need.tcl > $(HOLD_DIR)/$(5)_$${mode}_$$corner.log 2>&1

hold-need: hold-classes
	status=0; \
	for run in $(NEED_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; view=$$(case $$corner in SS) echo slow;; TT) echo typical;; *) echo fast;; esac); \
	  $(call need_run,qos_port,$(HOLD_PORT_NETLIST),$(PORT_FINAL)/6_final.spef,$(MACRO_LIB),port) & \
	  $(call need_run,qos_regulator,$(HOLD_TOP_NETLIST),$(TOP_FINAL)/6_final.spef,$(PORT_FINAL_VIEW_DIR)/qos_port_$$view.lib,top) & \
	done; \
	wait; \
	for level in port top; do \
	  margin=$(NEED_MARGIN_port); [ $$level = top ] && margin=$(NEED_MARGIN_top); \
	  echo "$$level:"; \
	  tclsh scripts/hold_need_summary.tcl $(HOLD_DIR)/$$level.txt $$margin \
	    $$(for run in $(NEED_RUNS); do echo $(HOLD_DIR)/$${level}_$${run%:*}_$${run#*:}.need; done) \
	    | tee $(HOLD_DIR)/$$level.need.txt || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# Both netlists linked, each partition copy with the partition's parasitics,
# one session for each corner and mode, four at a time.
flat_libs_slow = $(call kit_libs,SS) $(MACRO_LIB)
flat_libs_fast = $(call kit_libs,FF) $(MACRO_LIB)

check-flat:
	mkdir -p $(FLAT_DIR)
	for run in $(FLAT_RUNS); do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  if [ $$corner = slow ]; then libs="$(flat_libs_slow)"; else libs="$(flat_libs_fast)"; fi; \
	  sdc=$(FLAT_SDC_func); [ $$mode = shift ] && sdc=$(FLAT_SDC_shift); \
	  rm -f $(FLAT_DIR)/$${corner}_$$mode.rpt; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" FLAT_SDC=$$sdc \
	  FLAT_PORT_NETLIST=$(PORT_FINAL)/6_final.v FLAT_PORT_SPEF=$(PORT_FINAL)/6_final.spef \
	  FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  FLAT_OUT=$(FLAT_DIR)/$${corner}_$$mode.rpt \
	    $(STA) -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$${corner}_$$mode.log 2>&1 & \
	done; wait
	tclsh scripts/flat_compare.tcl $(FLAT_DIR) "$(FLAT_RUNS)" $(TOP_SIGNOFF)/report.json \
	  $(call final_reports,qos_regulator)/final_timing.rpt

# TIMING VIEWS AGAINST FLAT TIMING
# Each level's hand-off Liberty views at SS and FF against flat timing of the
# same ports, one session a level and corner, all side by side on one thread
# each. A run fails when a view promises more than VIEWS_TOLERANCE_PS of slack
# that flat timing does not have.
VIEWS_DIR          = $(CHECK_DIR)/views
VIEWS_HANDOFF      = $(HANDOFF_DIR)
VIEWS_RUNS         = qos_port:slow qos_port:fast qos_regulator:slow qos_regulator:fast
VIEWS_TOLERANCE_PS = 5

check-views:
	mkdir -p $(VIEWS_DIR)
	status=0; jobs=""; \
	for run in $(VIEWS_RUNS); do \
	  level=$${run%:*}; corner=$${run#*:}; \
	  if [ $$corner = slow ]; then libs="$(flat_libs_slow)"; else libs="$(flat_libs_fast)"; fi; \
	  rm -f $(VIEWS_DIR)/$${level}_$$corner.txt; \
	  VIEWS_LEVEL=$$level VIEWS_CORNER=$$corner VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) VIEWS_LIBS="$$libs" \
	  VIEWS_LIB=$(VIEWS_HANDOFF)/$$level/$${level}_$$corner.lib VIEWS_SDC=constraints/$$level.views.sdc \
	  VIEWS_PORT_NETLIST=$(PORT_FINAL)/6_final.v VIEWS_PORT_SPEF=$(PORT_FINAL)/6_final.spef \
	  VIEWS_TOP_NETLIST=$(TOP_FINAL)/6_final.v VIEWS_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_DIR)/$${level}_$$corner.txt \
	    $(STA) -no_splash -exit scripts/view_timing.tcl > $(VIEWS_DIR)/$${level}_$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for run in $(VIEWS_RUNS); do \
	  log=$(VIEWS_DIR)/$${run%:*}_$${run#*:}.log; \
	  grep -h "^PASS views\|^FAIL views" $$log \
	    || { echo "FAIL views $${run%:*} $${run#*:}: no verdict, see $$log"; status=1; }; \
	  grep -q "^FAIL views" $$log && status=1; \
	  tail -1 $(VIEWS_DIR)/$${run%:*}_$${run#*:}.txt 2> /dev/null | grep -qx complete || status=1; \
	done; \
	exit $$status

# TOP IR DROP WITH SPREAD PARTITION CURRENT
# The sign-off draws each partition's power from one node at its centre. This
# check spreads it over the top's M7 straps where they cross the partition,
# with the top's own cells at the sign-off run's power, and judges the worst
# of both against the top's limit (SPREAD_LIMIT_PCT).
SPREAD_DIR       = $(CHECK_DIR)/ir_spread
SPREAD_LIMIT_PCT = 1.9
SPREAD_DEF       = $(TOP_FINAL)/6_final.def
spread_run = PLATFORM_DIR=$(KIT_DIR) SPREAD_NET=$(1) SPREAD_LIMIT_PCT=$(SPREAD_LIMIT_PCT) \
  SPREAD_PARTITION_MW=$$(python3 scripts/virus_ir.py --power $(PORT_SIGNOFF)/report.json) \
  SPREAD_LEFS="$(KIT_LEFS) $(KIT_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $(PORT_VIEW_LEF) $(MACRO_LEF)" \
  SPREAD_DEF=$(SPREAD_DEF) SPREAD_POWER=$(TOP_SIGNOFF)/power/instances.tsv \
  SPREAD_SOURCES=signoff/qos_regulator.toml SPREAD_DIR=$(SPREAD_DIR) SPREAD_OUT=$(SPREAD_DIR)/$(1).txt \
  $(OPENROAD) -no_splash -exit -threads 1 scripts/ir_spread.tcl > $(SPREAD_DIR)/$(1).log 2>&1

check-ir-spread:
	mkdir -p $(SPREAD_DIR)
	rm -f $(SPREAD_DIR)/*.txt
	python3 scripts/virus_ir.py --fresh $(TOP_SIGNOFF)/report.json
	status=0; \
	($(call spread_run,VDD)) & ($(call spread_run,VSS)) & wait; \
	for net in VDD VSS; do \
	  grep -h "^$$net:\|^PASS\|^FAIL" $(SPREAD_DIR)/$$net.log; \
	  tail -1 $(SPREAD_DIR)/$$net.txt 2> /dev/null | grep -qx complete || status=1; \
	  grep -q " PASS$$" $(SPREAD_DIR)/$$net.txt 2> /dev/null || status=1; \
	done; \
	exit $$status

# IR DROP AT VIRUS POWER
# The whole chip's drop per rail at 1.25 times the workload's power: the
# partition's from its sign-off run, the top's from the check above. The
# limit can be changed on the command line (VIRUS_LIMIT_PCT).
VIRUS_LIMIT_PCT = 3.0
VIRUS_PORT      = $(PORT_SIGNOFF)/report.json

check-virus-ir:
	python3 scripts/virus_ir.py $(VIRUS_PORT) $(SPREAD_DIR) $(VIRUS_LIMIT_PCT)

# PATHS OF RELEASE 1.4'S STATUS BIT
# Setup and hold slack of the bit's set, clear and read paths, and of the
# base's read data through the new gate, on the partition's ECO at SS and FF.
ECO_PATHS_DIR = $(CHECK_DIR)/eco_paths
eco_paths_run = ECO_CORNER=$(1) ECO_LIBS="$(call kit_libs,$(2)) $(MACRO_LIB)" ECO_NETLIST=$(PORT_FINAL)/6_final.v \
  ECO_SPEF=$(PORT_FINAL)/6_final.spef ECO_SDC=constraints/qos_port.func.sdc ECO_OUT=$(ECO_PATHS_DIR)/$(1).txt \
  $(STA) -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$(1).log 2>&1

.PHONY: eco-paths
eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	rm -f $(ECO_PATHS_DIR)/*.txt
	status=0; \
	($(call eco_paths_run,slow,SS)) & ($(call eco_paths_run,fast,FF)) & wait; \
	for corner in slow fast; do \
	  grep -h "^$$corner \|^FAIL" $(ECO_PATHS_DIR)/$$corner.log; \
	  tail -1 $(ECO_PATHS_DIR)/$$corner.txt 2> /dev/null | grep -qx complete \
	    || { echo "FAIL eco paths: $$corner did not finish, see $(ECO_PATHS_DIR)/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Every file of each level's hand-off is there and not empty, each Liberty
# view stands at its corner's voltage and temperature, and the clock-to-output
# and clock tree paths fall from SS to TT to FF.
HANDOFF_LEVELS = qos_port qos_regulator

.PHONY: check-handoff
check-handoff:
	python3 scripts/check_handoff.py $(HANDOFF_DIR) $(HANDOFF_LEVELS)

# SIGN-OFF
# Each level's base through the sign-off command, and its release ECO where
# there is one with the partition ECO's proof and path report, then every
# check above on the final layouts. All of them run,
# and the target fails if any one failed. SIGNOFF_FLAGS passes options to the
# command, such as --record.
SIGNOFF_FLAGS =
SIGNOFF_RUNS  = "signoff run signoff/qos_port.toml $(SIGNOFF_FLAGS)" \
  $(if $(PORT_ECO_CHANGES),"signoff run signoff/qos_port.toml -D variant=eco $(SIGNOFF_FLAGS)") \
  "signoff run signoff/qos_regulator.toml $(SIGNOFF_FLAGS)" \
  $(if $(TOP_ECO_CHANGES),"signoff run signoff/qos_regulator.toml -D variant=eco $(SIGNOFF_FLAGS)") \
  $(if $(PORT_ECO_CHANGES),"$(MAKE) --no-print-directory equiv-port-eco" "$(MAKE) --no-print-directory eco-paths")

# The Makefile names a release's ECO after it includes this file, so the
# ECO's synthesis is called from the recipe, where those names are known.
signoff: top-final port-final macro-lib
	$(if $(PORT_ECO_CHANGES),$(MAKE) --no-print-directory synth-port-eco)
	$(if $(TOP_ECO_CHANGES),$(MAKE) --no-print-directory synth-top-eco)
	@status=0; \
	for step in $(SIGNOFF_RUNS) \
	    "$(MAKE) --no-print-directory check-scan" "$(MAKE) --no-print-directory check-xprop" \
	    "$(MAKE) --no-print-directory check-mbist" \
	    "$(MAKE) --no-print-directory check-measures" "$(MAKE) --no-print-directory check-spares" \
	    "$(MAKE) --no-print-directory check-flat" "$(MAKE) --no-print-directory hold-need" \
	    "$(MAKE) --no-print-directory check-ir-spread" "$(MAKE) --no-print-directory check-virus-ir"; do \
	  echo "== $$step"; \
	  $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status

# BAD INPUTS
# Each check must fail on its case in tests/cases, with the message named here.
# $(1) expected text, $(2) log, $(3) command
expect_failure = if $(3) > $(2) 2>&1; then echo "a bad input passed: see $(2)"; exit 1; fi; \
  grep -F "$(1)" $(2) > /dev/null || { echo "no '$(1)' in $(2)"; exit 1; }; \
  echo "failed as expected: $(1)"

CASE_DIR = $(CHECK_DIR)/cases

check-cases:
	mkdir -p $(CASE_DIR)
	tclsh tests/cases/scan_skip_stage.tcl $(PORT_FINAL)/6_final.v $(CASE_DIR)/scan_skip_stage.v
	$(call expect_failure,FAIL scan,$(CASE_DIR)/scan_skip_stage.log,$(MAKE) --no-print-directory check-scan-port \
	  SCAN_PORT_NETLIST=$(CASE_DIR)/scan_skip_stage.v SCAN_DIR=$(CASE_DIR)/scan)
	tclsh tests/cases/xprop_link_valid_unreset.tcl rtl/egress.sv $(CASE_DIR)/egress.sv
	$(call expect_failure,control outputs unknown after reset,$(CASE_DIR)/xprop.log,$(MAKE) --no-print-directory \
	  check-xprop XPROP_REPLACE=$(RELEASE_RTL)/egress.sv=$(CASE_DIR)/egress.sv XPROP_DIR=$(CASE_DIR)/xprop)
	tclsh tests/cases/mbist_read_issue_low.tcl rtl/mbist.sv $(CASE_DIR)/mbist.sv
	$(call expect_failure,not detected (MBIST_STATUS 00000001),$(CASE_DIR)/mbist.log,$(MAKE) --no-print-directory \
	  check-mbist MBIST_REPLACE=$(RELEASE_RTL)/mbist.sv=$(CASE_DIR)/mbist.sv MBIST_DIR=$(CASE_DIR)/mbist)
	$(call expect_failure,FAIL slvt_share_pct,$(CASE_DIR)/measures.log,$(MAKE) --no-print-directory \
	  check-measures MEASURE_DIR=$(CASE_DIR)/measures SLVT_LIMIT_PCT=5 UTILIZATION_TARGET_PCT=60 \
	  CHANNEL_LIMIT_UM=8 CLOCK_SKEW_LIMIT_PS=10 CLOCK_INSERTION_LIMIT_PS=100)
	for rule in utilization_pct channel_max_um partition_skew_ps chip_link_clk_skew_ps chip_partition_insertion_ps \
	    top_link_clk_insertion_ps; do \
	  grep -q "^FAIL $$rule" $(CASE_DIR)/measures.log || { echo "no FAIL $$rule in $(CASE_DIR)/measures.log"; exit 1; }; \
	done
	$(call expect_failure,FAIL spare_reach_um,$(CASE_DIR)/spares.log,$(MAKE) --no-print-directory check-spares \
	  SPARE_REACH_PORT_UM=5)
	tclsh tests/cases/hold_open_buffer.tcl $(PORT_FINAL)/6_final.v $(CASE_DIR)/hold_open_buffer.v
	$(call expect_failure,FAIL hold,$(CASE_DIR)/hold.log,$(MAKE) --no-print-directory hold-classes \
	  HOLD_PORT_NETLIST=$(CASE_DIR)/hold_open_buffer.v HOLD_DIR=$(CASE_DIR)/hold)
	{ cat $(HOLD_DIR)/port.txt; echo "cell hold_missing input_ports"; } > $(CASE_DIR)/hold_need_classes.txt
	$(call expect_failure,FAIL hold need: no slack for hold_missing,$(CASE_DIR)/hold_need.log,tclsh \
	  scripts/hold_need_summary.tcl $(CASE_DIR)/hold_need_classes.txt $(NEED_MARGIN_port) \
	  $(foreach run,$(NEED_RUNS),$(HOLD_DIR)/port_$(subst :,_,$(run)).need))
	$(call expect_failure,FAIL flat,$(CASE_DIR)/flat.log,$(MAKE) --no-print-directory check-flat \
	  FLAT_DIR=$(CASE_DIR)/flat FLAT_RUNS=slow:func FLAT_SDC_func=tests/cases/flat_setup_uncertainty.sdc)
	$(call expect_failure,FAIL ir_spread_VDD_pct,$(CASE_DIR)/ir_spread.log,$(MAKE) --no-print-directory \
	  check-ir-spread SPREAD_DIR=$(CASE_DIR)/ir_spread SPREAD_LIMIT_PCT=0.1)
	python3 tests/cases/virus_ir_drop.py $(PORT_SIGNOFF)/report.json $(CASE_DIR)/virus_ir_port.json
	$(call expect_failure,FAIL virus_ir_VDD_pct,$(CASE_DIR)/virus_ir.log,$(MAKE) --no-print-directory \
	  check-virus-ir VIRUS_PORT=$(CASE_DIR)/virus_ir_port.json)
	python3 tests/cases/handoff_fast_view.py $(HANDOFF_DIR)/qos_port $(CASE_DIR)/handoff/qos_port
	$(call expect_failure,FAIL handoff,$(CASE_DIR)/handoff.log,$(MAKE) --no-print-directory check-handoff \
	  HANDOFF_DIR=$(CASE_DIR)/handoff HANDOFF_LEVELS=qos_port)
	for text in "qos_port_typical.spef is missing" "not the fast corner's" "clock-to-output at fast"; do \
	  grep -qF "$$text" $(CASE_DIR)/handoff.log || { echo "no '$$text' in $(CASE_DIR)/handoff.log"; exit 1; }; \
	done
	tclsh tests/cases/views_setup_arc.tcl $(HANDOFF_DIR)/qos_port/qos_port_slow.lib \
	  $(CASE_DIR)/views_handoff/qos_port/qos_port_slow.lib
	$(call expect_failure,FAIL views qos_port slow,$(CASE_DIR)/views.log,$(MAKE) --no-print-directory check-views \
	  VIEWS_DIR=$(CASE_DIR)/views VIEWS_HANDOFF=$(CASE_DIR)/views_handoff VIEWS_RUNS=qos_port:slow)
	grep -q "worst cpl_out_ready setup" $(CASE_DIR)/views.log \
	  || { echo "no 'worst cpl_out_ready setup' in $(CASE_DIR)/views.log"; exit 1; }
