Runs P9 to P16, T20 to T30, R4 and R5: release 1.3
====================================================

Release 1.3 recovers the hold cells and the clock insertion that release 1.2
spent beyond sign-off's need, and brings the flow's own timing into line
with sign-off. The function, the outlines and the RTL stay, but for
``TOP_ID``, which reads 0x5153_0103. Both levels are laid out anew. Runs P9
to P16 are the partition and T20 to T30 the top, each top built on the
partition run beside it.

The release run R5 built both levels from a clean checkout of commit 3d61421
with the locked copy beside it, with ``make signoff SIGNOFF_FLAGS=--record``
and ``make handoff``::

    SIGNOFF PASS qos_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN qos_regulator-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top's one open row is the IR row whose reason starts with 'tool:'; tried
again, it still fails at a partition's centre node::

    fail drop/VDD: 2.3616 % (at most 1.9), 16.5 mV at u_port7 (144.45, 725.037)
    fail drop/VSS: 2.6604 % (at most 1.9), 18.6 mV at u_port7 (144.45, 724.653)

The partition's power goal passes at 21.777 mW and the top's at 189.86 mW,
with the die goal (189,814 um2). The first sign-off of R5's top was killed by
the kernel for memory at 15 minutes, while own checks and check cases ran
beside it; the second, run alone on the same build, is the one recorded
(48 minutes). ``make handoff`` stopped at the hand-off SPEF, which the views
no longer extract; after the fix (commit 7ba8a00) ``make do-handoff`` and
``make check-handoff`` passed on R5's build. The own checks were then run one
by one on R5's build at commit 400c696 or later and passed: scan shift of
all 48 chains, four-state reset, memory test, measures, spare reach, flat
timing (setup +27.3 ps, hold +6.1 ps), hold by need, spread-current IR
(1.186% and 1.157%) and IR at 1.25 times virus power (1.725% and 1.682%).
``make check-cases`` was started on the same build and stopped with the
first top sign-off, after its first three cases had failed as expected; it
was not run to the end.

A first release run, R4 (commit 6b23691), was stopped during the top's
sign-off: the partition passed every check but the new power goal, at
21.829 mW against 21.81 mW. Its switching power had risen by 0.040 mW,
because the west inputs' buffers stood at their pins and drove the wires to
the logic inside the partition. Moving the cells with 150 ps of setup slack
to the regular threshold after routing saved 0.004 mW (run P16), so the
partition keeps its input buffers where placement puts them, and only the
top's west inputs have theirs at the pins.

Flow timing against sign-off
----------------------------

