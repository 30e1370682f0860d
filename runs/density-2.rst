Density of the lowest Metal2 window
===================================

Run ``density-1`` left the Metal2 and Metal3 global densities at 33.54% and
33.25% against 35%, and one 800 um Metal2 window at 24.78% against the 25% of
M2Fil.h. Run ``density-2`` is the layout of release 1.1 with the fill stage
changed, in the working build folder. The routed database is unchanged
(``5_route.odb`` has the same sha256, 403578b0...), and only the fill, the
final report and the GDS were built again.

Cause
-----

The window spans 800 to 1600 um east and 1014.4 to 1814.4 um north, the
north half of the centre column between the two SRAM stacks. The west stack
ends at 785.44 um and its halo at 790.24 um, and the east stack starts at
1724.96 um, so no SRAM, SRAM channel or halo lies in it and no fill is kept
off it by an SRAM obstruction. It holds the buffer's logic and the register
port, the buses that leave the two west channel mouths, and 218 of the 241
north-edge pins. The block has no routing blockage. The table splits the
window into its parts, with the Metal2 in each part as a share of that part.

.. list-table::
   :header-rows: 1

   * - Part of the window
     - Share of the window
     - Drawn Metal2
     - Fill, run density-1
     - Fill, run density-2
   * - Edge keep-out, 1.0 um along the north edge
     - 0.12%
     - 7.70%
     - 0
     - 0
   * - Margin between the core and the keep-out (11.34 um less 1.0 um), with
       the north pins
     - 1.29%
     - 4.63%
     - 0
     - 57.82%
   * - Soft placement blockages at the two west channel mouths
     - 2.68%
     - 14.02%
     - 16.91%
     - 21.44%
   * - Band of the SRAM buses, 1164.4 to 1414.4 um north
     - 31.25%
     - 19.78%
     - 3.99%
     - 5.42%
   * - Rest of the core
     - 64.65%
     - 13.74%
     - 11.70%
     - 15.37%
   * - Whole window
     - 100%
     - 15.51%
     - 9.26%
     - 12.95%

Drawn Metal2 covers 15.51% of the window, against 10% to 12% in the windows
of the south band, and the band where the SRAM buses cross the column
leaves almost no gap of the 1.84 um that a 1.0 um shape needs between two
wires. Of the window, 29.6% lies 0.42 um or more from Metal2 and inside the
outline less the keep-out, but only 19.3% in gaps at least 1.0 um wide, and the fill of run
``density-1`` covered 9.26%. Two causes lay in the fill stage:

- The flow's fill step fills the core alone. The margins of 11.34 um between
  the core and the outline, north and south, held no fill, although two
  thirds of the north margin in this window lies in gaps that take a shape.
  The rules' space to the outline was not counted from the die's edge
  either, so on the west side the fill reached 0.96 um from the outline
  rather than the 1.0 um of the integration notes.
- Six fixed sizes (5, 2 and 1 um) fill a gap only up to the next smaller
  size. The gaps between wires on the 0.48 um Metal2 track pitch leave room
  for shapes 1.36, 1.84, 2.32, 2.80 um wide and so on, of which room of
  1.84 um took a 1.0 um shape and room of 3.28 um a 2.0 um shape. The fill covered about half
  of the area that can take fill.

Fix
---

``flow/fill.tcl`` runs the router's density fill on the routed database in
place of the flow's fill step, over the die less the 1.0 um keep-out. Metal2
and Metal3 take shapes of every width from 1.0 to 5.0 um in 0.1 um steps and
every length in 0.5 um steps (369 sizes), largest area first. Metal1, Metal4
and Metal5 keep the six sizes. Every size on all layers took Metal5 to
61.02% over the outline, above the 60% maximum of M5.k, and Metal1 and
Metal4 already met their rules. The fill now takes 88 s on one thread
(568,780 shapes, against 614,954 before).

