Integration notes
=================

The chip places one hard block, ``qos_regulator``. It holds the eight copies
of the partition ``qos_port`` (``u_port0`` to ``u_port7``) in one column, the
crossbar spine on its west side and a strip for the link port buffers on its
east side. Its west edge faces the on-chip network and its east edge the link
layers at the die edge. These notes give what the chip needs to place, feed,
clock, test and time it. Function, ports and registers are in the
*Interface* note, and the plan behind the numbers is in the *Specification*.

Both levels are handed off, so that the chip can time the block flat (the
top's netlist with each partition copy's netlist and parasitics) as well as
through the top's own timing views.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Built in
     - Placed
   * - ``qos_regulator``
     - 246.672 x 769.500
     - 244.512 x 767.340, 1.08 um inside the die
     - R0
     - by the chip
   * - ``qos_port``
     - 169.668 x 85.860
     - 167.508 x 83.700, 1.08 um inside the die
     - R0
     - eight times in the top, R0, at x = 59.616 um and
       y = 2.160 + 97.2 p um for ``u_port{p}``

We built and timed the top in R0. Its west edge must face the network and its
east edge the link layers, so an orientation that swaps the two edges (MY or
R180) does not serve. The top's origin should sit on a 0.432 um grid in x and
a 2.16 um grid in y, the grid on which the top places its partitions. 2.16 um
is common to the 0.27 um rows and the 48 nm M4 tracks, and 0.432 um to the
sites and the M5 tracks, so every M4 pin then lies on a track of the chip.

The LEF abstract (``qos_regulator.lef``) is a ``CLASS BLOCK`` that covers the
whole die on every layer from M1 to M9, pins excepted. The chip routes
nothing across the block, and reaches its supply pins from the bumps above.

Pins
----

Every signal pin is on M4, on the west or the east edge, with no pins on the
north or south edge. The pin list of each level (``LEVEL.pins.csv`` in the
hand-off) gives pin, direction, side, layer and centre in um, read from the
final database. It follows the order of the level's pin script: the west
edge, then the east edge, each from north to south. At the top each edge is
walked partition by partition, from ``u_port0`` in the south upwards, and
within each partition's height from north to south. Bits of a bus run in
ascending order.

Top
~~~

Each partition's network and scan ports stand on the west edge within the
height of that partition, and each link port on the east edge in line with
the partition pin that it feeds or is fed by. The AHB-Lite port, the clocks,
the resets, ``scan_en`` and the top's own chains sit beside ``u_port3`` and
``u_port4``, near the middle of the west edge.

.. list-table::
   :header-rows: 1

   * - Group, for partition p
     - Bits
     - Side
     - Position
   * - ``net_req_valid[p]``, ``net_req_ready[p]``,
       ``net_req_desc[128p+127:128p]``
     - 130
     - west
     - top of partition p's height, downwards
   * - ``net_cpl_valid[p]``, ``net_cpl_ready[p]``, ``net_cpl_data[32p+31:32p]``
     - 34
     - west
     - below the descriptors
   * - ``scan_in[4p+c]``, ``scan_out[4p+c]``, c = 0 to 3, in pairs
     - 8
     - west
     - below the completions
   * - ``link_req_valid[p]``, ``link_req_ready[p]``,
       ``link_req_desc[128p+127:128p]``, ``link_req_tag[7p+6:7p]``
     - 137
     - east
     - in line with ``u_port{p}``'s east pins
   * - ``link_cpl_valid[p]``, ``link_cpl_ready[p]``,
       ``link_cpl_data[32p+31:32p]``
     - 34
     - east
     - in line with ``u_port{p}``'s east pins

.. list-table::
   :header-rows: 1

   * - Shared group
     - Bits
     - Side
     - Position, y (um)
   * - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata[5:0]``
     - 63
     - west
     - 418.0 down to 397.2, beside ``u_port4``
   * - ``ahb_hwdata[31:6]``, ``ahb_hwrite``
     - 27
     - west
     - 320.8 down to 312.1, beside ``u_port3``
   * - ``hclk``, ``hresetn``, ``link_clk``, ``link_rst_n``, ``scan_en``
     - 5
     - west
     - 311.7 down to 310.4, beside ``u_port3``
   * - ``scan_in[47:32]``, ``scan_out[47:32]``, in pairs
     - 32
     - west
     - 310.0 down to 299.6, beside ``u_port3``

