# Ameiva-QOS

Ameiva-QOS is the remote-memory QoS regulator of an AI accelerator's scale-up
endpoint. It sits between the on-chip network and the eight link layers, and
meters every remote read and write by tenant: each port queues descriptors per
tenant in SRAM, shares its link by deficit round robin, limits each tenant by a
token bucket and a window of outstanding bytes, and adapts the window to the
measured round trip (AIMD). It is built in ASAP7 at a 1.0 GHz link clock as one
partition, `qos_port` (12 tenants, nine 128x64 register-file macros), placed
eight times under the top `qos_regulator`.

![Routed qos_port](doc/figures/qos_port_final.png)

*The routed partition (run P4): nine macros in one R180 row on the south edge,
logic above, descriptors west to east. doc/figures/qos_regulator_final.png
shows the top, with the eight partitions in one column and the spine on the
west.*

## Targets and results

Figures come from the runs named in the last column; runs/index.rst lists them.
Timing is sign-off timing with extracted parasitics, 5% OCV and 30 ps setup and
8 ps hold uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Block throughput, destinations a permutation | 8.0 descriptors per cycle | 8.000 | bench `workload`, RTL |
| Lowest port throughput | 1.0 per cycle | 1.000 | bench `workload`, RTL |
| Acceptance-to-issue latency | at most 7 cycles | 6 | bench `latency`, RTL |
| Setup at SS, 1.0 GHz link clock | slack >= 0 | partition +32.4 ps, top +5.4 ps | P4, T2 |
| Hold at SS and FF | slack >= 0 | partition +9.6 ps, top +7.1 ps (FF) | P4, T2 |
| Partition outline | 2:1 at 53% | core 169.78 x 85.05 um, 54.0% after routing | P4 |
| Channels between partitions | at most 12 um | 9.99 um widest (own measure) | T2 |
| Routing layers | partition to M6, top to M7, M8 and M9 power only | as specified; router violations 0 | P4, T2 |
| Static IR drop on the workload | partition 0.5%, top 1.9% (3% at 1.25 x virus power) | partition 0.32%; top not yet signed off | P4 |
| SLVT share of instances | at most 35% | partition 9.9%, top 3.9%, chip 8.8% (own measure) | P4, T2 |
| Flat timing across the hierarchy at SS | slack >= 0 | setup +18.6 ps, hold +4.9 ps (own check) | T2 |
| Scan chains | about 1,500 flops or fewer | partition 4 x 1,373, top 15 x 1,172 and 1 x 117; all 52 shift a pattern (own check) | P4, T2 |
| Planned size | partition about 26,000 instances, top about 16,000 | partition 39,135 placed (12 tenants), top 45,241 cells | P3, T1 |

## What is closed and what is open

Closed: the specification and interface note, the review table, the reference
model, the RTL of both levels, the bench with its figures on the RTL, the
partition through routing and GDS with a whole sign-off run, and the top
through routing and GDS with its timing signed off.

The project's own checks (scan shift of every chain, four-state reset
simulation, flat timing, SLVT share, utilization, channels, clock insertion
and skew across levels) run in `make signoff` and pass on the current
layouts. Mutants are caught at 28 of 30 and 18 or 19 of 20 at both levels,
and coverage is 99.0% of lines and 98.9% of branches.

Open (signoff/pending lists each sign-off item with its figure): a whole
sign-off run of the final partition and its record row, the top's first
whole run (its IR drop from the bumps is not yet signed off) and its 10,500
hold cells, and RTL freeze.
Both levels are over their planned sizes, as runs/p1_p3_trial_netlist.rst
explains. The design is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface note, design review |
| rtl/ | SystemVerilog RTL, one module per file; rtl/macro/ holds the macro's simulation model |
| model/ | reference model used by the bench |
| tb/ | the self-checking top-level bench |
| constraints/ | SDC by level, mode and interface |
| flow/ | floorplan, grid, placement, scan, clock-tree and routing scripts |
| tools/ | the tool include, synthesis script and tool notes (see tools/README.rst) |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | the run table and a record of each run that decided something |
| tests/cases/ | inputs the project's own checks are seen to fail on |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in tools/README.rst, OpenROAD and its flow scripts in
`$FLOW_HOME` with the ASAP7 platform, and the machine's `signoff` command, which
is the project's sign-off.

    make ci          # the test command: bench and mutants, partition flow to global placement, checks, equivalence, early sign-off
    make final-port  # the partition to GDS, and its views with views-port
    make final-top   # the top to GDS
    make signoff     # the sign-off at both levels, then the project's own checks

The figures above come from the layouts and runs of commit 46e569d.
