Runs P6 to P7 and T4 to T5: closure at both levels
====================================================

These runs take both levels from P5 and T3 to the layouts that the whole
sign-off runs of this record judge. Five changes went in, each for a cause
that a report showed:

* the partition's M5 straps doubled and its macro clock buffers moved off the
  channel mouths (IR hot spots, P6a),
* the top's M8 straps started at the core's lower edge and its M6 straps
  doubled (IR hot spots, T4a),
* the crossbar's and the merge's edge stages removed, with the partition's
  west budgets derived again (P6b, T4a),
* a trunk of the top's own for ``link_clk`` with the tree builder below its
  taps (T4, T5),
* scan chains kept together by clock gate at both levels (T4, P7, T5).

Figures marked "flow" are the flow's final report on extracted wires; the
others are the sign-off command's, or the project's own checks where named.

IR hot spots
------------

The partition's worst node in P5 sat on a macro clock buffer over the macro
row (``clkbuf_macro_5``, 96.0, 37.0 um), beside the hold buffers that the
macro inputs take at the channel mouths. A rail reaches M5 only at an M5
strap, through a single-cut stack of V2, V3 and V4 (about 46 ohms at the
kit's figures), so the current of a cluster crowds the nearest stack. An own
analysis of the P5 layout with the sign-off run's instance power, with the
grid rebuilt from a changed script, gave these worst drops on VDD:

.. list-table::
   :header-rows: 1

   * - Partition grid (P5 layout)
     - VDD worst
   * - as built
     - 2.40 mV (0.343%), the sign-off's own figure
   * - M5 straps every 2.7 um
     - 1.51 mV (0.216%)
   * - and the macro clock buffers 4 um west and four rows up
     - 1.32 mV (0.188%)

Both went into the flow. The top's spread-current check put its worst nodes
on ``u_port0``'s southern strip. The first M8 pair lay 23.5 um above the
core's edge, so that strip reached the bumps over M7 alone. The same kind of
analysis on the T3 layout, with the own check's model:

.. list-table::
   :header-rows: 1

   * - Top grid (T3 layout)
     - Spread check VDD / VSS
     - Top's own cells VDD / VSS
   * - as built
     - 1.309% / 1.394%
     - 6.18 / 5.16 mV
   * - bump array centred on the die
     - 1.871% / 1.504%
     - 7.96 / 5.42 mV
   * - first M8 pair 11 um above the core's edge
     - 1.064% / 1.169%
     - 6.19 / 5.16 mV
   * - and the bump array centred
     - 1.486% / 1.184%
     - 8.53 / 5.40 mV
   * - and M5 straps every 2.7 um in the spine
     - 1.063% / 1.166%
     - 6.03 / 4.62 mV
   * - and M6 straps every 5.4 um in the spine
     - 1.056% / 1.164%
     - 6.11 / 4.61 mV

The M8 start and the M6 straps went in (M6 runs east and leaves the spine's
northbound buses their M5 tracks). The bump array keeps its origin half a
pitch from the south-west corner, since centring it moves the first row away
from ``u_port0``.

Edge stages
-----------

The routed top of T3 showed about +0.59 ns on the hop from the crossbar's
mid-spine output stage into the edge stage beside each partition, and
+0.23 ns from the merge's edge stage to its credit counters, so the edge
stages were not needed for timing. They were removed, and the specification
derives the partition's new west budgets (``req_in`` 0.45 and 0.50 ns,
``cpl_out`` 0.70 and 0.56 ns). The bench, coverage and mutants at both levels
gave the same figures as before (top 29/30 and 19/20, partition 28/30 and
19/20, coverage 98.9%). The change was reviewed again against the
specification, and doc/design_review.rst gives its five cases with the runs
that cover them.

T4a is the top with the edge stages removed and the new grid, on the
builder's own clock tree. It missed setup by 10.3 ps (flow) on
``net_cpl_ready[2]``, where hold repair had put four buffers (190 ps) ahead
of a register clocked 72 ps before the mean arrival that the port budget
counts from::

    450.0  971.6 v input external delay
     64.5 1108.4 v hold22198/Y (BUFx4_ASAP7_75t_R)
     41.5 1149.8 v hold22199/Y (BUFx4_ASAP7_75t_R)
    ...
    449.2 1449.2   clock network delay (propagated)
    -10.3   slack (VIOLATED)

Its ``cpl_out_ready`` loop met at +73.8 ps, the path that review case T2
doubted.

