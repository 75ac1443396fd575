Specification
=============

The QoS regulator sits between the accelerator's on-chip network and the
eight link layers of its scale-up endpoint. It meters every remote read and
write by tenant: each of the eight ports queues descriptors per tenant,
shares its link among them by deficit round robin, limits each tenant by a
token bucket and by a window of outstanding bytes, and adapts that window to
the measured round trip.

The block is built as one partition, ``qos_port``, hardened once and placed
eight times (``u_port0`` to ``u_port7``) under the top ``qos_regulator``. The
kit is ASAP7, and the link clock runs at 1.0 GHz. Ports, formats and
registers are given in the interface note; this note gives the function, the
pipeline, clocking and the physical plan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Size
     - Macros
   * - top
     - ``qos_regulator``
     - 1
     - 38,522 cells after synthesis, 59,713 after routing with 540 spare cells
       (run T18, release 1.2)
     - none
   * - partition
     - ``qos_port``
     - ``u_port0`` to ``u_port7``
     - 33,438 cells after synthesis, 38,423 after routing with 552 spare cells
       (run P8), at 12 tenants
     - 9 x ``fakeregfile_128x64``

``TENANTS`` (tenants per port) is the parameter that sets the size. It may be
12, 16, 20 or 24, so that each of the four banks holds the same number of
tenants. It was chosen after the first synthesis to bring the placed
partition nearest its planned 26,000 instances, and 12 is the value nearest.

Sizes
~~~~~

The requirements planned 26,000 instances for the partition, 16,000 for the
top and about 224,000 for the block. Synthesis showed both levels far larger,
and the sizes in the table above replace the plan. They follow from the
design as it stands. Nothing was added or left out to meet the plan:

* A tenant costs 2,200 to 2,300 cells, 229 of them flops (121 of state, 100 of
  settings and a few decoded bits). Synthesis of the partition at commit
  f9b05e6 with 12, 16 and 24 tenants gave 33,438, 42,722 and 59,985 cells,
  with 5,490, 6,406 and 8,238 flops. Most of a tenant's logic is the
  parallel candidate logic of its ready and eligible bits. The rest of the
  partition is about 5,600 cells.
* Counts after routing below are standard cells and macros, without taps
  and fill. The routed partition of run P7 holds 37,673, 13% more than its
  33,438 cells after synthesis, for its clock tree, hold and repair buffers,
  and 1,169 taps besides.
* A two-entry stage holds its data twice plus three control flops: 259
  flops at 128 bits and 57 at 27 bits. The crossbar has three stages for
  each of its eight ports (6,216 flops) and eight arbiters of 8 flops. The
  merge has 64 queues of 103 flops (four entries of 24 bits, two pointers and
  a count), 64 three-bit credits, 64 return flags, eight arbiters and two
  stages for each network port (912 flops).
* The top synthesized at commit 5b24d41 holds 38,240 cells and 15,174 flops,
  against 45,070 cells and 17,702 flops with the edge stages (run T3). After
  routing, the top of run T5 holds 56,345 cells of its own, 1.47 per
  synthesized cell, because the spine's long wires take about 10,400
  repeaters and the tree 2,300 clock buffers. It has 3,006 hold buffers. The
  top of run T3 held 69,948, 10,079 of them hold buffers. The top also has
  15,634 taps, since its rows run the full height of the die.
* The block is therefore 8 x 37,673 + 56,345, or 357,729 cells and macros
  after routing, 60% over the plan's 224,000, or 382,715 with taps. With the
  edge stages it was 8 x 38,412 + 69,948, or 377,244 (runs P5 and T3).
* Release 1.1 adds the spare cells (see Spare cells and metal-only changes):
  552 to the partition and 684 to the top. The routed partition of run P8
  holds 38,423 cells and macros and the top of run T6 56,772, so the block
  holds 8 x 38,423 + 56,772, or 364,156. Against T5 the top gained 684 spares
  and 276 synthesized cells (the 32 version ties among them), while its
  repair placed 435 fewer rebuffers and 238 fewer slew buffers, and 211 more
  hold buffers (3,217).
* Release 1.2 narrows the top. The routed top of run T18 holds 59,713 cells
  of its own, 2,941 more than T6: 1,459 more hold buffers (4,676, of which
  3,245 pad the network ports, see Clock distribution), 144 fewer spares,
  and repeaters and repair for the rest. The block holds 8 x 38,423 +
  59,713, or 367,097 cells and macros.
* Release 1.3 pads hold with the kit's hold buffers to stated margins
  (Hold margins and hold cells). The routed partition of the release run R5
  holds 37,927 cells and macros (215 hold cells, against 670 in R3), and the
  top 56,472 (1,986 hold cells, against 4,676), so the block holds 8 x
  37,927 + 56,472, or 359,888.
* Release 1.5 synthesizes the partition to 33,816 cells (5,491 registers)
  and the top to 38,806. The routed partition of the release run R7 holds
  38,367 cells and macros (247 hold cells) and the top 56,770 (1,139 hold
  cells), so the block holds 8 x 38,367 + 56,770, or 363,706.

RTL freeze
----------

The RTL is frozen at 12 tenants. The last changes before the freeze came from
the bench and the review (old completions drained after a link reset, tags
taken out of the pick credit, completion queues per partition, the bridge's
held registers, the reservation rule and the quantum floor). Any later change
to rtl/ needs a reason from a sign-off report, a review or a failing test, and
is listed here with it.

* The edge stages of the crossbar and the merge were removed. They sat in the
  spine beside each partition and repeated the partition's own port register
  and skid, at a cost of 2,528 flops (2,048 and 432 of data, 48 of control)
  with their 32 clock gates and a cycle each
  way. The timing report of the routed top in run T3 showed that they were
  not needed for timing: the hop from the crossbar's mid-spine output stage
  into them had about +0.59 ns of slack, and the merge's path from them to its
  credit counters +0.23 ns. The output stage now drives the partition's
  ``req_in`` pins, and the merge checks credits on the partition's registered
  ``cpl_out`` valid and data. The partition's budgets for those ports were
  derived again (see Port budgets).

* The version field of ``TOP_ID`` (bits 15:0) now comes from a pair of tie
  cells for each bit (``tie_bit``), kept by name through synthesis and
  layout. The netlist of release 1.0 shows that synthesis had folded the
  version into the read mux as constants, so a fix after tape-out could not
  be told apart by software without a full new mask set. The change adds 32 tie cells to the top and no
  register, and reads 0x5153_0100 as before. It was reviewed against this
  specification and the requirements (design review, cases E1 to E4).
  Release 1.1 moves the field to 0x0101 by a metal-only change (see Spare
  cells and metal-only changes), and leaves rtl/ as it is.

* Release 1.2 moves the version field of ``TOP_ID`` to 0x0102 in rtl/ and
  the model. The release is a new base of the top in every layer (the
  narrower outline of Top, under Floorplan), so software must tell it from
  release 1.1, whose layout read 0x0101 by a metal-only change. Only the
  tie cells that drive bits 0 and 1 change their nets.

* Release 1.3 moves the version field to 0x0103 in rtl/ and the model. Its
  top is again a new base in every layer (hold repair, clock distribution and
  the partition under them were laid out anew), so software must tell it from
  release 1.2. The tie cells that drive bits 0 and 1 change their nets.

* Release 1.4 adds ``STATUS.DROP_SEEN`` (partition offset 0x004, bit 2),
  which is set when a completion is dropped and cleared by a write of 1.
  Software could tell that completions had been dropped only by keeping the
  last ``DROP_COUNT`` of every partition and comparing, which a driver that
  is reloaded or shared between agents can't do. The change is made in the
  metal and via masks alone, from the partition's spare cells, on release
  1.3's layouts (see Spare cells and metal-only changes), and ``TOP_ID``
  moves to 0x0104 by its tie cells. Release 1.5 takes the bit into rtl/,
  model/ and tb/tb.sv.

