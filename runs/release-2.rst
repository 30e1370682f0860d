Release 1.1 candidate under the density rules
=============================================

Commit eb0871b was the first candidate of release 1.1, under locked limits
that ran the PDK's density deck. Run ``release-2`` built it and ran the
sign-off in one ``make signoff``, in a fresh clone of that commit with an
empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-2 signoff

It differs from release 1.0 in the metal fill after the routed repair, the
merged GDS written without timestamps, the hand-off parasitics with the fill,
the locked density rules and a doubled time-out for them (runs, Metal fill
and density). The layout up to the routed database is that of release 1.0.
CI ran beside it (run ``ci-2``), so its times are longer than a run alone.

Result
------

The sign-off ended SIGNOFF OPEN, not SIGNOFF PASS. Every check passed but
``drc``, whose open items are exactly the four density rules in the pending
list. The DRC with the PDK's main and extra rules found no marker outside
the SRAMs on the filled GDS, and LVS, antennas and the comparison of the GDS
with the database passed with the fill in it.

.. code-block:: text

   PASS  antenna
   PASS  slack        36 of 36 items passed, 814 s
   PASS  ir           2 of 2 items passed, 2323 s
   PASS  lvs          10 of 10 items passed, 2988 s
   OPEN  drc          3 of 7 items passed, 7611 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage
             ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1414.40)
           fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN tcr (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The PDK's density deck took 2,506 s on one thread, within the default
time-out, so the doubled time-out was not needed. Its figures are those of
run ``density-1``: Metal2 33.54%, Metal3 33.25%, TopMetal2 0% over the
outline, and the Metal2 window from 800 to 1600 um east and 1014.4 um north
to the top edge at 24.78%.

Every figure of the run equals release 1.0's, since the sign-off's
extraction leaves the fill out: setup +0.507 ns, hold +0.088 ns, 120.82 mW.

All eleven parts of ``make signoff`` passed: the run, the correlation of
the flow's timing with it (setup -1 ps, hold -13 ps), the floorplan, route
and report checks, the routed equivalence, the scan and reset simulations of
the netlist, the latency bench, and the hand-off views with their read-back
(models within 0.114 ns of the sign-off's port slack). The hand-off folder
holds ``tcr.gds``, ``tcr.lef``, ``tcr.v``, ``tcr_func.sdc``,
``tcr_shift.sdc``, ``tcr_slow.spef``, ``tcr_fast.spef``,
``tcr_slow_filled.spef``, ``tcr_fast_filled.spef``, ``tcr_slow.lib`` and
``tcr_fast.lib``.

.. code-block:: text

   pass  hold: worst slack 0.075 ns in the flow, 0.088 ns at sign-off, -13 ps
   PASS  setup at slow_1p08V_125C, chips: model 2.999 ns at chp_valid[1], sign-off 3.114 ns
         at chp_valid[1], difference -0.114 ns (at most 0.20)
   11 passed, 0 failed

The run took 163 minutes: about 19 from synthesis to the merged GDS, 127 of
sign-off, of which the DRC took 7,611 s, and 17 for the other ten parts.

Layout files
------------

The first 16 hex digits of the SHA-256 of the run's files:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1 (run release-2)
     - Release 1.0 (run release-1)
   * - synthesized netlist
     - 98a2014f9f42297f
     - 98a2014f9f42297f
   * - final DEF
     - c89b936defd1a109
     - 00b9eb369f6dbf4a
   * - final netlist
     - 4374c5e9c78bb255
     - 4374c5e9c78bb255
   * - final database
     - 9398642c779acd4f
     - 5e2184a3627f1566
   * - merged GDS
     - 264bae95bac97c44
     - f8e8989515ed15b6

The final DEF and database differ from release 1.0's by the fill. The merged
GDS is now written without the time of writing in its library and structure
records (``gds2_write_timestamps`` off), so its hash can be compared with a
later build. The working build of run ``density-1`` gave the same five
hashes, and CI run ``ci-2`` the same final DEF, so two builds of the commit's
layout gave one GDS.

Release 1.0 stays buildable from commit 6f7614b, whose flow has no fill
stage.

Not met
-------

Release 1.1 is not signed off. Metal2 and Metal3 need a change of the routed
layout to reach the PDK's 35% global density and the Metal2 window's 25%.
TopMetal2 is left to the chip by the requirements, while the locked density
rules ask 25% of it over the block, so that rule cannot pass without filling
a layer that the chip owns.
