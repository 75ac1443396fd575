Release 1.5: completions judged at acceptance, HREADYOUT in fabric reset (runs P17 to P20, T31 to T34, R7)
==========================================================================================================

Release 1.5 is a new base of both levels for two faults in the RTL, each
shown by bench cases written from the interface note. The partition judged
a link completion against the allocator's free tags when the completion
left its ``link_cpl`` skid, and the top's AHB slave let ``ahb_hreadyout``
stay low for five ``hclk`` cycles after ``hresetn`` fell in a transfer's
wait states. The release also takes release 1.4's ``STATUS.DROP_SEEN`` into the
RTL and reads ``TOP_ID`` 0x5153_0105.

The faults
----------

On release 1.4's RTL with its patches, the new bench cases fail (the runs
``tags`` and ``resets``, each case alone on the RTL before the mend):

.. list-table::
   :header-rows: 1

   * - Case
     - First errors before the mend
     - After
   * - A: completion for the tag of a descriptor that waits untaken on
       ``link_req``
     - ``network port 2 got an unexpected completion 053fbe08``, ``STATUS
       00000000, expected 00000004 with 0 tags outstanding``, ``CPL_COUNT``
       1 for 0, ``DROP_COUNT`` 0 for 1
     - pass
   * - B: completion aimed at the allocation edge (issue less one) and at
       the issue edge of the only free tag
     - ``unexpected completion 036c1118``, ``STATUS 00007f00, expected
       00008004``, ``CPL_COUNT`` 2 for 1, ``DROP_COUNT`` 0 for 1
     - pass; two to four edges before the issue were dropped before the
       mend too, one edge after it is good in both
   * - C: a second completion for a tag whose first waits in a backed-up
       skid (12 completions ahead, gaps of 1 to 7 cycles, and with
       ``link_req_ready`` held low)
     - ``link port 0 issued tag 60 while it is outstanding``, ``14 network
       completions for 13 good ones``, ``tag 60 issued 2 times``
     - pass: the second is dropped, 13 network completions, one reissue
   * - ``hresetn`` falling in a partition read's or write's wait states
     - ``hreadyout low or hresp ERROR right after hresetn fell``, then at
       edges 1 to 6 after the fall, 28 errors
     - pass, 32 edges judged at each reset

With four completions ahead, the merge takes all five at once, so the first
completion leaves the skid at once and its tag is issued again two cycles
later. A second completion three or more cycles after the first then ends
that new issue, as the interface note asks, on both RTLs; the bench's
cases with twelve ahead back the skid up as intended. The fixed STATUS
check of the ``tags`` run (128 tags outstanding with the network holding
completions) read 126 on the mended RTL, because two completions have been
taken into the skid and have ended their tags; the run now compares STATUS
with its own count of issued tags not yet ended.

Five hand-made mutants of the mended RTL were run against the bench: each
of the two terms of the verdict left out, the STATUS count falling at
every clean completion, and each output's term of the pin left out. The
last one, on ``ahb_hresp``, passed until the ``resets`` run also dropped
``hresetn`` in the first cycle of an ERROR response (commit b48881e).

The partition (P17, P18)
------------------------

P17 kept a 128-bit vector of issued tags, set at each transfer on
``link_req`` and cleared at each clean completion's acceptance, in sixteen
clock-gated groups. Synthesis gave 34,898 cells and 5,621 registers, and the
placed partition stood at 56.1% of its core, over the floorplan check's 53%
within 3 points::

    FAIL utilization: 56.1% of the core, target 53% within 3 points
    PASS chains: chain 3 holds 1406 flops

P18 derives the same set from the state that the partition already holds:
the allocated tags less the tag that waits in the east output register and
the tag that the skid's head has ended. It needs no register: 33,825 cells
and 5,491 registers after synthesis, 55.2% placed, chains of 1,372 and
1,373 flops. The path from the ``link_cpl_data`` pins through the
128-to-1 multiplexer into the STATUS counter led at placement (-17.4 ps,
``link_cpl_data[1]`` to ``u_completion.tags_outstanding[7]``) and met after
repair; the routed partition's worst setup path is again in the tenant
state (``rate[99]`` to ``tokens[14]``, +23.9 ps at SS).

The top (T31, T32)
------------------

T31 stopped in the route stage: ``Design has unrouted nets``. The routed
hold repair had resized two cells and inserted none, and the incremental
global route took the wires off their four nets::

    Routed hold repair: 0 nets changed, 0 removed
    [WARNING GRT-1278] This incremental session removed the detailed wires of 4 net(s) ...

The step compared only each net's pin names, found no change and skipped
detailed routing. Each pin now carries its cell's master (commit 40ae880),
and T32 routed the four nets again (``Routed hold repair: 4 nets
changed``). Its worst setup path enters ``u_port7`` at ``link_cpl_data[0]``
(+25.9 ps at SS), where the partition's view now gives 230 ps of setup for
the multiplexer behind the pin; release 1.4's top had +61.6 ps.

The release run R7
------------------