On release 1.2's routed layouts (R3) the flow's final report and sign-off
differed by up to 20.4 ps (the partition's setup at FF), and the report
timed neither TT nor the shift mode. We timed the same layouts both ways, one mode and
corner a session, and found four causes, each fixed in the flow:

* The router's own extraction read the partition's setup at SS 6.3 ps worse
  than sign-off's OpenROAD extraction, with every engine version the router
  offers. The final SPEF now comes from OpenROAD's extraction with the
  platform's via resistances (``flow/extract.tcl``), and equals sign-off's
  byte for byte on the same DEF.
* Port budgets count from the register nearest the mean clock arrival. The
  router's timer chose other registers than sign-off at TT and FF, so on
  sign-off's SPEF it read the partition's TT setup as 105.5 ps against
  124.7 ps. OpenSTA on the
  netlist chose a third one at the top, 1.2 ps earlier. The report now runs
  in OpenROAD on the DEF, as sign-off does.
* With SE held at 1 in the shift mode, the timer passes no rising edge
  through the kit's ICG, so the registers behind the gates went untimed in
  the flow and not in sign-off (shift setup at SS 7,723.8 ps against
  7,721.4 ps). The report reads a run-time copy of the sequential Liberty
  without the gates' when condition.
* The report timed only the functional mode at SS and FF. It now covers both
  modes at SS, TT and FF.

The partition's Liberty views are written on the same SPEF, so the top's
flow and sign-off both read the partition through views built on sign-off's
wires.

.. list-table:: Worst slack in ps on R3's layouts: the flow's old report, its new one, sign-off
   :header-rows: 1

   * - Level, mode, corner
     - Setup: old, new, sign-off
     - Hold: old, new, sign-off
   * - partition, func, SS
     - 18.6, 25.4, 25.4
     - 23.3, 23.5, 23.5
   * - partition, func, TT
     - not timed, 124.7, 124.7
     - not timed, 16.2, 16.2
   * - partition, func, FF
     - 127.8, 148.2, 148.2
     - 10.0, 9.8, 9.8
   * - partition, shift, SS
     - not timed, 7,721.4, 7,721.4
     - not timed, 23.5, 23.5
   * - top, func, SS
     - 12.2, 18.0, 18.0
     - 22.5, 10.5, 10.5
   * - top, func, TT
     - not timed, 181.8, 181.8
     - not timed, 11.6, 11.6
   * - top, func, FF
     - 243.9, 241.3, 241.3
     - 10.0, 6.0, 6.0
   * - top, shift, SS
     - not timed, 441.1, 441.1
     - not timed, 10.5, 10.5

On R3's layouts the new report equals sign-off's to 0.1 ps in all twelve
modes and corners of both levels.

In the release run R5 the flow's final report and sign-off read the same
figures, to 0.1 ps, in every mode and corner of both levels:

.. list-table:: Worst slack in ps in R5, flow and sign-off alike
   :header-rows: 1

   * - Mode, corner
     - Partition setup, hold
     - Top setup, hold
   * - func, SS
     - +27.3, +22.0
     - +61.6, +18.3
   * - func, TT
     - +117.4, +15.5
     - +188.3, +13.7
   * - func, FF
     - +147.4, +8.5
     - +246.0, +6.1
   * - shift, SS
     - +7,712.5, +22.0
     - +443.7, +18.3
   * - shift, TT
     - +7,802.1, +15.5
     - +587.2, +13.7
   * - shift, FF
     - +7,854.0, +8.5
     - +666.5, +6.1

Trunk stages after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The aim of 5 ps for each trunk stage after global routing is not met. We
compared each stage's delay (from one trunk cell's input to the next) in
the global route's estimate with the extracted layout of run T22:

.. list-table:: Largest error of one trunk stage, estimate less extraction (ps)
   :header-rows: 1

   * - Estimate
     - SS
     - FF
   * - the platform's layer values, as the flow runs
     - +22.8
     - +22.3
   * - the kit's extraction rules in the router's forecast
     - -8.7
     - -14.1
   * - gcell centres
     - +13.4
     - +13.8

The trunk's wires are 0.16 um wide on M6 and M7, five times the default.
Estimates from layer values take every wire at the default width, so they
read the long stages' resistance about five times too high. The router's
forecast from the rules reads the wide wires, but follows its own
extraction, which at FF prices the longest stage (``clock_trunk_0_repeater_1``,
from the root across 194 um) 14 ps short of OpenROAD's. Neither OpenROAD nor
the router sets resistance and capacitance for one net or one rule. The flow
keeps the layer values, and the hold steps after detailed routing (below)
work on extracted wires, so the estimate no longer decides any hold cell.

Hold cells
----------

