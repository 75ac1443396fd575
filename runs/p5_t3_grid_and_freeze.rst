Top grid, east budgets and RTL freeze
=====================================

Runs P5 and T3 rebuilt both levels after the first whole sign-off of the top
failed its IR drop, then froze the RTL and the partition's outline and took
both levels through whole sign-off runs again. Every stage ran in the router
on 8 threads.

Top IR drop
-----------

The top's whole run in T2 failed static drop at 3.46% on VDD and 3.29% on VSS
against 1.9%, worst at the east edge of the mid-spine. The top's grid had M5
straps every 5.4 um and M7 straps every 10.8 um, both running north. The grid
generator joins two parallel layers only where straps overlap, which happened
at one strap of each net, so the spine's cells drew their current sideways
through the M2 rails. M6 straps every 10.8 um over the spine and the east
strip now join M5 to M7.

Three reruns of the drop on T2's grid, each with one group of layers made
almost lossless, showed where the drop sat before the fix:

.. list-table::
   :header-rows: 1

   * - Layers made lossless
     - Worst VDD drop
   * - none (T2 as signed off)
     - 3.46%
   * - M8, M9 and their vias
     - 2.33%
   * - M4 to M7 and their vias
     - 1.40%
   * - M1 to M4 and their vias
     - 1.74%

The upper grid was widened in the same step. M8 and M9 straps are now 2 um,
the widest the kit allows, 12.5 um apart per net, and a pair of M9 straps is
centred on each bump column, so that every 16 um pad has a strap of its net
under it. Before, the VDD bumps landed 9.7 um beside the nearest VDD strap.
The bump feed points in the top's sign-off configuration were rewritten from
the new database by scripts/bump_sources.tcl.

East port budgets
-----------------

With the new grid the top missed setup by 7.7 ps from ``link_req_ready[4]``
into ``u_port4``. The partition had budgeted its east ports at the top's own
0.40 ns, but the top adds a port buffer and wire (about 22 ps) and times the
port against its own registers' mean arrival, while the partition's
registers tick earlier, since the top's tree balances the partition's latest
clock pin.

.. code-block:: text

   893.3 ^ input external delay              (400 ps after the mean arrival, 493.3)
    16.5   input381/Y (BUFx6f_ASAP7_75t_SL)
   195.8   clock network delay to u_port4/link_clk
  -257.8   library setup time
    -7.7   slack (VIOLATED)

The partition now takes 0.45 ns for the east ports, and the top met setup by
+14.9 ps in the flow's final report.

RTL freeze and outline
----------------------

The RTL was frozen at 12 tenants with no further change. The partition's
outline script had estimated about 8,400 well taps, where 1,189 are placed, so
its 53% was 51.8% at the floorplan. The outline is now fixed at
167.508 x 83.700 um from the frozen netlist (4,867.8 um\ :sup:`2` of cells
with flops as their scan twins, 2,528.1 of macros, 34.7 of taps).

Partition clock tree
--------------------

On the smaller outline the tree builder rooted the partition's tree in a
BUFx4 placed 16 um from the clock pin, driving a 95 um trunk to the tree's
first branch. The tree came out at 290 to 299 ps, against 219 to 231 ps on the
old outline, and the top, which balances the partition's latest clock pin,
clocked its own registers at 544 to 571 ps, over the 500 ps that the
project's own measure allows. A BUFx12f root brought the partition's tree to
222 to 236 ps. A BUFx12f for every tree buffer gave the same, so only the root
is set.

