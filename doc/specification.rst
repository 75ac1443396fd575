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
     - Planned size
     - Macros
   * - top
     - ``qos_regulator``
     - 1
     - 16,000 own instances
     - none
   * - partition
     - ``qos_port``
     - ``u_port0`` to ``u_port7``
     - 26,000 instances
     - 9 x ``fakeregfile_128x64``

``TENANTS`` (tenants per port) is the parameter that sets the size. It may be
12, 16, 20 or 24, so that each of the four banks holds the same number of
tenants. It is chosen after the first synthesis to bring the placed partition
nearest 26,000 instances.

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
     - ``link_cpl`` port register with a two-entry skid, tag check and
       release, tag-table read, round trip, window release, completion out to
       the west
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
     - 32,768
     - window, set by the AIMD update
   * - ``rtt_avg``
     - 16
     - 0
     - moving average of the round trip

A tenant's descriptor length is stored in the bank and is not known at the
pick. The pick therefore reserves 256 bytes against the tenant's tokens,
outstanding bytes and deficit, and the settlement two cycles later, once the
bank read has returned the true length ``len``, gives back ``256 - len``.

Every cycle the state moves as follows, all from registered values:

* Refill: ``tokens`` becomes ``min(tokens + RATE, BURST)``; a bucket above
  ``BURST`` (after a ``BURST`` write) is left alone.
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
     - read data, bank mux, data register; settlement with the true length
   * - 5
     - tag allocated, tag-table write registered, east output register loaded
   * - 6
     - ``link_req_valid`` high: issue

Tags and round trip
-------------------

The tag table holds 128 entries. An entry holds the issue timestamp (20
bits), tenant, length, source network port, the write bit and the transaction
id. Free tags are a 128-bit vector. Its find-first is computed on the next
value of the vector (with this cycle's allocation cleared) and registered, so
a tag is never handed out twice. A tag released by a completion is handed to
the allocator in the cycle it is released. A tag's lifetime is therefore the
round trip that the block measures: from the cycle the tag is allocated with
its timestamp to the cycle the completion releases it, ``L + 2`` cycles for a
link latency of ``L``. With 128 tags a port carries one descriptor per cycle
for round trips up to 128 cycles.

The tag-table write of a new owner is registered and lands on the edge after
the allocation, so it always follows the completion's read of the same row.

The ``link_cpl`` port register has a two-entry skid, so ``link_cpl_ready``
comes from a register and completions run at one per cycle.

Round trip and window
---------------------

A completion's round trip ``rtt`` (the timestamp difference modulo
2\ :sup:`20`, held at 65,535) updates its tenant's average:

``rtt_avg = rtt_avg + ((rtt - rtt_avg) >>> 3)``

with a signed difference and an arithmetic shift.

The epoch counter counts ``EPOCH`` cycles (at least 256, twice the longest
round trip that the block is sized for, so that each update sees the effect of
the previous one). At the end of each epoch the ``aimd`` unit visits the
tenants in order, one per cycle:

* if ``rtt_avg <= RTT_TARGET``, ``window = min(window + AI_STEP, WIN_MAX)``;
* otherwise ``window = max(window - (window >> MD_SHIFT), WIN_MIN)``.

``WIN_MIN`` is at least 256, so a tenant can always issue.

Resets and drain
----------------

Every flip-flop has a synchronous reset or none: no ASAP7 scan flop has an
asynchronous one. The top's reset pins are asynchronous. Each is synchronized
by three flops in its own domain, then distributed through registered stages.
``qos_port`` receives the distributed link reset on its own ``link_rst_n``.

A link reset alone clears the partitions, crossbar, merge, timestamp and the
link side of the register bridge. A fabric reset alone clears the AHB slave
and the fabric side of the bridge. The minimum lengths (64 ``link_clk``
cycles, 32 ``hclk`` cycles) cover the synchronizers, the distribution stages
and the return of the bridge handshake to idle. After a link reset each
partition drains for 1,024 cycles, as the interface note describes.

The register bridge is a four-phase request and acknowledge. Each side resets
its copy of the other side's line to busy, so a new handshake starts only when
both lines have been seen low. The held address, control, write data and read
data registers have no reset and change only when a new handshake may start,
so a reset on one side never presents a half-cleared request to the other.
The link reset state is synchronized into ``hclk``; while it is set,
link-side accesses end with ERROR.

Memory test
-----------

``MBIST_CTRL`` starts a March C- test of all nine macros in parallel, with
all-zero and all-one backgrounds: up (w0); up (r0, w1); up (r1, w0); down (r0,
w1); down (r1, w0); up (r0). The test owns the macros' ports while it runs,
and the port accepts and issues nothing. Queue and tag-table contents are lost,
so software runs it only on an idle port. ``MBIST_STATUS`` holds the result
until the next start.
