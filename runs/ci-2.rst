CI with the fill stage
======================

Run ``ci-2`` is ``.ci/run`` on a fresh clone of commit 0560830, with an
empty ``HOME`` and the environment cleared, as CI calls it. Its ``final``
step now includes the metal fill, and ``make test`` the bad-input cases of
the fill scripts. All 20 steps passed in 1,422 s (23.7 minutes). The
release run ``release-2`` was building and signing off in another clone on
8 threads at the same time, and the load average was 7.5 at the start and
12.5 over the last 15 minutes. Run ``ci-1`` of the previous commit took
1,100 s with a lighter load, and failed its two lock checks because the
locked limits had gained the density rules.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (s)
     - Time (s)
   * - synth
     - 0
     - 285
   * - test
     - 0
     - 406
   * - floorplan
     - 285
     - 33
   * - place
     - 318
     - 159
   * - signoff_bench
     - 406
     - 668
   * - equivalence-prepare
     - 406
     - 352
   * - cts
     - 477
     - 114
   * - grt
     - 592
     - 166
   * - route
     - 758
     - 382
   * - test-equivalence-netlists
     - 758
     - 53
   * - check-slack, def, reset-sim-netlist
     - 811
     - 1, 2 and 3
   * - check-floorplan
     - 813
     - 14
   * - early
     - 827
     - 265
   * - final
     - 1,140
     - 38
   * - check-route
     - 1,178
     - 3
   * - scan-sim-routed
     - 1,178
     - 16
   * - equivalence-routed
     - 1,178
     - 97
   * - check-reports
     - 1,178
     - 232

The layout flow from synthesis to the final stage took 1,178 s of the
1,422, and ``check-reports``, whose extraction runs on one thread, the last
232 s. The routing stages ran 1.5 to 2 times as long as in a run alone,
because the release run shared the cores.
