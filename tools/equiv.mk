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
# $(4) design file, $(5) database of the netlist, $(6) run folder, $(7) the
# synthesis stages that guide the search, $(8) a name map of registers that
# the netlist holds in other cells, if any
define equiv_recipe
	rm -rf $(6)
	mkdir -p $(6)/in
	tclsh flow/file_list.tcl $(4) > $(6)/in/files.f
	$(call synth_reference,$(1),$(6)/in/files.f,$(6)/in/reference.v,$(3)) \
	  || { tail -20 $(6)/in/reference.v.log; exit 1; }
	cp -r $(7) $(6)/in/stages
	EQUIV_DB=$(5) EQUIV_NETLIST=$(6)/netlist.v EQUIV_COPY=$(6)/in/netlist.v \
	  $(call pnr_run,tools/equiv/netlist.tcl) > $(6)/netlist.log 2>&1 \
	  || { tail -20 $(6)/netlist.log; exit 1; }
	$(if $(8),tclsh tools/equiv/name_map.tcl $(8) $(6)/in/netlist.v $(7)/ladder.txt $(6)/in/stages/ladder.txt)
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
	$(call equiv_recipe,qos_port,tools/equiv/qos_port.yaml,scan_out,designs/qos_port.json,$(call results,qos_port)/3_place.odb,$(call EQUIV_DIR,qos_port),build/synth/qos_port/stages,)

# The partition's routed ECO against the RTL with the release's patches,
# from the link reset. The search is guided by the synthesis of the patched
# RTL, whose registers keep their names in the routed netlist but for those
# that the release's name map gives (PORT_ECO_NAMES).
EQUIV_ECO_DB    = $(PORT_ECO)/6_final.odb
EQUIV_ECO_NAMES = $(PORT_ECO_NAMES)

equiv-port-eco: eco-port synth-port-eco
	$(STAGE) build/equiv/qos_port_eco.stamp build/flow/qos_port/eco.stamp build/synth/qos_port_eco.stamp \
	  $(PORT_ECO_NAMES) tools/equiv tools/equiv.mk $(FLOW_COMMON) -- $(MAKE) --no-print-directory do-equiv-port-eco
do-equiv-port-eco:
	$(call equiv_recipe,qos_port,tools/equiv/qos_port_eco.yaml,scan_out,$(ECO_DIR)/qos_port.json,$(EQUIV_ECO_DB),$(call EQUIV_DIR,qos_port_eco),build/synth/qos_port_eco/stages,$(EQUIV_ECO_NAMES))
