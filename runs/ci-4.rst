CI of release 1.3
=================

With the status fix in the RTL, ``.ci/run`` has 20 steps: the seven that
built and checked release 1.2's ECO are gone, and ``make test`` holds the
ECO stage's tests on committed cases and the new tests of the breakdown,
correlation and slack checks. Each run was ``.ci/run`` in a fresh clone with
an empty ``HOME``, as CI calls it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
     - Beside it
   * - ``ci-7``
     - 9eef00d
     - 19 of 20; ``check-reports`` failed on an SRAM clock 0.420 ns ahead of
       its read registers
     - 951 s
     - run release-5's sign-off, until it was stopped
   * - ``ci-8``
     - c6fee96
     - 20 of 20
     - 1,456 s (24.3 minutes)
     - run release-6's sign-off

The layout steps of run ``ci-8`` took 1,235 s from synthesis to the final
stage, and ``make check-reports`` 220 s after it, which is the longest
chain. Commit c6fee96 has the flow inputs of release 1.3's commit 8fb4ade.
