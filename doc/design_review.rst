Design review
=============

The plan was reviewed twice before the RTL was written, each time by people
who had only the requirements and the plan. Each review worked concrete cases
through the plan and reported only faults it could show with a failing case.
The table keeps each finding, the fix that went into the specification, and
the bench run or implementation run that covers it. Bench runs are named by
their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The deficit round restarted one cycle after the last pick. With 16
       tenants at quantum 256 and 256-byte descriptors, each round lost a
       cycle (0.94 per port), a lone tenant ran at 0.5 per cycle, and a lone
       descriptor after reset issued in cycle 7 or 8.
     - high
     - A second registered vector (ready). With no eligible tenant the
       arbiter picks among ready ones in the same cycle, and every ready
       tenant takes its quantum in that update.
     - ``workload``, ``single_tenant``, ``latency``
   * - R2
     - A crossbar input with one register and a registered ready accepted
       every second cycle (4.0 per block), and a combinational ready from the
       mid-spine arbiter needed 1.19 ns. ``link_cpl`` had the same fault.
     - high
     - Two-entry skids with ready from their count register at every
       crossbar and merge input and at ``link_cpl``; registered spine stages;
       all eight output arbiters at mid-spine.
     - ``workload`` (8.0 per cycle, completion rate); placed timing of the
       arbiter loop at the slow corner
   * - R3
     - Backlogged tenants held by window or tokens collected a quantum at
       every restart, so a 24-bit deficit wrapped in about 20 us, or with
       saturation all weights were lost.
     - high
     - Quanta only to ready tenants; deficit held at quantum plus 256;
       deficit cleared when the queue empties.
     - ``shares`` (shares against the model, deficit bound read back)
   * - R4
     - The pick counted neither tags nor east space. With completions held
       for over 125 cycles, picks in flight found no tag; one cycle of
       ``link_req_ready`` low broke the east register.
     - high
     - Pick gated by port credit. After the second review the credit counts
       only the egress queue, and descriptors wait there for a tag (S2).
     - ``tags``
   * - R5
     - Uniform random destinations through an input-queued 8x8 crossbar
       saturate at about 0.62 per output, so a virus run with random
       destinations misses 8.0 and understates power.
     - high
     - The workload run drives a new destination permutation every cycle; the
       interface note states head-of-line blocking and the expected rate.
     - ``workload``, ``random_dest`` (rate printed)
   * - R6
     - A registered find-first of the free-tag vector gave one tag to two
       descriptors in consecutive cycles after reset.
     - medium
     - Find-first on the next value of the vector, with this cycle's
       allocation cleared.
     - scoreboard tag check in every run
   * - R7
     - The source network port had no path to the tag table, so a completion
       could not find its way back.
     - medium
     - The crossbar writes its input number into the port field; the
       partition keeps it in the tag table.
     - scoreboard completion routing in every run
   * - R8
     - A link reset alone left an AHB read waiting for the whole reset; a
       short ``hresetn`` mid-handshake let the next read return old data.
     - medium
     - Link reset state synchronized into ``hclk``, link-side accesses answered
       with ERROR; each side resets its copy of the other's line to busy;
       minimum reset lengths cover the return.
     - ``resets``, ``ahb``
   * - R9
     - A minimum window of 0 let AIMD cut a window to 0, after which the
       tenant never issued and its full queue held the west port.
     - medium
     - ``WIN_MIN`` writes below 256 are raised to 256.
     - ``aimd``
   * - R10
     - The spine was sized at 50 um (82% of the M5 and M7 tracks), and the
       column is 692 um tall, not 640.
     - medium
     - Spine about 100 um, top about 255 x 700 um, recomputed from the first
       top floorplan.
     - top global route; floorplan check
   * - R11
     - A tag-table write of a new owner on the allocation edge met the
       completion's read of the same row, making the lifetime L + 3.
     - low
     - The write is registered and lands one edge later; lifetime L + 2.
     - ``workload`` at L = 126; ``tags`` at L = 127 (128 issues in 129
       cycles)
   * - R12
     - In a south row the macros' read data sat at the far end from the
       logic, about 130 um from bank 0 to the mux.
     - low
     - All nine macros in R180, pins east, read data at the north end.
     - placed timing of the bank read; floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a link reset alone, a completion of a request issued before the
       reset found its tag outstanding again and ended a new request early.
       The tag check cannot see this, and a longer reset does not help.
     - high
     - Each partition drains for 1,024 cycles after a link reset: it issues
       nothing and discards every completion. The link layer must return old
       completions within that time.
     - ``resets`` (requests in flight across a link reset)
   * - S2
     - A pick credit of free tags less picks in flight refused picks at a
       128-cycle round trip, giving 128/131 = 0.977 per cycle.
     - high
     - Tags removed from the credit. An 8-entry egress queue sits ahead of tag
       allocation, bypassed when empty; descriptors wait there for a tag.
     - ``workload`` (1.0 per port at a 128-cycle round trip)
   * - S3
     - With backlogged tenants the completions of one cycle no longer form a
       permutation of network ports, and a merge with head-of-line blocking
       passes about 5 per cycle, which then throttles issue.
     - high
     - The merge queues completions per pair of partition and network port.
     - ``cpl_backlog``
   * - S4
     - An ``hresetn`` during a register write cleared the held bus while the
       link side was still capturing it, which could write a partly cleared
       address and data into another tenant's setting.
     - medium
     - The bridge's held address, control and data registers have no reset
       and change only when a new handshake may start.
     - ``resets`` (``hresetn`` at each cycle of a bridge write)
   * - S5
     - The 256-byte reservation delayed the fourth of four 64-byte
       descriptors within budget to 10 cycles.
     - medium
     - Each tenant counts its queued and unsettled bytes; while they fit its
       tokens and window without reservations, it stays ready.
     - ``latency`` (burst of four within budget)
   * - S6
     - Quanta below 256 bytes made weighted sharing plain round robin and let
       a deficit fall without bound.
     - medium
     - ``QUANTUM`` writes below 256 are raised to 256, reset value 256;
       weights are ratios above that floor.
     - ``shares`` (1:3 with quanta 256 and 768), ``latency``

