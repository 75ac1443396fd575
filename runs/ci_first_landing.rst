CI on the first landing
=======================

``bash .ci/run`` ran ``make ci`` in a fresh clone with an empty ``HOME``,
``CI=true`` and no standard input, on a machine busy with the top's whole
sign-off run: first on commit 43ef2bc (below), then on commit 3a790d8, where
every step passed again in 1,043 s.

.. code-block:: text

   PASS  bench-port     286 s
   PASS  bench-top      673 s
   PASS  flow-port       50 s
   PASS  test-checks      6 s
   PASS  equiv-port      47 s
   PASS  early-port      92 s
   PASS  early-top       89 s
   total 1243 s
   7 passed, 0 failed

The bench steps include mutants at each level, which take most of their
time; run alone with other settings they took 415 s at the partition and
1,000 s at the top. CI
therefore runs for 17 to 21 minutes, against its aim of 20. Coverage joins CI
at RTL freeze.
