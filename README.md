# Ameiva-QOS

Ameiva-QOS is the remote-memory QoS regulator of an AI accelerator's scale-up
endpoint. It sits between the on-chip network and the eight link layers, and
meters every remote read and write by tenant: each port queues descriptors per
tenant in SRAM, shares its link by deficit round robin, limits each tenant by a
token bucket and a window of outstanding bytes, and adapts the window to the
measured round trip (AIMD). It is built in ASAP7 at a 1.0 GHz link clock as one
partition, `qos_port` (12 tenants, nine 128x64 register-file macros), placed
eight times under the top `qos_regulator`. Release 1.5 is a new base of both
levels.

![Routed qos_port](doc/figures/qos_port_small.jpg)

*The routed partition of release 1.5 (release run R7): nine macros in one
R180 row on the south edge, logic above, descriptors west to east.
doc/figures/qos_port_final.png and qos_regulator_final.png show the two
levels at full size (R7).*

## Release 1.5

Release 1.5 is a new base of both levels.

- A link completion is judged at its acceptance on `link_cpl`, against the
  tags issued on `link_req` and not yet ended, and the verdict travels with
  it through the completion skid. `STATUS` bits 15:8 count the same tags.
  The partition derives the set from state it already holds and has no new
  register.
- While `hresetn` is low the AHB slave holds `ahb_hreadyout` high and
  `ahb_hresp` low from the pin's fall. The path from the pin has a bound of
  its own in the constraints, with its reason.
- Release 1.4's `STATUS.DROP_SEEN` is in the RTL, model and bench, and
  `TOP_ID` reads 0x5153_0105.
- The bench's `tags` and `resets` runs test each case, and each case fails
  on the RTL of release 1.4 (runs/r7_release_1_5.rst).
- The top's routed hold repair routes again the nets of a cell that it
  resizes, and `make check-views` times a path from an input straight to an
  output, which the top now has, on its own.

Release 1.4's patches and change lists stay in eco/ and build at commit
1fc2415; this checkout's layouts carry no ECO.

The release run R7 built both levels from an empty build on a clean clone
of commit e6c8d65 with the locked copy beside it, through `make signoff
SIGNOFF_FLAGS=--record`. Commit b48881e then added one case to the bench's
`resets` run and changed no input of a layout stage, and both sign-offs
ran again with `--record` on the same build at that commit; their verdicts
are the ones given.

- `qos_port`: SIGNOFF PASS (28 passed; 21.726 mW against the 21.81 mW goal).
- `qos_regulator`: SIGNOFF OPEN, 28 passed, open only on the IR row whose reason
  starts with 'tool:' (2.36% and 2.65% at a partition's single centre node
  against 1.9%); 189.371 mW against the 190.30 mW goal.
- Own checks on the same layouts: scan shift through all 48 chains, the
  four-state test, the memory test, spare reach, flat timing (+20.5 ps setup
  at SS, +7.4 ps hold at FF), hold cells by class and need, and the spread
  and virus IR checks pass. The clock measures fail on one bound: the
  partitions' latest flop at FF is 361.6 ps from the top's pin, against
  the 360 ps that the specification derives (open, below).
  `make handoff` passes, and `make check-cases` ran to its end with every
  bad input failing its check as expected. `make check-views` fails at both
  levels: the
  partition's views at `ts_value` hold (+11.8 ps at SS, open since
  release 1.3) and the top's SS view at `link_req_desc[70 + 128 n]` (+5.4 ps,
  new), against 5 ps.

The design is therefore not signed off: the top's sign-off IR check is
open, as in releases 1.3 and 1.4, and the project's own bounds and aims
listed below stay open.

runs/r7_release_1_5.rst records the faults, the runs P17 to P20, T31 to T34
and R7. Release 1.4 is commit 1fc2415 (R6, runs/r6_release_1_4.rst),
release 1.3 commit 3d61421 (R5), release 1.2 commit 0a10db5 (R3), release
1.1 commit 7af1020 (R2) and release 1.0 commit f7c80e8 (R1). Each builds
from a checkout of its commit.

## Targets and results