Clock trunk and hold buffers
----------------------------

The builder's tree of T3 clocked the top's registers 492 to 526 ps after
``link_clk`` over eleven levels, with the port registers spread around the
mean. The top now has its own trunk: a one-dimensional H-tree of BUFx12f
cells from the clock pin to one tap at each partition's clock pin, six cells
and about 470 um of wire to every tap, and the builder only below the taps.
The specification derives the insertion bound from its stages (540 ps at SS,
330 ps at FF). The trunk costs about what the builder's tree did, because
each stage on ASAP7's wires takes 40 to 54 ps at SS, so insertion did not
fall much. What it gives is taps within 1 ps of each other and less skew.

Hold buffers were counted by class with ``make hold-classes``. Before the
change, 3,813 of 10,251 scan links between flops under different clock gates
needed hold buffers, against 2 of 4,540 links on a shared leaf, so the chains
now keep each clock gate's flops together at both levels.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - T3
     - T4
     - T5
     - P5
     - P7
   * - Input ports
     - 3,801
     - 2,429
     - 2,273
     - 252
     - 262
   * - Into a partition
     - 0
     - 0
     - 0
     - n/a
     - n/a
   * - Out of a partition
     - 95
     - 0
     - 0
     - n/a
     - n/a
   * - Scan shift
     - 5,346
     - 359
     - 272
     - 947
     - 188
   * - Spine or block register to register
     - 837
     - 1,378
     - 446
     - 2
     - 9
   * - Other (register to macro or output port)
     - 0
     - 42
     - 15
     - 164
     - 212
   * - Total
     - 10,079
     - 4,208
     - 3,006
     - 1,365
     - 671

T4 is the trunk on the T3 netlist, built in a separate folder. Its
register-to-register class rose, mostly between taps 3 and 4 in the dense
middle of the spine, which share only the trunk's root; in T5, without the
edge stages, it fell to 446. The input-port class is not fixed at its cause.
A port's minimum delay counts from the mean register arrival, and the timer
gives no common-path credit there, so 5% on-chip variation on each side of
the whole insertion, and the capture register's offset from the mean, are
padded.

.. list-table::
   :header-rows: 1

   * - Clock (own measure, ps)
     - T3
     - T4
   * - Top's flops, SS
     - 492.4 to 526.4
     - 484.9 to 527.5
   * - Partitions' flops from the top's pin, SS
     - 490.2 to 546.8
     - 481.9 to 512.7
   * - Skew over all ``link_clk`` flops, SS
     - 56.6
     - 45.6
   * - Top's flops, FF
     - 299.9 to 321.5
     - 276.9 to 308.5
   * - Skew over all ``link_clk`` flops, FF
     - 33.9
     - 31.6
   * - Partitions' flops from the top's pin, FF
     - 300.9 to 333.7
     - 277.7 to 298.8

T5 and P7
---------

