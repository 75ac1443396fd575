# Ameiva-QOS

Ameiva-QOS is the remote-memory QoS regulator of an AI accelerator's scale-up
endpoint. It sits between the on-chip network and the eight link layers, and
meters every remote read and write by tenant: each port queues descriptors per
tenant in SRAM, shares its link by deficit round robin, limits each tenant by a
token bucket and a window of outstanding bytes, and adapts the window to the
measured round trip (AIMD). It is built in ASAP7 at a 1.0 GHz link clock as one
partition, `qos_port` (12 tenants, nine 128x64 register-file macros), placed
eight times under the top `qos_regulator`. The RTL is frozen.

![Routed qos_port](doc/figures/qos_port_final.png)

*The routed partition (run P5): nine macros in one R180 row on the south edge,
logic above, descriptors west to east. doc/figures/qos_regulator_final.png
shows the top (run T3), with the eight partitions in one column and the spine
on the west.*

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists them.
Timing is sign-off timing with extracted parasitics, 5% OCV and 30 ps setup and
8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +29.9 ps, top +23.1 ps | P5, T3 |
| Hold at SS, TT and FF | slack >= 0 | partition +6.3 ps, top +9.1 ps (both at FF) | P5, T3 |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 53.0% of the frozen netlist, 55.8% after routing | P5 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | T3 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; router violations 0 | P5, T3 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.343% (VDD), 0.336% (VSS); top 2.69% and 2.36% in sign-off, at each partition's single current node (open); top 1.309% and 1.394% with spread partition current (own check) | P5, T3 |
| IR drop at 1.25 x virus power | 3% per rail | 2.07% (VDD), 2.16% (VSS): 1.25 x (partition + top with spread current) (own check) | P5, T3 |
| SLVT share of instances | at most 35% | partition 10.3%, top 4.4%, chip 9.2% (own measure) | P5, T3 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +23.9 ps, hold +9.3 ps, both modes at both corners (own check) | T3 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,373, top 15 x 1,172 and 1 x 117; all 52 shift a pattern (own check) | P5, T3 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.0% and 98.9%, branches 98.9% and 98.9%; mutants 28/30 and 19/20 at the partition, 29/30 and 19/20 at the top | P5, T3 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 38,412 placed (12 tenants), top 45,070 synthesized cells | P5, T3 |

## What is closed and what is open

Closed: the specification and interface note, the review table, the reference
model, the frozen RTL of both levels with the outlines written down, the bench
with its figures, and both levels through routing and GDS. The partition has a
whole sign-off run that ends in SIGNOFF PASS, on the layout that the top
places. The top's whole run ends in SIGNOFF OPEN: 29 checks pass, levels and
the record among them, and IR drop is open.

Open:

- The top's IR drop in the sign-off run, 2.69% (VDD) and 2.36% (VSS) against 1.9%. The command draws each partition's whole power from one node at the partition's centre, and every worst node is such a centre; the top's own cells read at most 0.600% and 0.616%. The project's own check with each partition's power spread over the top's straps reads 1.309% and 1.394%, and stands in.
- The project's own measure of clock insertion: the top's registers are clocked up to 526 ps after the top's clock pin, and the partitions' up to 514 ps, against the 500 ps (half a link cycle) that the measure allows.
- About 8,500 hold buffers at the top, on input-port, partition-output and
  scan paths.

signoff/pending lists each open item with its figure and cause. Both levels
are over their planned sizes, as runs/p1_p3_trial_netlist.rst explains. The
design is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface note, design review |
| doc/integration.rst | integration notes for the team that places the top |
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the macro's simulation model |
| model/ | reference model used by the bench |
| tb/ | the self-checking top-level bench |
| constraints/ | SDC by level, mode and interface |
| flow/ | floorplan, grid, placement, scan, clock-tree and routing scripts |
| scripts/ | the project's own checks: scan, four-state reset, placement and clock measures, flat timing, IR drop |
| tools/ | the tool include, synthesis script, the checks' include and tool notes (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the run table, the sign-off record and a record of each run that decided something |
| tests/ | the checks' own benches, and inputs the project's own checks are seen to fail on |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in tools/README.rst, OpenROAD and its flow scripts in
`$FLOW_HOME` with the ASAP7 platform, and the machine's `signoff` command, which
is the project's sign-off.

    make ci          # the test command: bench, mutants and coverage, partition flow to global placement, checks, equivalence, early sign-off
    make final-port  # the partition to GDS, and its views with views-port
    make final-top   # the top to GDS
    make figures     # the layout pictures in doc/figures
    make handoff     # both levels' hand-off views in build/handoff, then their check
    make signoff     # the sign-off at both levels, then the project's own checks

The layouts were built from commit b53177f, whose flow scripts and constraints are unchanged
since, and the figures above come from the sign-off runs and checks of
commit fe2608f and later, which runs/p5_t3_grid_and_freeze.rst records.