The shorter tree moved the partitions' registers at the fast corner, and the
top then met hold from ``link_req_ready[3]`` into ``u_port3`` by 0.1 ps, with
no room for a hold buffer because the same input is the top's worst setup
path. The partition now pads its east inputs' hold paths for 20 ps before the
clock, inside the partition, where the long setup paths are not touched.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - T2, P4
     - Grid only
     - 0.45 ns east
     - Frozen outline
     - BUFx12f root
     - Hold padding (P5, T3)
   * - Partition setup at SS (ps)
     - +19.8
     - +19.8
     - +25.1
     - +14.1
     - +17.7
     - +19.5
   * - Partition hold at FF (ps)
     - +9.7
     - +9.7
     - +9.3
     - +9.1
     - +9.0
     - +7.6
   * - Top setup at SS (ps)
     - not rerun
     - -7.7
     - not rerun
     - +14.9
     - +10.4
     - +17.6
   * - Top hold at FF (ps)
     - not rerun
     - +7.6
     - not rerun
     - +7.9
     - +0.1
     - +9.4
   * - Partition tree at SS, own measure (ps)
     - 261 worst
     - 261 worst
     - not measured
     - 279 to 327
     - 226 to 255
     - 227 to 251
   * - Top registers' insertion, own measure (ps)
     - 498 worst
     - 498 worst
     - not measured
     - 544 to 571
     - 459 to 486
     - 492 to 526

The hold padding moved the top's tree again, and its registers came out
34 to 40 ps later than in the run before it, over the measure's 500 ps. That
miss stays open in signoff/pending.

Macro power and the top's drop
------------------------------

With the partition signed off, the top's whole run counted each partition at
its own run's power, and its drop rose to 8.65% on VDD and 7.62% on VSS at
575.9 mW. Two causes showed in the reports. The partition's power was
70.2 mW, 63.1 mW of it in the nine register files: the platform's Liberty
view gives their clock pins a placeholder energy of 1.345 pJ an edge, and
sign-off added that to the 1.5 mW a macro that the specification takes.
Sign-off now reads a copy of the view without its internal power, made by
``make macro-lib``, and the partition comes to 21.8 mW.

The second cause is the command's model of a hardened block. It draws the
whole partition's current from one node at the partition's centre, so the
current converges there through the partition's M6 pin straps, and every
worst node of the run is such a centre:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6851 % (at most 1.9), 18.8 mV at u_port7 (185.922, 725.037)
         fail drop/VSS: 2.3626 % (at most 1.9), 16.5 mV at u_port0 (185.922, 44.253)

In the same run the top's own cells read at most 4.20 mV (0.600%) on VDD and
4.31 mV (0.616%) on VSS. The project's own check, ``make check-ir-spread``,
spreads each partition's power over sinks on the top's M7 straps, 5.4 um
apart wherever a strap crosses the partition, and feeds the grid from the
same bump points:

.. code-block:: text

   VDD: 188.4 mW, 2017 sinks; top cells 6.18 mV at output2411 (282.8790, 764.9100);
        partition pins 9.16 mV at spread_u_port0_0 (262.9200, 6.8930)
   PASS ir_spread_VDD_pct 1.309 <= 1.9
   VSS: 188.4 mW, 1905 sinks; top cells 5.16 mV at _050376_ (82.7010, 394.7400);
        partition pins 9.76 mV at spread_u_port0_48 (229.8800, 5.0600)
   PASS ir_spread_VSS_pct 1.394 <= 1.9

.. list-table::
   :header-rows: 1

   * - Top drop, worst (VDD / VSS)
     - Power
     - Sign-off
     - Own check, spread sinks
   * - T2, old grid, partitions at no power
     - 14.5 mW
     - 3.46% / 3.29%
     - not run
   * - T3 grid, partitions at 70.2 mW
     - 575.9 mW
     - 8.65% / 7.62%
     - 4.22% / not run
   * - T3 grid, partitions at 21.8 mW
     - 188.4 mW
     - 2.69% / 2.36%
     - 1.309% / 1.394%

The worst spread sinks lie at the south-east corner of ``u_port0``, below the
first bump row at 25 um. The sign-off item stays open with a reason that
names the command's model; the own check stands in for it.