* Release 1.5 is a new base of both levels, for two faults that cases of
  the bench's ``tags`` and ``resets`` runs show. The completion unit judges
  each link completion at its acceptance against the tags issued and not
  yet ended (see Tags and round trip), and ``STATUS`` bits 15:8 count the
  same tags; judged when it left the skid, against the allocator's free
  tags, a completion could end a later owner's request. The AHB slave holds
  ``ahb_hreadyout`` high and ``ahb_hresp`` low straight from the ``hresetn``
  pin, as AHB-Lite asks in every cycle of reset (see Resets and drain).
  ``TOP_ID`` moves to 0x0105.

The outlines fixed at the freeze are given under Floorplan: the partition's
core is 167.508 x 83.700 um and the top's die 292.03 x 769.50 um. Release
1.2 narrows the top's die to 246.672 x 769.500 um.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress``
     - west port register with a two-entry skid, tenant decode, queue-full
       check, bank write command
   * - ``tenant_state``
     - per tenant: head, tail and count, token bucket, outstanding bytes,
       window, deficit, queued bytes, round-trip average, and the registered
       ready and eligible vectors
   * - ``issue_arbiter``
     - rotating-priority pick over the registered vectors, and the winner's
       update in the same cycle
   * - ``egress``
     - bank read, 4:1 bank mux, settlement, egress queue, tag allocation,
       tag-table write, east output register
   * - ``completion``
     - ``link_cpl`` port register with a two-entry skid, tag check at
       acceptance and release, outstanding-tag count, tag-table read, round
       trip, window release, completion out to the west
   * - ``aimd``
     - once per epoch, the window update of each tenant, one tenant per
       cycle
   * - ``control_regs``
     - control port decode, settings, status and counters
   * - ``mbist``
     - March C- test of the nine macros, started and read through the
       control port
   * - ``sram_128x64``
     - macro wrapper with the test port; eight hold the queue banks (bank
       ``b`` is ``u_bank{b}_lo`` for bits 63:0 and ``u_bank{b}_hi`` for bits
       127:64), one holds the tag table (``u_tag_table``)

Queues
------

The 512 rows of the four banks hold one queue region per tenant. Tenant ``t``
lives in bank ``t mod 4``, in slot ``t div 4`` of that bank. A region has
``R = floor(512 / TENANTS)`` entries (32 at 16 tenants) and starts at row
``slot * R``. Head and tail pointers wrap within the region. A descriptor is
written into its tenant's tail row and read from the head row when it is
picked.

Each bank is one write port and one read port. The ingress writes at most
one descriptor per cycle and the egress reads at most one, so banks never
conflict. A row is never read in the cycle it is written: a descriptor
becomes visible to the pick only after its write has landed.

Per-tenant state
----------------

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Reset
     - Meaning
   * - ``count``
     - 6
     - 0
     - descriptors in the queue and not yet picked
   * - ``tokens``
     - 18, signed
     - ``BURST``
     - token bucket, reservations included
   * - ``outstanding``
     - 17
     - 0
     - bytes issued and not completed, reservations included
   * - ``deficit``
     - 14, signed
     - 0
     - deficit round-robin credit, reservations included
   * - ``queued``
     - 15
     - 0
     - bytes accepted and not yet settled
   * - ``reserved``
     - 2
     - 0
     - picks not yet settled
   * - ``window``
     - 16
     - 65,535
     - window, set by the AIMD update
   * - ``rtt_avg``
     - 16
     - 0
     - moving average of the round trip

A tenant's descriptor length is stored in the bank and is not known at the
pick. The pick therefore reserves 256 bytes against the tenant's tokens,
outstanding bytes and deficit, and the settlement three cycles later, once the
bank read has returned the true length ``len`` into the data register, gives
back ``256 - len``. Settling from the data register keeps the bank read and
the per-tenant adders in different cycles.

Every cycle the state moves as follows, all from registered values:

* Refill: ``tokens`` becomes ``min(tokens + RATE, BURST)``; a bucket at or
  above ``BURST`` is left alone. The settlement is added after the refill, so
  a bucket can stand above ``BURST`` by up to 255 bytes for each settlement in
  flight, and then takes no refill until it is spent.
* Accept (the ingress decodes a descriptor of this tenant): ``count`` and
  ``queued`` grow by one and by ``len``.
* Pick (this tenant wins): ``count`` falls by one, ``reserved`` grows by one,
  ``tokens`` and ``deficit`` fall by 256 and ``outstanding`` grows by 256.
