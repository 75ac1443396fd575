Trial netlist and the tenant count
==================================

Runs P1 to P3 and T1 took the first full RTL through synthesis, the
partition floorplan, scan swap and stitching, and global placement. Timing is
at SS in ``func`` with ideal clocks, placement parasitics and 5% OCV.

P1 placed an early drop of the partition RTL (16 tenants) at -50.7 ps. P2
placed the complete RTL, whose tenant state computes every next value both
with and without a win and a round restart, at -148.3 ps. Its worst paths all
ended in the per-tenant ``eligible``, ``ready`` and ``deficit`` registers:

.. code-block:: text

   Startpoint: u_control_regs.burst[22]$_SDFFE_PP0P_
   Endpoint: u_tenant_state.g_tenant[1].u_entry.eligible$_SDFF_PP0_
   ...     SDFHx1 QN fanout 8                 181.5
   ...     OA22x2 / AND3x1 / AO32x1 / OA33x2  350.4
   ...     AND2x2 fanout 13 / INVx2           411.0

The bucket and window compares start from the settings, the registered state
and the accept and settlement terms, and the 16-way pick loads every one of
them. The fan-out of the pick and of the settings grows with ``TENANTS``.

Tenant count
------------

``TENANTS`` may be 12, 16, 20 or 24 and is chosen to bring the placed
partition nearest its planned 26,000 instances.

.. list-table::
   :header-rows: 1

   * - TENANTS
     - Cells after synthesis
     - Flops
     - Placed instances
     - Setup WNS at SS (ps)
   * - 16 (P2)
     - 42,614
     - 6,366
     - 49,085
     - -148.3
   * - 12 (P3)
     - 33,691
     - 5,450
     - 38,438
     - -3.1

Each tenant costs about 2,200 cells, most of it the parallel candidate logic
of its ready and eligible bits, so 12 tenants is the accepted value nearest
the plan. It is 48% over the planned size. The partition is the plan's,
with the per-tenant state that the second review added (queued bytes and
reservations), the 8-entry egress queue, and per-tenant settings in flops.
At 12 tenants the placed partition is within the 5% timing bound and each of
the four scan chains holds 1,362 or 1,363 flops. P2 failed the chain target
with 1,591 flops a chain.

The outline follows from the synthesized area: 4,851 um\ :sup:`2` of cells,
241 um\ :sup:`2` of taps and 2,528 um\ :sup:`2` of macros at 53% give a core of
169.56 x 84.78 um.

T1 placed the top at 16 tenants with the partitions as placed abstracts. Its
worst path ran from the reset copy of ``u_port7`` into the partition's
``link_rst_n``, which the partition's view takes 566 ps to reach. The top is
45,241 cells against its planned 16,000, because the crossbar's four
two-entry stages hold 8,192 flops and the merge's queues 6,144. It is to be
rebuilt against the 12-tenant partition.