The top has 2,871 signal pins, 1,503 on the west edge and 1,368 on the east.

Partition
~~~~~~~~~

The chip only meets the partition's pins in flat timing, but its list is
handed off too.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - Side
     - y (um)
   * - ``req_in_valid``, ``req_in_ready``, ``req_in_desc[127:0]``
     - 130
     - west
     - 83.8 to 65.2
   * - ``cpl_out_valid``, ``cpl_out_ready``, ``cpl_out_data[31:0]``
     - 34
     - west
     - 65.1 to 60.3
   * - ``ctl_req_valid``, ``ctl_req_write``, ``ctl_req_addr[11:2]``,
       ``ctl_req_wdata[31:0]``, ``ctl_rsp_valid``, ``ctl_rsp_rdata[31:0]``
     - 77
     - west
     - 60.2 to 49.2
   * - ``ts_value[19:0]``
     - 20
     - west
     - 49.1 to 46.3
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 9
     - west
     - 46.2 to 45.0
   * - ``link_clk``, ``link_rst_n``
     - 2
     - west
     - 44.9, 44.7
   * - ``link_req_valid``, ``link_req_ready``, ``link_req_desc[127:0]``,
       ``link_req_tag[6:0]``
     - 137
     - east
     - 83.8 to 51.1
   * - ``link_cpl_valid``, ``link_cpl_ready``, ``link_cpl_data[31:0]``
     - 34
     - east
     - 50.9 to 43.0

Supplies and bumps
------------------

The block has one supply, ``VDD``, and its ground ``VSS``, with no power
domains and no switches. The top's supply pins are its M9 straps: 18 per net,
2 um wide, running north over the whole core, 12.5 um apart per net. On
each bump column a pair of them, one of each net and 3 um apart, is centred
under the bumps. M8 straps of the same size cross them, and M7 straps every
10.8 um land on the partitions' supply pins, which are their M6 straps (17
per net, 0.288 um wide, 5.4 um apart, running east).

The grid expects the chip's bumps on a 50 um checkerboard aligned to the
top's origin:

* bump (c, r) stands at x = 25 + 50c um, y = 25 + 50r um, for c = 0 to 4
  and r = 0 to 14, which gives 75 bumps over the die
* it is ``VDD`` where c + r is even and ``VSS`` where it is odd, 38 and 37
* each pad is 16 um wide and feeds the M9 strap of its net under it at three
  points, at y - 6, y and y + 6 um

The top's sign-off configuration lists these feed points (114 for ``VDD``,
111 for ``VSS``) as its
drop sources (``[power]`` in ``signoff/qos_regulator.toml``, written by
``scripts/bump_sources.tcl`` from the final database). A chip whose bumps
stand elsewhere must rerun the drop with its own points, because the drop
figures below depend on them.

Power per rail
~~~~~~~~~~~~~~

Power is at TT on the bench's ``workload`` run, the power virus, with each
macro at the specification's 1.5 mW. Both rails carry the same current,
derived here at 0.70 V. The levels' drops add: the partition is given 0.5%
and the top 1.9%, so that 1.25 times virus power stays within 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Power
     - Current a rail
     - Drop VDD
     - Drop VSS
     - Limit
     - Run
   * - ``qos_port``, each copy
     - 21.73 mW
     - 31.0 mA
     - 0.189%
     - 0.198%
     - 0.5%
     - R7, sign-off
   * - ``qos_regulator`` with its partitions, sign-off
     - 189.4 mW
     - 271 mA
     - 2.36%
     - 2.65%
     - 1.9%
     - R7, sign-off (open)
   * - ``qos_regulator``, partition current spread over the M7 straps
     - 189.4 mW
     - 271 mA
     - 1.183%
     - 1.155%
     - 1.9%
     - R7, own spread-current check
   * - whole block at 1.25 times virus power
     - 236.7 mW
     - 338 mA
     - 1.715%
     - 1.690%
     - 3%
     - R7, own virus check

The top's own cells take 15.6 mW of the 189.4 mW (15.9 mW in R3). All of these are
estimates in part: each macro is counted at the specification's 1.5 mW,
because the register file has no characterized power, and its timing view is
typical only.

