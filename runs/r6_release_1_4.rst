Release 1.4: STATUS.DROP_SEEN by a metal-only ECO (runs E1 to E6, Q1 to Q5, R6)
================================================================================

Release 1.4 adds ``STATUS.DROP_SEEN`` to every partition in the metal and via
masks alone, from the partition's spare cells, on release 1.3's routed
layouts, and moves ``TOP_ID`` to 0x5153_0104 by three tie swaps at the top.
The change lists, the stage and the bench were developed on the layouts of
release run R5 (runs E1 to E6 and Q1 to Q5 below), and the release run R6
built everything again from a clean checkout.

Routing the partition's ECO
---------------------------

The change list takes 22 gates and one flop from five clusters and changes
the pins of 21 existing nets, and it makes 23 new ones. The first stage,
written for release 1.1's two tie nets at the top, could not route it:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage as run
     - Violations left
     - Nets whose wires changed
   * - E1
     - wire values of the platform loaded, 25% layer reserve
     - 2,433 after 4 rounds, rising on further calls
     - not read
   * - E2
     - as E1, no reserve
     - 1,436
     - not read
   * - E3
     - no wire values, no reserve
     - 0
     - not read
   * - E4
     - as E3, the drop flag through a spare buffer (below)
     - 0
     - 101 (80 existing, 21 new): 60 neighbours moved by short jogs
   * - E5
     - as E4, every other net's wire marked fixed
     - 1 to 8 over three seeds, at the OAI22 and AOI22 of the state cluster
     - not read
   * - E6
     - as E5, the state cluster built from NAND2, NOR2 and INV alone and the
       read data joined in a cluster of its own
     - 0 for each of three seeds
     - 44, exactly the nets whose pins changed

The cause of E1 and E2 was found by taking parts away: on the unchanged
base, destroying and routing again one 9-pin reset net left 96 violations
when the platform's wire values (its setRC script) were loaded and none
without them, and so did a swap of two tie pins in one cluster (57 against
none). The router then times its work and, with no constraints loaded,
moves wires it should not. With the layer reserve of the flow, the global
router also found overflow around the register slave and moved the guides
of nets that the list had not touched. E3 and E4 routed clean but moved
60 nets that the list had not changed; marking their wires fixed (E5) kept
them in place, and the router then failed only where a complex gate's pins
lie under the base's wires. E6 keeps the complex gates out of the state
cluster.

Timing of the change
--------------------

E3 took the drop flag straight from the register's QN. The 70 um wire
to the state cluster (19.9 fF, 195 ps slew at SS) slowed the drop counter's
path, the partition's worst:

.. list-table::
   :header-rows: 1

   * - Run
     - Drop flag
     - Setup at SS (flow)
     - Hold at FF (flow)
   * - R5
     - (base)
     - +27.3 ps
     - +8.5 ps
   * - E3
     - from the register's QN
     - +15.1 ps (``dropped`` to ``drop_count[31]``)
     - +8.6 ps
   * - E4
     - through a spare buffer beside the register
     - +27.3 ps
     - +9.1 ps
   * - E6
     - as E4, the final list
     - +27.3 ps
     - +8.7 ps

Equivalence
-----------

eqcheck proves the routed ECO against the RTL with the release's patches
(``make equiv-port-eco``):

.. list-table::
   :header-rows: 1

   * - Run
     - Job
     - Verdict
   * - Q1
     - release 1.3's routed netlist against its own RTL, with the link reset
       named and the stages of 1.3's synthesis
     - EQUIVALENT in under a minute
   * - Q2
     - E3 against the patched RTL, which decoded STATUS from address bits 9
       to 5, with 1.3's stages and no reset named
     - INCONCLUSIVE, no relation between the registers after 510 s
   * - Q3
     - E6, as Q2 with the reset named
     - INCONCLUSIVE after 1,550 s
   * - Q4
     - E6 against the patched RTL as released, which decodes STATUS from
       ``tenant_hit[0]`` as the gates do, with the stages of the patched
       RTL's synthesis and the name map (``eco/drop_seen.names``) pointing
       the RTL register at the spare flop; with 1.3's stages and the map it
       had no verdict after 5 minutes and was stopped
     - EQUIVALENT in about a minute
   * - Q5
     - as Q4 on release 1.3's routed netlist, without the map
     - fails: INCONCLUSIVE (exit 2) at its 600 s budget

