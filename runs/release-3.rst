Release 1.1
===========

Release 1.1 is commit 8f46fe9. Run ``release-3`` built it and ran the
sign-off in one ``make signoff``, in a fresh clone of that commit with an
empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-3 signoff

It differs from the candidate of run ``release-2`` (commit eb0871b) in
three points. The locked limits no longer run the PDK's density deck, whose
minima hold over the whole chip. The fill covers the whole outline less
1.0 um, and Metal2 and Metal3 take fill of every width from 1.0 to 5.0 um
(runs, Density of the lowest Metal2 window). The Liberty models are written
from the parasitics with the fill and held to the flow's timing with the
fill. The layout up to the routed database is that of release 1.0.

Result
------

The sign-off ended SIGNOFF PASS. The DRC with the PDK's main and extra rules
found no marker outside the SRAMs on the filled GDS, and LVS and antennas
passed with the fill in it.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 321 s
   PASS  slack        36 of 36 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  ir           2 of 2 items passed, 2032 s
   PASS  routing      6 of 6 items passed, 2387 s
   PASS  lvs          10 of 10 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 7480 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every sign-off figure equals release 1.0's, since the sign-off's extraction
leaves the fill out: setup +0.507 ns, hold +0.088 ns, 120.82 mW, IR drop
0.30% (3.60 mV), coverage 97.0% of lines and 96.1% of branches, mutants
93.3% and 95.0% in control logic.

All twelve parts of ``make signoff`` passed: the run, the correlation of
the flow's timing with it (setup -1 ps, hold -13 ps), the floorplan, route
and report checks, the routed equivalence, the scan and reset simulations of
the netlist, the latency bench, the flow's timing with the fill, and the
hand-off views with their read-back. The models, written from the
parasitics with the fill, lie within 0.097 ns of the flow's port slack with
the fill in every group:

.. code-block:: text

   PASS  setup at slow_1p08V_125C, samples: model 0.760 ns at smp_i[36], flow 0.664 ns
         at smp_i[36], difference +0.097 ns (at most 0.20)
   PASS  setup at slow_1p08V_125C, chips: model 2.861 ns at chp_valid[1], flow 2.814 ns
         at chp_valid[1], difference +0.047 ns (at most 0.20)
   PASS  hold at fast_1p32V_m40C, chips: model 0.104 ns at chp_i[19], flow 0.074 ns
         at chp_i[19], difference +0.029 ns (at most 0.20)
   12 passed, 0 failed

The flow's timing with the fill, each corner in a session of its own:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup without fill
     - Setup with fill
     - Hold without fill
     - Hold with fill
   * - ``func``, slow
     - +0.506 ns
     - +0.257 ns
     - +0.279 ns
     - +0.313 ns
   * - ``func``, fast
     - +2.685 ns
     - +2.566 ns
     - +0.075 ns
     - +0.074 ns
   * - ``shift``, slow
     - +5.233 ns
     - +5.087 ns
     - +0.279 ns
     - +0.313 ns
   * - ``shift``, fast
     - +6.918 ns
     - +6.863 ns
     - +0.075 ns
     - +0.074 ns

The shift mode without fill was timed in run ``density-1`` on the same
routed layout. The hand-off folder holds ``tcr.gds``, ``tcr.lef``,
``tcr.v``, ``tcr_func.sdc``, ``tcr_shift.sdc``, ``tcr_slow.spef``,
``tcr_fast.spef``, ``tcr_slow_filled.spef``, ``tcr_fast_filled.spef``,
``tcr_slow.lib`` and ``tcr_fast.lib``.

The run took 166 minutes: 18 from synthesis to the merged GDS, 125 of
sign-off, of which the DRC took 7,480 s, and 23 for the other eleven parts.
CI ran beside it for 27 minutes.

Layout files
------------

The first 16 hex digits of the SHA-256 of the run's files, and of a second
build of the same commit in the working build folder, which rebuilt the
fill and the GDS on the routed database of release 1.0:

.. list-table::
   :header-rows: 1

   * - File
     - Run release-3
     - Second build
   * - synthesized netlist
     - 98a2014f9f42297f
     - 98a2014f9f42297f
   * - final DEF
     - f72e13b9a3079a76
     - f72e13b9a3079a76
   * - final netlist
     - 4374c5e9c78bb255
     - 4374c5e9c78bb255
   * - final database
     - 1f43c1e88474d180
     - 1f43c1e88474d180
   * - merged GDS
     - c194e0009c044374
     - c194e0009c044374

The routed database before the fill (``5_route.odb``, 403578b0518904a2) is
that of release 1.0 and of run ``release-2``. Release 1.0 stays buildable
from commit 6f7614b, and the candidate from commit eb0871b.

Not checked
-----------

The kit's density deck is not part of this sign-off; it ran once on the same
GDS in run ``density-2`` and flagged TM2.c alone, which the chip owns. The
fill over the SRAMs on Metal5 and TopMetal1 was not checked against the
SRAMs' characterization, and the floating fill was not extracted as
floating.
