Interface
=========

This note gives what is seen at the ports and registers of ``qos_regulator``
and of its partition ``qos_port``. It is written to verify from: every
number a testbench needs is given here once, and the rules for requests that
meet on one tenant, bank, tag, crossbar output, completion port or register
are stated with their outcome.

``TENANTS`` is the number of tenants per port. All figures below are for the
configured value; the register map is laid out for up to 24 tenants.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Function
   * - ``link_clk``
     - clock, 1.0 GHz
     - partitions, crossbar, completion merge, timestamp, link side of the
       register bridge
   * - ``hclk``
     - clock, up to 500 MHz
     - AHB-Lite slave and the fabric side of the register bridge
   * - ``link_rst_n``
     - reset, active low
     - resets everything on ``link_clk``
   * - ``hresetn``
     - reset, active low
     - resets everything on ``hclk``

The two clocks are asynchronous to each other. ``hclk`` may run at any
frequency up to 500 MHz. Either clock may stop and restart while no reset is
asserted, and traffic and register accesses resume where they stopped. Both
clocks must run while either reset is asserted, because every reset is
synchronized by three flops in its own domain and then distributed through
registered stages.

Each reset may be asserted and released at any time, alone or together with
the other. ``link_rst_n`` must stay low for at least 64 cycles of
``link_clk`` and at least two cycles of ``hclk``, and ``hresetn`` for at
least 32 cycles of ``hclk``. The second bound on ``link_rst_n`` is the longer
one only while ``hclk`` runs below 31.25 MHz. A shorter link reset can pass
unseen on the ``hclk`` side, and a register access crossing to the link side
at that time then never ends.

A reset reaches the reset inputs of the logic at the fifth rising edge of its
clock after the pin changes, in both directions (three synchronizer stages and
two distribution stages), and the logic takes it at the sixth. Edges are
counted here from the first rising edge after the pin changes.

* Every link-side port is closed (``net_req_ready``, ``link_cpl_ready``,
  ``net_cpl_valid`` and ``link_req_valid`` low) from the sixth edge after
  ``link_rst_n`` falls. ``net_req_ready`` and ``link_cpl_ready`` rise at the
  sixth edge after it rises, so the first transfers can take place at the
  seventh. ``link_req_valid`` stays low through the drain below.
* The link side's reset state, which ``TOP_STATUS.LINK_RESET`` shows, is set
  at the sixth edge after ``link_rst_n`` falls and cleared at the 21st edge
  after it rises, so that it also covers the partitions' reset stages. The
  register follows each change at the fourth ``hclk`` edge after it, or at the
  fifth where the change falls close to an ``hclk`` edge.
* While ``hresetn`` is low the AHB slave holds ``ahb_hreadyout`` high with an
  OKAY response, as AHB-Lite requires. Its logic takes the reset at the sixth
  ``hclk`` edge after the pin falls and leaves it at the sixth after the pin
  rises. A transfer whose address phase ends at one of the first five edges
  after the rise gets a two-cycle ERROR response at once and has no effect,
  so no transfer is taken while the logic behind it is in reset.

Link drain
~~~~~~~~~~

A link reset frees every tag, but the link layer may still return
completions of requests issued before the reset. Each partition therefore
drains for 1,024 cycles (``DRAIN_CYCLES``). Counting as edge 1 the first
rising edge at which the partition samples its ``link_rst_n`` high (the sixth
edge after the pin rises), with cycle n ending at edge n:

* ``STATUS.DRAIN`` is set in cycles 1 to 1,024, and a register read whose
  request is on ``ctl_req_valid`` in cycle 1,024 or later returns it as 0.
* ``link_cpl_ready`` rises in cycle 2. A completion accepted at edges 2 to
  1,024 is discarded and not counted, and one accepted from edge 1,025 on is
  judged as usual.
* The partition issues nothing during the drain. The first pick can be made
  in cycle 1,025, so ``link_req_valid`` rises in cycle 1,029 at the earliest.