``tenant_hit[0]`` equals address bits 9 to 5 at zero in every state in
which a request is valid, since both load under the same enable, but the
search did not find that invariant when the RTL and the gates decoded
STATUS differently. A comparison of E6's netlist with the patched RTL in
simulation, 20,000 cycles of random control requests and drops with a link
reset in the middle, found no difference in 2,148 responses, 653 of which
read the bit set.

Bench
-----

The model and bench patches were written from the interface note. A first
bench found the write's landing edge from the partition's ``ctl_req_valid``,
which sign-off's design check refuses (a bench may not reach inside the
design) and the mutant build can't read. The note now says that reads and
writes reach a partition's control port after the same delay at one clock
phase, and the bench finds that delay by racing a STATUS read against a
drop, all from the top's ports. On release 1.3's RTL the patched bench fails:

::

    FAIL  bench        15 of 16 items passed, 240 s
      fail run/test=ahb: BENCH FAIL: 20 errors, run ahb stopped
    ERROR cycle 33829: read of 3004 returned 00000000, expected 00000004
    ERROR cycle 35665: read of 0004 returned 00000000, expected 00000004

On the patched RTL it passes with lock, design, bench and mutants (29 of 30
and 19 of 20 caught; the two survivors are release 1.3's, and none of the 50
drawn mutants fell in the new logic). The unpatched bench fails on the
patched RTL, since STATUS reads bit 2 there.

After the review (case D3) the bench also reads and writes near-miss
addresses with the bit set, and races a clearing write against a drop with
the bit clear. A copy of the patched RTL whose STATUS decode leaves out the
address space fails it:

::

    ERROR cycle 36336: partition 0 TOKENS of tenant 0 read 00001004 with DROP_SEEN set, 00001000 with it clear
    ERROR cycle 36392: read of 0004 returned 00000000, expected 00000004

Views of the partition
----------------------

The partition's Liberty views read hold up to 11.0 ps better than flat
timing at ``req_in_desc`` and ``ts_value`` (R5). Written with the input
transition that the top presents there (137 ps and 163 ps at SS, 59 ps and
71 ps at FF), or with a driving cell on those inputs alone, the views came
out byte for byte the same: the writer tables each input arc over the pin's
slew and ignores both. The error lies in the pin's lumped wire capacitance,
and the integration notes give the margin to add.

The release run R6
------------------

