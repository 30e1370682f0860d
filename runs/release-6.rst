Release 1.3
===========

Release 1.3 is commit 8fb4ade: the RTL and bench with the status fix, laid
out afresh on release 1.1's floorplan and flow, with the SRAM clock trimmed
to 0.02 ns before routing and the routed repair in five rounds. Run
``release-6`` built it and ran the sign-off in one ``make signoff``, in a
fresh clone of that commit with an empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-6 SIGNOFF_ARGS=--record signoff

``--record`` wrote the run's figures to ``runs/signoff.csv`` (rows ``tcr``),
since the new layout's figures lie more than 2% from release 1.1's, so the
record check had nothing to compare and is not applicable in this run.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 795 s
   PASS  power        4 of 4 items passed, 1828 s
   PASS  ir           2 of 2 items passed, 2469 s
   PASS  routing      6 of 6 items passed, 2398 s
   PASS  lvs          10 of 10 items passed, 3455 s
   PASS  drc          3 of 3 items passed, 6875 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   OPEN  goals        2 of 4 items passed, 0 s
           fail power_mw: 122.22 (at most 114.8) [open: ...]
           fail cell_area_um2: 1.9074e+06 (at most 1.8377e+06) [open: ...]
   SIGNOFF OPEN tcr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The sign-off ended SIGNOFF OPEN: 28 checks passed, DRC with the PDK's main
and extra rules and LVS among them, and the only failed items are the
release's two goals, which ``signoff/pending`` lists. Setup is +0.244 ns and
hold +0.056 ns at sign-off, the IR drop 0.31% (3.75 mV), coverage 97.0% of
lines and 96.1% of branches, mutants 93.3% and 100% in control logic, and
the bench's throughput 1.9998 chips per cycle.

All twelve parts of ``make signoff`` passed: the run, the correlation of
the flow's timing with it (setup -1 ps, hold +0 ps, the worst 20 endpoints
of each side within +1 to -2 ps), the floorplan, route and report checks
(every SRAM 0.288 to 0.318 ns ahead of its read registers), the routed
equivalence, the scan and reset simulations of the netlist, the latency
bench, the flow's timing with the fill, which no longer may fall below zero,
and the hand-off views with their read-back. The models lie within 0.073 ns
of the flow's port slack with the fill in every group:

.. code-block:: text

   PASS  setup at slow_1p08V_125C, samples: model 1.209 ns at smp_i[38], flow 1.136 ns at smp_i[38],
         difference +0.073 ns (at most 0.20)
   PASS  setup at slow_1p08V_125C, register port: model 3.762 ns at cfg_addr[5], flow 3.709 ns at
         cfg_addr[5], difference +0.053 ns (at most 0.20)
   PASS  hold at fast_1p32V_m40C, chips: model 0.149 ns at chp_i[7], flow 0.120 ns at chp_i[7],
         difference +0.030 ns (at most 0.20)
   12 passed, 0 failed

The run took 143 minutes, about 113 of them in the sign-off, whose DRC took
6,875 s. CI run ``ci-8`` ran beside it (runs, CI of release 1.3).

Layout files
------------

The first 16 hex digits of the SHA-256 of the run's files, and of a second
build of the same flow inputs (run ``recovery-9``, in a build folder of its
own):

.. list-table::
   :header-rows: 1

   * - File
     - Run release-6
     - Second build
   * - synthesized netlist
     - 48d144c81b0999b1
     - 48d144c81b0999b1
   * - routed database
     - 17b2bfeaa400ab3d
     - 17b2bfeaa400ab3d
   * - final DEF
     - b41ba3db2f5e11bf
     - b41ba3db2f5e11bf
   * - merged GDS
     - cf7e5cee0d5e7587
     - cf7e5cee0d5e7587

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-3)
     - Release 1.3 (run release-6)
   * - Power, sign-off (mW)
     - 120.82
     - 122.22
   * - SRAMs
     - 6.49
     - 6.49
   * - Clock tree, SRAM clock taps and clock gates
     - 14.43
     - 15.21
   * - Registers' clock pins
     - 22.93
     - 22.95
   * - Registers, the rest
     - 21.14
     - 21.25
   * - Synthesized logic
     - 35.06
     - 35.79
   * - Margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 13.36
     - 14.29
   * - Timing buffers, remapped logic and hold cells
     - 7.23
     - 6.05
   * - Port buffers, ties and trees of scan enable and resets
     - 0.18
     - 0.19
   * - Standard-cell area, sign-off (um2)
     - 1,894,524
     - 1,907,361
   * - Placed cells, sign-off
     - 131,706
     - 132,450
   * - Cells added by the flow's repairs and tree
     - 32,312
     - 30,484
   * - Setup at sign-off, slow (ns)
     - +0.507
     - +0.244
   * - Setup with the fill, slow (ns, flow)
     - +0.257
     - +0.200
   * - Hold at sign-off, fast (ns)
     - +0.088
     - +0.056
   * - Hold with the fill, fast (ns, flow)
     - +0.074
     - +0.056
   * - Static IR drop
     - 0.30% (3.60 mV)
     - 0.31% (3.75 mV)
   * - Wire length
     - 8.037 m
     - 8.689 m

Power is the sign-off's, split by ``make power-breakdown`` as in runs, Power
and repair cells of release 1.1. The flow's timing with the fill, each
corner and mode in a session of its own, is +0.200 ns of setup and +0.291 ns
of hold at the slow corner, +2.493 and +0.056 ns at the fast, in mode
``func``, and +3.810, +0.291, +6.478 and +0.056 ns in mode ``shift``.

Cells by kind, from ``make repair-census`` on the run's build and, for
release 1.1, the census of runs, Power and repair cells of release 1.1:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1 cells
     - Release 1.1 area (um2)
     - Release 1.3 cells
     - Release 1.3 area (um2)
   * - synthesized
     - 99,365
     - 1,604,655
     - 101,932
     - 1,630,630
   * - margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 13,293
     - 102,840
     - 13,888
     - 109,737
   * - timing buffers (rebuffer)
     - 6,880
     - 46,986
     - 7,193
     - 50,473
   * - remapped logic (remap)
     - 5,806
     - 56,221
     - 2,762
     - 27,376
   * - clock tree and SRAM clock taps
     - 1,704
     - 33,496
     - 1,860
     - 37,057
   * - scan-enable and reset trees
     - 1,675
     - 26,931
     - 1,674
     - 26,915
   * - tie cells
     - 2,109
     - 15,306
     - 2,130
     - 15,459
   * - hold cells
     - 498
     - 4,277
     - 649
     - 6,076
   * - port buffers
     - 347
     - 3,654
     - 328
     - 3,453
   * - standard cells
     - 131,677
     - 1,894,366
     - 132,416
     - 1,907,176

The synthesized netlist has 114,956 cells against 114,548, and the flow
removed fewer of them in its repairs, so the synthesized share grew by
26,000 um2 while the repairs' remapped logic shrank by 28,800 um2.

Open
----

Both goals of the release, 114.8 mW and 1,837,700 um2, are missed and
listed in ``signoff/pending`` (runs, Power and area recovery). Setup at
sign-off fell from +0.507 to +0.244 ns and hold from +0.088 to +0.056 ns,
both still positive with the fill.