* Settle (the bank read of this tenant's pick returns): ``reserved`` falls by
  one, ``queued`` falls by ``len``, ``tokens`` and ``deficit`` grow by
  ``256 - len`` and ``outstanding`` falls by ``256 - len``.
* Complete (a completion of this tenant is accepted): ``outstanding`` falls by
  ``len``.
* Round restart (see below): ``deficit`` grows by ``QUANTUM``.
* ``deficit`` is held at ``QUANTUM + 256`` at most, and is zero whenever
  ``count`` and ``reserved`` are both zero after the cycle's updates.

A tenant is **ready** when ``count`` is not zero and both of these hold:

* tokens: ``tokens >= 0``, or ``queued <= tokens + 256 * reserved``;
* window: ``outstanding < window``, or
  ``outstanding - 256 * reserved + queued <= window``.

The second form of each rule keeps a tenant ready while all its accepted and
unsettled bytes fit its bucket and window without the reservations, so a
short burst within budget is not slowed by the 256-byte reservations.

The registered vectors leave out the settlement of their own cycle. A
settlement never changes the second form of either rule and only loosens the
first, so a bit can lag one cycle behind a settlement but never allows a pick
that the rules forbid.

A tenant is **eligible** when it is ready and its ``deficit`` is above zero.

Both vectors are registered. For each tenant, the next value of each bit is
computed twice from the registered state, once as if the tenant wins this
cycle's pick and once as if it does not, and the winner's one-hot selects
between them. A tenant is therefore never picked on stale state.

The pick
~~~~~~~~

The arbiter takes one decision per cycle over the registered vectors:

* If any tenant is eligible, the winner is the first eligible tenant after the
  last winner in rotating order.
* Otherwise, if any tenant is ready, the winner is the first ready tenant
  after the last winner, and this is a **round restart**: in the same cycle
  every ready tenant, the winner too, adds its ``QUANTUM`` to its deficit.
* A pick also needs port credit (below), no drain and no memory test in
  progress.

After reset the rotating order starts at tenant 0.

Quanta go only to ready tenants, so a tenant held back by its tokens or its
window collects no credit. The deficit stays within ``-256 < deficit <=
QUANTUM + 256``. ``QUANTUM`` is at least 256, so a tenant picked on a round
restart never loses deficit, and weights are set by the ratio of quanta. With
256-byte descriptors and always-ready tenants, tenant shares follow the ratio
of their quanta.

Port credit
~~~~~~~~~~~

The stages after the pick cannot stall, because the bank read is already under
way. Picked descriptors wait in an egress queue of 8 entries ahead of tag
allocation, which is bypassed when empty. A pick needs a free egress queue
entry for itself after the picks already in flight are counted. The number of
free tags is not part of the credit: a descriptor at the head of the egress
queue waits there for a tag. A cycle of ``link_req_ready`` low, or a port with
all 128 tags outstanding, fills the egress queue and then stops new picks;
nothing is lost.

Issue pipeline
--------------

Uncontended and within budget, a descriptor takes six cycles from acceptance
on the west edge to issue on the east edge. The bound is seven, so one stage
is held in reserve for the floorplan.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - ``req_in`` accepted into the ingress register
   * - 1
     - tenant decode, tail row; bank write command registered; ``count``,
       ``queued`` and the ready and eligible vectors updated
   * - 2
     - bank write on the closing edge; pick, and the winner's update
   * - 3
     - winner's head row to the bank read address; read on the closing edge
   * - 4
     - read data, bank mux, data register
   * - 5
     - settlement with the true length; tag allocated, tag-table write
       registered, east output register loaded
   * - 6
     - ``link_req_valid`` high: issue

Tags and round trip
-------------------

The tag table holds 128 entries. An entry holds the issue timestamp (20
bits), tenant, length, source network port, the write bit and the transaction
id. Free tags are a 128-bit vector. Its find-first is computed on the next
value of the vector (with this cycle's allocation cleared) and registered, so
a tag is never handed out twice. When no other tag is free, a tag released by
a completion is handed to the allocator in the cycle it is released. A tag's lifetime is therefore the
round trip that the block measures: from the cycle the tag is allocated with
its timestamp to the cycle the completion releases it, ``L + 2`` cycles for a
link latency of ``L``. With 128 tags a port carries one descriptor per cycle
for round trips up to 128 cycles.

The tag-table write of a new owner is registered and lands on the edge after
the allocation, so it always follows the completion's read of the same row.

The ``link_cpl`` port register has a two-entry skid, so ``link_cpl_ready``
comes from a register and completions run at one per cycle.

A completion is judged when the skid accepts it, and the verdict travels
with the entry. The outstanding tags are not kept as a set of their own.
They are the allocated tags (those not in the free vector) less the tag that
waits untaken in the east output register (``link_req_valid`` high) and the
tag that an entry still in the skid has ended. The skid takes a completion
only while it holds one entry or none, so that entry is its head. A
completion is good, and ends its tag, when it arrives outside the drain with
zero reserved bits and that test finds its tag outstanding. Its tag
returns to the allocator when it leaves the skid. A second
completion of a tag that the first has ended in the skid is therefore
dropped, even though the allocator still holds the tag, and so is a
completion whose tag waits on ``link_req`` or is issued at the edge that
accepts it. The test reads the free vector through a 128-to-1 multiplexer
from the ``link_cpl_data`` pins, inside the east input budget.

``STATUS`` bits 15:8 count the same tags: a counter rises with each transfer
on ``link_req`` and falls with each good completion at its acceptance.

Round trip and window
---------------------

A completion's round trip ``rtt`` (the timestamp difference modulo
2\ :sup:`20`, held at 65,535) updates its tenant's average:

``rtt_avg = rtt_avg + ((rtt - rtt_avg) >>> 3)``

with a signed difference and an arithmetic shift. The shift rounds down, so
under a steady round trip the average settles up to 7 cycles below it (a
steady 128 reads between 121 and 128).

The epoch counter counts ``EPOCH`` cycles (at least 256, twice the longest
round trip that the block is sized for, so that each update sees the effect of
the previous one). At the end of each epoch the ``aimd`` unit visits the
tenants in order, one per cycle:

* if ``rtt_avg <= RTT_TARGET``, ``window = min(window + AI_STEP, WIN_MAX)``;
* otherwise ``window = max(window - (window >> MD_SHIFT), WIN_MIN)``.

A window of 0 stops a tenant, and any other window lets it issue. The
window becomes 0 by a ``WINDOW`` write of 0, or by an epoch update while
``WIN_MAX`` is 0 and ``RTT_AVG`` is at or below ``RTT_TARGET``, because
``WIN_MIN`` bounds only the decrease. It stays at 0 while ``RTT_AVG`` is at
or below ``RTT_TARGET`` and ``AI_STEP`` or ``WIN_MAX`` is 0, and a stopped
tenant gets no completions to move ``RTT_AVG``. With ``RATE`` 0 a tenant is
picked only while its tokens are zero or more, so it stops once they are
spent. ``BURST`` alone never stops a tenant. A stopped tenant's queue fills,
and its next descriptor then holds the port's west edge. A ``WINDOW`` write
made while the update of that tenant is under way cancels the update, at the
edges that the interface note gives.

Resets and drain
----------------

Every flip-flop has a synchronous reset or none: no ASAP7 scan flop has an
asynchronous one. The top's reset pins are asynchronous. Each is synchronized
by three flops in its own domain, then distributed through registered stages.
``qos_port`` receives the distributed link reset on its own ``link_rst_n``.

A link reset alone clears the partitions, crossbar, merge, timestamp and the
link side of the register bridge, ``STATUS.DROP_SEEN`` among them. A
fabric reset alone clears the AHB slave and the fabric side of the bridge.
The minimum lengths (64 ``link_clk`` cycles, 32 ``hclk`` cycles) cover the
synchronizers, the distribution stages and the return of the bridge handshake
to idle. After a link reset each partition drains for 1,024 cycles, as the
interface note describes.

AHB-Lite wants ``ahb_hreadyout`` high with an OKAY response in every cycle in
which ``hresetn`` is low, while the slave's own logic enters and leaves reset
only through its synchronizer, at the sixth ``hclk`` edge after the pin
changes. The pin therefore also reaches the two outputs through one gate
each: while it is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and
from its rise they follow the slave's logic again. The pin feeds no flop there, and the
slave's own accept decision uses its internal ready. The path from the pin
to the outputs has no clock relation, so it is bounded rather than timed:
``set_max_delay 1500 -ignore_clock_latency`` with the 1.0 ns output budget
inside it, which leaves 500 ps in the block, so the outputs are right at
every ``hclk`` edge 1.5 ns or more after the pin falls. It keeps no hold
check, like the pin's other paths.

The register bridge is a four-phase request and acknowledge. Each side resets
its copy of the other side's line to busy, so a new handshake starts only when
both lines have been seen low. The held address, control, write data and read
data registers have no reset and change only when a new handshake may start,
so a reset on one side never presents a half-cleared request to the other.
The link reset state is synchronized into ``hclk``. While it is set,
link-side accesses end with ERROR, and an access waiting for the link side
is cut short with ERROR. The ``hclk`` side must see it, because the link side's
copy of the request line comes out of reset as busy and serves no request
raised before or during the reset. The state lasts the reset plus 15
``link_clk`` cycles, so a link reset also lasts at least two ``hclk``
cycles, which is longer than 64 ``link_clk`` cycles only below 31.25 MHz.

Memory test
-----------

``MBIST_CTRL`` starts a March C- test of all nine macros in parallel, with
all-zero and all-one backgrounds: up (w0); up (r0, w1); up (r1, w0); down (r0,
w1); down (r1, w0); up (r0). The test owns the macros' ports while it runs.
The port then takes no descriptor and no completion (``req_in_ready`` and
``link_cpl_ready`` are low) and picks nothing, but the east output register
may still issue and the completion queue still drains to ``cpl_out``.
``MBIST_STATUS`` holds the result until the next start.

Queue and tag-table contents are lost, and the test leaves every row at
zero. A descriptor still queued at the start would be issued afterwards as
tenant 0 with length 1, and a completion still in the ``link_cpl`` skid would
return as one of tenant 0. Software therefore starts the test only on an idle
port: no descriptor for the port is offered from before the checks until the
test has ended, every queue is empty, ``STATUS.DRAIN`` and ``STATUS`` bits
15:8 read 0, and every tenant's ``OUTSTANDING`` reads 0. Memory test
through the registers, in the integration notes, gives the order of the
reads that shows this.

The sign-off bench runs the test only on fault-free macros, where it passes
whatever it reads. We therefore have a testbench of our own,
``tests/checks/mbist_fault_tb.sv``, which ``make check-mbist`` and CI run. It
starts the test through a partition's control port as software does, and
swaps the macro model for one that carries a single fault in one named
instance. A fault-free run must end with ``DONE`` set and ``FAIL`` clear, and
every faulty run with ``FAIL`` set and the faulty macro's index in
``MBIST_STATUS``. The faults are:

- stuck-at-0 at one bit of one row, in each of the nine macros in turn, so
  that every index is seen
- stuck-at-1, in one queue bank macro and in the tag table
- inverting coupling, in which a transition of a bit in row ``r`` inverts
  the same bit of row ``r+1``, in one bank macro and in the tag table
- forcing coupling, in which a rising bit in row ``r`` clears the same bit of
  row ``r+1``, in one bank macro and in the tag table (found only by the
  descending elements)
- an address fault, in which a second address reaches one row for both read
  and write, in one bank macro and in the tag table

The check is seen to fail on a copy of the test whose read issue is tied low
(``make check-cases``). The same change survives the sign-off's mutant run.

Each fault sits at one chosen row and bit, not at every one. The testbench
runs on the RTL only, not on the final netlist, and with one faulty macro at
a time, so the choice among several failing macros is not checked. Faults in
the wrapper's port multiplexers or in the test logic itself, faults of one
port's decoder alone, coupling between rows further apart or between bits of
one row, linked faults and data retention are not modelled.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``steer_xbar``
     - two-entry skid at each network port, a registered stage up the spine,
       the eight output arbiters (8-way round robin) and muxes at mid-spine,
       and a two-entry output stage at mid-spine for each link port, which
       drives its partition's west pins
   * - ``cpl_merge``
     - per partition a credit check on its registered completion output; per
       pair of partition and network port a four-place completion queue at
       mid-spine; per network port an 8-way round robin over the partitions,
       an output stage at mid-spine and a two-entry skid at the network pin
   * - ``ahb_slave``
     - 32-bit AHB-Lite slave on ``hclk``, one transfer at a time, wait states
       while the bridge works
   * - ``ctl_bridge``
     - four-phase request and acknowledge with held data between ``hclk``
       and ``link_clk``, then a registered request to one partition's control
       port or to the top's link-side registers
   * - ``timestamp``
     - 32-bit free-running counter on ``link_clk``, with registered copies of
       equal depth to every partition
   * - ``reset_sync``
     - three-flop synchronizer, one per clock

Every long spine wire starts at a register but one. The push into a
completion queue at mid-spine starts at the merge's credit check beside the
partition, which works on the partition's registered ``cpl_out`` valid and
data, and runs about 400 um to the queue's clock gates. Its budget is derived
under Port budgets. Each stage that remains is there for a wire or a block of
logic that fills its cycle. The slacks below are
from the routed top of run T3 at SS.

* The crossbar's pin stage sits beside each network pin, because the
  ``net_req`` budget of 0.45 ns leaves about 0.52 ns of the cycle after
  uncertainty, too little for any wire up the spine.
* Its spine stage ends the wire up the spine, up to about 400 um from a
  network pin to mid-spine (+0.49 ns of slack). The arbiter and the 8:1 mux
  of 128 bits behind it take about 0.67 ns of their own (+0.10 ns), so the
  wire and the mux cannot share a cycle.
* Its output stage, after the mux at mid-spine, drives the partition's
  ``req_in`` pins up to about 480 um away. The partition's port register and
  skid end that wire, so no stage is needed at the partition.
* The merge's credit check sits beside each partition and works on the
  partition's registered ``cpl_out`` valid and data. Its ready returns to the
  partition in the same cycle, over about 2 x 100 um.
* The merge's queues sit at mid-spine, and each is written in the cycle of its
  send, up to about 480 um from the partition's pins.
* The merge's output stage follows each network port's arbiter and mux over
  the queue entries (+0.13 ns), and its pin stage ends the wire down the spine
  (+0.49 ns) beside the network pin, for the ``net_cpl`` budget of 0.45 ns.
  The mux and the wire do not fit one cycle together.

Every ready in the crossbar comes from a skid's register, so no request and
grant loop is longer than the mid-spine arbiter block. The merge's one
combinational ready is the credit check beside the partition. The
``link_req`` and ``link_cpl`` ports connect straight to the partitions' east
pins, whose own registers sit at the partition's east edge.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Logic
   * - ``link_clk``
     - ``link_clk``
     - 1.0 ns
     - 10 ns
     - partitions, crossbar, merge, timestamp, link side of the bridge
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave, fabric side of the bridge

* ``link_clk`` and ``hclk`` are asynchronous. The only crossings are the
  register bridge's two handshake lines, its held data (qualified by the
  handshake), the link reset state into ``hclk``, and the reset synchronizers.
