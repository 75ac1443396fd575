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

*The routed partition (release run R5, release 1.3): nine macros in one R180 row on
the south edge, logic above, descriptors west to east.
doc/figures/qos_regulator_final.png shows the top (R5), with the eight
partitions in one column and the 58 um spine on the west.
doc/figures/qos_port_spares.svg and qos_regulator_spares.svg show where the
spare cell clusters stand.*

## Release 1.3

Release 1.3 recovers the hold cells and clock insertion that release 1.2
spent beyond sign-off's need, and brings the flow's timing into line with
sign-off. The function, the outlines and the RTL stay as released, but for
`TOP_ID`, which reads 0x5153_0103 since both levels are laid out anew.

- The flow's final report extracts and times each level as sign-off does,
  in both modes at SS, TT and FF, and reads the same worst slack as
  sign-off, to 0.1 ps, in all twelve modes and corners of R5.
- Hold is padded with the kit's hold buffers, by hold repair alone, to the
  margins that the specification states (Hold margins and hold cells).
  After detailed routing the flow extracts the layout as sign-off does,
  takes out hold buffers that sign-off does not need and repairs what is
  short. The top holds 1,986 hold cells (162.7 um2) against 4,676 (388
  um2) in R3, the partition 215 against 670.
- The top's west inputs have their buffers at their pins, so the top's
  hand-off Liberty views time those inputs as flat timing does (`make
  check-views`). The partition keeps its buffers where placement puts them,
  for its power goal, and its views stay optimistic at two input groups.
- Clock insertion is measured on sign-off's extraction, on which R3's top
  read 545 ps at SS where the router's extraction had read 568 ps. R5's top
  reaches 565 ps, over the aim of 540 ps (runs T28 to T30: 520 ps).
- Each level's sign-off configuration has a goal on `power_mw` at R3's
  figure.

The release run R5 built both levels from a clean checkout of commit 3d61421
with the locked copy beside it, with `make signoff SIGNOFF_FLAGS=--record`
and `make handoff`. Later commits change the hand-off SPEF copy, two own
checks' audit and aim, documents and the sign-off record, none of which
changes what a layout stage writes, so R5's layouts are those of the last
commit too.

- `qos_port`: SIGNOFF PASS (28 checks passed, the lock check and the power
  goal among them; 21.777 mW).
- `qos_regulator`: SIGNOFF OPEN, 28 passed, open only on the IR row whose
  reason starts with 'tool:', which still fails at a partition's single
  centre node (2.36% and 2.66% against 1.9%). Its goals pass: die area
  189,814 um2 and power 189.86 mW. The first top sign-off of R5 was killed
  by the kernel for memory while own checks ran beside it; the second, run
  alone on the same build, is the one recorded.
