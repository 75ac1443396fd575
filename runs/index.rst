Runs
====

The record of CI on the first landing is :doc:`ci_first_landing`. The
figures that each level's sign-off run records lie in ``signoff.csv``, which
the sign-off command writes.

One row per run that decided something. Timing is in the ``func`` mode with
5% OCV and 30 ps setup and 8 ps hold uncertainty; before the clock tree the
clocks are ideal and wires are estimated from placement. Area is standard
cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
     - Overflow
     - DRC
     - Cells / area (um\ :sup:`2`)
     - Record
   * - P1
     - ``qos_port``, 16 tenants
     - global placement
     - -50.7 / -245
     - -6.7 / -9.4
     - not run
     - not run
     - 37,072 / 5,344
     - :doc:`p1_p3_trial_netlist`
   * - P2
     - ``qos_port``, 16 tenants
     - global placement
     - -148.3 / -12,442
     - -2.9 / -7.6
     - not run
     - not run
     - 42,614 / 5,482
     - :doc:`p1_p3_trial_netlist`
   * - P3
     - ``qos_port``, 12 tenants
     - global placement
     - -3.1 / -4.6
     - -9.5 / -10.7
     - not run
     - not run
     - 33,691 / 4,851
     - :doc:`p1_p3_trial_netlist`
   * - T1
     - ``qos_regulator``, 16 tenants
     - global placement
     - -13.6 / -21.6
     - 2.0 / -4.7
     - not run
     - not run
     - 45,241 / 7,708
     - :doc:`p1_p3_trial_netlist`
   * - P4
     - ``qos_port``, 12 tenants
     - routed, GDS, sign-off
     - +32.4 / 0
     - +18.5 / +9.6
     - 0
     - 0
     - 33,956 / 5,291
     - :doc:`p4_t2_first_full_pass`
   * - T2
     - ``qos_regulator``
     - routed, GDS, timing sign-off
     - +5.4 / 0
     - +16.4 / +7.1
     - 0
     - 0
     - 45,241 / 7,708
     - :doc:`p4_t2_first_full_pass`
   * - P5
     - ``qos_port``, frozen
     - routed, GDS, sign-off
     - +29.9 / 0
     - +19.7 / +6.3
     - 0
     - 0
     - 33,553 / 5,267
     - :doc:`p5_t3_grid_and_freeze`
   * - T3
     - ``qos_regulator``, frozen
     - routed, GDS, sign-off
     - +23.1 / 0
     - +20.9 / +9.1
     - 0
     - 0
     - 45,070 / 11,181
     - :doc:`p5_t3_grid_and_freeze`
   * - H1
     - both levels, from a clean clone
     - routed, GDS, hand-off views
     - +19.5 / 0 and +17.6 / 0 (flow's final report)
     - +20.8 / +7.6 and +17.6 / +9.4 (flow's final report)
     - not read
     - 0 and 8 (router's markers, open)
     - 33,553 and 45,070 cells, area not read
     - :doc:`handoff_first_build`
   * - P6a
     - ``qos_port``, grid and macro clock buffers
     - routed, sign-off subset
     - +26.6 / 0
     - not read / +7.2
     - not read
     - 0 (sign-off routing)
     - not read
     - :doc:`p6_t5_closure`
   * - P6b
     - ``qos_port``, new west budgets
     - routed, sign-off subset
     - +28.6 / 0
     - not read / +5.1
     - not read
     - not run
     - not read
     - :doc:`p6_t5_closure`
   * - P7
     - ``qos_port``, chains by clock gate
     - routed, GDS, whole sign-off (PASS)
     - +25.2 / 0
     - +21.6 (flow) / +9.7
     - not read
     - 0
     - 37,673 / 5,186
     - :doc:`p6_t5_closure`
   * - T4
     - ``qos_regulator``, clock trunk on the T3 netlist
     - routed, sign-off subset
     - +14.0 / 0
     - not read / +10.6
     - 47 tracks
     - 8 (router's markers)
     - 63,904 cells
     - :doc:`p6_t5_closure`
   * - T4a
     - ``qos_regulator``, edge stages removed, new grid
     - routed (flow's report)
     - -10.3 / -11.3
     - +31.2 / +7.9
     - not read
     - not read
     - not read
     - :doc:`p6_t5_closure`
   * - T5
     - ``qos_regulator``, trunk, chains by clock gate
     - routed, GDS, sign-off subsets
     - +11.7 / 0
     - +27.7 (flow) / +7.4
     - not read
     - 8 (router's markers)
     - 56,345 / not read
     - :doc:`p6_t5_closure`
   * - R1
     - both levels, from a clean clone of f7c80e8
     - routed, GDS, whole sign-off at both levels, own checks
     - +25.2 / 0 and +11.7 / 0
     - +9.7 and +7.4 (worst corner)
     - not read
     - 0 and 0 (sign-off routing)
     - 33,429 and 38,232 synthesized cells
     - :doc:`p6_t5_closure`
   * - P8
     - ``qos_port``, spare cells
     - routed, GDS, whole sign-off (SIGNOFF PASS)
     - +25.4 / 0
     - +23.5 / +9.8
     - not read
     - 0 (sign-off routing)
     - 38,423 / 5,277
     - :doc:`p8_t7_release_1_1`
   * - T6
     - ``qos_regulator`` base, spare cells, version ties, grid halo
     - routed, GDS, whole sign-off (SIGNOFF OPEN on IR)
     - +7.1 / 0
     - +25.2 / +7.9
     - not read
     - 0 (router's markers and sign-off routing)
     - 56,772 / 9,763
     - :doc:`p8_t7_release_1_1`
   * - T7
     - ``qos_regulator``, release 1.1's ECO on T6
     - ECO routed, GDS, whole sign-off (SIGNOFF OPEN on IR), frozen
     - +7.1 / 0
     - +25.2 / +7.9
     - not read
     - 0 (router's markers and sign-off routing)
     - 56,772 / 9,763
     - :doc:`p8_t7_release_1_1`
   * - R2
     - both levels, from a clean clone of e35676b
     - routed, GDS, whole sign-off at the partition and both top variants,
       own checks (two fixed and run again at 47ade41), hand-off
     - +25.4 / 0 and +7.1 / 0
     - +9.8 and +7.9 (worst corner)
     - not read
     - 0 and 0 (sign-off routing)
     - 33,429 and 38,489 synthesized cells
     - :doc:`p8_t7_release_1_1`
   * - T8
     - ``qos_regulator``, 58.32 um spine, 16.2 um strip
     - global route
     - -30.5 / not read (flow, global route)
     - not read
     - 136 edges, none short of tracks
     - not run
     - not read
     - :doc:`t8_t19_release_1_2`
   * - T9
     - ``qos_regulator``, density 0.50 and a first early capture
     - global route
     - -99.3 / not read (flow, global route)
     - not read
     - 5,483 edges
     - not run
     - not read
     - :doc:`t8_t19_release_1_2`
   * - T10
     - ``qos_regulator``, T8 to GDS
     - routed, GDS
     - +6.4 / 0 (flow)
     - +29.9 / +10.6 (flow)
     - 136 edges
     - 0 (router)
     - 5,162 hold buffers
     - :doc:`t8_t19_release_1_2`
   * - T11
     - ``qos_regulator``, 64.8 um spine
     - global route
     - -33.4 / not read (flow, global route)
     - not read
     - 113 edges
     - not run
     - not read
     - :doc:`t8_t19_release_1_2`
   * - T12 to T15
     - ``qos_regulator``, network pin stages clocked early, three ways
     - routed, GDS
     - -11.1 to -21.0 (flow)
     - +24.7 to +32.2 / +7.9 to +11.2 (flow)
     - 64 to 116 edges
     - 0 (router)
     - 3,842 to 5,976 hold buffers
     - :doc:`t8_t19_release_1_2`
   * - T16
     - ``qos_regulator``, T10 again
     - routed, GDS, sign-off slack
     - -11.9 / 4 endpoints (sign-off)
     - not read
     - 136 edges
     - 0 (router)
     - the same DEF as T10
     - :doc:`t8_t19_release_1_2`
   * - T17
     - ``qos_regulator``, a clock buffer in front of each partition
     - routed, GDS, sign-off slack
     - -16.0 / 1 endpoint (sign-off)
     - not read
     - not read
     - 0 (router)
     - 4,884 hold buffers
     - :doc:`t8_t19_release_1_2`
   * - T18
     - ``qos_regulator``, credit checks fenced beside the partitions
     - routed, GDS, sign-off slack, clocks and electrical
     - +18.0 / 0 (sign-off)
     - +10.5 / +6.0 (sign-off)
     - 7 edges
     - 0 (router)
     - 4,676 hold buffers
     - :doc:`t8_t19_release_1_2`
   * - T19
     - ``qos_regulator``, T18 with a 40 um clustering diameter
     - routed, GDS
     - +10.4 / 0 (flow)
     - +29.4 / +3.0 (flow)
     - 4 edges
     - 0 (router)
     - not read
     - :doc:`t8_t19_release_1_2`
   * - R3
     - both levels, from a clean clone of 0a10db5
     - routed, GDS, whole sign-off at both levels (PASS, OPEN on IR), own
       checks, hand-off
     - +25.4 / 0 and +18.0 / 0
     - +9.8 and +6.0 (worst corner)
     - 7 edges (top)
     - 0 and 0 (sign-off routing)
     - 33,429 and 38,522 synthesized cells
     - :doc:`t8_t19_release_1_2`
   * - P10
     - ``qos_port``, hold cells in hold repair alone, no slack kept in hand
     - routed, GDS, sign-off slack
     - +27.3 / 0 (sign-off)
     - +22.0 / +8.5 (sign-off)
     - not read
     - 0 (router)
     - 252 hold cells
     - :doc:`t20_t30_release_1_3`
   * - T22
     - ``qos_regulator`` on P10, top margin 16 ps
     - routed, GDS, sign-off slack
     - +37.1 / 0 (sign-off)
     - +1.4 / +1.8 (sign-off)
     - not read
     - 0 (router)
     - 1,559 hold cells
     - :doc:`t20_t30_release_1_3`
   * - T24
     - ``qos_regulator``, inputs buffered at their pins, margin 20 ps
     - routed, GDS
     - -17.7 / not read (flow)
     - +28.8 / +6.2 (flow)
     - not read
     - 0 (router)
     - not read
     - :doc:`t20_t30_release_1_3`
   * - T27
     - ``qos_regulator`` on P13, west inputs buffered at their pins
     - routed, GDS
     - +46.2 / 0 (flow)
     - +0.2 / -4.9 (flow)
     - not read
     - 0 (router)
     - 1,498 hold cells
     - :doc:`t20_t30_release_1_3`
   * - T28
     - ``qos_regulator``, hold repair after detailed routing
     - routed, GDS
     - +46.2 / 0 (flow)
     - +19.9 / +4.3 (flow)
     - not read
     - 0 (router)
     - 1,601 hold cells
     - :doc:`t20_t30_release_1_3`
   * - P15
     - ``qos_port``, routed hold trim and repair
     - routed, GDS, sign-off slack, clocks, electrical, routing
     - +20.5 / 0 (sign-off)
     - +24.9 / +9.7 (sign-off)
     - not read
     - 0 (sign-off routing)
     - 210 hold cells
     - :doc:`t20_t30_release_1_3`
   * - T29
     - ``qos_regulator`` on P15, routed hold trim and repair
     - routed, GDS, sign-off slack, electrical, routing
     - +57.4 / 0 (sign-off)
     - +20.3 / +7.4 (sign-off)
     - not read
     - 0 (sign-off routing)
     - 1,535 hold cells
     - :doc:`t20_t30_release_1_3`
   * - T30
     - ``qos_regulator``, trim over up to three rounds
     - routed, GDS
     - +57.4 / 0 (flow)
     - +20.4 / +7.4 (flow)
     - not read
     - 0 (router)
     - 1,434 hold cells
     - :doc:`t20_t30_release_1_3`
   * - R5
     - both levels, from a clean clone of 3d61421
     - routed, GDS, whole sign-off at both levels (PASS, OPEN on IR), own
       checks, hand-off
     - +27.3 / 0 and +61.6 / 0
     - +8.5 and +6.1 (worst corner)
     - not read
     - 0 and 0 (sign-off routing)
     - 215 and 1,986 hold cells
     - :doc:`t20_t30_release_1_3`
   * - E1 to E3
     - ``qos_port``, release 1.4's ECO on R5's base, first stage
     - routed (E3)
     - +15.1 / 0 (flow, E3)
     - +22.0 / +8.6 (flow, E3)
     - not read
     - 2,433, 1,436, 0 (router)
     - 0 cells added
     - :doc:`r6_release_1_4`
   * - E4 to E6
     - ``qos_port``, drop flag buffered, other wires fixed, simple gates in
       the state cluster
     - routed, GDS
     - +27.3 / 0 (flow, E6)
     - +22.0 / +8.7 (flow, E6)
     - not read
     - 0, 1 to 8, 0 (router)
     - 44 nets routed again (E6)
     - :doc:`r6_release_1_4`
   * - R6
     - both levels, bases and ECOs, from a clean clone of 029b60e (release
       1.4)
     - routed, GDS, ECOs, whole sign-off of four runs (PASS, PASS, OPEN on
       IR, OPEN on IR), own checks, hand-off
     - +27.3 / 0 (both partition runs), +61.6 / 0 (both top runs)
     - +8.5, +8.7, +6.1 and +6.1 (worst corner)
     - not read
     - 0 in every run (sign-off routing)
     - 0 cells added; 44 and 6 nets routed again
     - :doc:`r6_release_1_4`
   * - P17
     - ``qos_port``, release 1.5, issued tags in a 128-bit vector
     - placement (floorplan check failed: 56.1% against 53% within 3 points)
     - not read
     - not read
     - not read
     - not run
     - 34,898 synthesized, 5,621 registers
     - :doc:`r7_release_1_5`
   * - P18
     - ``qos_port``, release 1.5, verdict from the allocator's state
     - routed, GDS (R7's partition)
     - +23.9 / 0
     - +22.5 / +10.0
     - not read
     - 0 (sign-off routing, R7)
     - 33,825 synthesized, 5,491 registers
     - :doc:`r7_release_1_5`
   * - T31
     - ``qos_regulator`` on P18
     - detailed route (stopped: four nets left unrouted by the routed hold
       repair)
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`r7_release_1_5`
   * - T32
     - ``qos_regulator`` on P18, resized cells' nets routed again
     - routed, GDS (R7's top)
     - +25.9 / 0
     - +15.7 / +6.7
     - not read
     - 0 (sign-off routing, R7)
     - 1,139 hold cells
     - :doc:`r7_release_1_5`
   * - R7
     - both levels, from a clean clone of e6c8d65, sign-offs again at
       b48881e (release 1.5)
     - routed, GDS, whole sign-off at both levels (PASS, OPEN on IR), own
       checks, hand-off
     - +23.9 / 0 and +25.9 / 0
     - +10.0 and +6.7 (worst corner)
     - not read
     - 0 and 0 (sign-off routing)
     - 247 and 1,139 hold cells
     - :doc:`r7_release_1_5`
   * - P19, T33
     - both levels, partition tree of BUFx6f and larger
     - routed, GDS
     - +18.8 / 0 and +15.2 / 0 (flow)
     - +25.1 / +9.1 and +24.4 / +3.3 (flow)
     - not read
     - not read
     - partition 22.003 mW, over its goal
     - :doc:`r7_release_1_5`
   * - P20, T34
     - both levels, partition leaves BUFx4, tree BUFx6f and larger
     - routed, GDS
     - +27.9 / 0 and +2.7 / 0 (flow); flat -6.7 ps at SS
     - +25.9 / +8.7 and +25.2 / +5.6 (flow)
     - not read
     - not read
     - partition 21.767 mW; top 1,283 hold cells
     - :doc:`r7_release_1_5`
   * - S1
     - ``qos_port`` and ``qos_regulator`` RTL of release 1.5
     - simulation of the interface note's cycles and limits
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`s1_interface_cycles`