.. list-table::
   :header-rows: 1

   * - Worst node (R3; R7 reads the sign-off and spread figures above)
     - VDD
     - VSS
   * - ``qos_port``
     - 1.30 mV at ``clkbuf_macro_3``, 59.4, 37.0 um
     - 1.33 mV at the same buffer, 59.4, 36.7 um
   * - ``qos_regulator``, sign-off
     - 16.6 mV at ``u_port7``'s centre node, 144.5, 725.0 um
     - 18.7 mV at the same node
   * - ``qos_regulator``, spread current
     - 8.32 mV at ``u_port7``'s northern strap crossings, 176.5, 755.7 um
     - 8.14 mV at 219.1, 755.7 um
   * - top's own cells in sign-off
     - 5.16 mV (0.737%) at ``clkbuf_2_0_0_clock_tap_4``, 9.1, 474.9 um
     - 4.97 mV (0.710%) at ``clkbuf_2_1__f_clock_tap_4``, 11.4, 422.3 um

Release 1.2's narrower die has five bump columns instead of six, and the
spine's cells stand closer together, so the spread-current drop rose from
1.060% to 1.189% on VDD and stayed at 1.16% on VSS (maps
``qos_regulator_spread_*_t7.png`` and ``*_t18.png`` in doc/figures/ir).

The hot-spot work of runs P6 to T5 took these from the figures below, and
runs/p6_t5_closure.rst gives the steps. doc/figures/ir holds a drop map of
each rail and level before and after, made by ``scripts/drop_map.py`` from
the voltage files.

.. list-table::
   :header-rows: 1

   * - Worst drop, VDD / VSS
     - Before
     - After
   * - ``qos_port``, sign-off
     - 0.343% / 0.336% (P5)
     - 0.202% / 0.208% (P7)
   * - ``qos_regulator``, spread current
     - 1.309% / 1.394% (T3)
     - 1.060% / 1.166% (T5)
   * - ``qos_regulator``, own cells in sign-off
     - 0.600% / 0.616% (T3)
     - 0.679% / 0.579% (T5)
   * - whole block at 1.25 times virus power
     - 2.065% / 2.162% (P5, T3)
     - 1.578% / 1.718% (P7, T5)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Logic
   * - ``link_clk``
     - west, M4, y = 311.052 um
     - 1.0 ns
     - 10 ns
     - partitions, crossbar, merge, timestamp, link side of the bridge
   * - ``hclk``
     - west, M4, y = 311.724 um
     - 2.0 ns
     - 10 ns
     - AHB-Lite slave, fabric side of the bridge

The two clocks are asynchronous. ``hclk`` is timed at 2.0 ns and may run at
any lower frequency. Either clock may stop and restart while no reset is
asserted. Both must run while either reset is asserted.

Insertion delay
~~~~~~~~~~~~~~~

The top's trees are built and routed. The chip's tree delivers each clock to
the top's pin, and the chip's registers that exchange data with the block
must be clocked later by the top's insertion delay, because every port budget
counts from the mean clock arrival at the top's own registers. The figures
below are the earliest and the latest arrival at the top's clock sinks (min
and max clock tree path, rising edge, 0 ps slew at the pin), read from the
Liberty views of the release run R7, which are timed with the views' 5% OCV. A 40 ps slew
at the pin adds about 11 ps at SS, 10 ps at TT and 8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - ``link_clk``
     - SS
     - 430.9
     - 529.6
   * - ``link_clk``
     - TT
     - 335.2
     - 407.0
   * - ``link_clk``
     - FF
     - 279.6
     - 337.5
   * - ``hclk``
     - SS
     - 120.4
     - 128.3
   * - ``hclk``
     - TT
     - 91.0
     - 96.4
   * - ``hclk``
     - FF
     - 74.7
     - 78.9