R7 built both levels from an empty build folder on a clean clone of commit
e6c8d65, with the locked copy beside it, through ``make signoff
SIGNOFF_FLAGS=--record``. The partition's final DEF and the top's
synthesized netlist are byte for byte those of P18 and T32. Both sign-offs
passed as below, and every own check but the clock measures (see the
partition's clock tree, below). The
clone was then brought to commit b48881e, which adds the ERROR-response
case to the bench and changes no input of a layout stage, and both
sign-offs ran again on the same build with ``--record``:

::

    SIGNOFF PASS qos_port-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN qos_regulator-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
        fail drop/VDD: 2.3559 % (at most 1.9), 16.5 mV at u_port7 (144.45, 725.037) [open: tool: ...]
        fail drop/VSS: 2.6543 % (at most 1.9), 18.6 mV at u_port7 (144.45, 724.653) [open: tool: ...]

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qos_port``
     - ``qos_regulator``
   * - Setup at SS / hold at FF (sign-off)
     - +23.9 / +10.0 ps
     - +25.9 / +6.7 ps
   * - Flow's final report, the same
     - +23.9 / +10.0 ps
     - +25.9 / +6.7 ps
   * - Power on the workload (goal)
     - 21.726 mW (21.81)
     - 189.371 mW (190.30)
   * - Port skew at SS
     - 22.6 ps
     - 20.5 ps
   * - Lines, branches
     - 98.99%, 98.89%
     - 98.90%, 98.93%
   * - Mutants, all and control
     - 96.7% (29 of 30), 95% (19 of 20)
     - 93.3% (28 of 30), 95% (19 of 20)
   * - Cells after routing, hold cells
     - 38,367, 247
     - 56,770, 1,139 (1,052 on input ports)
   * - IR drop, VDD and VSS
     - 0.189%, 0.198%
     - 2.36%, 2.65% (open, tool)

The partition's two survivors are release 1.3's (a reset of a tenant's
reservation flag, the memory test's read strobe reset value). The top's
draw moved with the new text of completion.sv and egress.sv, and three of
its mutants survived, none that a test can catch:

- bit 5 of a tenant's window margin stuck at 1: the margin is compared only
  with 0 and -256, multiples of 64, and setting bit 5 adds 32 only where it
  was clear, so no comparison changes;
- bit 4 of the tenant read from the tag table stuck at 0 in the completion's
  tenant decode: at 12 tenants no row holds a tenant of 16 or more, since
  such descriptors are discarded at the west edge;
- the load enable of the tag-table write data register stuck at 1: the
  register then loads in every cycle, but the macro is written only in the
  cycle after a load, from the value that the load captured.

The own checks on R7's layouts::

    scan shift: all 48 chains PASS
    xprop: no control output unknown in 1247 link_clk cycles after reset, 8 descriptors issued, STATUS 00000100
    mbist: all 19 memory tests as expected in 25698 cycles
    PASS spare_reach_um 15.8 against 20.0
    PASS spare_reach_um 31.8 against 40.0
    PASS flat: no negative slack in 4 runs          (setup +20.5 ps at SS, hold +7.4 ps at FF)
    hold buffers on port: 247 (227 inserted, 16.6 um2)
    hold buffers on top: 1139 (1098 inserted, 97.0 um2)
    PASS ir_spread_VDD_pct 1.183 <= 1.9
    PASS ir_spread_VSS_pct 1.155 <= 1.9
    PASS virus_ir_VDD_pct 1.715 <= 3.0: 1.25 x (0.189% partition + 1.183% top)
    PASS virus_ir_VSS_pct 1.690 <= 3.0: 1.25 x (0.198% partition + 1.155% top)
    AIM top_link_clk_insertion_ps at slow: 553.3 ps against 540 ps, missed
    AIM top_link_clk_insertion_ps at fast: 348.8 ps against 330 ps, missed
    FAIL chip_partition_insertion_ps at fast: 313.5 to 361.6 ps at the partitions' flops from the top's link_clk pin, limit 360 ps

``make handoff`` passed (``PASS handoff: qos_port qos_regulator``). ``make
check-views`` could not time the top at first: the new path from
``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` is a path from an input
to an output, which the check refused (``2 paths from an input to an output
on link_clk ... which this check does not separate``). It now times such a
path apart against a virtual clock and cuts it before the ports' figures;
against the design's own ``hclk`` the timer crashed on it in the top's
view. The views then read::

    FAIL views qos_port slow: 57 figures optimistic beyond 5.0 ps, worst ts_value[9] hold by +11.8 ps (flat 53.6, view 41.8)
    FAIL views qos_port fast: 60 figures optimistic beyond 5.0 ps, worst ts_value[6] hold by +8.3 ps (flat 42.6, view 34.3)
    FAIL views qos_regulator slow: 8 figures optimistic beyond 5.0 ps, worst link_req_desc[838] early by +5.4 ps (flat 648.5, view 653.9)
    PASS views qos_regulator fast: 5658 figures, none optimistic beyond 5.0 ps (largest +2.7 ps)

``make check-cases`` then ran to its end on R7's build at commit 070904e:
each of its 12 bad inputs failed its check with the message expected, and
the measures' six rules and the hand-off's three texts were each found. It had
first stopped at the four-state test's case, whose log gave ``STATUS of
partition 0 reads 0000xx00`` but not the expected ``control outputs unknown
after reset``: the STATUS count now follows ``link_req_valid``, which the
case leaves without reset, and the test reported only its first failed
condition. It now reports each one.

The partition's figure is release 1.3's open item. The top's eight figures
are bit 70 of each partition's request, 0.3 to 0.4 ps over the tolerance;
R6's top views passed (+1.1 ps). The ``hresetn`` paths agree within 0.2 ps.

The partition's clock tree (P19, P20, T33, T34)
-----------------------------------------------

R7's own clock measure failed one bound: the partitions' latest flop is
361.6 ps at FF from the top's pin, against the 360 ps that the
specification derives::

    FAIL chip_partition_insertion_ps at fast: 313.5 to 361.6 ps at the partitions' flops from the top's link_clk pin, limit 360 ps

The partition's own tree takes 142.7 to 171.5 ps at FF (250.0 to 286.0 ps
at SS), where the derivation took 130 to 146 ps. Its latest path runs
through a BUFx4 on the fourth level that takes 59 ps at FF with its input
wire. Two trees were tried on the same placement, each with the top built
on it:

.. list-table::
   :header-rows: 1

   * - Run
     - Partition tree
     - Partition's tree at FF
     - Partition power
     - Top setup at SS (flow)
     - Chip insertion at FF
   * - P18, T32 (R7)
     - BUFx4 to BUFx12f, as before
     - 142.7 to 171.5 ps
     - 21.726 mW
     - +25.9 ps
     - 361.6 ps (fail)
   * - P19, T33
     - BUFx6f to BUFx12f
     - 134.2 to 150.1 ps
     - 22.003 mW, over the 21.81 mW goal
     - +15.2 ps
     - 323.8 ps; the top's aim met (517.5 and 322.4 ps)
   * - P20, T34
     - BUFx4 at the leaves, BUFx6f to BUFx12f above
     - 135.2 to 155.0 ps
     - 21.767 mW
     - +2.7 ps, flat timing -6.7 ps
     - 337.4 ps; the top's aim met at SS (528.9 ps), not at FF (337.7 ps)

P19's larger leaf buffers cost 0.28 mW of clock power. In T34 the top put
two hold buffers on ``link_req_ready[5]`` in front of ``u_port5``, whose
view asks 219.5 ps of setup there, and flat timing across both levels read
the path 9 ps worse than the views:

::

    FAIL flat slow func: negative slack
    setup_wns_ps -6.7

R7's tree therefore stands, and the bound at FF is open by 1.6 ps
(``signoff/pending``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (release 1.4, ECOs)
     - R7 (release 1.5)
   * - ``TOP_ID``
     - 0x5153_0104
     - 0x5153_0105
   * - Partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Top verdict
     - SIGNOFF OPEN (tool row ``ir``)
     - SIGNOFF OPEN (tool row ``ir``)
   * - Cells after synthesis, as sign-off counts them
     - partition 33,429 (base), top 38,388 (base)
     - partition 33,816, top 38,806
   * - Partition setup SS / hold FF
     - +27.3 / +8.7 ps
     - +23.9 / +10.0 ps
   * - Partition power
     - 21.782 mW
     - 21.726 mW
   * - Top setup SS / hold FF
     - +61.6 / +6.1 ps
     - +25.9 / +6.7 ps
   * - Top power
     - 189.897 mW
     - 189.371 mW
   * - Top hold cells, on input ports
     - 1,986, 1,785 (over the 1,600 aim)
     - 1,139, 1,052
   * - Top's own flops at SS / FF
     - 483 to 565 ps / 297 to 341 ps
     - 512 to 553 ps / 312 to 349 ps
   * - Partitions' flops from the top's pin at FF
     - 295 to 333 ps
     - 314 to 362 ps (bound 360 ps missed)
   * - Flat timing, setup SS / hold FF
     - +27.3 / +6.1 ps
     - +20.5 / +7.4 ps

What failed or went unchecked
-----------------------------

- The partitions' latest flop is 1.6 ps over the bound at FF (open).
- The sign-off's IR row stays open on the tool's single current node.
- The top's setup margin fell from +61.6 ps to +25.9 ps: the worst path now
  ends at the partition's ``link_cpl_data`` pins, behind which the verdict's
  multiplexer takes 230 ps of the partition's input budget.
- R7's sign-off verdicts above are from the second runs at commit b48881e;
  the first, at e6c8d65, gave the same verdicts and figures but for the
  bench's extra case.
- The completion verdict rests on an argument, written in the
  specification, that the allocated tags less the waiting tag and the tag
  ended in the skid are exactly the outstanding ones; it is checked by the
  bench's cases and its assertions in every run, not by a proof.
