# Ameiva-QOS

Ameiva-QOS is the remote-memory QoS regulator of an AI accelerator's scale-up
endpoint. It sits between the on-chip network and the eight link layers, and
meters every remote read and write by tenant: each port queues descriptors per
tenant in SRAM, shares its link by deficit round robin, limits each tenant by a
token bucket and a window of outstanding bytes, and adapts the window to the
measured round trip (AIMD). It is built in ASAP7 at a 1.0 GHz link clock as one
partition, `qos_port` (12 tenants, nine 128x64 register-file macros), placed
eight times under the top `qos_regulator`. The RTL is frozen; release 1.4 is
a metal-only change of release 1.3's layouts.

![Routed qos_port](doc/figures/qos_port_small.jpg)

*The routed partition with release 1.4's ECO (release run R6): nine macros
in one R180 row on the south edge, logic above, descriptors west to east.
doc/figures/qos_port_eco.jpg shows only the ECO's wires, and
doc/figures/qos_port_final.png and qos_regulator_final.png the two levels at
full size (R6).*

## Release 1.4

Release 1.4 adds `STATUS.DROP_SEEN` (partition offset 0x004, bit 2): set when
a completion is dropped, held until software writes 1 to it, cleared by a
link reset (interface note, Drop status). `TOP_ID` reads 0x5153_0104. Both
changes are made in the metal and via masks alone on release 1.3's routed
layouts, which build from this checkout as they did from 1.3's commit.

- The partition's change list (eco/drop_seen.tcl) builds the bit from one
  spare flop and 22 spare gates in five clusters, found by query, and the
  ECO stage routes again only the 44 nets whose pins changed, with every
  other wire fixed. The top's list moves three version bits between their
  tie cells. No cell is added, removed or moved at either level.
- The RTL, model and bench changes are patches in eco/, which `make
  eco-rtl` applies to a copy; rtl/, model/ and tb/tb.sv stay as in 1.3. The
  patched bench fails on 1.3's RTL and passes on the patched RTL, at RTL and
  on the ECO netlists in sign-off.
