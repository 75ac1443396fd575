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
shows the top (run T18, release 1.2), with the eight partitions in one column
and the 58 um spine on the west. doc/figures/qos_port_spares.svg and
qos_regulator_spares.svg show where the spare cell clusters stand.*

## Release 1.2

Release 1.2 narrows the top from 292.032 x 769.500 um to 246.672 x 769.500
um (189,814 um2, against 224,719 um2). The spine's width (58.32 um, from
100 um) and the east strip's (16.2 um, from 20 um) were derived from the
wires that cross each cut of release 1.1's routed top and judged at global
and detailed route (specification, Floorplan, Top). The trunk runs up the
spine's middle, each partition's credit check is fenced beside its
completion pins, and each partition is clocked through one buffer after the
tree, which the east link inputs needed. `TOP_ID` reads 0x5153_0102, since
1.2 is a new base of the top in every layer. The partition is as released in
1.1. Release 1.2 carries no ECO of its own; the ECO stage stays in the flow
for the next change, and release 1.1's change list and patch build from its
commit, 7af1020.

The release run R3 built both levels from a clean checkout of commit 0a10db5
with the locked copy beside it, with `make signoff SIGNOFF_FLAGS=--record`
and `make handoff`. The layouts equal those of runs P8 and T18. Later
commits change only documents, pictures and the sign-off record.

- `qos_port`: SIGNOFF PASS (28 checks passed, the lock check among them).
- `qos_regulator`: SIGNOFF OPEN, 28 passed, open only on the IR row whose
  reason starts with 'tool:', which still fails at a partition's single
  centre node (2.37% and 2.66% against 1.9%). The die goal of 190,000 um2
  passes.
- Every own check of `make signoff` passed on R3's build, and `make
  handoff` built and checked the views of both levels.

The design is therefore not signed off: the top's sign-off IR check is open.
runs/t8_t19_release_1_2.rst records the runs of this release and R3, with a
before-and-after table against release 1.1.

Release 1.1 is commit 7af1020 (release run R2, runs/p8_t7_release_1_1.rst)
and release 1.0 commit f7c80e8 (R1). Each builds from a checkout of its
commit.

## Targets and results

Figures come from the release run R3 (P8 and T18); runs/index.rst lists the
runs. Timing is sign-off timing with extracted parasitics, 5% OCV and 30 ps
setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +25.4 ps, top +18.0 ps | R3 |
| Hold at SS, TT and FF | slack >= 0 | partition +9.8 ps, top +6.0 ps | R3 |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 53.0% of the frozen netlist, 55.9% after routing with the spares | P8 |
| Top outline | locked die area at most 224,720 um2; release 1.2's own goal 190,000 um2 | 246.672 x 769.500 um, 189,814 um2, 67.7% utilization | T18 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | T18 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean; no marker left by the router | P8, T18 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.185% (VDD), 0.190% (VSS); top 2.37% and 2.66% in sign-off, at a partition's single current node (open, tool); top 1.189% and 1.163% with spread partition current (own check) | R3 |
| IR drop at 1.25 x virus power | 3% per rail | 1.718% (VDD), 1.692% (VSS): 1.25 x (partition + top with spread current) (own check) | R3 |
| SLVT share of instances | at most 35% | partition 11.3%, top 10.2%, chip 11.1% (own measure) | R3 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +14.5 ps, hold +9.9 ps, both modes at both corners (own check) | R3 |
| Clock insertion and skew (own bound, derived in the specification) | at most 600 ps at SS, 360 ps at FF; skew 100 ps | top 488 to 568 ps, partitions 496 to 571 ps from the top's pin at SS; 278 to 343 ps at FF; chip skew 82.1 ps at SS | R3 |
| Port skew (sign-off) | port registers within 50 ps of the mean | 31.8 ps | R3 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 of the block shift a pattern (own check) | R3 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | lines 99.0% and 98.9%, branches 98.9% and 98.9%; mutants 28/30 and 19/20 at the partition, 29/30 and 19/20 at the top | R3 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 38,423 cells and macros after routing, top 59,713, block 367,097 (specification, Sizes) | P8, T18 |
| Spare cells (own targets, derived in the specification) | about 1 to 2% of each level's cells, a cluster near every register of the control logic | partition 46 clusters, 552 cells, farthest register 16.6 um (limit 20); top 45 clusters, 540 cells, 31.7 um (limit 40) (own check) | R3 |
| Hold buffers on input ports (aim of release 1.2) | at most 300 | 3,291, 3,245 of them on `net_req` (open, see below) | T18 |
| Hold buffers (own count by class) | none set | partition 670, top 4,676 | P8, T18 |
| CI time | about 20 minutes | 873 s on a fresh clone (1,638 s in release 1.1) | commit 227aa73 |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables (release 1.2's outline among them), the reference model, the frozen
RTL of both levels with the outlines written down (the edge stages, the
version tie cells and release 1.2's version field changed after the freeze,
each with its reason), the bench with its figures, both levels through
routing, GDS and the hand-off views, the spare cells and the ECO stage. The
partition's whole sign-off run in R3 ends in SIGNOFF PASS. Every check of the
top passes but the sign-off's IR drop, and the project's own checks pass at
both levels.

Open:

- The top's IR drop in the sign-off run, 2.37% (VDD) and 2.66% (VSS) against 1.9% (R3). The command draws each partition's whole power from one node at the partition's centre, and the worst node is such a centre (u_port7). The top's own cells read at most 0.737% and 0.710%. The project's own check with each partition's power spread over the top's straps reads 1.189% and 1.163%, and stands in. signoff/pending holds the row, whose reason starts with 'tool:'.
- 3,291 of the top's hold buffers pad input ports, against the aim of 300. Sign-off counts a port's minimum delay from a reference register at the mean, timed early, while the capture register is timed late, with no common-path credit: about 66 ps at SS, more than the 50 ps that the port skew lets a register be clocked early. Three ways of clocking the network pin stages early were tried and withdrawn (runs T12 to T15). signoff/pending lists the miss.
- The flow's repair after global routing pads the network ports and the partitions' link outputs beyond what sign-off needs (768 buffers on those outputs). Not changed.
- The own clock insertion bound was derived again (600 ps at SS, 360 ps at FF) for the partitions' clock buffer and the deeper gated trees of the narrower spine.
- No functional ECO has used a spare gate yet. A spare flop needs its clock wired from a nearby leaf of the tree, and a chain splice if it is to be tested.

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
| eco/ | a release's metal-only changes after its base: RTL and model patches and layout change lists (release 1.2 has none, so the folder is absent) |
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
    make eco-top     # a release's ECO: eco/'s change lists on the top's base (none in 1.2)
    make figures     # the layout pictures in doc/figures
    make handoff     # both levels' hand-off views in build/handoff, then their check
    make signoff     # the sign-off of the partition and the top (and its ECO, where a release has one), then the own checks

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In R3 the
build, the two sign-off runs and the own checks took 84 minutes on eight
threads, and `make handoff` one more; run one whole sign-off at a time.
