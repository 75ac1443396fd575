First hand-off build from a clean clone
=======================================

Run H1 built both levels and their hand-off views as a new user would: a
fresh clone of the branch, a build folder of its own, and only the README to
go by. The README's build section gives one command for it, which rebuilds
both levels from synthesis to GDS and then writes and checks the views:

.. code-block:: text

   make handoff PNR_THREADS=4 SYNTH_THREADS=4

The first clone (commit 7f2ecf7) finished in 7 min 52 s on 4 threads and
ended in ``PASS handoff``. The points it raised were fixed, and a second
clean clone (commit 0542c99) was built the same way in 436 s. The figures
below are from that second build.

What the new user met
---------------------

* The README names no thread setting, and both the router and synthesis take
  8 threads unless told otherwise. The tool notes named only
  ``PNR_THREADS``. They now give both settings with an example. The README's
  build section keeps one line a target and points to the tool notes.
* In the first clone the README's layout table already listed
  ``doc/integration.rst``, which had not yet been committed. The second clone
  has it.
* A hand-off file deleted after a good run was not written again: the stage
  was up to date, so ``make handoff`` only ran the check, which failed, and
  kept failing. A failed check now takes the stage's stamp away. With
  ``qos_port.gds`` deleted, the next ``make handoff`` failed with
  ``FAIL handoff: build/handoff/qos_port/qos_port.gds is missing`` and the
  one after it wrote the views again in 78 s and passed.
* The top's router log ends with 8 metal spacing markers on M6, one at the
  south-west corner of each partition on ``VDD``
  (``Violations left: 8 Metal Spacing on M6``). The run table gives the top
  0 router violations in T3. H1 builds the same layout, and the same eight
  markers stand in the router log of the top's earlier build. We have not
  looked into them, and they are not fixed here.
* The README says that the layouts were built from commit b53177f, whose flow
  scripts and constraints are unchanged since. This work changed
  ``flow/abstract.tcl`` and added ``constraints/qos_regulator.views.sdc``,
  which write views only. H1's final timing equals the figures of P5 and T3
  below.

Nothing else was missing. A second ``make handoff`` in the same clone found
every stage up to date and passed in 6 s, and ``git status`` showed no
change to the clone.

One fault showed while the target was written, before H1: the constraints
written out on the layout named the slow corner's library in every driving
cell (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``),
which a tool reading them at FF would not find. ``flow/mode_sdc.tcl`` now
takes the library name out.

Results
-------

The flow's final reports of H1:

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - P5, T3
     - H1
   * - Partition setup at SS (ps)
     - +19.5
     - +19.5
   * - Partition hold at FF (ps)
     - +7.6
     - +7.6
   * - Top setup at SS (ps)
     - +17.6
     - +17.6
   * - Top hold at FF (ps)
     - +9.4
     - +9.4

Every hand-off file of H1 is byte for byte the same as that of the build in
the branch's own worktree, but for the two GDS files, which differ only in
their date stamps (the BGNLIB and BGNSTR records). The partition's LEF and
Liberty views written for the hand-off are the same files as those the top
was built with. The three SPEF files of a level hold the same values and
differ only in the order of a few nodes, since ASAP7 has one set of
extraction rules.

The written constraints stand alone. OpenROAD read the top's DEF with the
hand-off's ``qos_regulator.func.sdc``, its SPEF and the partition's views,
and gave setup +17.6 ps and hold +17.7 ps at SS, and hold +9.3 ps at FF,
against the flow's +17.6, +17.6 and +9.4 ps. ``sta`` read all six Liberty
views without a message.

``make check-handoff`` at the end of the run:

.. code-block:: text

   qos_port slow: clock-to-output 561.9 ps
   qos_port typical: clock-to-output 384.4 ps
   qos_port fast: clock-to-output 283.5 ps
   qos_regulator slow: clock-to-output 792.6 ps
   qos_regulator typical: clock-to-output 584.4 ps
   qos_regulator fast: clock-to-output 470.4 ps
   qos_port: 443 pins
   qos_regulator: 2871 pins
   PASS handoff: qos_port qos_regulator

Clock insertion read from the views (min and max clock tree path, rising
edge, 0 ps slew at the pin):

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``qos_regulator`` ``link_clk``
     - 393.4 to 483.9
     - 308.6 to 362.6
     - 257.4 to 298.9
   * - ``qos_regulator`` ``hclk``
     - 121.1 to 127.8
     - 90.0 to 95.4
     - 72.7 to 77.2
   * - ``qos_port`` ``link_clk``
     - 167.4 to 223.8
     - 131.1 to 165.0
     - 110.3 to 132.4

Hand-off files of H1, in MB:

.. list-table::
   :header-rows: 1

   * - File
     - ``qos_port``
     - ``qos_regulator``
   * - ``LEVEL.odb``
     - 82.89
     - 246.57
   * - ``LEVEL.flow.sdc``
     - 0.23
     - 1.52
   * - ``LEVEL.def``
     - 44.40
     - 121.38
   * - ``LEVEL.gds``
     - 53.16
     - 176.78
   * - ``LEVEL.lef``
     - 0.07
     - 0.47
   * - ``LEVEL.v``
     - 4.72
     - 9.19
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 1.16, 1.15, 1.16
     - 7.18, 7.13, 7.28
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 30.95 each
     - 67.38 each
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - 0.20 each
     - 1.41 each
   * - ``LEVEL.pins.csv``
     - 0.02
     - 0.14

Together 270 MB for the partition and 747 MB for the top. The whole build
folder came to 4.5 GB.

The check on a bad input
------------------------

The new case in ``make check-cases`` links the partition's hand-off into a
folder of its own, leaves out the typical SPEF and puts the slow Liberty view
in place of the fast one. The check failed on it as it should:

.. code-block:: text

   FAIL handoff: build/checks/cases/handoff/qos_port/qos_port_typical.spef is missing
   FAIL handoff: build/checks/cases/handoff/qos_port/qos_port_fast.lib is at 0.63 V and 100.0 C, not the fast corner's 0.77 V and 0.0 C
   FAIL handoff: qos_port: clock-to-output at fast, 561.9 ps, is not below typical's 384.4 ps
   FAIL handoff: qos_port: min clock tree path of link_clk at fast, 167.4 ps, is not below typical's 131.1 ps
   FAIL handoff: qos_port: max clock tree path of link_clk at fast, 223.8 ps, is not below typical's 165.0 ps

Not run
-------

* The rest of ``make check-cases``, which needs the sign-off runs' reports.
  Only the new case ran, from its lines in ``tools/checks.mk``.
* Any sign-off run on H1's layouts. The figures of P5 and T3 stand.
* A comparison of the top's Liberty views with flat timing, and any read of
  the views in a chip-level design.