- The own checks of `make signoff` were run on R5's build at commit 400c696
  or later, one by one after the top's sign-off, and passed. `make handoff`
  stopped at the hand-off SPEF and passed after the fix at commit 7ba8a00
  (`make do-handoff` and `make check-handoff` on R5's build). `make
  check-views` passes at the top and fails at the partition (open, below).

The design is therefore not signed off: the top's sign-off IR check is open,
and four aims of this release are open as listed below.

runs/t20_t30_release_1_3.rst records the runs of this release and R5, with a
before-and-after table against R3. Release 1.2 is commit 0a10db5 (release
run R3, runs/t8_t19_release_1_2.rst), release 1.1 commit 7af1020 (R2) and
release 1.0 commit f7c80e8 (R1). Each builds from a checkout of its commit.

## Targets and results

Figures come from the release run R5; runs/index.rst lists the runs. Timing
is sign-off timing with extracted parasitics, 5% OCV and 30 ps setup and
8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +27.3 ps, top +61.6 ps | R5 |
| Hold at SS, TT and FF, both modes | slack >= 0 | partition +8.5 ps, top +6.1 ps (FF, worst corner) | R5 |
| Flow's final timing against sign-off | within 2 ps in every mode and corner | 0.1 ps or less, all 12 modes and corners of both levels | R5 |
| Hold cells (release 1.3's aims) | top at most 2,400, at most 1,600 on input ports, none on partition outputs without need, at most half of R3's area; partition cut to need | partition +8.5 ps, top +6.1 ps (FF, worst corner)CELLS | R5 |
| Power on the workload | at most R3's: partition 21.81 mW, top 190.30 mW | partition 21.777 mW, top 189.86 mW (goals pass) | R5 |
| Partition outline | 2:1 at 53% | core 167.508 x 83.700 um, 55.6% after routing with the spares (own measure) | R5 |
| Top outline | locked die area at most 224,720 um2; release 1.2's own goal 190,000 um2 | 246.672 x 769.500 um, 189,814 um2 | R5 |
| Channels between partitions | at most 12 um | 11.34 um widest (own measure) | R5 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; sign-off routing check clean; no marker left by the router | R5 |
| Static IR drop on the workload | partition 0.5%, top 1.9% | partition 0.194% (VSS); top 2.36% and 2.66% in sign-off, at a partition's single current node (open, tool); 1.186% and 1.157% with spread partition current (own check) | R5 |
| IR drop at 1.25 x virus power | 3% per rail | 1.725% (VDD), 1.682% (VSS): 1.25 x (partition + top with spread current) (own check) | R5 |
| SLVT share of instances | at most 35% | partition 12.5%, top 9.2%, chip 11.9% (own measure) | R5 |
| Flat timing across the hierarchy at SS and FF | slack >= 0 | setup +27.3 ps, hold +6.1 ps, both modes at both corners (own check) | R5 |
| Clock insertion and skew (own bound and aim, derived in the specification) | any flop at most 560 ps at SS and 340 ps at FF, the top's own at most 540 and 330; skew 100 ps | top 483 to 565 ps at SS (aim missed, open), 297 to 341 ps at FF; partitions 488 to 546 ps and 294 to 331 ps; chip skew 81.8 ps at SS | R5 |
| Port skew (sign-off) | port registers within 50 ps of the mean | 42.0 ps | R5 |
| Timing views against flat timing (own check) | at most 5 ps optimistic | top +1.1 ps (pass); partition +11.0 ps at `req_in_desc` hold (open) | R5 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,372 or 1,373, top 15 x 1,003 or 1,004 and 1 x 117; all 48 chains of the block shift a pattern (own check) | R5 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | as release 1.2 (bench and RTL unchanged but the version field); sign-off coverage and mutants checks passed at both levels | R5 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 37,927 cells and macros after routing, top 56,472, block 359,888 (specification, Sizes) | R5 |
| Spare cells (own targets, derived in the specification) | about 1 to 2% of each level's cells, a cluster near every register of the control logic | partition reach 16.5 um (limit 20), top 31.7 um (limit 40) (own check) | R5 |
| CI time | about 20 minutes | 977 s on a fresh clone of 1b2c97e, 9 of 9 passed | commit 1b2c97e |

## What is closed and what is open

Closed: the specification, interface note and integration notes, the review
tables, the reference model, the frozen RTL of both levels (with
`TOP_ID`'s version field moved for each new base, each with its reason), the
bench with its figures, both levels through routing, GDS and the hand-off
views, the spare cells and the ECO stage. The flow's final timing equals
sign-off's in every mode and corner. Hold is padded with the kit's hold
buffers to stated margins and trimmed and repaired on the routed layout.
The partition's whole sign-off run in R5 ends in SIGNOFF PASS, its power
goal among its checks. Every check of the top passes but the sign-off's IR drop, and the own checks pass at both levels.

Open (each stands in signoff/pending with its figure and cause):

- The top's IR drop in the sign-off run, partition 0.194% (VSS); top 2.36% and 2.66% in sign-off, at a partition's single current node (open, tool); 1.186% and 1.157% with spread partition current (own check)OPEN against 1.9%. The
  command draws each partition's whole power from one node at its centre,
  where the worst node lies. The project's own check with each partition's
  power spread over the top's straps stands in. The row's reason starts with
  'tool:'.
- 1,785 hold cells on the top's input ports against the aim of 1,600 (1,755
  on `net_req`). Runs T27 to T30 held 1,378 to 1,479. R5's top clocks its
  own flops up to 45 ps later than T30, which widens the network ports'
  hold need, and the routed trim reads the flow's constraints, whose extra
  10 ps on `net_req` keep 610 cells that sign-off's modes find spare.
- The top's own flops reach 565 ps at SS and 341 ps at FF against the aim
  of 540 ps and 330 ps (T28 to T30: 520 ps and 317 ps). The bound of
  600 ps and 360 ps is met; the cause of the later tree in R5 was not found.
- The partition's timing views read hold up to 11.0 ps better than flat
  timing at `req_in_desc` and `ts_value`, against 5 ps. Buffers at those pins
  fix it but raise the partition's power over its goal (run R4). The top's
  views pass.
- The trunk stages' delay after global routing is estimated up to 23 ps
  away from extraction, against the aim of 5 ps. The estimate takes the
  trunk's wide wires at the default width, and neither tool prices one net
  or rule apart; no hold or setup decision rests on it since the routed hold
  repair.
- No functional ECO has used a spare gate yet.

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

`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. In R5 the
build took about 25 minutes, the partition's sign-off 25 and the top's 48
on eight threads, and `make handoff` two more; run one whole sign-off at a
time, with nothing heavy beside the top's.