Each step below was judged on the flow's final report, which equals
sign-off's after the changes above, and on the count of ``make
hold-classes``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top: hold cells, area
     - Top: setup SS, hold FF (ps)
     - Decision
   * - T18 (R3)
     - release 1.2
     - 4,676, 388 um2
     - +18.0, +6.0
     -
   * - P9, T20
     - hold cells freed, hold repair without slack in hand
     - 687 inserted
     - +24.0, -1.9
     - net_req into ``u_port5`` short after routing
   * - T21
     - top margin 16 ps
     - 4,853 kit hold cells, 1,120 of them inserted
     - +24.1, +0.4
     - setup repair took 3,733 hold cells as small buffers
   * - P10, T22
     - hold cells for hold repair alone
     - 1,559, 112.8 um2
     - +36.1, +0.4
     - kept; hold at SS +0.2 ps
   * - P11, T23
     - inputs' buffers at their pins, router's own routed repair, margin 10
     - not counted
     - +15.4, -6.7
     - the router's extraction read hold 13 ps better than sign-off's
   * - P12, T24
     - margin 20 on every path
     - not counted
     - -17.7, +6.2
     - padded link inputs lost setup
   * - T25, T26
     - margin 10, 20 on ``net_req``; pins on every side, then the top's west
     - not counted
     - -2.9, +8.2 and -8.6, +7.6
     - east pins at either level cost ``link_req_ready`` its setup
   * - P13, T27
     - west pins at both levels
     - 1,498, 121.7 um2
     - +46.2, -4.9
     - ``net_req`` short after routing
   * - P14, T28
     - hold repair after detailed routing on sign-off's extraction
     - 1,601, 128.4 um2
     - +46.2, +4.3
     - kept
   * - P15, T29
     - trim of the first buffer of each chain before that repair
     - 1,535, 129.3 um2
     - +57.4, +7.4
     - kept
   * - T30
     - trim over up to three rounds, one buffer of a chain a round
     - 1,434, 121.7 um2
     - +57.4, +7.4
     - kept
   * - R5
     - release: the partition's inputs without buffers at their pins (power
       goal), the top's west inputs with them
     - 1,986, 162.7 um2
     - +61.6, +6.1
     - released

Three causes set the old count. The kit's hold buffers were barred with the
weak xp cells, so hold was padded with BUFx2 and BUFx4. The router's hold
repair also padded ends that already met the margin: at R3's global route
1,423 of 2,119 buffers came after every end had met it. And the global
route's estimate decided every hold cell, though it reads the network
requests' long wires to the crossbar's pin stages up to 25 ps slower than
extraction, so padding that looked sufficient came out short, or long.

The hold cells of R5 against R3, by class (``make hold-classes``; R3 had
no cells of the kit's hold buffers, R5 counts them all, inserted or made by
resizing):

.. list-table::
   :header-rows: 1

   * - Class
     - Partition R3
     - Partition R5
     - Top R3
     - Top R5
   * - input ports
     - 216
     - 58
     - 3,291
     - 1,785 (``net_req`` 1,755)
   * - partition outputs
     - 0
     - 0
     - 768
     - 0
   * - scan shift
     - 222
     - 98
     - not split in R3's record
     - 79
   * - register to register
     - 1
     - 0
     - not split in R3's record
     - 122
   * - into macros and other
     - 231
     - 59
     - not split in R3's record
     - 0
   * - all, and their area
     - 670, 52.9 um2
     - 215, 14.5 um2
     - 4,676, 388 um2
     - 1,986, 162.7 um2

And by need (``make hold-need``): a cell is needed where hold fails without
it, within the margin where it stays within the routed trim's margin (12 ps
partition, 8 ps top), and spare beyond, each judged alone over both modes at
SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - R5
     - Needed
     - Within the margin
     - Spare
   * - partition
     - 63
     - 152
     - 0
   * - top, input ports
     - 667
     - 508
     - 610
   * - top, others
     - 18
     - 118
     - 65

R3 was not counted by need; the count came with this release.

The top's aims are met but one: 1,986 hold cells against 2,400, none on the
partitions' outputs, and 162.7 um2 against half of R3's 388 um2, but 1,785
on input ports against 1,600. Runs T27 to T30 held 1,378 to 1,479 there.
Two causes add up in R5:

* The release's top clocks its own flops up to 45 ps later at SS than T28
  to T30 did (see Clock insertion), and the network ports' hold need is that
  insertion's spread under OCV (specification, Hold at the network ports).