.. code-block:: text

   fill: area 1.0 1.0 2509.4 1813.4
   [INFO FIN-0004] Total fills: 568780.
   layer        global   lowest  highest   of which fill
   Metal1       40.99%   38.79%   43.54%      9.44%
   Metal2       38.03%   28.47%   43.33%     19.67%
   Metal3       36.34%   27.96%   41.08%     12.57%
   Metal4       45.38%   34.71%   52.38%     24.01%
   Metal5       55.69%   38.57%   67.24%     37.97%
   TopMetal1    51.45%   51.15%   52.03%     38.23%

In the window the margin adds 0.75% of the window's area and the finer
sizes 2.94%, and the window stays the lowest of Metal2, at 28.47%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Outline, density-1
     - Outline, density-2
     - Lowest window, density-1
     - Lowest window, density-2
   * - Metal1
     - 40.19%
     - 40.99%
     - 37.91%
     - 38.79%
   * - Metal2
     - 33.54%
     - 38.03%
     - 24.78%
     - 28.47%
   * - Metal3
     - 33.25%
     - 36.34%
     - 25.37%
     - 27.96%
   * - Metal4
     - 44.56%
     - 45.38%
     - 33.79%
     - 34.71%
   * - Metal5
     - 54.90%
     - 55.69%
     - 37.61%
     - 38.57%
   * - TopMetal1
     - 51.09%
     - 51.45%
     - 50.94%
     - 51.15%

The merged GDS of this run has the sha256 c194e0009c044374.

Checks
------

The PDK's density deck (``run_drc.py --density_only --density_thr=1``) ran
by hand on the new GDS in 2,775 s (46 minutes, one thread, 2.0 GB). It
flagged TopMetal2 alone, which the block leaves to the chip. M2Fil.h and
every other window rule passed, so no Metal2 window lies below 25%.

.. code-block:: text

   Metal1     Density % = 40.99%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.03%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.34%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 45.38%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 55.69%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 51.45%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'TM2.c'}

A one-off script checked every fill shape of the GDS against the drawn
shapes and pins of its layer, the cells and SRAMs included: width, space
between fill shapes, space to metal, the keep-out along the outline, the 5
nm grid, the 5 um largest side, and no fill over an SRAM on Metal1 to
Metal4. It found no fault among the 568,780 shapes (23 minutes on one
thread). It is not in the repository.

The PDK's main and extra rules (``run_drc.py`` without density, on two
threads) ran on two regions cut out of the GDS: 800 to 1120 um east by
1594.4 to 1814.4 um north, at the north edge of the window with its pins and
margin fill, and 900 to 1160 um east by 0 to 220 um north, at the south pins.
Every marker (1,390 and 1,015, in 706 and 554 s) lies within 3 um of the
edges where the regions were cut, on cells, wires and fill shapes cut in
two. None lies elsewhere, and none is a spacing rule of the fill (MFil.c,
MxFil.b). The DRC of the whole GDS was not run.

Timing with the fill counted as grounded (``make timing-filled``) gives
+0.257 ns of setup slack at the slow corner in ``func``, at
``g_lane1.u_lane1.u_on_q.y[10]``, against +0.295 ns with the fill of run
``density-1`` and +0.506 ns without fill. Hold at the fast corner is
+0.074 ns at ``chp_i[19]`` (+0.071 ns before), and the ``shift`` mode gives
+5.087 ns of setup and +0.074 ns of hold.

``make test-fill`` passes, and its bad cases fail as they should, a fill
step off the 5 nm grid among them.

Not checked
-----------

The DRC of the whole filled GDS and LVS were not run, so the sign-off's DRC
of the next release is the check of record. Liberty models written from the
filled parasitics, and so the chips' output slack with this fill, were not
measured. Fill over the SRAMs stays on Metal5 and TopMetal1, with the sizes
of run ``density-1``, and was not checked against the SRAMs'
characterization. Every figure comes from one build folder, not from a fresh
clone.