Edge-stage removal
------------------

The removal of the crossbar's and the merge's edge stages after the RTL freeze
was reviewed in the same way, against the changed specification and
interface note. The table below gives the faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``net_cpl_ready[1]`` is held low while ``u_port0`` returns
       completions for network ports 1 and 2 in turn. The merge takes eight
       for port 1 (four in the queue, two in each stage below it), and the
       ninth waits on ``cpl_out`` with ``cpl_out_ready`` low. From then on no
       completion of ``u_port0`` reaches ``net_cpl`` port 2, although its
       ready is high (simulation of the merge's RTL alone). The interface
       note says that a completion waiting for one network port never holds
       completions for another. The edge stage had the same head-of-line
       point.
     - medium
     - The interface note states that the queues separate completions only
       once they have left the partition. A completion waiting on
       ``cpl_out`` for a credit holds the partition's later completions for
       every network port, so the network must not make one port's
       ``net_cpl_ready`` wait for a completion on another. A bench case holds
       one ``net_cpl_ready`` low and checks the stall and the in-order
       restart.
     - ``cpl_stall``
   * - T2
     - The ``cpl_out_ready`` loop is budgeted at 270 ps in the partition to
       its pin, 45 + 196 + 45 ps in the top, 410 ps from the pin to the
       partition's registers and 30 ps of uncertainty, which is 996 ps of the
       1,000 ps cycle. Every other west port keeps 30 to 100 ps. The top's
       196 ps comes from run T3, where the check drove only its own edge
       stage, and the check stands 100 um from the pins, which costs 90 ps
       of the loop. A top whose part is more than 4 ps slower than that
       fails setup, and only a partition hardened again can give time back.
     - medium
     - None in the design. The routed tops met the loop with margin: the
       worst ``cpl_out_ready`` path had +73.8 ps at SS in run T4a and
       +29.5 ps in run T5 (``u_port6``), in the flow's extracted timing with
       the partition's views. Should a later top miss, the fallback is eight
       registered credit bits, one per network port, from which the
       partition selects with its own head's port field.
     - runs T4a and T5, path report through each ``u_portN/cpl_out_ready``;
       sign-off slack of run T5
   * - T3
     - Top level says that every long spine wire starts at a register. The
       push into a queue at mid-spine starts at the credit check beside the
       partition (``cpl_out_valid`` and the credit selected by the port field
       of ``cpl_out_data``) and runs about 400 um to the queue's clock gates.
       By the derivation under Port budgets it arrives 655 ps after the pin,
       of the 670 ps that the ``cpl_out`` budget leaves after its margin.
     - low
     - Top level names this wire as the one long spine wire that starts at
       logic. In run T5 the worst path from a partition's ``cpl_out`` pins to
       the merge's queue and credit registers had +95.8 ps at SS
       (``u_port4``).
     - run T5, path report from each ``u_portN/cpl_out_*``
   * - T4
     - RTL freeze gives the edge stages' cost as 2,480 flops. Eight 128-bit
       and eight 27-bit two-entry stages hold 8 x 259 + 8 x 57 = 2,528 flops,
       which is also the difference between the two synthesized tops
       (17,702 less 15,174).
     - low
     - RTL freeze gives 2,528 flops and 32 clock gates.
     - the top's synthesis at commit 5b24d41 (15,174 flops against 17,702)
   * - T5
     - Sizes scales the top's placed count with its cells (1.55 x 38,240,
       about 59,000), but gives the spine's long wires as the reason for the
       ratio, and the change keeps them at full length. Keeping the 24,878
       instances that run T3 placed beyond its synthesized cells gives about
       63,100 for the top and 370,400 for the block, 65% over the plan. The
       change then saves about 6,800 placed instances, not 11,000. The
       Levels table also gives the top in synthesized cells and the
       partition in placed instances.
     - low
     - Sizes and the Levels table give both levels as cells and macros after
       routing, measured on the routed partition of run P7 (37,673) and top
       of run T5 (56,345), and the block as 357,729.
     - runs P7 and T5, instance count of the final layouts