Inside each partition the tree from its ``link_clk`` pin takes 184.5 to
254.2 ps at SS, 144.4 to 191.0 ps at TT and 121.8 to 155.3 ps at FF (the
partition's views of R7). The top's ``link_clk`` runs
through a trunk of its own to one tap at each partition's clock pin, and the
tree builder balances the spine's registers under each tap against the
partition's pin plus its internal tree. Once the trees stand, a BUFx2 in
front of each partition's clock pin clocks the partitions about 27 ps (SS)
after the spine. The *Specification*, section "Clock distribution", derives
the bounds (600 ps at SS, 360 ps at FF), and the project's own measure of R7
reads 512.4 to 553.3 ps at the top's flops and 514.2 to 572.0 ps at the
partitions' flops at SS, and 312.1 to 348.8 ps and 313.5 to 361.6 ps at FF,
on the same extraction as sign-off's. The partitions' latest flop at FF is
1.6 ps over the bound, which is open.

Port budgets, drivers and loads
-------------------------------

A budget is the time outside the block: the input delay before, or the output
delay after, the mean clock arrival at the top's registers. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF, in both
modes. Hold is checked against 0 ps outside the block. The chip must meet
these budgets with its own registers and wires, at SS for setup and at SS and
FF for hold, with 30 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``net_req_*``, ``net_cpl_*``
     - ``link_clk``
     - 0.45 ns
     - 0.45 ns
   * - ``link_req_*``, ``link_cpl_*``
     - ``link_clk``
     - 0.40 ns
     - 0.40 ns
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in[46:0]``, ``scan_out[46:0]``
     - ``link_clk``
     - 0.45 ns
     - 2.0 ns
   * - ``scan_in[47]``, ``scan_out[47]``
     - ``hclk``
     - 1.0 ns
     - 2.0 ns
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
   * - ``link_rst_n``
     - ``link_clk``
     - at most 1.0 ns, no hold check
     - at most 1.0 ns, no hold check
   * - ``hresetn``
     - ``hclk``
     - at most 2.0 ns, no hold check
     - at most 2.0 ns, no hold check

The reset pins enter only the first stage of their synchronizers, so each is
bounded by one functional period of its clock (``set_max_delay``) instead of a
setup check. In the ``shift`` mode the functional ports keep their budgets,
and the scan ports take 2.0 ns of the tester's 10 ns period.

The partition's own budgets apply only where the chip times the block flat.
Its west ports have 0.35 ns, but for ``req_in`` (0.45 ns in, 0.50 ns for
the ready out) and ``cpl_out`` (0.70 ns out, 0.56 ns for the ready in), which
the crossbar's and the merge's mid-spine logic drive and take without a stage
beside the partition. Its east ports have 0.45 ns, with the east inputs' hold
padded for 20 ps before the clock, and its scan ports have 0.35 ns in
``func`` and 2.0 ns in ``shift``. The *Specification*, section "Port
budgets", derives them from the top's wires.

Resets
------

Both reset pins are asynchronous and active low. Each is synchronized by three
flops in its own clock domain and distributed through two registered stages,
so a reset reaches the reset inputs of the logic at the fifth rising edge of
its clock after the pin changes, in either direction, and the logic takes it
at the sixth.

.. list-table::
   :header-rows: 1

   * - Pin
     - Least length
     - Clears alone
   * - ``link_rst_n``
     - 64 ``link_clk`` cycles, and two ``hclk`` cycles where that is longer
     - partitions, crossbar, completion merge, timestamp, link side of the
       register bridge
   * - ``hresetn``
     - 32 ``hclk`` cycles
     - AHB-Lite slave, fabric side of the register bridge

The resets may be asserted and released at any time, alone or together, in
any order. While the link side is in
reset every link-side port is closed (``net_req_ready``, ``link_cpl_ready``,
``net_cpl_valid`` and ``link_req_valid`` low), and an AHB access to a
link-side address ends with an ERROR response. While ``hresetn`` is low the
slave answers OKAY with ``ahb_hreadyout`` high, and from its rise until the
slave's logic leaves reset a transfer ends with ERROR and has no effect.

After a link reset each partition drains for 1,024 cycles. It issues nothing,
and accepts and discards every completion, so the link layer must return the
completions of requests issued before the reset within those cycles. The
*Interface* note, sections "Clocks and resets" and "Link drain", gives the
exact cycles.

Scan
----

The block has full scan with 48 chains, stitched by location after global
placement. Each partition has four chains, which the top brings out on its
own ports, and the top has sixteen. Every flop except the synchronizers' first
stages is a scan flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flops a chain
   * - 4p to 4p+3, in ``u_port{p}``
     - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - ``link_clk``
     - 1,372 (chains 4p and 4p+2), 1,373 (4p+1 and 4p+3)
   * - 32 to 46, top
     - ``scan_in[46:32]``, ``scan_out[46:32]``
     - ``link_clk``
     - 1,003 or 1,004
   * - 47, top
     - ``scan_in[47]``, ``scan_out[47]``
     - ``hclk``
     - 117

The tester shifts with ``scan_en`` at 1 and both clocks at 100 MHz. No chain
mixes the two clocks. ASAP7's scan flop has only an inverted output, so each
stage inverts: a pattern leaves a chain of odd length inverted. The lengths
come from the stitching reports of runs P7 and T5. Each chain keeps the
flops behind one clock gate together, so that a shift path mostly stays on
one branch of the clock tree. ``scan_en`` has a buffer tree in
both levels and must be held at 0 in functional operation. The clock gates
take ``scan_en`` as their test enable, so every gated register is clocked
during shift.

Memory test through the registers
---------------------------------

Each partition runs a March C- test of its nine macros in parallel, started
and read over AHB-Lite. Partition p's registers lie at ``haddr[15:12] = p``
in the block's 64 KB window. The test clears the queues and the tag table, so
it is started only on an idle port, which the first three steps establish.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Address
   * - stop
     - the network offers no descriptor for link port p from here until the
       end of the test
     -
   * - queues
     - read every ``QUEUE_LEVEL``, pass after pass, until two passes in a
       row return 0 in every read
     - 0xp814 + 0x20·t
   * - idle
     - then read ``STATUS`` and every ``OUTSTANDING``, which must return 0
       in ``STATUS`` bits 0 and 15:8 and in every ``OUTSTANDING``
     - 0xp004, 0xp80C + 0x20·t
   * - start
     - write 0x1 to ``MBIST_CTRL``
     - 0xp018
   * - wait
     - read ``MBIST_CTRL`` until bit 0 (busy) reads 0
     - 0xp018
   * - result
     - read ``MBIST_STATUS``: bit 0 ``DONE``, bit 1 ``FAIL``, bits 11:8 the
       first failing macro
     - 0xp01C

The ingress can hold two descriptors behind a full queue, which reach their
own queues only when that queue drains, possibly after their own queue was
read. After one pass of zeros no queue can be full, so the ingress is empty,
and the second pass sees every queue empty. A picked descriptor counts in
``OUTSTANDING`` until its completion has been processed, so those reads come
after the queues. A test started during the
drain after a link reset would refuse the drain's completions and count
them as drops later.

A failing macro is numbered 0 to 7 for the queue banks (bank b low half 2b,
high half 2b+1) and 8 for the tag table. ``STATUS`` bit 1 (``MBIST_BUSY``)
shows the test too. The test makes 1,280 accesses to each macro, one each
``link_clk`` cycle. While it runs the partition takes no descriptor and no
completion. The eight partitions may be tested at the same time. Each access
crosses into ``link_clk`` through the register bridge and takes several
``hclk`` wait states. The *Interface* note, sections
"Register bridge" and "Partition registers", gives the register map.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells over their control logic, so that a
late fix can be made in metal alone. Each cluster holds two ``NAND2x1``, two
``NOR2x1``, two ``INVx1``, a ``BUFx2``, an ``AOI22x1``, an ``OAI22x1``, a scan
flop ``SDFHx1`` and a tie cell of each value, named ``spare_N_ROLE``
(``spare_12_nand_0``, ``spare_12_flop``, ``spare_12_tie_low`` and so on). The
gates' inputs are tied to the cluster's own ties, their outputs are open, and
the flop is in no scan chain and off the clock tree. A fix that uses a spare
flop must also wire its clock from a nearby leaf of the tree and, if it is to
be tested, splice it into a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area (um\ :sup:`2`)
     - Farthest register of the logic from a cluster
   * - ``qos_port``
     - 46
     - 552
     - 57.7
     - 15.8 um
   * - ``qos_regulator``
     - 44
     - 528
     - 55.2
     - 31.8 um

A release after the base is made in eco/: patches to the RTL, model and
bench, which ``make eco-rtl`` applies to a copy, and change lists for each
level's layout, which ``make eco-port`` and ``make eco-top`` apply to the
routed bases. A list finds registers by their RTL names, spares by cluster
and role, and nets by what drives them, rewires pins with plain database
commands (``findInst``, ``findITerm``, ``disconnect``, ``connect``), and
checks first that it finds the state it expects. The stage refuses a list
that adds or removes a cell and routes again only the nets whose pins
changed, with every other wire fixed, then extracts and streams out the
result as the flow variant ``eco``. Each ECO has its own sign-off run
(``signoff run signoff/LEVEL.toml -D variant=eco``) on the patched RTL and
its own synthesis, and its ``[frozen]`` check holds the layout to the base
(same cells in the same places, pins, pin order, outline and clock tree), so
a pass there means that only metal and via masks changed. The Makefile names
a release's patches, change lists and name maps (``ECO_PATCHES``,
``PORT_ECO_CHANGES``, ``PORT_ECO_NAMES``, ``TOP_ECO_CHANGES``).