Figures come from the release run R7 at commit b48881e; runs/index.rst
lists the runs. Timing is sign-off timing with extracted parasitics, 5% OCV
and 30 ps setup and 8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Completion verdict (release 1.5) | as the interface note, Partition and Link completion | bench `tags`: untaken tag, allocation and issue edges, duplicate behind a backed-up skid; fails before the mend | R7 |
| `ahb_hreadyout` in fabric reset (release 1.5) | high, OKAY, from the pin's fall | bench `resets`: six resets in wait states and ERROR responses; fails before the mend | R7 |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +23.9 ps, top +25.9 ps | R7 |
| Hold at SS, TT and FF, both modes | slack >= 0 | partition +10.0 ps, top +6.7 ps (FF, worst corner) | R7 |
| Flow's final timing against sign-off | within 2 ps in every mode and corner | within 0.05 ps on each level's worst setup (SS) and hold (FF), the figures compared | R7 |
| Hold cells (release 1.3's aims) | top at most 2,400, at most 1,600 on input ports, none on partition outputs without need; partition cut to need | top 1,139 (97.0 um2), 1,052 on input ports; partition 247 (16.6 um2), none on outputs (own count) | R7 |
| Power on the workload | at most R3's: partition 21.81 mW, top 190.30 mW | partition 21.726 mW, top 189.371 mW (goals pass) | R7 |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 55.68% after routing with the spares (own measure) | R7 |
| Top outline | locked die area at most 224,720 um2; release 1.2's own goal 190,000 um2 | 246.672 x 769.500 um, 189,814 um2 | R7 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | R7 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean; no marker left by the router | R7 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.198% (VSS); top 2.36% and 2.65% in sign-off, at a partition's single current node (open, tool); 1.183% (VDD) and 1.155% (VSS) with spread partition current (own check) | R7 |
| IR drop at 1.25 x virus power | 3% per rail | 1.715% (VDD), 1.690% (VSS): 1.25 x (partition + top with spread current) (own check) | R7 |
| SLVT share of instances | at most 35% | partition 11.6%, top 10.6%, chip 11.4% (own measure) | R7 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +20.5 ps, hold +7.4 ps, both modes at both corners (own check) | R7 |
| Clock insertion and skew (own bound and aim, derived in the specification) | any flop at most 600 ps at SS and 360 ps at FF, the top's own aim 540 and 330 ps; skew 100 ps | top 512 to 553 ps at SS, 312 to 349 ps at FF (aim missed, open); the partitions' flops 514 to 572 ps and 314 to 362 ps from the top's pin (bound at FF missed by 1.6 ps, open); chip skew 59.6 ps at SS (own measure) | R7 |
| Port skew (sign-off) | port registers within 50 ps of the mean | partition 22.6 ps, top 20.5 ps | R7 |
| Timing views against flat timing (own check) | at most 5 ps optimistic | partition +11.8 ps (SS) and +8.3 ps (FF) at `ts_value` hold (open); top +5.4 ps at SS on `link_req_desc[70 + 128 n]` (open), +2.7 ps at FF (pass) | R7 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 chains of the block shift a pattern (own check) | R7 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | partition 98.99% lines, 98.89% branches, mutants 96.7% and 95%; top 98.90% lines, 98.93% branches, mutants 93.3% and 95% | R7 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 38,367 cells and macros after routing, top 56,770, block 363,706 (specification, Sizes) | R7 |
| Spare cells (own targets, derived in the specification) | about 1 to 2% of each level's cells, a cluster near every register of the control logic | partition 46 clusters, reach 15.8 um (limit 20); top 44 clusters, reach 31.8 um (limit 40) (own check) | R7 |
| CI time | about 20 minutes | 953 s on a fresh clone of 97cc676 with an empty HOME, 8 of 8 passed (926 s at 03202a9, 894 s at b48881e) | commit 97cc676 |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables, the reference model, the RTL of both levels (frozen, with each
later change listed in the specification with its reason), the bench with
its figures, both levels through routing, GDS and the hand-off views, the
spare cells and the ECO stage. The flow's final timing equals sign-off's
(within 0.05 ps on each level's worst setup and hold in R7). Hold is padded
with the kit's hold buffers to stated margins and trimmed and repaired on
the routed layout, and the top's hold cells on input ports are within
release 1.3's aim in a release run for the first time. The
partition's sign-off ends in SIGNOFF PASS, and every check of the top's
passes but the sign-off's IR drop.

Open (each stands in signoff/pending with its figure and cause):

- The top's IR drop in the sign-off run, 2.36% (VDD) and 2.65% (VSS)
  against 1.9%, at a partition's single centre node. The command draws each
  partition's whole power from one node at its centre, where the worst node
  lies. The project's own check with each partition's power spread over the
  top's straps stands in (1.183% and 1.155%). The row's reason starts with
  'tool:'. It was tried again in R7, and once more on R7's layout at commit
  bdee5a8 (the IR group alone), with the same figures.
- The partitions' latest flop at FF is 361.6 ps from the top's clock pin,
  1.6 ps over the bound of 360 ps that the specification derives, because
  the partition's own tree is up to 25 ps longer at FF than the derivation
  takes. Two trees that met the bound were tried and rejected: one raised
  the partition's power over its goal, the other cost the top its setup
  margin on the link ports (flat timing -6.7 ps).
- The top's own flops reach 553 ps at SS and 349 ps at FF against the aim
  of 540 ps and 330 ps; the bound of 600 ps and 360 ps is met there.
- The partition's timing views read hold up to 11.8 ps better than flat
  timing at `ts_value` (8.3 ps at FF), and the top's SS view gives bit 70
  of each partition's request an earliest clock-to-output 5.4 ps later than
  flat timing, against 5 ps (`make check-views` fails at both levels).
  Buffers at the partition's pins fix its part but raise its power over its
  goal (run R4); the integration notes give the hold margin that an
  integrator must add at those pins and outputs.
- The trunk stages' delay after global routing is estimated up to 23 ps
  away from extraction, against the aim of 5 ps. The estimate takes the
  trunk's wide wires at the default width, and neither tool prices one net
  or rule apart; no hold or setup decision rests on it since the routed hold
  repair.

Also noted and left: a master that breaks AHB-Lite by starting a transfer
while `hresetn` is low can see the slave's refusal cut short when the pin
rises. Both levels are over their planned sizes, as the specification's
Sizes section derives.

The interface note gives the cycles of resets, the drain, counters, window
updates and the memory test, and the limits of a window and a bucket, as
measured on the RTL in run S1 (runs/s1_interface_cycles.rst). Its
testbenches were scratch work and are not in the repository, so CI does not
check these figures. Three rules that S1 brought out have no guard in the
design, and software and the chip must keep them: a link reset lasts at
least two `hclk` cycles as well as 64 `link_clk` cycles, or a register
access crossing at that time can hang (seen with `hclk` at 10 MHz); the memory
test is started only on an idle port, or queued descriptors and waiting
completions come out as tenant 0; and it is not started during the drain,
whose completions it would refuse and later count as drops.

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
| eco/ | release 1.4's metal-only change, which builds at commit 1fc2415: patches, change lists, name map and sign-off configurations |
| tools/ | the tool include, synthesis script, the checks' include and tool notes (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the run table, the sign-off record and a record of each run that decided something |
| tests/ | the checks' own benches, and inputs the project's own checks are seen to fail on |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in tools/README.rst, OpenROAD and its flow scripts in
`$FLOW_HOME` with the ASAP7 platform, and the machine's `signoff` command, which
is the project's sign-off.

    make ci             # the test command: bench, mutants and coverage, partition flow to global placement, checks, equivalence, early sign-off
    make final-port     # the partition to GDS, and its views with views-port
    make final-top      # the top to GDS
    make figures        # the layout pictures in doc/figures (do-figures on a built layout)
    make handoff        # both levels' hand-off views in build/handoff, then their check
    make signoff        # the sign-off of each level, then the own checks
    make check-views    # the hand-off views against flat timing
    make check-cases    # each own check on its bad input

A release that is a metal-only change names its patches and change lists in
the Makefile (`ECO_PATCHES`, `PORT_ECO_CHANGES`, `TOP_ECO_CHANGES`), and
`make eco-rtl`, `eco-port`, `eco-top` and `equiv-port-eco` then build and
prove it; release 1.5 has none.

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In R7 the
build of both levels took about 12 minutes on eight threads, the
partition's sign-off 16 minutes, the top's 31, and the own checks after
them about 18; `make check-views` takes about 6 minutes a level. Run one
whole sign-off at a time, with nothing heavy beside the top's.
