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

*The routed partition (run P8): nine macros in one R180 row on the south edge,
logic above, descriptors west to east. doc/figures/qos_regulator_final.png
shows the top (run T7, release 1.1), with the eight partitions in one column
and the spine on the west. doc/figures/qos_port_spares.svg and
qos_regulator_spares.svg show where the spare cell clusters stand (R2).*

## Release 1.1

Release 1.1 is commit 7af1020. The release run R2 built it from a clean
checkout of commit e35676b with `make signoff SIGNOFF_FLAGS=--record` and
`make handoff`. Two of its own checks failed there on the spare cells (scan
and flat timing counted the spare flops as registers that should be in a
chain and on the clock), and so did two checks of CI's partition flow (the
placed floorplan check and the placed timing check). The four checks were
fixed in scripts/ and flow/report_timing.tcl, and at 47ade41 every own check
of `make signoff` passed on R2's build. The commits between e35676b and
7af1020 change no input of a layout stage, so 7af1020 builds the same
layouts. Later commits change only documents and the sign-off record.

It adds spare cell clusters over the control logic of both levels, drives
`TOP_ID`'s version field from a named pair of tie cells for each bit, and
adds a scripted metal-only ECO stage. The release itself is such an ECO: a
change list in eco/ moves version bit 0 to its high tie on the routed base,
so that `TOP_ID` reads 0x5153_0101, and a patch in eco/ carries the RTL and
model to the same value. rtl/ holds the base design, which reads 0x0100.

- `qos_port`: SIGNOFF PASS (27 checks passed; the lock check had no locked
  copy beside the clean clone, and passed in the working checkout).
- `qos_regulator`, base layout (variant `base`): SIGNOFF OPEN, 27 passed,
  open only on the IR row whose reason starts with 'tool:'.
- `qos_regulator`, release 1.1 (variant `eco`, the ECO of the base):
  SIGNOFF OPEN, 28 passed, open only on the same IR row. Its `[frozen]` check
  passes: the same cells in the same places, pins, pin order, outline and
  clock tree as the base, with no cell added or removed and one net rerouted.
- Every own check passes on R2's build, and `make handoff` built and checked
  the views of both levels (the top's from the ECO).

The design is therefore not signed off: the top's sign-off IR check is open
at both variants. runs/p8_t7_release_1_1.rst records R2.

Release 1.0 is commit f7c80e8 (release run R1, recorded in
runs/p6_t5_closure.rst). It builds from a checkout of that commit as before.

## Targets and results

Figures come from the release run R2; runs/index.rst lists the runs, and
runs/p8_t7_release_1_1.rst gives R2 and compares it with R1. P8 is the
partition, T6 the top's base and T7 its ECO, as R2 built them. Timing is
sign-off timing with extracted parasitics, 5% OCV and 30 ps setup and 8 ps
hold uncertainty; the top's figures are those of release 1.1 (T7).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +25.4 ps, top +7.1 ps | R2 (P8, T7) |
| Hold at SS, TT and FF | slack >= 0 | partition +9.8 ps, top +7.9 ps | R2 (P8, T7) |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 53.0% of the frozen netlist, 55.9% after routing with the spares | P8 |
| Top outline | locked die area at most 224,720 um2 | 292.032 x 769.500 um | T7 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | T7 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean; no marker left by the router | P8, T6, T7 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.185% (VDD), 0.190% (VSS); top 2.68% and 2.24% in sign-off, at a partition's single current node (open, tool); top 1.060% and 1.167% with spread partition current (own check) | P8, T7 |
| IR drop at 1.25 x virus power | 3% per rail | 1.557% (VDD), 1.696% (VSS): 1.25 x (partition + top with spread current) (own check) | P8, T7 |
| SLVT share of instances | at most 35% | partition 11.3%, top 9.2%, chip 11.0% (own measure) | P8, T7 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +19.1 ps, hold +7.0 ps, both modes at both corners (own check) | T7 |
| Clock insertion and skew (own bound, derived in the specification) | at most 540 ps at SS, 330 ps at FF; skew 100 ps | top 495 to 538 ps, partitions 479 to 531 ps from the top's pin at SS; 271 to 307 ps at FF; skew 59.7 ps at SS | T7 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 of the block shift a pattern (own check) | R2 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.0% and 98.9%, branches 98.9% and 98.9%; mutants 28/30 and 19/20 at the partition, 29/30 and 19/20 at the top | R2 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 38,423 cells and macros after routing, top 56,772, block 364,156 (specification, Sizes) | P8, T7 |
| Spare cells (own targets, derived in the specification) | about 1 to 2% of each level's cells, a cluster near every register of the control logic | partition 46 clusters, 552 cells, farthest register 16.6 um (limit 20); top 57 clusters, 684 cells, 31.8 um (limit 40) (own check) | P8, T6 |
| Metal-only release | ECO on the routed base, `[frozen]` against it | base layers, pins, pin order, outline and clock tree unchanged; 0 cells added or removed, 1 net rerouted | T7 |
| Hold buffers (own count by class) | none set | partition 670, top 3,217 (2,538 on input ports) | P8, T7 |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables, the reference model, the frozen RTL of both levels with the outlines
written down (the edge stages and the version tie cells changed after the
freeze, each with its review), the bench with its figures, both levels
through routing, GDS and the hand-off views, the spare cells and the ECO
stage. The partition's whole sign-off run in R2 ends in SIGNOFF PASS. Every
check of the top passes at both variants but the sign-off's IR drop, the
ECO's `[frozen]` check passes, and the project's own checks pass at both
levels.

Open:

- The top's IR drop in the sign-off run, 2.68% (VDD) and 2.24% (VSS) against 1.9% (R2, both variants). The command draws each partition's whole power from one node at the partition's centre, and the worst node is such a centre (u_port7). The top's own cells read at most 0.592% and 0.600%. The project's own check with each partition's power spread over the top's straps reads 1.060% and 1.167%, and stands in. signoff/pending holds the row, whose reason starts with 'tool:'.
- The top's setup margin fell to +7.1 ps (from +11.7 ps in R1), on `link_req_ready` into the partitions, after the spares and ties moved the spine's placement.
- The top's clock insertion at SS reaches 538.3 ps against the own bound of 540 ps.
- About 2,540 of the top's hold buffers pad input ports. A port's minimum delay counts from the mean register arrival without common-path credit, and these are not fixed at a cause.
- No functional ECO has used a spare gate yet: release 1.1's change uses the version field's own tie cells. A spare flop needs its clock wired from a nearby leaf of the tree, and a chain splice if it is to be tested.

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
| scripts/ | the project's own checks: scan, four-state reset, placement and clock measures, spare cell reach, flat timing, IR drop |
| eco/ | the metal-only changes after the base: RTL and model patches and layout change lists |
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
    make final-top   # the top's base layout to GDS
    make eco-top     # the top's release layout: eco/'s change lists on the base
    make figures     # the layout pictures in doc/figures
    make handoff     # both levels' hand-off views in build/handoff, then their check
    make signoff     # the sign-off of the partition and the top (base and ECO), then the own checks

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In R2 the
build took about seven minutes on eight threads, and the three sign-off runs
and the own checks about an hour and 50 minutes; run one whole sign-off at a
time.
