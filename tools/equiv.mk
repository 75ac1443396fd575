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

# $(1) level, $(2) job template, $(3) outputs that only the netlist drives,
# $(4) design file, $(5) database of the netlist, $(6) run folder
define equiv_recipe
	rm -rf $(6)
	mkdir -p $(6)/in
	tclsh flow/file_list.tcl $(4) > $(6)/in/files.f
	$(call synth_reference,$(1),$(6)/in/files.f,$(6)/in/reference.v,$(3)) \
	  || { tail -20 $(6)/in/reference.v.log; exit 1; }
	cp -r build/synth/$(1)/stages $(6)/in/stages
	EQUIV_DB=$(5) EQUIV_NETLIST=$(6)/netlist.v EQUIV_COPY=$(6)/in/netlist.v \
	  $(call pnr_run,tools/equiv/netlist.tcl) > $(6)/netlist.log 2>&1 \
	  || { tail -20 $(6)/netlist.log; exit 1; }
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	  -e "s|@WALL@|$(EQUIV_WALL_S)|" $(2) > $(6)/job.yaml
	$(call equiv_run,$(6)) \
	  || { tail -20 $(6)/eqcheck.out; exit 1; }
	grep "Verdict" $(6)/eqcheck.out
endef

# The placed partition, after the scan swap and stitching, against its RTL.
.PHONY: equiv-port do-equiv-port equiv-port-eco do-equiv-port-eco
equiv-port: place-port
	$(STAGE) build/equiv/qos_port.stamp build/flow/qos_port/place.stamp designs/qos_port.json rtl \
	  tools/equiv tools/equiv.mk $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-equiv-port
do-equiv-port:
	$(call equiv_recipe,qos_port,tools/equiv/qos_port.yaml,scan_out,designs/qos_port.json,$(call results,qos_port)/3_place.odb,$(call EQUIV_DIR,qos_port))

# The partition's routed ECO against the RTL with the release's patches. The
# routed netlist keeps the base's register names, and the spare flop that
# holds the new bit pairs with its register by the name map of the job.
EQUIV_ECO_DB = $(PORT_ECO)/6_final.odb

equiv-port-eco: eco-port eco-rtl
	$(STAGE) build/equiv/qos_port_eco.stamp build/flow/qos_port/eco.stamp $(ECO_DIR)/source.stamp \
	  tools/equiv tools/equiv.mk $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-equiv-port-eco
do-equiv-port-eco:
	$(call equiv_recipe,qos_port,tools/equiv/qos_port_eco.yaml,scan_out,$(ECO_DIR)/qos_port.json,$(EQUIV_ECO_DB),$(call EQUIV_DIR,qos_port_eco))