Version tie cells
-----------------

The tie cells behind ``TOP_ID``'s version field, added after the freeze, were
reviewed against the specification and the requirements by a reviewer who had
no part in the change. The reviewer read the change, simulated the base and
ECO netlists at gate level with the kit's models, timed the read path on the
extracted parasitics and compared the two DEF files of an earlier build.
Each bit of ``TOP_ID`` flipped alone when its tie net was forced to the other
value, every bit had a tie of the other value 0.6 to 2.4 um away (0.16 to
1.40 um in the release layout), the ECO changed one net's wiring, and the
read path had +1,329 ps of setup and +65.7 ps of hold at FF. The table gives the faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No step of ``make signoff`` built the netlist that the top's
       equivalence check read. In a working build it was a stale netlist
       without the tie cells, which reads 0x5153_0100 at gate level, against
       0x5153_0101 of the ECO's layout. From a clean checkout it would be
       missing, and the size, structure, equivalence and gate-level checks
       could not run.
     - high
     - ``make signoff`` builds the base's netlist through the layout and
       the ECO's from the patched copy (``synth-top-eco``).
     - the release run's ``make signoff`` from a clean checkout
   * - E2
     - The first version edited rtl/ and the model in place to 0x0101 and
       built the base at 0x0100 by a synthesis define, and only the ECO's
       layout had a sign-off run. The requirements keep a frozen design's RTL
       and scripts as they are, and want an ECO's RTL change as a patch in
       eco/ applied to a copy, with a sign-off run of its own and a
       ``[frozen]`` table.
     - high
     - rtl/ keeps 0x0100 and the base layout is signed off as it stands.
       The RTL and model change of release 1.1 is eco/qos_regulator_1_1.patch,
       applied to a copy by ``make eco-rtl``, and the ECO has its own run
       (variant ``eco``) with ``[frozen]`` and goals of its own. The base
       with the spare cells and tie cells is itself new in every layer, so
       ``[frozen]`` shows that release 1.1 is metal-only against its own base,
       not against release 1.0.
     - the release run's sign-off of both variants
   * - E3
     - The change lists were taken in the sorted order of their names, so a
       list ``_1_10`` would run before ``_1_2`` and find a state it does not
       expect.
     - low
     - The Makefile lists the change lists in order, and each list checks
       the pins it starts from and stops with an error otherwise.
     - the ECO stage's log (``ECO: applying``)
   * - E4
     - The specification cited review cases that did not exist yet, gave
       40 um spare squares at the top where the script used 30 um, and the
       interface note still gave 0x5153_0100 as the reset value.
     - low
     - Corrected.
     - this review