* Descriptors are accepted on the west edge during the drain and wait in
  their queues.

The link layer must deliver every completion of a request issued before a
link reset by edge 1,024. A memory test holds ``link_cpl_ready`` low while it
runs, so software must not start one during the drain.

A link reset alone does not reset the AHB side. A fabric reset alone does not
reset the link side: a register write that had already crossed to the link
side when ``hresetn`` fell may still land there. An AHB access to a link-side
address while the link domain is in reset ends with an ERROR response and
reaches nothing (see the register bridge below).

Handshakes
----------

Every stream port uses valid and ready. A transfer happens in a cycle in
which both are high at the rising edge of the clock. Once an output's valid is
high, it stays high and its data stay unchanged until the transfer. An output
valid never waits for ready. Inputs are sampled only in transfer cycles, so
the sender may change data while ready is low; a sender that drops valid
before the transfer withdraws the item.

Top level ``qos_regulator``
---------------------------

All descriptor and completion buses carry the eight network or link ports as
one packed vector. Port ``n`` uses bits ``[128*n+127:128*n]`` of a descriptor
bus, ``[32*n+31:32*n]`` of a completion bus, ``[7*n+6:7*n]`` of the tag bus
and bit ``n`` of each valid and ready.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``net_req_valid``
     - 8
     - in
     - link_clk
     - west
     - descriptor valid, per network ingress port
   * - ``net_req_ready``
     - 8
     - out
     - link_clk
     - west
     - descriptor accepted
   * - ``net_req_desc``
     - 1024
     - in
     - link_clk
     - west
     - descriptors; the port field names the destination link port
   * - ``net_cpl_valid``
     - 8
     - out
     - link_clk
     - west
     - completion valid, per network port
   * - ``net_cpl_ready``
     - 8
     - in
     - link_clk
     - west
     - completion accepted
   * - ``net_cpl_data``
     - 256
     - out
     - link_clk
     - west
     - completions; the port field names the link port they came from
   * - ``link_req_valid``
     - 8
     - out
     - link_clk
     - east
     - descriptor valid, per link port
   * - ``link_req_ready``
     - 8
     - in
     - link_clk
     - east
     - descriptor accepted by the link layer
   * - ``link_req_desc``
     - 1024
     - out
     - link_clk
     - east
     - descriptors; the port field names the source network port
   * - ``link_req_tag``
     - 56
     - out
     - link_clk
     - east
     - tag of each issued descriptor
   * - ``link_cpl_valid``
     - 8
     - in
     - link_clk
     - east
     - completion valid, per link port
   * - ``link_cpl_ready``
     - 8
     - out
     - link_clk
     - east
     - completion accepted
   * - ``link_cpl_data``
     - 256
     - in
     - link_clk
     - east
     - link completions
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - west
     - slave select
   * - ``ahb_haddr``
     - 16
     - in
     - hclk
     - west
     - byte address within the block's 64 KB window
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - west
     - transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - west
     - write
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - west
     - transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - west
     - write data
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - west
     - previous transfer has ended on the bus
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - west
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - west
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - west
     - read data
   * - ``scan_en``
     - 1
     - in
     - both
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - 48
     - in
     - both
     - west
     - chain inputs: bits 4p to 4p+3 are the chains of partition p,
       bits 32 to 46 the top's ``link_clk`` chains, bit 47 its ``hclk`` chain
   * - ``scan_out``
     - 48
     - out
     - both
     - west
     - chain outputs, numbered as ``scan_in``