A vectorless estimate was also tried as the power virus: every net toggling
once a cycle gave 988 mW at the top and 12.6% of drop. The specification's
power virus is the bench's workload run, so that estimate was dropped. The
project's own check at 1.25 times virus power now adds the two levels' signed
off drops per rail and scales them.

Mutant survivors
----------------

Two of the top's four survivors now fail the bench: the latency run checks
the deficit that a lone tenant carries at QUANTUM 544 (three picks, DEFICIT
-224 from the model), and the mbist run checks that no partition's memory
test ends before its five reads of 128 rows. The others stay, for these
reasons:

* ``completion.sv:89``, bit 19 of the acceptance timestamp from the second
  skid entry. It shows only after 524,288 cycles, about 33 s of the bench's
  40 s budget in one run.
* ``completion.sv:117``, the discard flag in ``good``. Every tag is free from
  reset until the first pick after the drain, so the free-tag term already
  rejects each completion taken during the drain. The bench checks that none
  of them reaches the network or the counters.
* ``mbist.sv:81``, ``read_issue`` tied low. The test then reads nothing, and
  a fault-free macro still passes; no port can plant a fault in a macro.
* ``tenant_entry.sv:216``, bit 5 of ``window_margin``, feeds only compares
  with multiples of 64, and ``egress.sv:316``, ``load`` stuck at 1, changes
  the tag table's write pins only while writing is off. Both are equivalent
  at the outputs.

Sign-off runs
-------------

The partition's whole run on the frozen layout ended in SIGNOFF PASS, and
recorded its figures in ``signoff.csv``:

.. code-block:: text

   PASS  slack        0.02989 ns (at least 0), u_aimd.sample_shift[1]$_DFFE_PP_/QN to u_aimd.update_window[5]$_DFFE_PP_/D
   PASS  ir           0.34314 % (at most 0.5), 2.4 mV at clkbuf_macro_5 (96.012, 36.99)
   PASS  power        21.77 mW on the run test=workload, mode func, corner TT
   PASS  coverage     98.978 % of lines, 98.872 % of branches
   PASS  mutants      28 of 30 caught, 19 of 20 in control logic
   SIGNOFF PASS qos_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's whole run passed every check but IR drop, levels among them:

.. code-block:: text

   PASS  slack        0.023076 ns (at least 0), link_req_ready[7] to u_port7/link_req_ready
   PASS  levels       build/signoff/qos_port/report.json says PASS
   PASS  power        188.4 mW on the run test=workload, mode func, corner TT
   PASS  mutants      29 of 30 caught, 19 of 20 in control logic
   FAIL  ir           0 of 2 items passed
   SIGNOFF FAIL qos_regulator (not signed off): 28 passed; failed: ir

That run started before the drop was listed in signoff/pending, so a second
whole run followed with the list in place, into its own folder. A first try
of it was stopped by the machine running out of memory while the flat timing
check ran beside it; the second ended as below, with the record check
comparing every figure with ``signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF OPEN qos_regulator (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, all 52 chains at 100 MHz
     - pass
   * - Four-state reset, no control output unknown
     - pass
   * - Flat timing, both corners and modes
     - setup +23.9 ps, hold +9.3 ps
   * - SLVT share, utilization, channels
     - 10.3% / 4.4% / 9.2% chip, 55.84%, 11.34 um
   * - Clock insertion and skew across levels
     - fail: top registers 492.4 to 526.4 ps, partitions' 472.4 to 514.1 ps, limit 500 ps
   * - Top IR drop with spread partition current
     - 1.309% (VDD), 1.394% (VSS)
   * - Chip at 1.25 times virus power
     - 2.065% (VDD), 2.162% (VSS)

``make check-cases`` then saw every own check fail on its bad input, the two
new ones among them: the spread check at a limit of 0.1% (``FAIL
ir_spread_VDD_pct 1.309 <= 0.1``) and the virus check on a copy of the
partition's report with 2.5% of drop (``FAIL virus_ir_VDD_pct``). Not run in
this pass: a rebuild from a clean checkout beyond CI's.