- eqcheck proves the partition's routed ECO equal to the patched RTL (`make
  equiv-port-eco`), with a name map for the spare flop that holds the bit.
- Each level's base and ECO have sign-off runs of their own, the ECOs with a
  `[frozen]` table against the base and goals of no cell added or removed
  and no more nets routed again than the lists change.

The release run R6 built both levels, their bases and their ECOs, from an
empty build on a clean checkout of commit 029b60e with the locked copy
beside it, through `make signoff SIGNOFF_FLAGS=--record`. Its bases are byte
for byte those of release 1.3 (R5). That make run's partition ECO sign-off
found no patched design, because the checks' include named the ECO's
synthesis by variables set after it; commit 34b6223 mends that without
touching an input of a layout stage, and the ECOs' sign-offs, the own
checks, `make handoff`, `make check-views`, `make check-cases` and `make
do-figures` ran on the same build at that commit (runs/r6_release_1_4.rst).
Later commits change documents only.

- `qos_port` base: SIGNOFF PASS (28 passed; 21.777 mW).
- `qos_port` ECO: SIGNOFF PASS (29 passed; frozen layers, pins, outline and
  clock tree kept but for the new flop; no cell added or removed; 44 nets
  routed again; 21.782 mW against the 21.81 mW goal).
- `qos_regulator` base: SIGNOFF OPEN, 28 passed, open only on the IR row
  whose reason starts with 'tool:' (2.36% and 2.66% at a partition's single
  centre node against 1.9%); 189.862 mW.
- `qos_regulator` ECO: SIGNOFF OPEN, 29 passed (frozen, levels with the
  partition's ECO run, goals), open only on the same 'tool:' IR row (2.36%
  and 2.66%); 189.897 mW against the 190.30 mW goal.
- eqcheck: the partition's routed ECO is EQUIVALENT to the patched RTL.
- Own checks on the ECO layouts: scan shift through all 48 chains, the
  four-state test with STATUS known after reset, the memory test, spare
  reach, placement and clock measures (the top's insertion aim missed, as
  in R5), flat timing (+27.3 ps and +6.1 ps), hold cells by class and need,
  the spread and virus IR checks, the new bit's paths and `make handoff`
  pass. `make check-views` fails at the partition (open, below) and passes
  at the top. `make check-cases` ran to its end: each of its 17 bad inputs failed its check as expected.

The design is therefore not signed off: the top's sign-off IR check is open
at both of its runs, and four aims of release 1.3 stay open as listed below.

runs/r6_release_1_4.rst records the development of the change and R6, with a
before-and-after table against R5. Release 1.3 is commit 3d61421 (release run
R5, runs/t20_t30_release_1_3.rst), release 1.2 commit 0a10db5 (R3), release
1.1 commit 7af1020 (R2) and release 1.0 commit f7c80e8 (R1). Each builds
from a checkout of its commit.

## Targets and results

Figures come from the release run R6; runs/index.rst lists the runs. R6's
bases are byte for byte R5's, so the figures of a base are R5's too. Timing
is sign-off timing with extracted parasitics, 5% OCV and 30 ps setup and
8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| `STATUS.DROP_SEEN` (release 1.4) | as the interface note, Drop status | bench `ahb` in all eight partitions, patched RTL and ECO netlists; fails on 1.3's RTL | R6 |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +27.3 ps (base and ECO), top +61.6 ps (base and ECO) | R6 |
| Hold at SS, TT and FF, both modes | slack >= 0 | partition +8.5 ps (base), +8.7 ps (ECO); top +6.1 ps (FF, worst corner) | R6 |
| Flow's final timing against sign-off | within 2 ps in every mode and corner | 0.05 ps or less, all 12 modes and corners of the runs compared (partition base and ECO, top base; top ECO 0.05 ps as well) | R6 |
| Hold cells (release 1.3's aims) | top at most 2,400, at most 1,600 on input ports, none on partition outputs without need, at most half of R3's area; partition cut to need | top 1,986 (162.7 um2), 1,785 on input ports (open); partition 215 (14.5 um2), none on outputs (own count) | R5 = R6's bases |
| Power on the workload | at most R3's: partition 21.81 mW, top 190.30 mW | partition 21.777 mW (base), 21.782 mW (ECO); top 189.862 mW (base), 189.897 mW (ECO) (goals pass) | R6 |
| ECO's own goals | no cell added or removed; no more nets routed again than the lists change | partition 0 and 0, 44 nets (goal 44); top 0 and 0, 6 nets (goal 6) | R6 |
| ECO against the patched RTL (eqcheck) | equivalent | EQUIVALENT, from two cycles of link reset, with the name map of the new flop | R6 |
| The new bit's paths (own report) | slack >= 0 | set, clear and read: setup +424 ps or more at SS, hold +66.5 ps or more at FF; the base's read data through the new gate +50.3 ps setup at SS | R6 |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 55.6% after routing with the spares (own measure) | R6 |
| Top outline | locked die area at most 224,720 um2; release 1.2's own goal 190,000 um2 | 246.672 x 769.500 um, 189,814 um2 | R6 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | R6 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean; no marker left by the router | R6 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.194% (VSS, base and ECO); top 2.36% and 2.66% in sign-off (base and ECO), at a partition's single current node (open, tool); 1.186% (VDD) and 1.157% (VSS) with spread partition current (own check) | R6 |
| IR drop at 1.25 x virus power | 3% per rail | 1.725% (VDD), 1.682% (VSS): 1.25 x (partition + top with spread current) (own check) | R6 |
| SLVT share of instances | at most 35% | partition 12.5%, top 9.2%, chip 11.9% (own measure) | R6 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +27.3 ps, hold +6.1 ps, both modes at both corners (own check) | R6 |
| Clock insertion and skew (own bound and aim, derived in the specification) | any flop at most 600 ps at SS and 360 ps at FF, the top's own aim 540 and 330 ps; skew 100 ps | top 483 to 565 ps at SS (aim missed, open), 297 to 341 ps at FF; the partitions' flops 490 to 550 ps and 295 to 333 ps from the top's pin; chip skew 81.8 ps at SS (own measure, on the ECOs) | R6 |
| Port skew (sign-off) | port registers within 50 ps of the mean | partition 26.2 ps (base), 27.5 ps (ECO); top 42.0 ps (base and ECO) | R6 |
| Timing views against flat timing (own check) | at most 5 ps optimistic | top +1.1 ps (pass); partition +11.0 ps at `req_in_desc` hold and +8.6 ps at `ts_value` (open) | R6 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 chains of the block shift a pattern (own check); the new flop is in none | R6 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 98.99% lines, 98.88% branches, mutants 93.3% and 95% (ECO); top 98.89%, 98.92%, 96.7% and 95% (base), 98.89%, 98.92%, 96.7% and 95% (ECO) | R6 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 37,927 cells and macros after routing, top 56,472, block 359,888 (specification, Sizes) | R6 |
| Spare cells (own targets, derived in the specification) | about 1 to 2% of each level's cells, a cluster near every register of the control logic | partition reach 16.5 um (limit 20), top 31.7 um (limit 40), counting every cluster (own check); 23 of the partition's 552 spare cells in use | R6 |
| CI time | about 20 minutes | 1,414 s on a fresh clone of 34b6223 beside R6's partition ECO sign-off, 9 of 9 passed (1,108 s at 237a887) | commit 34b6223 |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables, the reference model, the frozen RTL of both levels (with
`TOP_ID`'s version field moved for each new base, each with its reason), the
bench with its figures, both levels through routing, GDS and the hand-off
views, the spare cells and the ECO stage of both levels, and release 1.4's
change with its proof against the patched RTL. The flow's final timing
equals sign-off's in every mode and corner. Hold is padded with the kit's
hold buffers to stated margins and trimmed and repaired on the routed
layout. Both of the partition's sign-off runs in R6 end in SIGNOFF PASS,
the ECO's frozen table and goals among their checks. Every check of the
top's base and ECO passes but the sign-off's IR drop.

Open (each stands in signoff/pending with its figure and cause):

- The top's IR drop in the sign-off runs, 2.36% (VDD) and 2.66% (VSS) against 1.9%, at a
  partition's single centre node. The command draws each partition's whole
  power from one node at its centre, where the worst node lies. The
  project's own check with each partition's power spread over the top's
  straps stands in (1.186% (VDD) and 1.157% (VSS)). The row's reason starts with 'tool:'.
- 1,785 hold cells on the top's input ports against the aim of 1,600 (1,755
  on `net_req`). Runs T27 to T30 held 1,378 to 1,479. R5's top clocks its
  own flops up to 45 ps later than T30, which widens the network ports'
  hold need, and the routed trim reads the flow's constraints, whose extra
  10 ps on `net_req` keep 610 cells that sign-off's modes find spare.
  Release 1.4 keeps 1.3's base layers, so the figure stands.
- The top's own flops reach 565 ps at SS and 341 ps at FF against the aim
  of 540 ps and 330 ps (T28 to T30: 520 ps and 317 ps). The bound of
  600 ps and 360 ps is met; the cause of the later tree in R5 was not found.
- The partition's timing views read hold up to 11.0 ps better than flat
  timing at `req_in_desc` and `ts_value`, against 5 ps (`make check-views`
  fails at the partition). Buffers at those pins fix it but raise the
  partition's power over its goal (run R4), and release 1.4 may not change
  the base layers. Views written with the top's slew or driver at those pins
  came out unchanged; the integration notes give the hold margin that an
  integrator must add there. The top's views pass.
- The trunk stages' delay after global routing is estimated up to 23 ps
  away from extraction, against the aim of 5 ps. The estimate takes the
  trunk's wide wires at the default width, and neither tool prices one net
  or rule apart; no hold or setup decision rests on it since the routed hold
  repair.

Also noted and left: the new flop stays out of the scan chains, so the
stuck-at faults of its next-state logic and of the read term with the bit
set go untested by scan (specification, Release 1.4); the spare reach
counts the five clusters that release 1.4 uses in part. Both levels are over
their planned sizes, as the specification's Sizes section derives.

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
| eco/ | release 1.4's metal-only change after its base: RTL, model and bench patches, each level's layout change list and the new flop's name map |
| tools/ | the tool include, synthesis script, the checks' include and tool notes (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the run table, the sign-off record and a record of each run that decided something |
| tests/ | the checks' own benches, and inputs the project's own checks are seen to fail on |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in tools/README.rst, OpenROAD and its flow scripts in
`$FLOW_HOME` with the ASAP7 platform, and the machine's `signoff` command, which
is the project's sign-off.

    make ci             # the test command: bench (also with the ECO's patches), mutants and coverage, partition flow to global placement, checks, equivalence, early sign-off
    make final-port     # the partition's base to GDS, and its views with views-port
    make final-top      # the top's base to GDS
    make eco-rtl        # the RTL, model and bench with the release's patches, in build/eco
    make eco-port       # the partition's ECO on its base, and its views with views-port-eco
    make eco-top        # the top's ECO on its base, with the partition's ECO inside
    make equiv-port-eco # eqcheck of the partition's routed ECO against the patched RTL
    make figures        # the layout pictures in doc/figures (do-figures on a built layout)
    make handoff        # both levels' hand-off views, from the ECOs, in build/handoff, then their check
    make signoff        # the sign-off of each level's base and ECO, the ECO's proof and path report, then the own checks

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In R6 the
build of both bases and both ECOs took about 25 minutes on eight threads,
the partition's sign-off runs 26 and 34 minutes, the top's 51 and 51, the
own checks after them 25, `make handoff` one and `make check-cases` 23; run
one whole sign-off at a time, with nothing heavy beside the top's.