Release 1.5 is a new base of both levels and has no ECO. Release 1.4's
change lists and patches, the first functional change from spare cells,
stay in eco/ and build at commit 1fc2415.

The version register
~~~~~~~~~~~~~~~~~~~~

``TOP_ID`` (offset 0x000 of the top's registers, 0x8000) reads 0x5153 in
bits 31:16 and the release in bits 15:0. Each version bit is driven by one of
a pair of tie cells, ``u_ahb_slave.g_version[i].u_bit.u_high`` and ``u_low``,
placed side by side, and a metal change moves a bit by wiring it to the other
cell of its pair. Release 1.5 reads 0x5153_0105 from its RTL, a new base in
every layer. Release 1.4 read 0x5153_0104 by such a metal change of release
1.3's base (bits 0 and 1 to their low ties, bit 2 to its high one). Release
1.3 read 0x0103 and release 1.2 0x0102 from their RTL, each a new base in
every layer. Release 1.1 read 0x0101 by a metal change of its base,
and release 1.0 read 0x0100.

Hand-off views
--------------

``make handoff`` builds both levels from the checkout, with the release's
ECOs where it has any, and writes their views into ``build/handoff/LEVEL/``, none of which is
committed. Each Liberty view
and its SPEF come from a session of their own with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output.
The views are written from ``constraints/LEVEL.views.sdc``, which holds the
clocks, the OCV derate and the functional mode but no driving cell, which
would be counted into every arc. The top's views read the partition's views
of the same corner. The target ends with ``make check-handoff``, which fails
unless every file below is there and not empty, each Liberty view stands at
its corner's voltage and temperature, and the clock-to-output and clock tree
paths fall from SS to TT to FF.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.odb``, ``LEVEL.flow.sdc``
     - the routed database and the constraints the flow wrote with it
   * - ``LEVEL.def``
     - the same layout as DEF, for OpenROAD and other tools
   * - ``LEVEL.gds``
     - the layout, with pin shapes on drawn metal (the top's includes the
       partition)
   * - ``LEVEL.lef``
     - the LEF abstract
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the committed constraints of each mode, written out on the routed
       layout
   * - ``LEVEL.pins.csv``
     - the pin list described above

Some points to note when reading them:

* ASAP7 has one set of extraction rules, so the three SPEF files hold the
  same wires and differ only in the order of a few nodes.
* The written constraints name the register nearest the mean clock arrival as
  the reference pin of every port budget, so they need no other file. Their
  driving cells name no library, so that each corner takes its own.
* The top's netlist and SPEF hold the top's own cells. For flat timing, link
  ``qos_port.v`` under each ``u_port{p}`` and read ``qos_port_CORNER.spef``
  for each copy (``read_spef -path u_port{p}``).
* The register file macro (``fakeregfile_128x64``) has a typical Liberty view
  only, derated by 10% at every corner, and an empty layout, so the GDS holds
  no macro cells.

Flow timing against sign-off
----------------------------

Since release 1.3 the flow times each level's final layout as sign-off
does. The final SPEF comes from OpenROAD's extraction with the kit's rules
and the platform's via resistances, and is the same file as sign-off's on
the same DEF. OpenROAD then times the DEF one mode and corner a session,
with the committed constraints of that mode and a copy of the sequential
Liberty in which the clock gates' arcs have no when condition, since with
SE held at 1 the timer would pass no edge through them. The build's
``final_timing.rpt`` holds the worst setup and hold slack of every mode and
corner, and the partition's Liberty views, the flat check and the clock
measures read the same SPEF. In the release run R7 the two read the same
worst setup and hold slack of each level to 0.05 ps.

Timing views against flat timing
--------------------------------

``make check-views`` compares each level's hand-off Liberty view at SS and
FF with flat timing of the same ports. One session a level and corner times
the ports twice under the view's constraints (``LEVEL.views.sdc``) with
propagated clocks: first the view alone, as one instance of its cell with
each pin on a top port of the same name, then the final netlist with its
SPEF (at the top each partition copy by the partition's netlist and SPEF).
Every input is set at 0 ps against its clock, driven by a
``BUFx2_ASAP7_75t_R``, and every output drives 10 fF. The clock uncertainty
is set to zero in both, because the arcs hold none. We read each input's
setup and hold requirement and each output's late and early clock-to-output.
A path from an input straight to an output (at the top, ``hresetn`` to
``ahb_hreadyout`` and ``ahb_hresp``) is timed apart, as its longest and
shortest delay against a virtual clock, and cut before the ports' own
figures are read.

Both timings count from the edge at the clock port. The view's arcs carry the
level's insertion delay only while the clock is propagated: with an ideal
clock the timer takes the view's clock tree path off its arcs, and the two
would no longer meet.

A view is optimistic where it promises slack that flat timing does not have:
a smaller setup or hold requirement, a shorter late or a longer early
clock-to-output. The check fails when a view is optimistic by more than
5 ps, which is below the top's smallest sign-off margin (hold, +6.0 ps at
FF in R3), so that an error within it cannot hide a miss at the top. It also
fails when an input is missing, a port or figure is timed on one side only,
or a driver with loads has no parasitics.

The table gives, for release 1.2's layouts (commit 0a10db5, run R3), the
largest difference of each port group and the largest optimism, with the
figure it is on. A positive number is optimistic.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - SS, largest
     - SS, most optimistic
     - FF, largest
     - FF, most optimistic
   * - ``qos_port``
     - ``req_in``
     - -13.8 (setup)
     - +9.2 (hold)
     - -8.5 (setup)
     - +7.3 (hold)
   * - ``qos_port``
     - ``cpl_out``
     - -1.2 (setup)
     - +0.1 (early)
     - -0.5 (setup)
     - +0.1 (late)
   * - ``qos_port``
     - ``ctl``
     - -1.0 (hold)
     - +0.1 (hold)
     - -1.3 (hold)
     - +0.1 (hold)
   * - ``qos_port``
     - ``ts``
     - -21.7 (setup)
     - +6.8 (hold)
     - -9.7 (setup)
     - +6.8 (hold)
   * - ``qos_port``
     - ``scan``
     - -0.5 (late)
     - +0.2 (hold)
     - -0.2 (late)
     - +0.1 (hold)
   * - ``qos_port``
     - ``link_req``
     - -0.6 (late)
     - +0.1 (early)
     - -0.2 (late)
     - +0.1 (early)
   * - ``qos_port``
     - ``link_cpl``
     - -10.9 (hold)
     - +0.1 (hold)
     - -2.4 (hold)
     - +0.1 (hold)
   * - ``qos_port``
     - ``reset``
     - +0.2 (hold)
     - +0.2 (hold)
     - +0.3 (hold)
     - +0.3 (hold)
   * - ``qos_regulator``
     - ``net_req``
     - -18.5 (setup)
     - +15.6 (hold)
     - -11.4 (setup)
     - +10.2 (hold)
   * - ``qos_regulator``
     - ``net_cpl``
     - -1.7 (late)
     - +0.3 (late)
     - -0.8 (late)
     - +0.2 (early)
   * - ``qos_regulator``
     - ``ahb``
     - +6.5 (hold)
     - +6.5 (hold)
     - +6.5 (hold)
     - +6.5 (hold)
   * - ``qos_regulator``
     - ``scan``
     - -3.0 (setup)
     - +2.8 (hold)
     - -3.4 (setup)
     - +3.2 (hold)
   * - ``qos_regulator``
     - ``link_req``
     - -2.4 (late)
     - +0.5 (early)
     - -1.0 (late)
     - +0.1 (early)
   * - ``qos_regulator``
     - ``link_cpl``
     - -11.0 (hold)
     - +0.2 (hold)
     - -2.6 (hold)
     - +0.2 (hold)
   * - ``qos_regulator``
     - ``reset``
     - +0.2 (hold)
     - +0.2 (hold)
     - +0.1 (hold)
     - +0.1 (hold)

Both views were optimistic for hold at inputs with a long wire inside the
level before its first cell, so the check failed at both levels in R3:

* ``qos_port``: 45 ``req_in_desc`` and ``ts_value`` inputs, by up to 9.2 ps
  at SS and 7.3 ps at FF (``req_in_desc[56]``), each with a pin
  capacitance of 12.7 fF or more in the view, nearly all of it wire
* ``qos_regulator``: 78 ``net_req_desc`` inputs and ``ahb_hwrite``, by up to
  15.6 ps at SS and 10.2 ps at FF (``net_req_desc[501]`` and
  ``net_req_desc[457]``), each with 10.4 fF or more

A view gives that wire to the driver as a lumped pin capacitance, and its
arcs start from an ideal ramp at the pin, where flat timing sees the driver
into the wire's resistance. With a 20 ps ramp at each input instead of a
driver, the partition's view was optimistic by at most 0.1 ps and the top's
by 0.9 ps, so the arcs themselves are right and the error lies at the
boundary.

Since release 1.3 the top's west inputs have their buffers at their pins.
The partition keeps its buffers where placement puts them, because at the
pins they drive the wires inside the partition and its power rose over its
goal (run R4). In the release run R7 the partition's views stay optimistic,
by up to 11.8 ps at SS and 8.3 ps at FF, on the hold of ``ts_value`` (R5:
11.0 ps at ``req_in_desc[54]`` and 8.6 ps), which is open. Release 1.4
tried writing the views with the input transition that the top presents at
those pins (137 ps and 163 ps at SS), and with a driving cell on those
inputs alone: the view writer tables each input arc over the pin's slew
itself, and the views came out byte for byte the same. The error lies in
the lumped pin capacitance: at ``req_in_desc[54]`` at SS the view of R5 had
the driver take 40.5 ps into 16.0 fF, where flat timing has it take 55.9 ps
into the routed net.

The top's FF view passes (largest +2.7 ps). Its SS view is within 3.2 ps
but for bit 70 of each partition's request (``link_req_desc[70 + 128 n]``),
whose earliest clock-to-output it gives up to 5.4 ps later than flat
timing, which is open; where the difference arises was not traced. The
paths from ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` agree within
0.2 ps in their view.

An integrator who times the top on the partition's views must therefore
require 12 ps of hold slack at SS and 9 ps at FF on paths that end at the
partition's ``req_in_desc`` and ``ts_value`` pins, beyond what the views
report, and one who times the chip on the top's views 6 ps of hold slack
at SS on paths that start at ``link_req_desc[70 + 128 n]``. These inputs are driven by the top's registers with large hold
slack, and the top's own flat check times them on the wires. The check
takes about 7.5 minutes, four sessions on one thread each.

What is not signed off
----------------------

In the release run R7 the partition's sign-off ended in SIGNOFF PASS. At
the top every check passes but the sign-off's IR drop, which stands in
``signoff/pending``, so that run ends in SIGNOFF OPEN and the block is not
signed off:

.. list-table::
   :header-rows: 1

   * - Row
     - Figure
     - Limit
     - Cause and what stands in
   * - ``qos_regulator:ir``
     - 2.36% (VDD), 2.65% (VSS) in R7's sign-off
     - 1.9%
     - The sign-off command draws each partition's whole power from one node
       at its centre, where the worst node lies. The project's own check
       with the current spread over the top's straps reads 1.183% (VDD)
       and 1.155% (VSS), and stands in.

The top's setup margin is +25.9 ps at SS, on the link completions into the
partitions, and its hold margin +6.7 ps at FF (sign-off); flat timing reads
+20.5 ps and +7.4 ps. The top keeps 1,139 hold cells, 1,052 of them on
input ports (1,018 on ``net_req``), because sign-off counts a port's
minimum delay from the mean register arrival with no common-path credit
(*Specification*, Hold at the network ports). The partitions' latest flop
is 361.6 ps from the top's clock pin at FF, 1.6 ps over the project's own
bound (see Clock distribution above).

The hand-off views themselves are not checked by the sign-off command. The
section on timing views against flat timing gives our own comparison, in
which the partition's views stay optimistic at two input groups, with the
margin to add there.