T5 is the top with all five changes, on the partition of P7. Its own checks
(``make check-measures``, ``make check-flat``) and sign-off subsets
(``--only slack,clocks,electrical,sdc`` and ``--only power,ir``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T5
   * - Setup / hold slack, sign-off (ps)
     - +23.1 / +9.1
     - +11.7 / +7.4
   * - Flat timing, setup / hold over both modes and corners (ps)
     - +23.9 / +9.3
     - +16.5 / +9.8
   * - Top's flops from ``link_clk``, SS / FF (ps)
     - 492.4 to 526.4 / 299.9 to 321.5
     - 488.4 to 519.6 / 271.3 to 301.7
   * - Partitions' flops from the top's pin, SS / FF (ps)
     - 472.4 to 514.1 / not measured
     - 473.8 to 512.6 / 270.7 to 301.6
   * - Skew over all ``link_clk`` flops, SS / FF (ps)
     - 56.6 / 33.9
     - 45.7 / 31.0
   * - Top's cells after routing (hold buffers)
     - 69,948 (10,079)
     - 56,345 (3,006)
   * - Power on the workload (mW)
     - 188.4
     - 189.8
   * - IR drop in sign-off, VDD / VSS
     - 2.69% / 2.36%
     - 2.68% / 2.24%, at ``u_port7``'s centre node
   * - Top's own cells in sign-off, VDD / VSS
     - 0.600% / 0.616%
     - 0.679% / 0.579%
   * - Spread-current check, VDD / VSS
     - 1.309% / 1.394%
     - 1.060% / 1.166%
   * - SLVT share of the top's cells
     - 4.4%
     - 9.3%

Setup at the top fell from +23.1 to +11.7 ps. The worst paths run from the
``link_req_ready`` input ports straight into the partitions (+11.7 ps at
``u_port0``, +12.5 ps at ``u_port1``), where the top's 0.40 ns budget meets
the partition's east input timing. The sign-off's IR drop still sits at a partition's single current
node, so the pending row keeps its 'tool:' reason with T5's figures. The
top's own worst cell on VDD moved from the T3 mid-spine cluster to a leaf
buffer under the trunk's middle tap at the spine's west edge, and rose from
0.600% to 0.679%. It stays well inside the top's 1.9%, but that cluster is
not cleared.

P7 is the partition with the new grid, the macro clock buffers moved, the new
west budgets and the chains kept by clock gate. Its whole sign-off run ends
in SIGNOFF PASS (28 passed, the rest not applicable) and recorded its
figures in runs/signoff.csv: setup +25.2 ps, hold +9.7 ps, 21.79 mW, IR drop
0.202% (VDD) and 0.208% (VSS), bench figures unchanged, mutants 28/30 and
19/20. The intermediate partitions gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold (ps)
     - IR VDD / VSS
   * - P5
     - as frozen
     - +29.9 / +6.3
     - 0.343% / 0.336%
   * - P6a
     - M5 straps every 2.7 um, macro clock buffers moved
     - +26.6 / +7.2
     - 0.190% / 0.214%
   * - P6b
     - and the new west budgets
     - +28.6 / +5.1
     - 0.200% / 0.188%
   * - P7
     - and the chains kept by clock gate
     - +25.2 / +9.7
     - 0.202% / 0.208%

Release run R1
--------------

R1 ran ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
f7c80e8 with an empty build folder: both levels from synthesis to GDS, the
whole sign-off at ``qos_port`` and then at ``qos_regulator``, and every own
check. Its layouts equal those of P7 and T5 byte for byte (final DEF
checksums), and its figures are recorded in runs/signoff.csv::

    SIGNOFF PASS qos_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  ir           0 of 2 items passed, 1684 s
    SIGNOFF OPEN qos_regulator (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (R1)
     - ``qos_port``
     - ``qos_regulator``
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, on the 'tool:' IR row alone
   * - Setup / hold slack (ps)
     - +25.2 / +9.7
     - +11.7 / +7.4
   * - Power on the workload (mW)
     - 21.79
     - 189.78
   * - IR drop in sign-off
     - 0.208%
     - 2.68%, at ``u_port7``'s centre node
   * - Mutants, all / control
     - 28/30, 19/20
     - 29/30, 19/20
   * - Coverage, lines / branches
     - 99.0% / 98.9%
     - 98.9% / 98.9%
   * - Cells after synthesis
     - 33,429
     - 38,232

The own checks of the same ``make signoff`` all passed, and ``make signoff``
ended with status 0:

.. list-table::
   :header-rows: 1

   * - Own check (R1)
     - Result
   * - Scan shift
     - all 4 partition chains and all 48 chains of the block shift a pattern
   * - Four-state reset
     - no control output unknown in 1,247 cycles after reset
   * - Memory test with planted faults
     - all 19 memory tests as expected
   * - Utilization, channels, SLVT
     - 55.27% (53% within 3 points), 11.34 um, chip 12.03% SLVT
   * - Clock insertion and skew
     - top 488.4 to 519.6 ps (SS), 271.3 to 301.7 ps (FF); chip skew 45.7
       and 31.0 ps
   * - Flat timing
     - setup +16.5 ps, hold +9.8 ps over both modes and corners
   * - Top IR with spread partition current
     - 1.060% (VDD), 1.166% (VSS) against 1.9%
   * - Chip at 1.25 x virus power
     - 1.577% (VDD), 1.717% (VSS) against 3%

``make handoff`` then built every view of both levels in the same clone and
its check passed (``PASS handoff: qos_port qos_regulator``, 2,871 pins at
the top).

Not run or not cleared
----------------------

* T5 had no whole sign-off run of its own. R1 is that run, on equal
  layouts.
* The router's log of T5, as of T3 and H1, ends with 8 M6 spacing markers on
  ``VDD``, one at each partition's south-west corner. The sign-off's routing
  and DRC checks pass; the markers were not looked into.
* The top's input-port hold buffers (2,273) are not fixed at a cause.
* The trunk did not lower insertion: the bound was derived from it instead.