* ``func`` holds ``scan_en`` at 0. ``shift`` holds it at 1 with both clocks
  driven by the tester at 100 MHz. There is no clock mux, and no chain mixes
  the two clocks or ends on a synchronizer's first stage.
* Uncertainty is 30 ps for setup and 8 ps for hold in both modes. OCV is 5%
  early and late on cells and nets, and 10% on the macro, which has only a
  typical view.
* Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
  0 C). Power and IR use TT.
* Clock gates are ICG cells behind the wrapper ``clock_gate``, with the test
  enable on ``scan_en``.

Clock distribution
------------------

The top's ``link_clk`` reaches the eight partitions and the spine through a
trunk of its own, and the tree builder works only below the trunk's taps.

* The clock pin drives a BUFx12f beside it, and a wire across the spine to the
  trunk's root at the mid height of the partition column, in the middle of
  the spine (30.2 um from the west edge since release 1.2, 50 um before). From there a one-dimensional H-tree of BUFx12f cells runs north and
  south: the root drives two branches of 194 um (each with a repeater half
  way), each of those two of 97 um, and each of those two of 49 um, which end
  in one tap at the height of each partition's clock pin. Every tap is six
  cells and about 470 um of wire from the clock pin.
* Trunk wires go on M6 and M7 (about 12 ohm/um at the default width, against
  19 on M5) at 0.16 um, five times the default width and the narrowest wide
  wire that those layers allow. The trunk's cells and nets are kept out of
  timing repair.
* Each tap drives its partition's clock pin, about 30 um east, and every register
  and clock gate of the spine nearest that height. The spine's registers sit
  mostly at mid height, so the middle taps carry most of them.
* Below each tap the tree builder balances the spine's registers against the
  partition pin plus the insertion delay that the partition's timing view
  gives (its ``max_clock_tree_path``), with a skew aim of 15 ps. The trees
  behind the 368 clock gates are built first, so that the tap trees balance
  gated and free registers alike.
* Since release 1.2 a BUFx2 stands in front of each partition's clock pin,
  added once the tap trees stand, so that the partitions tick about 25 ps
  (SS) after the spine's registers. See Partition clock offset below.

We match the partitions' internal tree with the spine's own tree, not with
skew between the levels. A top register and a partition register that
exchange data then tick together at both corners, so the partition's west
ports keep their 0.1 ns margin, and every register of the chip sees the same
clock for the port budgets. The spine's tree under a tap is built of the same
buffers as the partition's tree, so the two scale alike from SS to FF. The
cost is that the spine's registers carry the partition's 230 to 250 ps of
internal tree as well.

Each trunk stage drives 50 to 200 um of wire, and takes 40 to 54 ps at SS, so
the trunk costs about as much as a tree built from the clock pin. What it
gives is equal arrival at every tap, within 1 ps, and a structure that does
not move with the spine's logic.

Insertion and skew follow from the stages below. Trunk figures are from the
extracted layout of run T4, and the partition's tree is its own measure.

.. list-table::
   :header-rows: 1

   * - Part of the path (ps)
     - SS
     - FF
   * - Clock pin to the first trunk cell's output
     - 39
     - 19
   * - Five more trunk stages
     - 210
     - 123
   * - Tap to the partition's clock pin
     - 4 to 9
     - 4 to 7
   * - Partition pin to its flops (partition's own tree)
     - 227 to 251
     - 130 to 146
   * - Skew of two tap trees against each other, 15 ps each
     - 30
     - 30
   * - Buffer in front of each partition's clock pin (since release 1.2)
     - 27
     - 15
   * - Gated branches of the spine beyond the tap trees' skew (58 um spine,
       runs T18 and R5)
     - 30
     - 15
   * - Bound on insertion at any ``link_clk`` flop
     - 600
     - 360
   * - Aim for the top's own flops (releases 1.0, 1.1 and 1.3)
     - 540
     - 330

The skew bound stays at 100 ps over every ``link_clk`` flop of both levels,
the margin that the partition's west ports keep. Expected skew is the tap
trees' 15 ps each plus the partition's own 24 ps at SS (17 ps at FF).