Partition ``qos_port``
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``link_clk``
     - 1
     - in
     - west
     - clock
   * - ``link_rst_n``
     - 1
     - in
     - west
     - synchronous reset, active low, from the top's distribution stages
   * - ``req_in_valid``, ``req_in_ready``, ``req_in_desc[127:0]``
     - 130
     - in, out, in
     - west
     - descriptors from the crossbar
   * - ``cpl_out_valid``, ``cpl_out_ready``, ``cpl_out_data[31:0]``
     - 34
     - out, in, out
     - west
     - completions to the completion merge
   * - ``ctl_req_valid``, ``ctl_req_write``, ``ctl_req_addr[11:2]``,
       ``ctl_req_wdata[31:0]``
     - 44
     - in
     - west
     - register request, one cycle long
   * - ``ctl_rsp_valid``, ``ctl_rsp_rdata[31:0]``
     - 33
     - out
     - west
     - register response
   * - ``ts_value[19:0]``
     - 20
     - in
     - west
     - low bits of the block timestamp
   * - ``link_req_valid``, ``link_req_ready``, ``link_req_desc[127:0]``,
       ``link_req_tag[6:0]``
     - 137
     - out, in, out, out
     - east
     - issued descriptors
   * - ``link_cpl_valid``, ``link_cpl_ready``, ``link_cpl_data[31:0]``
     - 34
     - in, out, in
     - east
     - link completions
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - in, in, out
     - west
     - scan

Formats
-------

