Release 1.2
===========

Release 1.2 is commit 7a38a94: release 1.1's layout with the functional ECO
status_reset on its routed database (runs, ECO status_reset, Sign-off of the
ECO status_reset, and ECO status_reset with a repair held to the touched
nets). Run ``release-4`` built both layouts and ran both sign-offs in one
``make signoff``, in a fresh clone of that commit with an empty build
folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-4 signoff

The release's parts ran first, on release 1.1's layout rebuilt from the
checkout; then the ECO on that layout, its own sign-off
(``signoff/tcr_eco.toml``) and its checks.

Release 1.1, rebuilt
--------------------

The sign-off of ``signoff/tcr.toml`` ended SIGNOFF PASS, with every figure
equal to run ``release-3``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 1247 s
   PASS  ir           2 of 2 items passed, 1747 s
   PASS  routing      6 of 6 items passed, 1889 s
   PASS  lvs          10 of 10 items passed, 2189 s
   PASS  drc          3 of 3 items passed, 5861 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.507 ns, hold +0.088 ns, 120.82 mW. The merged GDS, the final DEF
and the routed database have the hashes of run ``release-3``
(c194e0009c044374, f72e13b9a3079a76, 403578b0518904a2), so release 1.1
builds unchanged from this commit. All twelve of the release's parts
passed; the models lie within 0.097 ns of the flow's timing with the fill
in every group, as in run ``release-3``.

The ECO
-------

The ECO stage rebuilt the ECO from the release's ``5_route.odb`` as in run
``eco-8``: 606 cells copied, 638 released gates swept, 20 repair buffers in
three rounds, router and antenna checks clean. Its merged GDS, final DEF and
routed database have the hashes of the working build that run ``eco-8``
judged (b93e11bbd2ec75e8, 9e3c6e3dab080d05, a8d32b4172c8dacb).

The ECO's sign-off ended SIGNOFF PASS, with the DRC deck and the record of
runs ``eco-7`` and ``eco-8``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  electrical   19 of 19 items passed, 533 s
   PASS  slack        36 of 36 items passed, 543 s
   PASS  coverage     511 of 511 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 654 s
   PASS  gatesim      24 of 24 items passed, 658 s
   PASS  frozen       7 of 7 items passed, 882 s
           note: placement: frozen.except allows 642 changes
   PASS  ir           2 of 2 items passed, 1513 s
   PASS  rtl          7 of 7 items passed, 1600 s
   PASS  routing      6 of 6 items passed, 1778 s
   PASS  lvs          10 of 10 items passed, 2359 s
   PASS  drc          3 of 3 items passed, 6900 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcr-eco: 31 passed; not applicable: rebuilt, levels, faults

Before and after, both from this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO (release 1.2)
   * - Setup slack, sign-off, func slow
     - +0.507 ns
     - +0.504 ns
   * - Hold slack, sign-off, fast
     - +0.088 ns
     - +0.090 ns
   * - Setup slack, sign-off, shift slow
     - +5.232 ns
     - +2.858 ns
   * - Power
     - 120.82 mW
     - 120.96 mW
   * - IR drop
     - 0.30% (3.60 mV)
     - 0.30% (3.61 mV)
   * - Placed cells
     - 131,706
     - 131,694
   * - DRC (main and extra rules), LVS, antennas, routing
     - clean
     - clean
   * - Coverage, lines and branches
     - 97.0%, 96.1%
     - 97.0%, 96.1%
   * - Mutants, all and control
     - 93.3%, 95.0%
     - 93.3%, 100%
   * - Cells added, removed, moved, resized
     - 
     - 630 (at most 640), 642 (690), 0, 0
   * - Nets rerouted
     - 
     - 3,304 (at most 3,800)

The shift-mode and register-port figures, and the path through the copied
cells that moved them, are read in the record of runs ``eco-7`` and
``eco-8``. The mutants' control share rises because the release's survivor
in ``u_core_running_sync`` is the design of the ECO.

All nineteen parts of ``make signoff`` passed: the release's twelve, then
``eco``, ``signoff-run-eco``, ``equivalence-eco`` (the ECO's netlist against
the patched synthesis and that against the patched RTL, exit 0),
``eco-chains`` (29 passed: every released flop on its chain and in its
order), ``eco-scan-sim`` (23 passed: every chain shifts a pattern through),
``eco-handoff`` and ``eco-check-handoff``. The ECO's models lie within
0.097 ns of the flow's timing with the fill in every group:

.. code-block:: text

   PASS  setup at slow_1p08V_125C, samples: model 0.758 ns at smp_i[36], flow 0.661 ns
         at smp_i[36], difference +0.097 ns (at most 0.20)
   PASS  setup at slow_1p08V_125C, chips: model 2.864 ns at chp_valid[1], flow 2.817 ns
         at chp_valid[1], difference +0.047 ns (at most 0.20)
   PASS  setup at slow_1p08V_125C, register port: model 1.490 ns at cfg_addr[4], flow 1.420 ns
         at cfg_addr[4], difference +0.070 ns (at most 0.20)
   PASS  hold at fast_1p32V_m40C, samples: model 0.159 ns at smp_q[31], flow 0.114 ns
         at smp_q[31], difference +0.045 ns (at most 0.20)
   PASS  hold at fast_1p32V_m40C, chips: model 0.102 ns at chp_i[19], flow 0.073 ns
         at chp_i[19], difference +0.029 ns (at most 0.20)
   PASS  hold at fast_1p32V_m40C, register port: model 0.401 ns at cfg_rdata[9], flow 0.398 ns
         at cfg_rdata[9], difference +0.003 ns (at most 0.20)
   19 passed, 0 failed

The ECO's hand-off folder, ``build/eco/handoff``, holds the same eleven
files as the release's. The run took 266 minutes on 8 threads: about 128
for release 1.1 (about 16 to its GDS, 98 of sign-off with the DRC at
5,861 s, and its parts) and about 138 for the ECO (its layout, its sign-off
with the DRC at 6,900 s, and its parts). CI run ``ci-6`` shared the machine for 22 minutes
during the release's DRC. The layout picture ``routed.png`` is release
1.1's; the ECO moves no released cell and its 630 cells lie in the register
port's region, too few to show at that scale.
