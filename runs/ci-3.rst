CI with the ECO
===============

Run ``ci-3`` is ``.ci/run`` on a fresh clone of commit 839d674, with an
empty ``HOME``, as CI calls it. Besides the steps of run ``ci-2`` it builds
the ECO's patched copy and its synthesis, runs the ECO's register unit bench
and top-level bench run ``overlaps`` on the copy in both simulators, runs the
sign-off's bench checks on the ECO's configuration, builds the ECO's layout
from the routed database that CI has just built, and proves the ECO's
netlist equal to the patched RTL (``make equivalence-eco``) and its chains
whole and in order (``make eco-chains``). ``make test`` now holds the ECO's
bad-input cases too (a patch with fuzz, the bench patch on the released RTL,
a reordered chain).

All 27 steps passed in 1,454 s (24.2 minutes). The ECO's sign-off run
``eco-2`` and its layout work shared the machine, on 4 to 6 threads. An
earlier run on the same steps in another order (``ci-eco``, commit c9e9aab,
beside the release's DRC) took 1,602 s: there the ECO's layout waited for
the post-route checks, and its equivalence ended the run. The ECO's layout
and equivalence now come right after the flow's final stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (s)
     - Time (s)
   * - synth
     - 0
     - 208
   * - test
     - 0
     - 386
   * - floorplan
     - 208
     - 26
   * - place
     - 234
     - 117
   * - cts
     - 351
     - 71
   * - eco-prepare
     - 386
     - 127
   * - signoff_bench
     - 386
     - 589
   * - grt
     - 422
     - 107
   * - equivalence-prepare
     - 513
     - 300
   * - route
     - 529
     - 308
   * - test-equivalence-netlists
     - 813
     - 44
   * - final
     - 837
     - 107
   * - eco-bench
     - 857
     - 103
   * - reset-sim-netlist
     - 857
     - 3
   * - check-slack
     - 860
     - 2
   * - def
     - 862
     - 3
   * - check-floorplan
     - 865
     - 15
   * - check-route
     - 945
     - 5
   * - eco
     - 945
     - 318
   * - equivalence-routed
     - 945
     - 129
   * - scan-sim-routed
     - 960
     - 15
   * - eco-units
     - 975
     - 133
   * - signoff_eco_bench
     - 976
     - 34
   * - check-reports
     - 1074
     - 252
   * - early
     - 1108
     - 207
   * - eco-chains
     - 1263
     - 13
   * - equivalence-eco
     - 1263
     - 190

The run's ECO is the first one, whose flops kept the complement. Run
``ci-4`` on commit 7e096f0, whose ECO follows the synthesis's polarity and
copies 606 cells, passed all 27 steps in 1,656 s (27.6 minutes) beside the
ECO's sign-off run ``eco-4`` on 6 threads. Its ECO layout step took 381 s.

Run ``ci-5`` on commit 27bebb0, whose ECO repair also mends electrical
misses, passed all 27 steps in 1,606 s (26.8 minutes) with the machine
otherwise idle. Its ECO layout step took 498 s and the ECO's equivalence
217 s, and these two end the run.

Run ``ci-6`` on commit e121881, whose ECO spreads copied loads over fanout
branches and repairs only the nets that it touched, passed all 27 steps in
about 1,330 s (22 minutes) while the sign-off run ``release-4`` shared the
machine in its DRC deck. Its ECO layout step took 343 s and the ECO's
equivalence 142 s.