R6 built both levels from an empty build folder on a clean clone of commit
029b60e, with the locked copy beside it, through ``make signoff
SIGNOFF_FLAGS=--record``. A first start on commit 237a887 was stopped after
12 minutes, when the review found that the top's ECO would stream out the
partition's base GDS (case D1). The partition's ECO sign-off of that make
run ended at once in SIGNOFF FAIL: the release's ECO synthesis and patched
copy were prerequisites named by variables that the Makefile sets after it
includes the checks, so they came out empty and nothing built them. Commit
34b6223 calls them from the recipes instead. The clone was brought to that
commit, which changes the bench patch, the checks' include and documents
but no input of a layout stage, and the make run was stopped after the
top's base sign-off. The ECO synthesis, both ECO sign-offs with
``--record``, the own checks, ``make handoff``, ``make check-views``, ``make
check-cases`` and ``make do-figures`` then ran on the same build, the
partition's ECO sign-off with the light own checks and CI beside it, the
top's alone but for the hand-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS / hold (worst corner)
     - Power
     - Notes
   * - ``qos_port-base``
     - SIGNOFF PASS, 28 passed
     - +27.3 / +8.5 ps
     - 21.777 mW
     - as R5
   * - ``qos_port-eco``
     - SIGNOFF PASS, 29 passed
     - +27.3 / +8.7 ps
     - 21.782 mW
     - frozen: base layers, pins, pin order, outline and clock tree kept,
       ``spare_15_flop`` the one change; goals: 0 cells added, 0 removed,
       44 nets routed again (at most 44)
   * - ``qos_regulator-base``
     - SIGNOFF OPEN, 28 passed, open on ``ir`` (tool row)
     - +61.6 / +6.1 ps
     - 189.862 mW
     - as R5: 2.36% and 2.66% at ``u_port7``'s centre node
   * - ``qos_regulator-eco``
     - SIGNOFF OPEN, 29 passed, open on ``ir`` (tool row)
     - +61.6 / +6.1 ps
     - 189.897 mW
     - frozen kept; levels pass with the partition's ECO run; goals: 0
       cells added, 0 removed, 3 nets routed again (at most 6: the three
       freed ties' nets have no wire); IR 2.36% and 2.66% as the base

The flow's final timing reads within 0.05 ps of sign-off's in every mode
and corner of all four runs. eqcheck proves the routed ECO equal to the patched RTL (``make
equiv-port-eco``, EQUIVALENT in under a minute), and the own checks on the
ECO layouts:

::

    scan shift: all 4 chains PASS
    scan shift: all 48 chains PASS
    xprop: no control output unknown in 1247 link_clk cycles after reset, 8 descriptors issued, STATUS 00000100
    mbist: all 19 memory tests as expected in 25698 cycles
    PASS spare_reach_um 16.5 against 20.0
    PASS spare_reach_um 31.7 against 40.0
    PASS handoff: qos_port qos_regulator

The new bit's paths on the partition's ECO (``make eco-paths``), slack in
ps:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - set: drop register to the new flop
     - +671.1
     - +145.7
     - +811.3
     - +69.5
   * - clear: request registers through the clear to the new flop
     - +424.3
     - +143.9
     - +711.7
     - +66.5
   * - hold: the flop's own loop
     - +700.3
     - +174.9
     - +843.5
     - +75.0
   * - read: the new flop to the status read register
     - +696.3
     - +161.8
     - +843.3
     - +69.8
   * - the base's read data through the new gate
     - +50.3
     - +125.8
     - +384.8
     - +69.0

The own checks that read the sign-off runs ran after the top's ECO run, on
the ECOs:

::

    PASS flat: no negative slack in 4 runs          (setup +27.3 ps at SS, hold +6.1 ps at FF)
    PASS partition_insertion_ps at slow: 228.4 to 272.8 ps from the partition's link_clk pin, limit 600 ps
    AIM top_link_clk_insertion_ps at slow: 564.8 ps against 540 ps, missed
    PASS chip_link_clk_skew_ps at slow: 81.8 ps between every link_clk flop of both levels, limit 100 ps
    hold buffers on port: 215 (197 inserted, 14.5 um2)
    hold buffers on top: 1986 (1929 inserted, 162.7 um2)
    PASS ir_spread_VDD_pct 1.186 <= 1.9
    PASS ir_spread_VSS_pct 1.157 <= 1.9
    PASS virus_ir_VDD_pct 1.725 <= 3.0: 1.25 x (0.194% partition + 1.186% top)
    PASS virus_ir_VSS_pct 1.682 <= 3.0: 1.25 x (0.188% partition + 1.157% top)

The partition's latest flop moves from 268.9 to 272.8 ps at SS with the
rerouted leaf, as E6 showed; every other clock and hold figure is R5's.
``make check-views`` passes at the top (+1.1 ps at SS, +1.0 ps at FF) and
fails at the partition, as in R5 (+11.0 ps at ``req_in_desc[54]`` at SS,
+8.6 ps at ``ts_value[11]`` at FF). ``make check-cases`` ran to its end in
23 minutes: each of its 17 bad inputs failed its check as expected (R5's run
had been stopped after three).

.. figure:: ../doc/figures/qos_port_eco.jpg

   The partition's ECO in R6: only the 44 nets that the ECO stage routed
   again are drawn over the cells, from the west cluster at the request
   registers to the state and read clusters in the middle and the drop
   flag's wire from the completion unit in the east.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (release 1.3)
     - R6 (release 1.4)
   * - ``TOP_ID``
     - 0x5153_0103
     - 0x5153_0104
   * - Partition verdict
     - SIGNOFF PASS
     - base and ECO SIGNOFF PASS
   * - Top verdict
     - SIGNOFF OPEN (tool row ``ir``)
     - base and ECO SIGNOFF OPEN (tool row ``ir``)
   * - Partition setup SS / hold FF
     - +27.3 / +8.5 ps
     - +27.3 / +8.7 ps (ECO)
   * - Partition power
     - 21.777 mW
     - 21.782 mW (ECO; goal 21.81)
   * - Top setup SS / hold FF
     - +61.6 / +6.1 ps
     - +61.6 / +6.1 ps (ECO)
   * - Top power
     - 189.862 mW
     - 189.897 mW (ECO; goal 190.30)
   * - Partition coverage, lines and branches
     - 98.98% and 98.87%
     - 98.99% and 98.88% (ECO)
   * - Partition cells
     - 37,927
     - 37,927; 23 spare cells in use
   * - Wire routed again
     - none
     - partition 44 nets (+407.1 um), top 6 nets (+1.2 um)
   * - CI
     - 977 s, 9 of 9
     - 1,414 s, 9 of 9 (commit 34b6223, beside R6's partition ECO sign-off;
       1,108 s at 237a887)

What failed or went unchecked
-----------------------------

- R6's first make run failed the partition's ECO sign-off for want of its
  synthesis and patched copy (above); the ECO sign-offs were run again on
  the same build, and it is their verdicts that are given.
- The partition's views stay optimistic at ``req_in_desc`` and ``ts_value``
  (open, with the margin in the integration notes).
- The new flop is in no scan chain; its next-state logic's stuck-at faults
  are left to the functional bench.
- The spare reach counts every cluster, the five that release 1.4 uses in
  part among them.
- None of the mutants drawn by the sign-off fell in the new logic; the
  bench's own mutant of the decode (its space field left out) failed it.

Both bases of R6 are byte for byte those of R5: the synthesized netlists,
the routed netlists and the final DEF files of both levels compare equal, so
release 1.3's base built from this checkout as it did from its commit. The
ECO stages wrote the same layouts as E6 and its top counterpart:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells used
     - Nets routed again (new)
     - Wire of those nets, before and after
   * - ``qos_port``
     - 23 of 552: ``spare_3`` (2 NAND2, 2 NOR2, INV), ``spare_11`` (2 NAND2,
       2 NOR2, 2 INV, AOI22), ``spare_15`` (2 NAND2, 2 NOR2, 2 INV, SDFHx1),
       ``spare_14`` (NOR2, AOI22, INV), ``spare_31`` (BUF)
     - 44 (23)
     - 201.9 um to 609.0 um, +407.1 um
   * - ``qos_regulator``
     - none; three pairs of version tie cells swap nets
     - 6 (0)
     - 0.6 um to 1.8 um, +1.2 um

The wire figures come from ``scripts/eco_wire.py`` on the base's and the
ECO's DEF. The flop takes the leaf ``clknet_leaf_55_link_clk`` and the reset
net ``net4003`` (the reset inverted) and, for the state logic, ``net3608``.
The partition cell inside the top's ECO GDS holds the same 438,670 shapes
as the partition's ECO GDS, and 461 more than its base (review case D1).