Releases 1.0 and 1.1 had a bound of 540 ps (SS) and 330 ps (FF). In the
58 um spine the crossbar's pin stages spread over more height, and the trees
behind their clock gates take up to four levels where they took two, which
the tap trees balance only coarsely, so release 1.2 set the bound at 600 ps
and 360 ps and keeps 540 ps and 330 ps as the aim for the top's own flops.
Release 1.2's top read up to 568 ps at SS on the router's extraction, and
478 to 545 ps on sign-off's, which the flow's final SPEF and every own
measure have used since release 1.3. Runs T28 to T30 of release 1.3, built
on partitions whose west inputs had their buffers at their pins, read 478
to 520 ps at SS and 289 to 317 ps at FF, within the aim. The release run R5,
with the partitions' buffers where placement puts them, reads 483 to 565 ps
and 297 to 341 ps, and misses the aim by 25 ps and 11 ps at the gated
branches. The cause of the difference between the two tops was not found.
A wider clustering diameter for those trees (40 um, run T19) moved the
latest flop 14 ps earlier but put more than 4,400 of the top's flops over
540 ps. Sign-off's own measure of the same registers is the port skew.

Release 1.5's partition tree is longer, 250 to 286 ps at SS and 143 to
172 ps at FF against the 227 to 251 ps and 130 to 146 ps above, and the
release run R7 reads 512 to 553 ps and 312 to 349 ps at the top's flops.
The partitions' latest flop reaches 572 ps at SS and 361.6 ps at FF, 1.6 ps
over the bound, which is open; trees that met it cost the partition's power
goal or the top's setup margin (run record of release 1.5).

Partition clock offset
~~~~~~~~~~~~~~~~~~~~~~

The link ports' inputs into the partitions (``link_req_ready``,
``link_cpl_valid`` and ``link_cpl_data``) count from the mean clock arrival
of the top's registers, taken late, and are captured in the partition, whose
clock pin is taken early. In the 58 um spine the trunk's taps stand 29 um
from the partitions' clock pins, not 51 um, and the tap of ``u_port7``
drives the partition alone. Sign-off of the first routed top at that width
(run T16) missed setup by up to 11.9 ps from ``link_req_ready[7]`` into
``u_port7``, where release 1.1 had met it by 7.1 ps. The partition's own
ports across that boundary had room to spare (run T16, SS):

.. list-table::
   :header-rows: 1

   * - Partition pins
     - Direction
     - Worst setup slack
     - Worst hold slack
   * - ``link_req_ready``
     - in
     - -13.8 ps
     - 112 ps
   * - ``link_cpl_valid``, ``link_cpl_data``
     - in
     - -7.9 ps
     - 122 ps
   * - ``req_in_*``
     - in
     - 89 ps
     - 188 ps
   * - control port
     - in
     - 64 ps
     - 77 ps
   * - ``req_in_ready``
     - out
     - 106 ps
     - 277 ps
   * - ``link_req_*``
     - out
     - 294 ps
     - 133 ps
   * - ``link_cpl_ready``
     - out
     - 325 ps
     - 181 ps

So every partition is clocked one buffer later than its tap tree would have
it (``CTS_BLOCK_DELAY_CELL``, flow/clock_post.tcl): the east inputs gain the
buffer's delay in setup and the outputs lose it, and the loop through
``cpl_out_ready`` starts and ends in the same partition, so it keeps its
slack. The buffer adds to the partitions' insertion and to the chip's skew,
which the bounds above count.

Hold at the network ports
~~~~~~~~~~~~~~~~~~~~~~~~~

An input port's minimum delay of 0 ns counts from the mean clock arrival of
the top's registers, taken at a reference register near that mean. Sign-off
times the reference's clock early and the capture register's clock late,
each over the whole tree, and gives no common-path credit between the two.
Measured on the routed top of release 1.1 (run T6), the early and late
arrivals at one point of the trunk differ by about 7.7% at SS and 7.2% at FF,
so a capture register at the mean sees the clock about 72 ps (SS) and 41 ps
(FF) after the reference. The data must take that long, plus the 8 ps of
hold uncertainty, to reach it:

.. list-table::
   :header-rows: 1

   * - Hold at a network port's capture register
     - SS
     - FF
   * - Mean clock arrival of the top's registers (T6)
     - 471 ps
     - 288 ps
   * - Late capture against early reference, at the mean
     - 72 ps
     - 41 ps
   * - Wire from the pin to a register beside it
     - 20 to 35 ps
     - 12 to 20 ps
   * - Register clocked early enough to need no buffer
     - 39 to 53 ps
     - about 26 ps
   * - Sign-off's port skew: a port register within 5% of the period of the
       mean
     - at most 50 ps
     - at most 50 ps

The crossbar's pin stages sit at mid-spine, where the arbiters are, so the
ports whose pins lie near mid-spine (``u_port2`` to ``u_port6``) reach them
over short wires and need hold buffers on every bit, while the wires of
ports 0, 1 and 7 are long enough. The 58 um spine shortens those wires
further than the 100 um spine did.

Clocking the pin stages' gates ahead of the mean was tried (runs T12 to T15,
recorded with release 1.2). Within the 50 ps port skew, and with the flow's
10 ps hold margin, the bits still needed buffers, the same hold need moved
to the pin stage's launch into the spine stage, and the shifted mean moved
sign-off's reference register, which cost the east ports' setup (up to
-21 ps on ``link_req_ready``) and padded the partitions' ``link_req``
outputs. The top therefore keeps every register on the ordinary tree, and
the network ports keep their hold buffers. The cause is the insertion delay
that the spine's registers carry to match the partitions' internal tree (see
above), times the OCV, against a port skew bound that covers less than that.

The top's scan chains keep each clock gate's flops together, so that a shift
path from one stage to the next mostly stays on one branch of the tree.

Hold margins and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.3 hold is padded only to what sign-off needs plus a stated
margin, and with the kit's hold buffers (HB1xp67 to HB4xp67), which give two
to four times the delay of a BUFx2 in no more area. Setup repair runs with
them barred, so that only hold repair places them, and the router's hold
repair pads no end that already meets its margin.

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Partition
     - Top
     - Reason
   * - Hold repair after the tree and after global routing
     - 10
     - 10, and 20 on ``net_req``
     - covers the estimate: global route reads the network requests' long
       wires to the pin stages up to 25 ps slower than extraction
   * - Hold buffer taken out after detailed routing if it leaves at least
     - 12
     - 8
     - keeps the repair margin's intent on extracted wires
   * - Hold repaired after detailed routing to at least
     - 8
     - 3
     - the partition's own hold reads 4 to 6 ps worse in flat timing of the
       top; the top's hold is sign-off's own figure
   * - Sign-off
     - 0
     - 0
     -

The extra 10 ps on the network requests stands in the flow's constraints
only (``set_input_delay -min -10`` against sign-off's 0). The steps after
detailed routing (flow/hold_eco.tcl) work on the routed layout extracted as
sign-off extracts it: they take out, round by round, the hold buffer of each
chain that keeps the trim margin without it, then repair hold to the routed
margin, and route again only the nets whose pins or cells changed.

The network ports' need above stays: the hold cells on input ports are the
top's largest group, 1,052 of the 1,139 in the release run R7 (1,018 on
``net_req``), within release 1.3's aim of 1,600. The west inputs' buffers
stand at their pins (see Timing views in the integration notes), so each
network bit's wire to its pin stage is driven inside the level.

Port budgets
------------

The top's budgets are the specification's:

.. list-table::
   :header-rows: 1

   * - Top prefix
     - Direction
     - Budget outside the block
     - Clock
     - Edge
   * - ``net_req_``
     - descriptors in, ready out
     - 0.45 ns
     - ``link_clk``
     - west
   * - ``net_cpl_``
     - completions out, ready in
     - 0.45 ns
     - ``link_clk``
     - west
   * - ``link_req_``
     - descriptors and tags out, ready in
     - 0.40 ns
     - ``link_clk``
     - east
   * - ``link_cpl_``
     - completions in, ready out
     - 0.40 ns
     - ``link_clk``
     - east
   * - ``ahb_``
     - AHB-Lite both ways
     - 1.0 ns
     - ``hclk``
     - west
   * - ``scan_``
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 2.0 ns
     - both, in ``shift``
     - west

The partition's budgets are the team's and follow from the top's wires. Its
east ports connect straight to top pins with 0.40 ns budgets. The top adds its
port buffer and wire, about 20 ps, and times these ports against the mean
clock arrival of its own registers, which the partition's registers miss by
some tens of ps either way across the corners, because the top's tree
balances the partition's latest clock pin. The east ports are therefore
budgeted at 0.45 ns outside the partition, and the east inputs' hold paths
are padded for 20 ps before the clock. At 0.40 ns the first top with the full
power grid missed setup by 7.7 ps from ``link_req_ready[4]`` into ``u_port4``,
and without the padding a later top met hold there by only 0.1 ps.

The control port, ``ts_value`` and ``link_rst_n`` connect to bridge,
timestamp and reset registers in the spine, about 100 um away. A flop's
clock-to-output, a repeated 100 um wire and the partition's pin buffer come to
about 0.25 ns at SS, so these ports are budgeted at 0.35 ns outside the
partition, with 0.1 ns kept as margin.

The descriptor and completion ports have no register beside the partition.
Their budgets come from the floorplan and from the routed top of run T3, in
which the crossbar and the merge still had their edge stages:

* The crossbar's output stages sit at mid-spine, 385 um above the die's
  south edge. Partition ``p`` starts 2.16 + 97.2 p um up, and its ``req_in``
  pins lie 70 to 83 um above that, so the wire runs about 310 um south to
  ``u_port0`` and 380 um north to ``u_port7``, with up to 100 um across the
  spine. That is up to about 480 um.
* In T3 the 350 um hop from an output stage to an edge stage took about
  160 ps beyond the flop's 121 ps clock-to-output, or 0.45 ps per um of
  repeated wire at SS. A 480 um wire therefore takes about 215 ps.
* The top's registers are clocked up to about 30 ps later than the mean of
  the partition's (492 to 526 ps against 472 to 514 ps in T3).
* The merge's credit check sits beside the partition, where the edge stage
  stood, 100 um (45 ps) from the pins. In T3 the path from the edge stage's
  flop took 196 ps to the check's ready, 274 ps to the send and 587 ps to the
  credit counters, which need 31 ps of setup. That path had +0.23 ns of slack
  and was never repaired. The queue writes at mid-spine need about the same
  after the pin: the 215 ps wire, the 274 ps to the send, about 100 ps of push
  decode and 66 ps of clock-gate setup.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - Outside the partition
     - Derivation
   * - ``req_in_valid``, ``req_in_desc``
     - in
     - 0.45 ns
     - 30 ps later clock, 121 ps clock-to-output and the 215 ps wire make
       0.37 ns, and 80 ps is kept as margin
   * - ``req_in_ready``
     - out
     - 0.50 ns
     - the 215 ps wire, then about 190 ps of the output stage's control and
       66 ps of clock-gate setup (T3) make 0.47 ns, and 30 ps is kept as
       margin
   * - ``cpl_out_valid``, ``cpl_out_data``
     - out
     - 0.70 ns
     - 45 ps of wire and 587 + 31 ps to the credit counters make 0.67 ns,
       and 30 ps is kept as margin
   * - ``cpl_out_ready``
     - in
     - 0.56 ns
     - the partition's 270 ps to its pin that the output budget leaves,
       then 45 ps out, 196 ps through the credit check and 45 ps back

``cpl_out_ready`` closes a combinational loop through the top: the
partition's completion register, its pin, the credit check and back. The
partition's own part of it (270 ps to the pin and 410 ps from the pin to its
registers) and the top's part (about 290 ps) fill the cycle. The loop keeps no
margin beyond what the top's repair can take off the credit check, which was
placed in T3 without any timing pressure.

We placed the partition at commit f9b05e6 with these budgets (ideal clocks,
wires estimated from the placement, SS). Its worst setup slack is +10.9 ps,
and the west ports meet their budgets with the slacks below. The completion
port is the tight one. Its slack must still cover the clock tree's skew and
the routed wires, which this check does not see, so the routed partition
must be timed again before the budgets are taken as met.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Slack after placement
   * - ``req_in_valid``, ``req_in_desc``
     - +91 ps
   * - ``req_in_ready``
     - +186 ps
   * - ``cpl_out_valid``, ``cpl_out_data``
     - +25 ps
   * - ``cpl_out_ready``
     - +43 ps
   * - control port, ``ts_value``, ``link_rst_n``
     - +62 ps

Floorplan
---------

Partition
~~~~~~~~~

The outline is twice as wide as tall at 53% utilization, where utilization is
standard cells, taps and macros over the core. The first estimate was 26,000
instances at about 0.14 um\ :sup:`2` each (a fifth are scan flops at
0.36 um\ :sup:`2`), or 3,600 um\ :sup:`2`, plus 2,530 um\ :sup:`2` of macros
(nine of 8.36 x 33.6 um). At 53% that is a core of about 11,600 um\ :sup:`2`,
or 152 x 76 um. The frozen partition is 48% larger than that estimate (see
Sizes), and the outline below comes from its netlist.

The outline was fixed at RTL freeze from the frozen netlist at 12 tenants:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - Standard cells, flops counted as their scan twins
     - 4,867.8
   * - Macros, nine fakeregfile_128x64
     - 2,528.1
   * - Well taps, as placed
     - 34.7
   * - Total
     - 7,430.6
   * - Core at 53%, 167.508 x 83.700 um (310 rows)
     - 14,020.4

The die adds a 1.08 um margin on each side, 169.668 x 85.860 um. After the
clock tree, hold repair and port buffers the routed partition stands at 55.9%.

* The nine macros form one row along the south edge, all in orientation R180,
  so that their pins face east and their read data sit at the north end next
  to the logic: banks 0 to 3 from west to east (low half, then high half), and
  the tag table at the east end beside the completion logic. Channels of about
  8 um between macros carry only routing. Hold buffers for macro inputs sit at
  the channel mouths.
* Logic fills the north half, flowing west to east: ingress and write path,
  then tenant state and the arbiter, then the bank mux, tag allocation, egress
  and completion.
* Descriptors enter on the west edge and leave on the east edge; completions
  travel the other way.
* The grid has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every
  5.4 um, with M5 straps every 1.8 um over the macro row. Supply pins are the
  M6 straps. Signals route through M6.
* Each macro's clock buffer stands 4 um west of its channel mouth and 2 um
  above the macro, clear of the macro's hold buffers at the mouth.

Top
~~~

The eight partitions are stacked in one column, ``u_port0`` at the south,
with channels of 12 um or less, and the spine on the west. A strip on the
east edge holds the link ports' buffers. The partitions sit on a 2.16 um
grid, so that their M4 pins stay on the top's tracks, which leaves channels
of 11.34 um. Network ports sit on the west edge at the height of their
partition, and link ports on the east edge in line with their partition's
pins.

The top's outline follows from the partition column, the spine and the strip,
not from a utilization target. The column is fixed by the partition. The
spine's width is set by the wires that run north and south in it, and the
strip's by the rows that its buffers need.

Wires across the spine
^^^^^^^^^^^^^^^^^^^^^^

Releases 1.0 and 1.1 had a 100 um spine, sized from about 1,500 wires on M5
and M7 alone at half of their tracks. We counted the signal wires of the
routed top of release 1.1 (run T6) that cross horizontal cuts at each
partition's mid height and in each channel (scripts/cut_wires.py). The
busiest cuts lie at mid-spine, where the crossbar's output arbiters and the
merge's queues sit:

.. list-table::
   :header-rows: 1

   * - Cut (T6)
     - M3
     - M5
     - M7
     - Wires
   * - ``u_port1`` mid height
     - 227
     - 213
     - 128
     - 568
   * - ``u_port2`` mid height
     - 367
     - 371
     - 223
     - 961
   * - ``u_port3`` mid height
     - 750
     - 717
     - 416
     - 1,883
   * - channel between ``u_port3`` and ``u_port4``
     - 745
     - 692
     - 368
     - 1,805
   * - ``u_port4`` mid height
     - 503
     - 621
     - 404
     - 1,528
   * - ``u_port5`` mid height
     - 411
     - 423
     - 231
     - 1,065
   * - ``u_port6`` mid height
     - 320
     - 334
     - 148
     - 802

The router used M3 as much as M5, and no wire ran over the column. The
north-south tracks of the spine, beside the straps, are:

* M3 at a 36 nm pitch, 27.8 tracks per um, with no straps.
* M5 at a 48 nm pitch, 20.8 per um, less a pair of 0.12 um straps every
  5.4 um, which leaves 19.3 per um.
* M7 at a 64 nm pitch, 15.6 per um, less a pair of 0.544 um straps every
  10.8 um, which leaves 13.7 per um.

That is 60.8 tracks per um in all. The 100 um spine of T6 thus had 6,080
tracks, and its busiest cut used 31% of them, or 33% with the 105 clock wires
that cross it as well. The global router keeps back a quarter of every layer
for the detailed router, so that share was 44% of what the global router may
use. Its congestion on T6 (16% of M3, 15% of M5 and 8% of M7 in use over the
die, 6 gcell edges over capacity after its last pass) peaked at 103% in a few
gcells at mid-spine, among the pins of the arbiters and muxes, while the cuts
through those gcells averaged about a third. The peaks come from the cells'
pins, whose density the placer sets, not from the buses that pass.

We therefore allow the busiest cut 55% of the tracks, about three quarters of
what the global router may use, and keep the rest for the cells' own wiring
on M3 and the turns into the channels. 1,988 wires with the clock at 55% of
60.8 tracks per um need 59.4 um, and 1,883 without it 56.3 um. The spine is
58.32 um (135 sites of 0.432 um), at which the busiest cut uses 53% of the
tracks without the clock and 56% with it. That is above the aim by the clock
wires, so the width was judged at global and detailed route before it was
taken:

.. list-table::
   :header-rows: 1

   * - Run
     - Spine
     - Edges over capacity after global route
     - Tightest gcells
     - Detailed route
   * - T6 (release 1.1)
     - 100.0 um
     - 6
     - 103%
     - no violation
   * - T10
     - 58.32 um
     - 136, none short of the real tracks
     - 110% over 0.9% of the die
     - no violation
   * - T11
     - 64.8 um
     - 113, none short of the real tracks
     - 108% over 0.4% of the die
     - not run

The overflow at 58.32 um lies beside the west edge at mid-spine, among the
crossbar's pin and spine stages, and a spine 6.5 um wider removed little of
it, which shows that the cells there set it, not the width. Every edge over
capacity still fits the real tracks, and detailed routing ended with no
violation.

The release layout (run T18, with the credit checks fenced beside the
partitions) ended global routing with 7 edges over capacity. Its busiest cut
lies at ``u_port4``'s mid height, with 2,200 signal and 64 clock wires, 64% of
the spine's north-south tracks, more than the count from T6 foretold because
the mid-spine logic spreads over more height in the narrower spine and more
of its local wires cross the cut. It routed with no violation.

Over the column the partitions route through M6, so M7 is the top's between
its straps: 169.67 um at 13.7 tracks per um is 2,320 tracks, which a wire
reaches by turning in a channel on M4 and M6 (390 tracks across an 11.34 um
channel). This is the reserve if the spine's busiest cuts fill. The count
above is the spine's own demand, so the reserve is not counted in its width.

Cells of the spine
^^^^^^^^^^^^^^^^^^

The spine's cells in T6 come to 9,950 um\ :sup:`2` with taps, hold and port
buffers: 9,323 um\ :sup:`2` of logic and repeaters, 272 of hold buffers,
65 of port buffers and 290 of taps. About 8,300 um\ :sup:`2` of it lies in
the 240 um of height around mid-spine, where the 100 um spine was 35 to 48%
full. In a 58.32 um spine at the placer's density target of 60%, the same
cells take about 240 um of height, and the spine as a whole is 22% full
(9,950 of 44,750 um\ :sup:`2`).

East strip
^^^^^^^^^^

The strip holds the 1,368 link-port buffers (101 um\ :sup:`2`) and its taps,
about 1% of its area, and the wires that cross it run east and west,
171 for each partition, under 3% of the M2 and M4 tracks beside the
partition. Its width is therefore set by rows. The tap command gives no taps
to a row narrower than 14 um, and the rows stop 2 um beside each partition,
so the strip is 16.2 um wide.

Outline
^^^^^^^

With the frozen netlists the top is:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Releases 1.0 and 1.1
   * - Spine, column and strip
     - 58.32 + 169.668 + 16.2 um
     - 100.0 + 169.668 + 20.0 um
   * - Die
     - 246.672 x 769.500 um, 189,814 um\ :sup:`2`
     - 292.032 x 769.500 um, 224,719 um\ :sup:`2`
   * - Core
     - 244.512 x 767.340 um, 187,624 um\ :sup:`2`
     - 289.872 x 767.340 um, 222,430 um\ :sup:`2`
   * - Eight partitions, as placed blocks
     - 116,542 um\ :sup:`2`
     - 116,542 um\ :sup:`2`

The core's width is the three widths rounded up to the 0.432 um site, and the
die adds 1.08 um on each side. The top's own sign-off configuration holds the
die to 190,000 um\ :sup:`2` (goal ``die_area_um2``).

The grid has M1 and M2 rails, M5 straps every 5.4 um and M6 straps every
5.4 um over the spine and the strip, and M7 straps every 10.8 um across the
whole die, which land on the partitions' M6 pins. M5 and M7 both run north, so
the M6 straps are what joins them. M8 and M9 carry power only, in 2 um straps
(the widest the kit allows) 12.5 um apart per net, and a pair of M9 straps is
centred on each bump column of the 50 um checkerboard, so that both nets have
a strap under every 16 um pad. The first M8 pair lies 11 um above the core's
lower edge, so that u_port0's southern strip does not reach the bumps over M7
alone. Over the partitions the top uses M7 for straps and signals.

The bump array starts half a pitch (25 um) from the die's south and west
edges, which leaves 44.5 um to the north edge and, on release 1.2's die of
246.672 um, 21.7 um to the east edge (17 um before). The narrower die has
five bump columns where it had six, 75 bumps in all, of which four stand over
the partition column (three before). On
the T3 layout with this grid, an array centred on the die (34.75 um and 21 um
margins) raised the worst drop of the spread-current check from 1.06% to 1.49%
on VDD, because u_port0's southern strip then lies farther from the first bump
row. The array therefore keeps its origin. On release 1.2's layout (run
T18) the spread-current check reads 1.189% on VDD and 1.163% on VSS, against
1.060% and 1.167% in release 1.1, and the whole block at 1.25 times virus
power 1.718% and 1.692% against 3%.

Power and IR drop
-----------------

Static drop is linear in current, so 3% at 1.25 times the power-virus power
is 2.4% at that power. The levels' drops add, so the partition is given 0.5%
and the top 1.9%. Each SRAM macro is taken at 1.5 mW at the power-virus load,
an estimate, since the macros have no characterized power. The platform's
Liberty view of the macro gives its clock pins a placeholder energy of about
5.5 mW at 1 GHz, so sign-off reads a copy of the view without it, and each
macro counts with the 1.5 mW alone. The power-virus
workload is the bench's ``workload`` run: every port and tenant issues back to
back with random descriptor bits and a new destination permutation every
cycle, so each cycle one bank of each port is written and another read.

