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

*The routed partition (run P7): nine macros in one R180 row on the south edge,
logic above, descriptors west to east. doc/figures/qos_regulator_final.png
shows the top (run T5), with the eight partitions in one column and the spine
on the west.*

## Release 1.0

Release 1.0 is commit f7c80e8, which the release run R1 built from a clean
checkout with `make signoff SIGNOFF_FLAGS=--record` and `make handoff`. Later
commits change only documents and the sign-off record.

- `qos_port`: SIGNOFF PASS (28 checks passed, the rest not applicable).
- `qos_regulator`: SIGNOFF OPEN. 28 checks pass; IR drop is open on the
  pending row whose reason starts with 'tool:' (below).
- Every own check passes, and `make handoff` built and checked the views of
  both levels.

The design is therefore not signed off: the top's sign-off IR check is open.
runs/p6_t5_closure.rst records R1.

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists
them, and runs/p6_t5_closure.rst records P7 and T5. Timing is sign-off timing
with extracted parasitics, 5% OCV and 30 ps setup and 8 ps hold uncertainty.
The layouts of P7 and T5 were built from the flow inputs of commit f7c80e8,
and R1's layouts equal them byte for byte, so their figures are R1's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +25.2 ps, top +11.7 ps | R1 (P7, T5) |
| Hold at SS, TT and FF | slack >= 0 | partition +9.7 ps, top +7.4 ps | R1 (P7, T5) |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 53.0% of the frozen netlist, 55.3% after routing | P7 |
| Top outline | locked die area at most 224,720 um2 | 292.032 x 769.500 um | T5 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | T5 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean | P7, T5 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.202% (VDD), 0.208% (VSS); top 2.68% and 2.24% in sign-off, at a partition's single current node (open, tool); top 1.060% and 1.166% with spread partition current (own check) | P7, T5 |
| IR drop at 1.25 x virus power | 3% per rail | 1.58% (VDD), 1.72% (VSS): 1.25 x (partition + top with spread current) (own check) | P7, T5 |
| SLVT share of instances | at most 35% | partition 12.5%, top 9.3%, chip 12.0% (own measure) | P7, T5 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +16.5 ps, hold +9.8 ps, both modes at both corners (own check) | T5 |
| Clock insertion and skew (own bound, derived in the specification) | at most 540 ps at SS, 330 ps at FF; skew 100 ps | top 488 to 520 ps, partitions 474 to 513 ps from the top's pin at SS; 271 to 302 ps at FF; skew 45.7 ps at SS | T5 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 of the block shift a pattern (own check) | R1 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.0% and 98.9%, branches 98.9% and 98.9%; mutants 28/30 and 19/20 at the partition, 29/30 and 19/20 at the top | P7, R1 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 37,673 cells and macros after routing, top 56,345, block 357,729 (specification, Sizes) | P7, T5 |
| Hold buffers (own count by class) | none set | partition 671 (1,365 in P5), top 3,006 (10,079 in T3) | P7, T5 |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables, the reference model, the frozen RTL of both levels with the outlines
written down (the edge stages removed after the freeze, with their review),
the bench with its figures, and both levels through routing, GDS and the
hand-off views. The partition's whole sign-off run P7 ends in SIGNOFF PASS.
Every check of the top passes but the sign-off's IR drop, and the project's
own checks pass at both levels.

Open:

- The top's IR drop in the sign-off run, 2.68% (VDD) and 2.24% (VSS) against 1.9% (T5). The command draws each partition's whole power from one node at the partition's centre, and the worst node is such a centre (u_port7). The top's own cells read at most 0.679% and 0.579%. The project's own check with each partition's power spread over the top's straps reads 1.060% and 1.166%, and stands in. signoff/pending holds the row, whose reason starts with 'tool:'.
- The top's own worst cell on VDD is a leaf clock buffer of the trunk's middle tap (0.679%, up from 0.600% in T3), where the taps gather the spine's clock buffers.
- About 2,270 of the top's hold buffers pad input ports. A port's minimum delay counts from the mean register arrival without common-path credit, and these are not fixed at a cause.
- The router's own log reports 8 M6 spacing markers at the top, one at each partition's south-west corner; the sign-off's routing and DRC checks pass.

Both levels are over their planned sizes, as the specification's Sizes
section derives.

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

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The build
takes about ten minutes on eight threads and the sign-off of both levels about
an hour and a half; run one whole sign-off at a time.
