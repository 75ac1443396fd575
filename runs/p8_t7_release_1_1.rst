Runs P8, T6 and T7: release 1.1
===============================

Release 1.1 makes the block ready for metal-only changes and is itself one.
Three changes went into the base of both levels, and one ECO makes the
release:

* spare cell clusters over the control logic of the partition (P8) and the
  top (T6),
* ``TOP_ID``'s version field driven by a named pair of tie cells for each bit,
  reviewed after the freeze (design review, cases E1 to E4),
* a halo below each partition in the top's grid, which clears the router's
  M6 markers (T6),
* the ECO stage, and the change list and patch of release 1.1 on T6 (T7).

The release run R2 built these from a clean checkout of commit e35676b with
``make signoff SIGNOFF_FLAGS=--record`` (1 h 57 min) and then ``make
handoff`` (one minute). Its layouts are those of P8, T6 and T7 (the same final DEF checksums),
and its figures are recorded in runs/signoff.csv, where the rows under the
old name ``qos_regulator`` (R1's) were dropped::

    SIGNOFF PASS qos_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN qos_regulator-base (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN qos_regulator-eco (not signed off): 28 passed; open: ir; not applicable: lock, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clean clone, which has no
locked copy beside it. It passed in the working checkout (P8's run and the
ECO's partial runs).

Spare cells
-----------

Each cluster holds twelve cells (two NAND2, two NOR2, two INV, a BUF, an
AOI22, an OAI22, a scan flop and a tie of each value) in 1.254
um\ :sup:`2`. The clusters were placed after the scan chains, one in each
square that holds cells of the control logic. A first try at the top with
clusters only where a square's centre lay inside the placed extent of each
module left the timestamp copies beside ``u_port0`` 71.8 um from the nearest
cluster, because the extents did not reach the partitions' west edges. The
clusters now sit at the mean place of the logic in each square.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um\ :sup:`2`)
     - Share of cells
     - Farthest register (own check, limit)
   * - ``qos_port`` (P8)
     - 46
     - 552
     - 57.7
     - 1.5% of 37,673
     - 16.6 um (20 um)
   * - ``qos_regulator`` (T6)
     - 57
     - 684
     - 71.5
     - 1.2% of 56,345
     - 31.8 um (40 um)

No spare joins a scan chain or the clock tree, and every one keeps its name
to the final netlist. The sign-off's structure, equivalence, crossing and
constraint checks pass with them and need no entry for them: a spare with
tied inputs and an open output is none of the kinds that the structure
check lists, and the spare flop's tied clock gives it no timed path.

Before and after
----------------

Release 1.0 is run R1, release 1.1 run R2 (P8 and T7, the top's ECO). Power,
leakage and IR drop are at TT on the bench's ``workload`` run, as the
sign-off reports them; cells are those the sign-off counts as placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qos_port`` R1
     - ``qos_port`` R2
     - ``qos_regulator`` R1
     - ``qos_regulator`` R2
   * - Placed cells
     - 37,664
     - 38,414
     - 56,345
     - 56,772
   * - Standard cell area (um\ :sup:`2`)
     - 5,186.4
     - 5,276.6
     - 9,747.1
     - 9,762.7
   * - Utilization
     - 55.27%
     - 55.91%
     - 56.98%
     - 56.99%
   * - Leakage (mW)
     - 1.230
     - 1.229
     - 0.226
     - 0.217
   * - Power (mW)
     - 21.79
     - 21.81
     - 189.78
     - 189.56
   * - Setup slack at SS / FF (ps)
     - +25.2 / +151.6
     - +25.4 / +148.2
     - +11.7 / +255.8
     - +7.1 / +254.7
   * - Hold slack at SS / FF (ps)
     - +21.6 / +9.7
     - +23.5 / +9.8
     - +23.0 / +7.4
     - +25.2 / +7.9
   * - IR drop VDD / VSS in sign-off
     - 0.202% / 0.208%
     - 0.185% / 0.190%
     - 2.677% / 2.242%
     - 2.679% / 2.244%
   * - IR drop VDD / VSS, own spread-current check
     - n/a
     - n/a
     - 1.060% / 1.166%
     - 1.060% / 1.167%
   * - Router's markers at the end of detailed routing
     - 0
     - 0
     - 8
     - 0

The spares' own leakage is 0.045 uW in the partition and 0.056 uW at the top,
both at TT. The partition's utilization rose by their 57.7 um\ :sup:`2`
and some 30 um\ :sup:`2` of repair. The top's setup margin fell from +11.7
to +7.1 ps on the same kind of path as in R1 (``link_req_ready`` into the
partitions): the spares and ties moved the spine's placement, and the base
was placed and routed anew. The top's hold buffers rose from 3,006 to 3,217
(own count), 2,538 of them on input ports (2,273 in R1).


The M6 markers
--------------

The router's report of T5, T3 and H1 ended with 8 Metal Spacing markers on
M6, one at each partition's south-west corner::

    violation type: Metal Spacing
        srcs: net:VDD inst:u_port0
        bbox = (101.0880, 2.1210) - (101.1920, 2.1600) on Layer M6
    Violations left: 8 Metal Spacing on M6.

The top's VDD M6 strap below each partition, cut at the column, kept a
0.104 um stub inside the partition's x range (101.088 to 101.192 um) to land
the via of the M7 VDD strap that crosses the partition's west edge. Its upper
edge lay 0.039 um below the partition, whose abstract blocks M6 over its
whole outline, and the technology LEF's M6 spacing table asks for 0.072 um
between a 0.288 um wide strap and any other M6 shape. Against the drawn
partition the shapes break no rule: in the merged GDS the nearest M6 of the
partition is its own VSS strap, 1.78 um away, and no pair at any of the eight
corners is closer than 0.072 um. The marker is the LEF's rule applied to the
abstract's blockage, which is the partition's contract with the top: the
partition does route M6 to within 0.037 um of its west edge elsewhere, so a
re-routed partition could put metal there.

We fixed it at its cause. The partitions' grid in the top now has a halo of
0.072 um on each partition's south side, so the strap and its via stop short
of the column. T6's router report has no marker, and neither has T7's.

The ECO
-------

The change list ``eco/qos_regulator_1_1.tcl`` finds the two tie cells of
version bit 0 by name, checks that bit 0 is driven by the low tie alone, and
swaps the ties' nets, so that the high tie drives the bit and the low tie
keeps the high tie's former open net. The stage's log::

    ECO: applying eco/qos_regulator_1_1.tcl
    ECO: net _19392_ now _42700_/B1 u_ahb_slave.g_version\[0\].u_bit.u_high/H
    ECO: net _39080_ now u_ahb_slave.g_version\[0\].u_bit.u_low/L

.. list-table::
   :header-rows: 1

   * - Net
     - Base (T6)
     - ECO (T7)
   * - ``_19392_`` (bit 0)
     - ``u_low/L`` to ``_42700_/B1``; M2 0.162 um, 2 V1
     - ``u_high/H`` to ``_42700_/B1``; M2 0.216 um and a pin patch, M3 0.234 um, 2 V1, 2 V2
   * - ``_39080_``
     - ``u_high/H``, no wire
     - ``u_low/L``, no wire

No cell was added, removed, moved or resized. The ECO adds 0.054 um of M2,
0.234 um of M3 and two V2 vias, and the router's report after it has no
marker. The first version of the list removed the empty net, which left the
low tie with no connection at all. The sign-off's netlist reader then
dropped that cell, and ``[frozen]`` counted it as removed, so the list now
swaps the nets.

The ECO's sign-off run (variant ``eco``) reads the RTL and model with
``eco/qos_regulator_1_1.patch`` applied, and the netlist synthesized from
them. Its ``[frozen]`` check and goals:

.. code-block:: text

    PASS  frozen       5 of 5 items passed
          base_layers 0 changes, pins 0 changes, pin_order 0 changes,
          outline 0 changes, clock_tree 0 changes
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
             nets_rerouted 1
    PASS  goals        6 of 6 items passed
          cells_added 0 (at most 0), cells_removed 0 (at most 0),
          nets_rerouted 1 (at most 2)

The ECO's equivalence check compares its netlist with the patched RTL's
synthesis, and its ``rtl`` check with the patched RTL, and both pass, as do
the bench on the final netlist (``gatesim``, 24 of 24) and every other check
but IR.

Own checks
----------

R2's ``make signoff`` ended with status 2. Two own checks failed on the spare
cells::

    the chains hold 5490 flops, the netlists 5536 scan flops
    FAIL scan: chains and netlist disagree
    FAIL flat slow func: 16 nets with loads have no parasitics
    FAIL flat slow func: 425 registers have no clock

The scan check counted every scan flop in the netlist as one that a chain
must hold, the 46 spare flops of the partition among them. The flat timing
check counted the 425 spare flops (8 x 46 + 57), whose clocks are tied, as
unclocked registers, and it could not look up the open outputs of the 16
version ties by their escaped names, so it counted them as nets without
parasitics. Both scripts were fixed (commits e3d683e and 288f79d): spare
flops are left out of the chain count and counted apart in flat timing, and
escaped names are looked up as given. The fixes touch no flow input. At
commit 47ade41 every own check then passed on R2's build:

.. list-table::
   :header-rows: 1

   * - Own check (R2's build, commit 47ade41)
     - Result
   * - Scan shift
     - all 4 partition chains and all 48 chains of the block shift a pattern
   * - Four-state reset
     - no control output unknown in 1,247 cycles after reset
   * - Memory test with planted faults
     - all 19 memory tests as expected
   * - Utilization, channels, SLVT
     - 55.91% (53% within 3 points), 11.34 um, chip 10.98% SLVT
   * - Clock insertion and skew
     - top 495.4 to 538.3 ps (SS), 278.8 to 306.8 ps (FF); chip skew 59.7
       and 35.7 ps
   * - Spare cell reach
     - 16.6 um (partition, limit 20), 31.8 um (top, limit 40)
   * - Flat timing
     - setup +19.1 ps, hold +7.0 ps over both modes and corners
   * - Top IR with spread partition current
     - 1.060% (VDD), 1.167% (VSS) against 1.9%
   * - Chip at 1.25 x virus power
     - 1.557% (VDD), 1.696% (VSS) against 3%

``make handoff`` then built every view of both levels in the same clone, the
top's from the ECO's layout, and its check passed (``PASS handoff: qos_port
qos_regulator``, 2,871 pins at the top).

CI's check of the placed partition (scripts/check_floorplan.tcl) counted
the spare flops in the same way (``FAIL chains: 5490 flops on chains, 5536
scan flops in the design``) and was fixed the same way (commit 1d2c91f). The
flow's timing check after placement (flow/report_timing.tcl) then failed on
the spare flops' tied clock pins (``Warning: There are 46 unclocked
register/latch pins``); it now lets those pins alone through and still fails
on any other unclocked pin, as an SDC without the clock showed by hand
(commit 7af1020). CI then passed on a fresh clone of commit 535b0a6 with
HOME unset, 9 steps of 9 in 1,638 s, the new ECO bench step among them.
``make check-cases`` then ran on R2's build at commit 036b23b, and every own
check failed on its bad input as expected, the new spare reach case (limit
5 um) among them.

Not run or not cleared
----------------------

* The whole sign-off was not run again at commit 47ade41. Its flow inputs
  and configuration equal e35676b's but for the pending row's text.
* The top's IR row stays open on the command's single centre node per
  partition, as in R1.
* The top's setup margin fell to +7.1 ps and its clock insertion at SS
  reaches 538.3 ps against the own bound of 540 ps. Neither was worked on.
* The top's input-port hold buffers rose to 2,538 and are not fixed at a
  cause.
* No change list has used a spare gate or flop yet, so rewiring a spare into
  logic, with its clock and a chain splice for a flop, has not been tried.
* The merged GDS was searched for M6 near the partitions' corners on the T5
  layout only; on T6 the router's report alone was read.
* The top's Liberty views were not compared with flat timing.