Since release 1.3 each level's power on the workload may not exceed release
1.2's (21.81 mW for the partition and 190.30 mW for the top, run R3), a goal
in each level's sign-off configuration. The partition keeps its input
buffers where placement puts them: with its west inputs' buffers at their
pins, the buffers drive the wires to the logic, whose switching power then
counts in the partition, and it read 21.829 mW (run P15). Moving cells with
150 ps of setup slack to the regular threshold after routing saved only
0.004 mW of that (run P16).

Scan
----

Full scan: every flop but the synchronizers' first stages is a scan flop in
a chain. The partition has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``), the top
sixteen of its own, fifteen on ``link_clk`` and one on ``hclk``. Chains are
stitched by location after global placement and hold about 1,500 flops or
fewer each. ASAP7's scan flop has only an inverted output, so a chain inverts
at every odd stage; the shift test accounts for it.

Spare cells and metal-only changes
----------------------------------

A fix found after tape-out most often touches control logic, not data paths:
a decode or an enable in a register slave, a grant term of an arbiter, the
limit of a counter or the next state of a state machine. Spare cells are
spread over that logic at both levels, so that such a fix costs new metal
masks and not a new base.

* In the partition: the register slave (``control_regs``), the issue
  arbiter, tenant state and rate control (``tenant_state``, ``aimd``),
  completion, the queue control of ingress and egress, and the memory test.
* At the top: the register slave and the bridge (``ahb_slave``,
  ``ctl_bridge``), the time base (``timestamp``), and the crossbar and the
  merge with their arbiters.

Each cluster holds the cells that such fixes take:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - a term added to a decode or an enable
   * - ``INVx1``
     - 2
     - the polarity of a select or an enable
   * - ``BUFx2``
     - 1
     - a moved load, or delay on a short path
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 select or a two-term decode in one cell
   * - ``SDFHx1``
     - 1
     - a new state bit or a pipeline stage
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's own input ties, and constants for a fix

A cluster is 12 cells, 1.254 um\ :sup:`2` and 4.64 um of row. The AOI and
OAI inputs are tied to the cluster's high tie and all other inputs to its low
tie, the flop's clock and scan pins included. Outputs stay open. The clusters
are placed after the scan chains are stitched and before the clock tree, so
no spare flop joins a chain or the tree. Every spare but the flop is under
dont_touch, and all keep their names (``spare_N_ROLE``) to the final netlist.

The core is cut into squares, and each square that holds cells of the logic
above gets one cluster at the mean place of those cells. A fix then finds a
cluster within about one square's side of any register of that logic, wire
distance. The side is chosen so that the spares come to about 1.5% of the
level's cells:

* Partition, 16 um squares. The logic covers the north half of the core and
  the channel mouths, 46 squares in run P8, so 46 clusters or 552 cells
  against the 37,673 of the routed partition without spares (1.5%). A detour
  of 2 x 16 um on M3 and M4, about 0.6 kohm and 6 fF at 20 ohm/um and
  0.2 fF/um, costs an x1 spare gate roughly 10 to 15 ps at SS, which most
  control paths have to spare.
* Top, 30 um squares. The spine's control and the registers beside each
  partition cover 57 squares in run T6, so 57 clusters or 684 cells against
  56,345 (1.2%). A detour of 2 x 30 um costs about twice the partition's,
  which the spine's control paths, mostly one register to the next within
  the spine, can take more easily than its port paths. In the 58 um spine
  of release 1.2 the same logic covers 45 squares, so 45 clusters or 540
  cells (run T18), and 44 squares in release 1.5 (run T32).

.. figure:: figures/qos_port_spares.svg

   Spare clusters (red) over the registers of the control logic (grey) and
   the macro row of the partition, run P8. doc/figures/qos_regulator_spares.svg
   shows the top of run T18 in the same way.

The own check ``make check-spares`` holds every register of that logic within
20 um of a cluster's centre in the partition and 40 um at the top, which
leaves room above the measured 16.6 and 31.7 um (runs P8 and T18) for a
cluster that legalization moves. The spares add 57.7 um\ :sup:`2` (0.41% of
the core) to the partition and 56.4 um\ :sup:`2` (0.03%) to the top, and their
leakage is below 0.1 uW at each level, since all are RVT cells that never
switch.

The version field
~~~~~~~~~~~~~~~~~

``TOP_ID`` reads 0x5153 in bits 31:16 and the release in bits 15:0. Each
version bit comes from a pair of tie cells,
``u_ahb_slave.g_version[i].u_bit.u_high`` and ``.u_low``, kept by name through
synthesis and layout. The bit is wired to the cell that its value names, and
the other stands beside it with its output open. A metal-only change moves a
bit by wiring it to the other cell of its pair.

Release 1.0 read 0x0100. Release 1.1 read 0x0101, as the layout of 1.0's
successor base changed by wiring alone, with its RTL and model patched in a
copy. Release 1.2 is a new base in every layer, so the field moves in rtl/
and the model to 0x0102 (see RTL freeze), and the release carries no ECO of
its own. Release 1.3 is again a new base and reads 0x0103. Release 1.4 read
0x0104 by a metal-only change of 1.3's top: bits 0 and 1 moved to their low
ties and bit 2 to its high one. Release 1.5 is a new base of both levels and
reads 0x0105 from rtl/. The change lists and patches of releases 1.1 and 1.4
build from those releases' commits.

The ECO stage
~~~~~~~~~~~~~

A release after the base consists of patches to the RTL, model and bench,
and change lists for each level's layout, all in eco/. ``make eco-rtl``
copies rtl/, model/ and tb/ and applies the patches to the copy, and ``make
synth-port-eco`` and ``make synth-top-eco`` synthesize it for the sign-off's
reference. ``make eco-port`` and ``make eco-top`` open the level's routed
base, apply its change lists in the order that the Makefile gives, and fail
if a list adds or removes a cell. Each list first checks that it finds the
state it expects, and finds nets and cells by query: a register by its RTL
name, a spare by its cluster and role, the reset by its tree from the port,
a clock leaf by the registers it clocks.

The stage then routes again every net whose pins changed. All other wires
are marked fixed while the router works, so that it routes around them and
moves none: left free, it moved 60 neighbouring nets by short jogs on
release 1.4's partition. The router's wire values are not loaded, since with
them and no timing the router did not close the route of a reloaded
database (over 1,000 violations for 40 nets). The stage writes the database,
and the flow's final steps write the DEF, netlist and GDS, the SPEF as
sign-off extracts it, and the timing in each mode and corner, as the flow
variant ``eco``. The partition's ECO also gets its own timing views
(``make views-port-eco``), which the top's ECO is timed with, and the
hand-off views of both levels are written from the ECOs.

When the Makefile names no change list for a level (``PORT_ECO_CHANGES``,
``TOP_ECO_CHANGES``), its final layout is the base, and ``make signoff`` runs
only the base's sign-off there.

The base and the ECO of each level have sign-off runs of their own, from one
configuration with the variant ``base`` or ``eco``. An ECO's run reads the
patched RTL and the netlist synthesized from it, and its ``[frozen]`` section
holds the layout to the base: the same cells in the same places, the same
pins, pin order, outline and clock tree (the partition lists its spare flop,
which joins a leaf, under ``except``). Its own targets are no cell added or
removed and no more nets routed again than the change lists change.

Release 1.4
~~~~~~~~~~~

Release 1.4 built ``STATUS.DROP_SEEN`` from one spare flop and 22 spare
gates in five clusters of the partition, and moved ``TOP_ID``'s version
field by three tie swaps at the top, on release 1.3's routed layouts. Its
patches, change lists and sign-off configurations stay in eco/ and build at
commit 1fc2415 (run record of release 1.4). Release 1.5 is a new base whose
RTL holds the bit as a register of ``control_regs``, stitched into a scan
chain like every other flop, so the layouts of this checkout carry no ECO.
