Release 1.4's metal-only ECO
============================

These files made release 1.4 from release 1.3's routed layouts in the metal
and via masks alone: ``STATUS.DROP_SEEN`` in every partition from spare
cells, and ``TOP_ID`` 0x5153_0104 by tie swaps at the top. Release 1.5 is a
new base of both levels whose RTL, model and bench hold the same change, so
nothing here is part of the build or of CI any longer.

They run at commit 1fc2415, where the Makefile names them, with ``make
signoff``, ``make eco-port``, ``make eco-top`` and ``make equiv-port-eco``
(the run record of release 1.4).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``release_1_4_version.patch``
     - ``TOP_ID``'s version field to 0x0104 in the RTL and model
   * - ``drop_seen_rtl.patch``, ``drop_seen_model.patch``,
       ``drop_seen_bench.patch``
     - ``STATUS.DROP_SEEN`` in the RTL, model and bench
   * - ``drop_seen.tcl``
     - the partition's change list on its routed base
   * - ``drop_seen.names``
     - the name map that points the RTL's register at the spare flop, for
       the equivalence check
   * - ``release_1_4_version.tcl``
     - the top's change list: three version bits between their tie cells
   * - ``signoff/qos_port.eco.toml``, ``signoff/qos_regulator.eco.toml``
     - each level's ECO sign-off configuration, which stood in signoff/