* The routed trim reads the flow's constraints, which ask the network
  requests for 10 ps more hold than sign-off does, so the 610 input-port
  cells that sign-off's modes find spare stay. Judging the trim on sign-off's
  modes is the next step; it was not run.

Timing views against flat timing
--------------------------------

``make check-views`` failed on R3 at both levels: the views read hold up to
9.2 ps (partition, ``req_in_desc``) and 15.6 ps (top, ``net_req_desc``)
better than flat timing, at inputs whose buffer stood 55 to 83 um inside
the level. The west inputs' buffers now stand at their pins. Moving the east
link inputs' buffers too (runs T25 and T26) took hold buffers on
``link_req_ready`` that cost up to 9 ps of setup, so those stay where
placement puts them; their views were within 0.3 ps on R3.

In R5, on the final SPEF that sign-off also extracts (``make check-views``
at commit 8039997 on R5's build):

.. list-table::
   :header-rows: 1

   * - View
     - SS, most optimistic
     - FF, most optimistic
     - Verdict
   * - ``qos_regulator``
     - +1.1 ps
     - +1.0 ps
     - PASS, 5,654 figures
   * - ``qos_port``
     - +11.0 ps, hold at ``req_in_desc[54]`` (59 figures over 5 ps)
     - +8.6 ps, hold at ``ts_value[11]`` (71 figures over 5 ps)
     - FAIL

The top's hand-off views now time their ports as flat timing does. The
partition's views stay optimistic at ``req_in_desc`` and ``ts_value``,
whose buffers stand 55 to 83 um inside: the fix at the partition breaks its
power goal, as R4 showed. Inside this block those inputs are driven by the
top's crossbar and timestamp registers with large hold slack (``req_in``:
188 ps in run T16), and the top's flat check times them on the wires. The
miss stands in signoff/pending.

The first run of the check on R5's build failed on its audit, not on the
views: OpenROAD's extraction writes no net for an input bit that reaches no
cell (``ctl_req_wdata[31:20]``, ``ahb_htrans[0]``), and the audit, looking
such bits up by an escaped name, took them for drivers without parasitics.
The flat check had the same audit. Both now find bus bits by their bus name
(commit 8039997), and the check was run again on the same build.

Clock insertion and power
-------------------------

Release 1.2's top read its own flops up to 568 ps at SS on the router's
extraction; on sign-off's, which every own measure reads since this
release, the same layout reads 478 to 545 ps. Runs T28 to T30 reached 478 to
520 ps at SS and 289 to 317 ps at FF, within the aim of 540 ps and 330 ps,
with chip skew down from 82.1 ps to 65.4 ps (T28). The release run R5 reads
483 to 565 ps and 297 to 341 ps, and chip skew 81.8 ps at SS and 46.7 ps at
FF; its top's ``hclk`` tree also came out 32 ps later (173 ps against 141
ps). The latest flops are again behind the crossbar's pin-stage gates. The
difference between T30 and R5 lies in the partition, whose west inputs had
buffers at their pins in T28 to T30 and not in R5, and in the top placed on
its views; we did not find the step by which that moved the top's tree. The
aim is missed in R5, the bound (600 ps and 360 ps) is met, and the measure
reports the aim without failing.

Power on the workload, from sign-off (TT, the ``workload`` test), in mW:

.. list-table::
   :header-rows: 1

   * - Component
     - Partition R3
     - Partition R5
     - Top R3
     - Top R5
   * - clock
     - 1.943
     - 1.943
     - 5.044
     - 5.001
   * - sequential
     - 4.261
     - 4.263
     - 5.084
     - 5.048
   * - combinational
     - 0.909
     - 0.878
     - 5.727
     - 5.594
   * - macros (the top's are its partitions)
     - 14.693
     - 14.693
     - 174.443
     - 174.219
   * - leakage
     - 1.229
     - 1.230
     - 0.244
     - 0.220
   * - total, against the goal
     - 21.805
     - 21.777 (21.81)
     - 190.298
     - 189.862 (190.30)

The top's own cells take 15.64 mW against 15.86 mW, most of the saving in
combinational power where 2,690 hold cells went. The partition's clock power
is unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (release 1.2)
     - R5 (release 1.3)
   * - Hold cells, partition and top
     - 670 (52.9 um2), 4,676 (388 um2)
     - 215 (14.5 um2), 1,986 (162.7 um2)
   * - Hold cells on the top's input ports
     - 3,291
     - 1,785
   * - Cells and macros after routing, partition and top
     - 38,414, 59,713
     - 37,927, 56,472
   * - Power, partition and top
     - 21.805 mW, 190.298 mW
     - 21.777 mW, 189.862 mW
   * - Top's own flops, SS and FF (own measure)
     - 488 to 568 ps, 278 to 343 ps (router's extraction); 478 to 545 ps
       at SS on sign-off's
     - 483 to 565 ps, 297 to 341 ps
   * - Chip skew SS, port skew (sign-off)
     - 82.1 ps, 31.8 ps
     - 81.8 ps, 42.0 ps
   * - Setup SS / TT / FF, partition (sign-off, func)
     - +25.4 / +124.7 / +148.2 ps
     - +27.3 / +117.4 / +147.4 ps
   * - Hold SS / TT / FF, partition
     - +23.5 / +16.2 / +9.8 ps
     - +22.0 / +15.5 / +8.5 ps
   * - Setup SS / TT / FF, top
     - +18.0 / +181.8 / +241.3 ps
     - +61.6 / +188.3 / +246.0 ps
   * - Hold SS / TT / FF, top
     - +10.5 / +11.6 / +6.0 ps
     - +18.3 / +13.7 / +6.1 ps
   * - Flow's final report against sign-off, largest difference
     - 20.4 ps (partition setup, FF); TT and shift not timed
     - 0.1 ps or less in all modes and corners
   * - IR drop, top, sign-off VDD / VSS
     - 2.37% / 2.66%
     - 2.36% / 2.66%
   * - IR drop, spread current / 1.25 x virus (own checks)
     - 1.189% / 1.163%, 1.718% / 1.692%
     - 1.186% / 1.157%, 1.725% / 1.682%
   * - Flat timing, setup SS and hold FF
     - +14.5 ps, +9.9 ps
     - +27.3 ps, +6.1 ps
   * - Wire length, partition and top (sign-off)
     - 331,031 um, 1,029,500 um
     - 329,413 um, 1,035,486 um

doc/figures/qos_port_final.png and qos_regulator_final.png show R5's
layouts.

What was not done or not checked
--------------------------------

* The aim for the input ports' hold cells (1,600) and for the top's own
  clock insertion (540 ps and 330 ps) are missed in R5, with their best
  figures and causes above; both stand in signoff/pending.
* The partition's timing views stay optimistic at ``req_in_desc`` and
  ``ts_value`` by up to 11.0 ps (signoff/pending).
* The trunk stages' estimate after global routing stays up to 23 ps from
  extraction; no hold or setup decision rests on it any more.
* The routed trim reads the flow's constraints; a trim on sign-off's modes
  was not built.
* R4 was stopped during the top's sign-off, so its top has no record.
* Threshold recovery with an 80 ps slack floor (3,666 cells of the
  partition moved) was laid out but its power was not measured.
* ``make handoff`` in R5 first stopped at the hand-off SPEF (the views no
  longer extract), was fixed in flow/abstract.tcl at commit 7ba8a00, and was
  run again on R5's build with ``make do-handoff``. The fix touches only the
  hand-off copy, so R5's layouts are those of the later commits as well.
* ``make check-cases`` was not run to the end on R5's build (see above). The
  cases added in this release (the hold-need audit, the views check) were
  seen to fail on their bad inputs on earlier builds of this release only.