Release 1.2 outline
-------------------

The derivation of the narrower top (the spine and the strip from the wires
that cross them, the clock trunk at the spine's middle, the bump array on the
narrower die) and a first plan to clock the network ports' pin stages ahead
of the mean were reviewed against the requirements and the specification by a
reviewer who had no part in them, before the outline's first detailed route.
The reviewer worked the cases through the scripts, the counts of the routed
top of release 1.1 (run T6) and its sign-off reports. Pin counts and spacing
on both edges, the track supply, the clock insertion and skew bounds, the
east strip's rows and the die against the locked limit held. The table gives
the faults that could be shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The early-capture step took the first load of a clock gate's output
       for a register. Once the tree is built that load is the gated tree's
       root buffer, so the step missed two buffer levels (about 54 ps at SS
       on T6's ``g_input[6]`` skid gate) and left the registers at the mean.
     - high
     - The step walked down to a register. The early capture was then
       withdrawn (L2).
     - runs T12 to T15
   * - L2
     - The hold bounds of the early capture assumed a 5% spread of the
       clock. T6 shows 7.7% at SS and 7.2% at FF between early and late at
       one trunk point, so a register needs 39 to 53 ps (SS) and 26 ps (FF)
       before the mean to meet hold without a buffer, against sign-off's
       50 ps port skew. With the flow's 10 ps hold margin no offset inside
       that bound removes the buffers, and moving 2,048 registers shifts the
       mean by 3 to 5 ps.
     - high
     - The specification gives the measured spread (Clock distribution,
       Hold at the network ports). Four runs with the pin stages' gates
       clocked 8 to 43 ps ahead of the mean halved the ``net_req`` hold
       buffers at best, moved hold buffers to the pin stages' launches and
       the partitions' link outputs, and cost up to 21 ps of setup on
       ``link_req_ready``. The top keeps every register on the ordinary tree.
     - runs T10, T12 to T15; the release run's hold classes
   * - L3
     - The busiest cut's 55% of the tracks was not set against the global
       router, which keeps back a quarter of every layer, so 55% of the
       tracks is about three quarters of its capacity. T6's tightest gcells
       reached 103% at a third of the tracks.
     - high
     - The derivation states the reserve and the width was judged at global
       and detailed route: 136 edges over capacity at 58.32 um, none short of
       the real tracks, and no violation after detailed routing; 113 at
       64.8 um, which shows the crossbar's stages set the overflow, not the
       width.
     - runs T10 and T11; the release run's routing check
   * - L4
     - The cut count left out clock wires, 105 at the busiest cut, which
       makes 1,988 wires and 56% of the 58.32 um spine's tracks.
     - medium
     - scripts/cut_wires.py counts clock wires, and the derivation gives
       both figures.
     - the counts of T6 and of the release layout
   * - L5
     - Clocking the pin stages early moves their launches into the spine
       stages and their scan exits 20 to 23 ps closer to a hold miss at FF,
       which the plan did not budget.
     - medium
     - Withdrawn with the early capture (L2). Runs T12 to T15 showed it:
       register-to-register hold buffers rose from 267 to between 695 and
       1,969.
     - runs T12 to T15
   * - L6
     - The narrower die loses the sixth bump column (90 bumps down to 75),
       and the plan gave no IR estimate. The sign-off configuration still
       held 45 feed points a net outside the new die.
     - medium
     - The feed points were written again by scripts/bump_sources.tcl from
       the release layout, and the release run measures the drop per rail
       with the sign-off command and the spread-current check.
     - the release run's ``ir`` check, ``make check-ir-spread`` and
       ``make check-virus-ir``
   * - L7
     - The channel is 11.34 um (a 97.2 um pitch less the 85.86 um
       partition), not 10.26 um as the text and the outline script said.
     - low
     - Corrected in both.
     - the floorplan measure (``channel_max_um``)
   * - L8
     - The 190,000 um\ :sup:`2` die goal that the plan cited was in no
       sign-off file.
     - low
     - Added to the top's configuration as a goal on ``die_area_um2``.
     - the release run's ``goals`` check
   * - L9
     - The plan overstated the network ports' setup room (T6's worst is
       about 75 ps at SS, not 0.47 ns), and the moved gates capture their own
       enables, which it said stayed on the ordinary tree.
     - low
     - Withdrawn with the early capture (L2).
     - runs T12 to T15