Descriptor (128 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``port``
     - on ``net_req``: destination link port; after the crossbar: source
       network port
   * - 7:3
     - ``tenant``
     - tenant within the destination port, below ``TENANTS``
   * - 15:8
     - ``len_m1``
     - transfer length in bytes, less one (1 to 256 bytes)
   * - 16
     - ``write``
     - 1 for a write, 0 for a read
   * - 31:17
     - ``attr``
     - attributes, carried unchanged
   * - 47:32
     - ``txn_id``
     - requester's transaction id, returned in the completion
   * - 111:48
     - ``addr``
     - remote address, carried unchanged
   * - 127:112
     - ``user``
     - carried unchanged

The block changes only the ``port`` field. A descriptor leaves on
``link_req_desc`` with every other bit as it arrived on ``net_req_desc``.

A descriptor whose tenant is ``TENANTS`` or above is accepted and discarded.
It is counted in ``DISCARD_COUNT`` and takes no queue space.

Link completion (32 bits, on ``link_cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - ``tag``
     - tag of the request, as issued on ``link_req_tag``
   * - 8:7
     - ``status``
     - returned to the requester unchanged
   * - 31:9
     - reserved
     - must be zero

A completion is dropped, and counted in ``DROP_COUNT``, when its tag is not
outstanding or its reserved bits are not zero. A dropped completion changes
nothing else.

Network completion (32 bits, on ``cpl_out_data`` and ``net_cpl_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``port``
     - on ``cpl_out``: the network port to return to; on ``net_cpl``: the
       link port (partition) the completion came from
   * - 7:3
     - ``tenant``
     - tenant of the request
   * - 23:8
     - ``txn_id``
     - the request's transaction id
   * - 25:24
     - ``status``
     - from the link completion
   * - 26
     - ``write``
     - from the request
   * - 31:27
     - zero
     -

A completion on ``net_cpl`` port ``n`` always has a request that entered on
``net_req`` port ``n``.

Flow through the block
----------------------

Crossbar
~~~~~~~~

The crossbar steers each descriptor from network port ``n`` to link port
``desc.port`` and writes ``n`` into the port field. Uncontended, a descriptor
accepted on ``net_req`` in cycle ``c`` is presented at its partition's west
edge in cycle ``c + 3`` (``XBAR_CYCLES``). Descriptors from one network port
to one link port keep their order. When several network ports target one
link port in the same cycle, that output takes one per cycle in round-robin
order over the inputs, so which goes first is free. An input whose head
descriptor waits holds the descriptors behind it, even those for other link
ports (head-of-line blocking). Eight descriptors per cycle therefore need
destinations that form a permutation in every cycle. With uniform random
destinations the block carries about five descriptors per cycle.

Partition
~~~~~~~~~

Each partition keeps one first-in, first-out queue per tenant. Descriptors of
one tenant are issued in the order they were accepted. Between tenants the
order follows the deficit round-robin rules of the specification and is
otherwise free. Uncontended, with credit and window, a descriptor accepted on
the partition's west edge in cycle ``c`` is presented on ``link_req`` in cycle
``c + 6`` (``PORT_CYCLES``). The bound is 7 cycles.

Each issued descriptor carries a tag. A descriptor is issued at the edge at
which ``link_req_valid`` and ``link_req_ready`` are both high, and its tag is
outstanding from that edge until a completion with the tag is accepted on
``link_cpl``. No two outstanding descriptors of one port share a tag, and
which free tag is chosen is free. A port has at most 128 descriptors
outstanding. A completion is judged at the edge at which it is accepted, by
the tags outstanding before that edge, whatever happens to it after. The
first completion that arrives with an outstanding tag therefore ends that
tag, whatever its order against other completions, and a completion
accepted at the edge that issues its tag is dropped. A tag presented on
``link_req`` and not yet taken is not outstanding. A tag returns to the free
tags when the completion that ended it leaves the partition's completion
skid, so it may be allocated again in the cycle after that completion is
accepted on ``link_cpl``, or later while ``cpl_out`` is stalled.

The block's round trip of a descriptor is counted from the cycle before it is
first presented on ``link_req`` to the cycle after its completion is accepted
on ``link_cpl``. With a link layer that returns each completion ``L`` cycles
after it accepted the descriptor, the round trip is ``L + 2``, and a port
sustains one descriptor per cycle while ``L + 2`` is 128 or less.

Completions leave the partition in the order they were accepted on
``link_cpl``. Uncontended, a completion presented on a partition's
``cpl_out`` in cycle ``c`` is presented on ``net_cpl`` in cycle ``c + 3``
(``MERGE_CYCLES``). The completion merge takes one completion per cycle into
each network port, in round-robin order over the partitions. Completions from one
partition to one network port keep their order, and between partitions the
order is free. The merge queues completions for every pair of partition and
network port separately (four places each). When the partitions return
completions in the order descriptors arrived, the merge carries eight per
cycle. When backlogged tenants reorder them, each network port is still loaded
at one per cycle on average, and collisions that the queues cannot absorb cost
some rate: about 7.9 per cycle with one standing descriptor per tenant, and
about 7.4 per cycle with uniform random network ports.

The merge takes a completion from ``cpl_out`` straight into the queue of its
network port while that queue has a credit, so ``cpl_out_ready`` follows the
port field of ``cpl_out_data`` in the same cycle and may be high while
``cpl_out_valid`` is low. The partition drives ``cpl_out_valid`` and
``cpl_out_data`` from registers, never from ``cpl_out_ready``.

The queues separate completions by network port only once they have left the
partition. While ``net_cpl_ready[n]`` is low, the merge takes at most eight
completions of one partition for port ``n`` (four in the pair's queue and two
in each of the two stages below it). The stages serve every partition, so a
partition gets fewer than eight when completions of other partitions for port
``n`` reach the stages first. The partition's next completion for port ``n``
then waits on ``cpl_out`` with ``cpl_out_ready`` low, and its later
completions for every other network port wait behind it until port ``n`` takes
a completion. A partition whose next completion is for another port is not
held.

With ``cpl_out_ready`` low a partition accepts up to six completions with
outstanding tags before ``link_cpl_ready`` falls: four go into its completion
queue and two wait in the ``link_cpl`` skid. A dropped completion takes no
place in the queue, so dropped completions are still accepted while the
queue has room, and wait in the skid only behind a full queue.

The network must not make one port's ``net_cpl_ready`` wait for a completion
on another port. That completion can stand behind one for the waiting port in
the same partition, and neither would then move.

A descriptor whose tenant queue is full waits at the head of the ingress and
holds every descriptor behind it, of any tenant. ``req_in_ready`` falls once
the two-entry ingress skid is full, so a port takes up to two descriptors
beyond a full queue (44 of one tenant with 42 entries a queue). While no such
descriptor waits, other tenants' descriptors are taken.

Register bridge
~~~~~~~~~~~~~~~

The AHB-Lite slave serves one transfer at a time. Only word transfers are
supported: a transfer with ``ahb_hsize`` other than 2, or with
``ahb_haddr[1:0]`` not zero, ends with an ERROR response and has no effect.
IDLE and BUSY transfers get a zero-wait OKAY response. A burst is served as a
sequence of single transfers. An access on the ``hclk`` side ends after one
wait state. A decode ERROR (the cases above and ``haddr[15:12]`` above 8),
and the ERROR for a link-side access while the link domain is in reset, also
follow one wait state. The read data of a transfer that ends with ERROR have
no meaning.

``ahb_haddr[15:12]`` selects the target:

.. list-table::
   :header-rows: 1

   * - ``haddr[15:12]``
     - Target
     - Side
   * - 0 to 7
     - partition ``u_port0`` to ``u_port7``, offset ``haddr[11:0]``
     - link
   * - 8
     - top registers
     - ``hclk`` or link, per register
   * - 9 to 15
     - none: ERROR response, no effect
     -

A link-side access crosses into ``link_clk`` by a four-phase request and
acknowledge with held address and data, so it takes several ``hclk`` wait
states. Reads and writes take the same path: while the two clocks keep the
same phase to each other, every access whose address phase the slave takes
at a given ``hclk`` edge with the bridge idle reaches the partition's
``ctl_req_valid`` the same number of ``link_clk`` cycles later, whether it
reads or writes. That number changes by one where the phase moves across
the synchronizer's sampling edge. An access that follows another at once
waits until the bridge's handshake has returned to idle.

While the link domain is in reset (``TOP_STATUS.LINK_RESET`` set) a
link-side access ends with an ERROR response without wait for the link side
and has no effect. An access that is already crossing when the link reset
arrives still ends. It ends with OKAY if the link side completed it before
its logic took the reset, and a read then returns the register's value from
before the reset. Otherwise it ends with ERROR. A write may have landed in
either case, and the reset then returns the register to its reset value.

Within a partition, an offset that names no register reads as zero and
ignores writes, with an OKAY response.

Accesses are carried out in the order they end on the AHB bus. A register
write takes effect before the response of the next access to the same
partition, and before any later read of it.

Registers
---------

All registers are 32 bits wide. Bits not listed read as zero and ignore
writes. Counters wrap at 2\ :sup:`32`.

Top registers (``haddr[15:12] = 8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Function
   * - 0x000
     - ``TOP_ID``
     - hclk
     - RO
     - 0x5153_0105
     - block identifier (bits 31:16, 0x5153) and release (bits 15:0): 0x0105
       in release 1.5, 0x0104 in release 1.4, 0x0103 in release 1.3, 0x0102
       in release 1.2, 0x0101 in release 1.1, 0x0100 in release 1.0
   * - 0x004
     - ``TOP_STATUS``
     - hclk
     - RO
     - 0x1
     - bit 0 ``LINK_RESET``: the link domain is in reset
   * - 0x008
     - ``TIMESTAMP``
     - link
     - RO
     - 0
     - the block timestamp, counting ``link_clk`` cycles since link reset
   * - 0x00C
     - ``SCRATCH``
     - link
     - RW
     - 0
     - no function

Every other offset in the top block is served on the ``hclk`` side. It reads
as zero and ignores writes with an OKAY response, also while the link domain
is in reset. A write to ``TIMESTAMP`` is ignored with an OKAY response.

Partition registers (``haddr[15:12] = p``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``EPOCH``
     - RW
     - 256
     - bits 15:0, the window update period in cycles; writes below 256 are
       raised to 256. A write applies to the epoch under way from the cycle
       after it lands. That epoch ends once it has run ``EPOCH`` cycles, or
       at the edge after the write lands if it had already run as many
   * - 0x004
     - ``STATUS``
     - RO, bit 2 W1C
     - 0x1
     - bit 0 ``DRAIN``, bit 1 ``MBIST_BUSY``, bit 2 ``DROP_SEEN`` (see Drop
       status), bits 15:8 the number of tags outstanding (issued and not yet
       ended by an accepted completion)
   * - 0x008
     - ``ISSUE_COUNT``
     - RO
     - 0
     - descriptors issued on ``link_req``
   * - 0x00C
     - ``CPL_COUNT``
     - RO
     - 0
     - completions accepted with an outstanding tag
   * - 0x010
     - ``DROP_COUNT``
     - RO
     - 0
     - completions dropped (tag not outstanding or reserved bits set)
   * - 0x014
     - ``DISCARD_COUNT``
     - RO
     - 0
     - descriptors discarded for a tenant at or above ``TENANTS``
   * - 0x018
     - ``MBIST_CTRL``
     - RW
     - 0
     - a write with bit 0 set starts the memory test, and other bits are
       ignored. A start while the test runs is ignored, and nothing stops a
       running test. Reads bit 0 as busy. The test is started only on an
       idle port (see Memory test through the registers in the integration
       notes)
   * - 0x01C
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 ``DONE``, bit 1 ``FAIL``, bits 11:8 the first failing macro
       (0 to 7 the queue banks, bank ``b`` low half ``2b``, high half
       ``2b+1``; 8 the tag table). A start clears it. ``DONE`` is set at the
       edge at which ``MBIST_CTRL`` bit 0 falls. ``FAIL`` and the macro are
       set at the first mismatch and kept until the next start. Where several
       macros fail in that compare, the lowest number is given
   * - 0x020
     - ``CONFIG``
     - RO
     - see function
     - bits 4:0 ``TENANTS``, bits 15:8 queue entries per tenant
       (``floor(512 / TENANTS)``)
   * - 0x400 + 0x20·t
     - tenant settings
     - RW
     -
     - see below, for tenant ``t`` below ``TENANTS``
   * - 0x800 + 0x20·t
     - tenant status
     - RO, one RW
     -
     - see below

Tenant settings, at ``0x400 + 0x20·t``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
     - Function
   * - +0x00
     - ``QUANTUM``
     - 11:0
     - 256
     - bytes added to the deficit per round; writes below 256 are raised to
       256
   * - +0x04
     - ``RATE``
     - 8:0
     - 256
     - bytes added to the token bucket every cycle
   * - +0x08
     - ``BURST``
     - 15:0
     - 4096
     - token bucket ceiling in bytes. From 512 on, a backlogged tenant
       reaches ``RATE``, or one descriptor a cycle where that is less. A
       smaller bucket can hold it below: with 256-byte descriptors, ``RATE``
       511 and ``BURST`` 0 give 128 bytes a cycle, and with 17-byte
       descriptors, ``RATE`` 5 and ``BURST`` 100 give 3.4 (run S1)
   * - +0x0C
     - ``WIN_MIN``
     - 15:0
     - 256
     - lowest window that a decrease leaves, in bytes; writes below 256 are
       raised to 256
   * - +0x10
     - ``WIN_MAX``
     - 15:0
     - 65535
     - highest window in bytes
   * - +0x14
     - ``AIMD``
     - 11:0 ``AI_STEP``, 19:16 ``MD_SHIFT``
     - 256, 1
     - window increase per epoch in bytes; decrease shift
   * - +0x18
     - ``RTT_TARGET``
     - 15:0
     - 512
     - round-trip target in cycles

Tenant status, at ``0x800 + 0x20·t``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - +0x00
     - ``WINDOW``
     - RW
     - 15:0
     - 65535
     - current window in bytes; a write sets it. A window of 0 stops the
       tenant
   * - +0x04
     - ``TOKENS``
     - RO
     - 17:0, signed, sign extended
     - 4096
     - token bucket, reservations included
   * - +0x08
     - ``DEFICIT``
     - RO
     - 13:0, signed, sign extended
     - 0
     - deficit, reservations included
   * - +0x0C
     - ``OUTSTANDING``
     - RO
     - 16:0
     - 0
     - outstanding bytes, reservations included
   * - +0x10
     - ``RTT_AVG``
     - RO
     - 15:0
     - 0
     - moving average of the round trip in cycles
   * - +0x14
     - ``QUEUE_LEVEL``
     - RO
     - 5:0
     - 0
     - descriptors waiting in the queue

A settings write and a pick, completion or window update of the same tenant
in the same cycle both take effect: the write lands on the settings, and the
state update uses the old settings in that cycle. A ``WINDOW`` write counts
for the pick from the cycle after it lands, and a ``RATE``, ``BURST`` or
``QUANTUM`` write one cycle later.

The epoch update of tenant t lands at the (3 + t)-th edge after the edge
that ends the epoch. It samples the tenant's window, ``RTT_AVG`` and
``WIN_MIN``, ``WIN_MAX``, ``AIMD`` and ``RTT_TARGET`` two edges before it
lands. A ``WINDOW`` write landing at that sampling edge or later cancels the
update, and a settings write or a change of ``RTT_AVG`` landing there or
later counts from the next epoch.

Counters and status timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register read whose request is on ``ctl_req_valid`` in cycle T returns the
state of cycle T+1, after the edge that ends cycle T. An event in cycle C
happens at the edge that ends C (a transfer, with valid and ready high at
that edge). With the path free, each count and state change lands at a fixed
edge:

.. list-table::
   :header-rows: 1

   * - Event
     - Changes
     - At the edge that ends
   * - transfer on ``link_req`` in cycle I
     - ``STATUS`` bits 15:8 rise
     - I
   * -
     - ``ISSUE_COUNT``
     - I+1
   * - good completion accepted on ``link_cpl`` in cycle C
     - ``STATUS`` bits 15:8 fall
     - C
   * -
     - ``CPL_COUNT``
     - C+2
   * -
     - ``OUTSTANDING`` and ``RTT_AVG`` of its tenant
     - C+3
   * - dropped completion accepted on ``link_cpl`` in cycle C
     - ``DROP_COUNT`` and ``STATUS.DROP_SEEN``
     - C+2
   * - descriptor for a tenant at or above ``TENANTS`` accepted on
       ``req_in`` in cycle A
     - ``DISCARD_COUNT``
     - A+1

A good completion accepted in cycle C is presented on ``cpl_out`` in cycle
C+4. An older completion in the ``link_cpl`` skid, a full completion queue
(``cpl_out_ready`` low) or a running memory test delays the changes at C+2
and later and the completion on ``cpl_out``, never their order. A descriptor
waiting at the head of the ingress for a full queue, or a running memory
test, delays ``DISCARD_COUNT``.

Drop status
~~~~~~~~~~~

``STATUS.DROP_SEEN`` (bit 2) tells software that a completion was dropped
since it last cleared the bit, without keeping the last ``DROP_COUNT``. It
is new in release 1.4; earlier releases read bit 2 as zero.

* The bit is set at the clock edge at which ``DROP_COUNT`` counts a dropped
  completion (see the table above), and holds until it is cleared.
* A write to ``STATUS`` with bit 2 of the write data at 1 clears it. A write
  with bit 2 at 0 leaves it as it is, and the other bits of a write to
  ``STATUS`` have no effect.
* A write lands at the rising edge that ends the cycle after its request on
  the partition's ``ctl_req_valid``, as every partition register write does.
  A drop counted at an earlier edge is cleared by the write. A drop counted
  at the edge at which the write lands leaves the bit set, so that no drop
  goes unseen, and so does a drop at any later edge.
* A link reset clears the bit, as it clears ``DROP_COUNT``. A fabric reset
  alone does not reach it.

Partition control port
~~~~~~~~~~~~~~~~~~~~~~

``ctl_req_valid`` is high for one cycle per request, with ``ctl_req_write``,
``ctl_req_addr`` and ``ctl_req_wdata``. The partition answers every request
with exactly one ``ctl_rsp_valid`` pulse two cycles later, with the read data
on ``ctl_rsp_rdata`` (zero for a write). A new request may follow in the
cycle after the response.
