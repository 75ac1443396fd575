# EQUIVALENCE
EQUIV         := eqcheck
EQUIV_THREADS := 8
EQUIV_WALL_S  := 600
EQUIV_DIR      = build/equiv/$(1)
comma         := ,
space         := $(subst ,, )

# Word-level reference of the RTL, with the outputs that the netlist lacks
# left out. $(1) top, $(2) file list, $(3) output file, $(4) ports to remove
synth_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) \
  $(addprefix --remove-port ,$(4)) --findings $(3).findings -o $(3) $$(cat $(2)) \
  > $(3).log 2>&1

# The checker refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. $(1) run folder
equiv_run = (cd -P $(1) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1)

# $(1) level, $(2) job template, $(3) outputs that only the netlist drives
define equiv_recipe
	rm -rf $(call EQUIV_DIR,$(1))
	mkdir -p $(call EQUIV_DIR,$(1))/in
	tclsh flow/file_list.tcl designs/$(1).json > $(call EQUIV_DIR,$(1))/in/files.f
	$(call synth_reference,$(1),$(call EQUIV_DIR,$(1))/in/files.f,$(call EQUIV_DIR,$(1))/in/reference.v,$(3)) \
	  || { tail -20 $(call EQUIV_DIR,$(1))/in/reference.v.log; exit 1; }
	cp -r build/synth/$(1)/stages $(call EQUIV_DIR,$(1))/in/stages
	EQUIV_DB=$(call results,$(1))/3_place.odb EQUIV_NETLIST=$(call EQUIV_DIR,$(1))/placed.v \
	EQUIV_COPY=$(call EQUIV_DIR,$(1))/in/netlist.v \
	  $(call pnr_run,tools/equiv/netlist.tcl) > $(call EQUIV_DIR,$(1))/netlist.log 2>&1 \
	  || { tail -20 $(call EQUIV_DIR,$(1))/netlist.log; exit 1; }
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" $(2) > $(call EQUIV_DIR,$(1))/job.yaml
	$(call equiv_run,$(call EQUIV_DIR,$(1))) \
	  || { tail -20 $(call EQUIV_DIR,$(1))/eqcheck.out; exit 1; }
	grep "Verdict" $(call EQUIV_DIR,$(1))/eqcheck.out
endef

# The placed partition, after the scan swap and stitching, against its RTL.
.PHONY: equiv-port do-equiv-port
equiv-port: place-port
	$(STAGE) build/equiv/qos_port.stamp build/flow/qos_port/place.stamp designs/qos_port.json rtl \
	  tools/equiv tools/equiv.mk $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-equiv-port
do-equiv-port:
	$(call equiv_recipe,qos_port,tools/equiv/qos_port.yaml,scan_out)
