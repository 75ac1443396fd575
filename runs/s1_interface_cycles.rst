Interface note: cycles and limits measured on the RTL (run S1)
==============================================================

The interface note and the specification gave several rules loosely or
wrongly: which descriptors a full tenant queue holds, what a memory test does
to the drain and to work still in the port, when a window or a bucket stops a
tenant, and the edges of counters, resets, the drain and the window update.
We measured each one in simulation before writing it down.

Each rule was measured on the RTL of release 1.5 (RTL and model unchanged
since commit 4b09699) with small testbenches of their own, which drive
``qos_port`` or ``qos_regulator`` directly and log the signals at each rising
edge. The testbenches were scratch work and are not in the repository, so
nothing here is checked by CI. The sign-off bench is unchanged. Cycle n ends
at edge n, and a transfer in cycle n has valid and ready high at edge n.

What was measured
-----------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Measured
   * - full tenant queue
     - tenant 0 stopped by a window of 0: the port took 44 of its
       descriptors (``QUEUE_LEVEL`` 42, two in the ingress skid); a
       descriptor of another tenant, or one for a tenant at or above
       ``TENANTS``, was taken only as the second skid entry and waited there
   * - memory test in the drain
     - started in cycle T of the drain: ``link_cpl_ready`` low from T+3 to
       T+1288; four completions offered meanwhile were taken after the drain
       and counted as drops
   * - memory test on work in the port
     - a descriptor accepted in cycle T left as tenant 0 with length 1; two
       completions waiting in the ``link_cpl`` skid behind a held ``cpl_out``
       returned as tenant 0 with ``STATUS`` bits 15:8 and every
       ``QUEUE_LEVEL`` at 0; a descriptor in the east output register was
       issued during the test
   * - window and bucket
     - ``WINDOW`` 0 stops a tenant and 1 does not; an epoch update with
       ``WIN_MAX`` 0 set the window to 0; ``RATE`` 0 stopped a tenant after
       17 descriptors of 256 bytes from the reset bucket
   * - counters
     - link_req transfer in cycle I: ``STATUS`` bits 15:8 at edge I,
       ``ISSUE_COUNT`` at I+1; completion accepted in C: ``CPL_COUNT`` and
       ``DROP_COUNT`` at C+2, ``OUTSTANDING`` and ``RTT_AVG`` at C+3,
       ``cpl_out_valid`` in C+4; discarded descriptor accepted in A:
       ``DISCARD_COUNT`` at A+1
   * - drain
     - edge 1 the first at which the partition samples ``link_rst_n`` high:
       ``link_cpl_ready`` high from cycle 2, last discard at edge 1,024,
       first judged completion at 1,025, first pick in cycle 1,025,
       ``link_req_valid`` in 1,029
   * - completions behind a held ``cpl_out``
     - six good completions taken (four queued, two in the skid); ten
       dropped ones taken back to back with ``link_cpl_ready`` high
   * - memory test registers
     - a start clears ``MBIST_STATUS`` two edges after its request;
       ``FAIL`` set at the first mismatch while busy; lowest macro number
       where two fail at once; a second start while busy ignored
   * - EPOCH and window update
     - EPOCH 1000 written to 300: epoch ends 300 cycles after its start, or
       at the edge after the write where it had already run 300; tenant t's
       update samples at E+1+t and lands at E+3+t; a ``WINDOW`` write at
       E+1+t or later wins, one at E+t is the value the update starts from
   * - link reset at the top
     - ports closed from the sixth edge after the pin falls, ready high
       from the sixth after it rises, ``LINK_RESET`` cleared at the 21st on
       the link side and four ``hclk`` edges later in the register
   * - fabric reset
     - the slave's logic takes the reset at the sixth ``hclk`` edge; a
       transfer at edges 1 to 5 after the rise gets two ERROR cycles at
       once; decode and link-reset ERRORs follow one wait state
   * - access crossing at a link reset
     - 232 reads and writes with the pin falling at points through the
       handshake, at ``hclk`` 500, 455 and 400 MHz: every one ended, OKAY
       where the link side had served it, ERROR otherwise
   * - clocks stopped and slow ``hclk``
     - 100 ns stops of either clock at 14 points of an access and 40 stops
       of ``link_clk`` under traffic on all eight ports: nothing lost or
       repeated; 80 link resets of 64 cycles: ``LINK_RESET`` missed on the
       ``hclk`` side in 1 at 12.5 MHz and 17 at 10 MHz, where 2 of 80
       crossing writes never ended; none missed with a 200-cycle reset or at
       20 MHz and above

Bucket size
-----------

One backlogged tenant alone, completions 20 cycles after issue, each point
over 65,536 cycles. The least ``BURST`` at which the tenant reached
``RATE``, or one descriptor a cycle where that is less, found by a scan in
32-byte steps and a bisection to 1 byte. Where a full bucket (a link reset
before the point) gave a lower figure than a spent one, it follows the
slash.

.. list-table::
   :header-rows: 1

   * - ``RATE``
     - 1 byte
     - 17
     - 64
     - 128
     - 200
     - 256
   * - 1
     - 0
     - 1
     - 1
     - 1
     - 0
     - 0
   * - 5
     - 0
     - 248
     - 9
     - 9
     - 5
     - 8
   * - 17
     - 0
     - 0
     - 225
     - 33
     - 32 / 33
     - 31
   * - 64
     - 0
     - 0
     - 417 / 256
     - 192
     - 176
     - 64
   * - 100
     - 0
     - 0
     - 385 / 256
     - 324
     - 156
     - 196
   * - 200
     - 0
     - 0
     - 256
     - 289 / 256
     - 289 / 256
     - 392
   * - 255
     - 0
     - 0
     - 256
     - 257 / 256
     - 257 / 256
     - 507
   * - 256, 300, 511
     - 0
     - 0
     - 256
     - 256
     - 256
     - 256

The largest of 90 cases was 509 bytes (``RATE`` one below the length, at 24,
32, 64 and 128 bytes), so the interface note gives 512. Each pick takes 256
bytes from the bucket and the unused part returns three cycles later, while
the refill stops at ``BURST`` with those reservations counted. Below about
two reservations the tenant waits for a settlement before its next pick, or
the settlement lifts the bucket to ``BURST`` and refill is lost. The two
examples in the note measured 128.000 bytes a cycle (``RATE`` 511,
``BURST`` 0, 256 bytes) and 3.400 (``RATE`` 5, ``BURST`` 100, 17 bytes).

Not checked
-----------

- The lengths and rates between those in the table, and ``TENANTS`` other
  than 12. Short descriptors' figures rest on the 42-entry queue.
- Where ``RATE`` is at or above the length, the rate reached below 512 bytes
  depends on what ran before (51.2 or 64.0 bytes a cycle at ``RATE`` 64,
  64 bytes, ``BURST`` 256).
- Metastability: the two ``hclk`` cycles asked of a link reset are a
  margin on the simulated bound (an ``hclk`` period under the reset plus 15
  ``link_clk`` cycles), not a measured figure.
- The memory test's idle rule (two passes over ``QUEUE_LEVEL``, then
  ``STATUS`` and ``OUTSTANDING``) follows from the ingress and the tag table
  as described. Its two-pass case was not simulated.
