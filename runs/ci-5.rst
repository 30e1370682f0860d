CI of release 1.4
=================

Each run was ``.ci/run`` in a fresh clone with an empty ``HOME``, as CI
calls it, unless the row says otherwise. ``.ci/run`` has the 20 steps of
release 1.3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
     - Beside it
   * - ``ci-9``
     - 82ab363
     - 19 of 20; ``signoff_bench`` failed in the sign-off's design check,
       since the bench held 14 runs and the sign-off allows 12
     - 978 s (16.3 minutes)
     - nothing recorded
   * - ``ci-10``
     - 679664e
     - not a whole CI run: ``signoff run --only
       lock,design,bench,mutants,coverage`` passed (coverage 511 of 511
       items, mutants with survivors 4, 11 and 94), after the bench's runs
       ``backlog`` and ``reentry`` were joined to ``closes`` and ``bist``;
       ``make test`` was run in a plain shell without the virtual
       environment of ``.ci/run``, where ``test-model`` failed for want of
       pytest and every other part passed
     - not timed
     - nothing recorded
   * - ``ci-11``
     - 6a886dd
     - 20 of 20
     - 807 s (13.5 minutes)
     - the DRC of run release-8's sign-off
   * - ``ci-12``
     - 2a6f382
     - 20 of 20; ``check-floorplan`` shows the starting utilization and
       the 8,652 descriptor latches on no chain as open items
     - 760 s (12.7 minutes)
     - nothing

In run ``ci-11`` the layout steps took 666 s from synthesis to the final
stage (route 306 s), and the sign-off's bench, coverage and mutant checks
561 s from the 241st second, which is the longest chain. Commit 6a886dd holds
the flow inputs of release 1.4. The logs of runs ``ci-9`` and ``ci-10`` were
not kept; their rows come from the notes taken while they ran.
