CI run time
===========

``.ci/run`` ran its steps one after another with 8 threads and took 39
minutes (2,344 s), over the 30 minutes that CI aims at. The layout flow from
synthesis to the final stage took 734 s of it. The tests, the sign-off
command's source checks and the checks of the placed and routed design took
the other 1,610 s. The tests and the source checks need no layout, and each
of the other checks needs only the stage that it reads.

From commit f32d6a4 on, a step starts once the steps that it needs have
passed and its threads are free, within the machine's 15 cores. The steps are
listed in order of priority. The layout flow keeps 8 threads from synthesis
to the final stage, so each stage starts as soon as the one before it ends.
The tests, the source checks, the inputs of the equivalence check and the
checks of the placed design share the other 7, and the post-route checks run
side by side after the final stage. ``make test`` runs two parts at a time
(``TEST_PARALLEL=2``), the unit runner with its four jobs beside a bench
whose build takes three threads. A step whose prerequisite failed is reported
as not run and counts as failed, and the run ends with the same summary line
and exit status as before.

Races
-----

Three kinds of file would be written by two steps at once.

Every make call that reaches a stage of the flow rehashes that stage's
stamp, through one temporary file beside it. In five rounds of eight calls on
one stamp, 15 calls failed and the stamp's time moved, which restarts the
flow from that stage:

.. code-block:: text

   mv: cannot stat 'build/flow/stamps/synth.sha.tmp': No such file or directory
   make: *** [tools/flow.mk:28: build/flow/stamps/synth.sha] Error 1

Each call now hashes into a file of its own (commit e5b2fba). The same 40
calls then gave no error and left the stamp untouched.

``early`` and ``check-floorplan`` both build the placed DEF, so the new step
``def`` writes it before either starts. ``equivalence-routed`` and
``test-equivalence-netlists`` both build the reference and the second
synthesis of the equivalence check, so the new step ``equivalence-prepare``
builds them once (``make equivalence-prepare``). It runs synthesis at 4
threads, which writes the same netlist, byte for byte, as the flow's run at 8.
Two runs of the equivalence checker side by side in one folder keep
their work in folders of their own, and both passed. The parts of
``make test`` and the post-route checks write to folders of their own.

Run ci-1
--------

Run ``ci-1`` was a fresh clone of commit f32d6a4, run as CI runs it:

.. code-block:: text

   env -i HOME=$(mktemp -d) PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin bash .ci/run

It took 1,100 s (18.3 minutes). Other jobs shared the machine. The 1-minute
load average was 1.31 at the start (4.37 over 5 minutes) and 3.74 at the
end. Sampled every 30 s, it averaged 7.9 and peaked at 12.1, and at most
8 GB of memory was in use. The layout stages ran slower than in the serial
run under that load (synthesis 273 against 240 s, route 268 against 205 s).
An earlier run of the same schedule, which differed only in giving the
equivalence checker its default 4 threads on the command line, took 1,116 s
with the same results.

.. list-table:: Step times in seconds, before and in run ci-1
   :header-rows: 1

   * - Step
     - Threads
     - Needs
     - Before
     - ci-1 start
     - ci-1
   * - synth
     - 8
     -
     - 240
     - 0
     - 273
   * - floorplan
     - 8
     - synth
     - 29
     - 273
     - 33
   * - place
     - 8
     - floorplan
     - 114
     - 306
     - 140
   * - cts
     - 8
     - place
     - 52
     - 446
     - 63
   * - grt
     - 8
     - cts
     - 78
     - 509
     - 96
   * - route
     - 8
     - grt
     - 205
     - 605
     - 268
   * - final
     - 8
     - route
     - 16
     - 873
     - 21
   * - check-route
     - 1
     - final
     - 2
     - 894
     - 3
   * - check-reports
     - 6
     - final
     - 180
     - 894
     - 195
   * - equivalence-routed
     - 4
     - final, equivalence-prepare
     - 282
     - 917
     - 118
   * - scan-sim-routed
     - 2
     - final
     - 8
     - 897
     - 16
   * - test
     - 7
     -
     - 530
     - 0
     - 364
   * - signoff_bench
     - 3
     -
     - 432
     - 364
     - 581 (FAIL)
   * - equivalence-prepare
     - 4
     -
     - in equivalence-routed
     - 364
     - 287
   * - test-equivalence-netlists
     - 4
     - equivalence-prepare
     - 31
     - 651
     - 40
   * - reset-sim-netlist
     - 1
     - synth
     - 2
     - 691
     - 3
   * - check-slack
     - 1
     - place
     - 0
     - 691
     - 1
   * - def
     - 1
     - place
     - in early
     - 691
     - 2
   * - early
     - 4
     - def
     - 133
     - 706
     - 211 (FAIL)
   * - check-floorplan
     - 1
     - def
     - 10
     - 693
     - 13
   * - whole run
     -
     -
     - 2,344
     -
     - 1,100

Inside ``make test`` the unit benches took 305 s (295 before), the
top-level bench 154 s (102), the latency bench 98 s (44), its limit case
61 s (39) and the model's tests 51 s (40).

The run's end is the final stage at 894 s and then the extraction in
``check-reports``, which runs on one thread and took 186 of its 195 s.

The layout is the same as that of release 1.0 (runs, Release 1.0). The
synthesized netlist, the final DEF and the final netlist have the same
SHA-256 (98a2014f9f42297f, 00b9eb369f6dbf4a, 4374c5e9c78bb255), so running
steps side by side changed no result. The routed checks read:

.. code-block:: text

   PASS  route: 0 router DRC violations
   PASS  route: 0 wiring faults
   PASS  route: 0 unrouted nets
   PASS  routed_setup_slack 0.664 ns

Failed and unchecked
--------------------

The run ended ``18 passed, 2 failed`` with exit status 1. Both failures are
the lock check, in ``signoff_bench`` and in ``early``. The locked limits
differ from ``signoff/tcr.limits.toml`` by a density check of the DRC decks
(``[decks] density = true``), which the repository's copy lacks. Every
other check of the two sign-off runs passed:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 1 locked files are missing or changed: signoff/tcr.limits.toml
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  coverage     511 of 511 items passed, 99 s
   PASS  mutants      2 of 2 items passed, 579 s
   PASS  exceptions   3 of 3 items passed, 208 s
   PASS  constrained  19 of 19 items passed, 208 s
   PASS  sdc          21 of 21 items passed, 209 s

Both runs were on a loaded machine. CI's own run, on a machine without
other jobs, was not measured.
