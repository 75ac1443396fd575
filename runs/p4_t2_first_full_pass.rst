First full pass to GDS
======================

Runs P4 and T2 took the 12-tenant partition and the top from the placed
netlists through clock trees, routing, GDS and the first sign-off runs. Every
stage ran in the router on 8 threads.

Partition (P4)
--------------

The tree builder first put the nine macros' clock pins on a tree of their
own, which clocked them about 150 ps before the flops and needed 1,117 hold
buffers. The macros' clock pins are now taken off before the tree is built
and hung back on the register tree, each behind its own BUFx12f, and the clock
wires are estimated with M5's resistance. Hold buffers fell to 456 after the
tree and 375 after global route.

The first whole sign-off run of the partition failed five checks. Two were in
the flow: ``req_in_valid`` and the four ``scan_out`` ports met logic without a
buffer, and twelve write-data bits of the control port are not read, because
no register field is wider than 20 bits. Every port now gets exactly one
buffer, and the unread bits are listed with their reason. The bench's two
pending rows were stale, mutants caught 20 of 30, and ``runs/signoff.csv`` did
not exist yet.

.. code-block:: text

   PASS  slack        setup +0.0379 ns at SS, hold +0.0076 ns at FF
   FAIL  electrical   1 ports meet logic with no buffer: req_in_valid
   FAIL  structure    12 unread inputs: ctl_req_wdata[20] ... [31]
   PASS  ir           0.325 % (at most 0.5), 2.27 mV at clkbuf_3_0__f_link_clk
   PASS  drc, lvs, equiv, rtl, gatesim, coverage (98.6 % lines, 98.1 % branches)

Reruns of timing, structure and layout on the final database all passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS / TT / FF
     - +32.4 / +208 / +283 ps
   * - Hold slack at SS / TT / FF
     - +18.5 / +13.4 / +9.6 ps
   * - Clock insertion at SS, skew, port skew
     - 226 ps, 27.5 ps, 16.9 ps
   * - Clock slew at TT
     - 36 ps (limit 60)
   * - Utilization
     - 54.0%
   * - Global route overflow, router violations
     - 0, 0
   * - IR drop, power at TT on the workload
     - 0.319% (2.23 mV), 70.2 mW

Top (T2)
--------

The first global route stopped with DRT-0073, because the partitions stood
22.5 M4 pitches off the track grid. The partitions now sit on a 2.16 um grid,
which gives 10.26 um channels. A first M8 and M9 mesh left 43 supply spacing
violations, cleared with 1 um spacing. The first timing run missed setup by
23.8 ps from ``link_req_ready[2]`` into ``u_port2``: the top balanced its tree
to the partition's latest internal clock pin, a macro at 255 to 270 ps, so its
own registers ran about 80 ps late. A useful-skew bound of 40 ps made it worse
(-47.6 ps at global route) and was reverted. Driving each macro's buffer one
tree level higher brought the partition's worst insertion from 290 to 266 ps,
and setup then passed.

.. code-block:: text

   PASS  slack        setup +0.0054 ns at SS (link_req_ready[3] to u_port3/link_req_ready),
                      hold +0.0071 ns at FF
   PASS  clocks       latency 0.465 ns, skew 0.032 ns, port skew 0.015 ns, slew 34 ps
   PASS  electrical

A check of the top's final netlist then found eight combinational loops and
eight nets with two drivers, all on constant bits of ``net_cpl_data``. The port
buffer step had moved each tied-off output port onto its buffer but left the
tie net with the first port's name, so the written netlist joined them again
by name. The tie side is now renamed before its port moves.

Left open: the top inserts about 10,500 hold cells, mostly on input-port and
scan paths under a tree about 500 ps deep, and its drop on the bumps has not
been signed off; the flow's own estimate, fed from every strap, read 6.1%.