Release 1.4 drop status
-----------------------

The change that adds ``STATUS.DROP_SEEN`` by spare cells was reviewed by a
reviewer who had no part in it, with the interface note, the RTL, model and
bench patches, the change lists and the routed ECO of an early run. The
reviewer traced the 22 gates and the flop through the routed netlist against
the RTL patch, the reset tree's polarity from ``link_rst_n``, and the
registers that the decode reads, and found the function right: STATUS from
address bits 11, 10, 4, 3 and 2 with ``tenant_hit[0]``, which equals address
bits 9 to 5 at zero whenever a request is valid, since both load together;
a drop at the clearing write's edge leaves the bit set; only the link reset
clears it. The first rows are the hazards that the change was built
against, the rest the faults that the review could show.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The top's ECO streamed out with the partition's base GDS, which the
       top's flow configuration names for the base: the ``qos_port`` cell in
       the top's release GDS had the base's M4 to M6 shapes, without the new
       bit, while its netlist and views had it.
     - high
     - The ECO's final steps get the partition's final GDS and views.
     - R6's merge log, and the M6 shape count of the partition cell in the
       top's GDS against the partition's own
   * - D2
     - Nothing that ``make signoff`` ran checked the new gates: a list that
       gave the hold gate the clear's inverse would have passed the cell
       count, the frozen layers, timing and the RTL bench.
     - medium
     - ``make signoff`` runs ``make equiv-port-eco`` and ``make eco-paths``.
     - R6
   * - D3
     - The bench wrote bit 2 at 1, with the bit set, only to STATUS and
       EPOCH, so a decode that ignored the space or tenant field would have
       passed.
     - low
     - Writes and reads of near-miss addresses with the bit set.
     - ``ahb``
   * - D4
     - The change list's clock leaf needed only registers as loads, so a
       leaf behind the settings' clock gate 1.6 um further away could have
       been taken in another placement, and the bit would then update only
       on settings writes.
     - low
     - The leaf must lead back to ``link_clk`` through buffers and
       inverters alone.
     - the change list, run R6
   * - D5
     - The text said the clock tree stays as it was, but the leaf that the
       flop joins is routed again (3.4 to 6.0 fF), and its latest sink moves
       from 268.9 to 272.8 ps at SS.
     - low
     - Stated in the specification and the integration notes.
     - the flow's final timing, ``make check-measures``
   * - D6
     - The specification said scan observes the read path with the bit at
       its reset value, but the read term's faults that need the bit at 1
       can't be reached by scan either.
     - low
     - Corrected, with the faults that stay untested by scan.
     - none (a coverage cost, listed)
   * - D7
     - The note said an access reaches ``ctl_req_valid`` a fixed number of
       cycles after the slave takes it, but an access right behind another
       waits for the handshake to return to idle (about ten link cycles).
     - low
     - The sentence holds for an idle bridge.
     - ``ahb``
   * - D8
     - The README still gave 0x5153_0103, and the partition ECO's frozen
       exception named every spare flop.
     - low
     - README of release 1.4; the exception names the one flop.
     - R6's ``frozen`` check
   * - D9
     - A drop counted at the edge at which a clearing write lands must not be
       lost.
     - high
     - The drop wins in the RTL and in the gates.
     - ``ahb`` (race before, at and after the landing edge), ``make
       equiv-port-eco``
   * - D10
     - The spare flop has no reset pin, and a flop with an unknown state
       after reset would read unknown in STATUS.
     - medium
     - The reset is in its data path, from the reset tree.
     - ``make check-xprop`` (STATUS read after reset), the proof from the
       link reset
   * - D11
     - The drop flag's 70 um wire loaded the drop counter's register, the
       partition's worst path (+27.3 to +15.1 ps at SS, run E3).
     - medium
     - A spare buffer beside the register drives the wire.
     - the flow's final timing and the sign-off run of the ECO
   * - D12
     - The router moved 60 nets beside the 44 that the list changed (run
       E4).
     - medium
     - Every other wire is fixed while the ECO routes.
     - the ECO's ``nets_rerouted`` goal (44)
