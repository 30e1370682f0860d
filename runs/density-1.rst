Metal fill and density
======================

Release 1.0 handed off a GDS without fill, and the PDK's density rules were
never run on it. Run ``density-1`` is the layout of release 1.0 with the fill
stage of commit 3d1d9ff added after the routed repair, in the working build
folder, with the settings of commit 6378964. The layout up to the routed
database is unchanged (same ``5_route.odb``).

Cause
-----

The unfilled layout breaks the global density minimum on every metal layer
and the 800 um window minimum on Metal2 to Metal5. The figures, from
``make density`` on the release 1.0 GDS, are the rows of the pending list
that the locked density rules needed before the fill:

.. code-block:: text

   layer        global   lowest  highest   of which fill
   Activ        35.83%   33.05%   40.25%      0.00%
   GatPoly      21.91%   17.88%   24.15%      0.00%
   Metal1       31.56%   27.31%   36.47%      0.00%
   Metal2       18.36%    9.69%   29.26%      0.00%
   Metal3       23.77%   13.08%   36.28%      0.00%
   Metal4       21.37%    6.48%   35.83%      0.00%
   Metal5       17.73%   10.13%   24.48%      0.00%
   TopMetal1    13.22%   12.82%   13.87%      0.00%
   TopMetal2     0.00%    0.00%    0.00%      0.00%

Fix
---

The router's density fill places rectangles in the routed database, so the
database, the DEF and the GDS carry one set of shapes. Its rules are written
into the build folder from the PDK's technology file (``MFil_a2``,
``MFil_c``, ``TM1Fil_a``, ``TM1Fil_a1``, ``TM1Fil_b``, ``TM1Fil_c``) and the
width and space of ``flow/fill.mk``. The first trial took the technology
file's ``MFil_a1`` and ``MFil_b`` as well (2.0 and 0.6 um), which left
Metal2 at 27.4% and Metal3 at 30.1%. The PDK's extra rules check 1.0 and
0.42 um under those names, and fill at those values reaches 33.5% and
33.3%. Shapes of 5 x 5, 5 x 2, 2 x 2, 5 x 1, 2 x 1 and 1 x 1 um, in that
order and with the long side along the routing direction, gave the most
fill of the orders tried. The fill takes 5 s on 8 threads.

.. code-block:: text

   [INFO FIN-0004] Total fills: 614954.
   layer        global   lowest  highest   of which fill
   Metal1       40.19%   37.91%   42.63%      8.64%
   Metal2       33.54%   24.78%   41.34%     15.18%
   Metal3       33.25%   25.37%   39.68%      9.48%
   Metal4       44.56%   33.79%   52.40%     23.19%
   Metal5       54.90%   37.61%   67.02%     37.17%
   TopMetal1    51.09%   50.94%   52.06%     37.87%

The PDK's density deck, run by hand on the filled GDS on 4 threads
(2,085 s), reported the same global figures and flagged exactly the four
rules that stay open, at the same values:

.. code-block:: text

   Metal2     Density % = 33.54%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 33.25%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   M2.j, M3.j, M2Fil.h (ratio_percent 24.779), TM2.c

A separation check of the filled GDS between each fill layer and the drawn
shapes and pins of the same layer, the cells and SRAMs included, found no
pair nearer than 0.42 um (3.0 um on TopMetal1). That check was a one-off
script and is not in the repository. The sign-off's DRC of the release run
is the check of record.

Metal2 and Metal3 stay below the 35% that the rules ask over the outline,
and one Metal2 window below 25%. On both layers the via landing pads and
wires leave few gaps of 1.84 um, the narrowest that takes a fill shape
between two wires. Raising them needs a change of the routed layout and is
left open, with the three rules in the pending list. TopMetal2 is left
empty for the chip, as the requirements state, so TM2.c stays in the
pending list too.

Timing with the fill
--------------------

The extractor reads ``FILLS`` as no wiring: the final DEF with and without
its fill gave byte-equal parasitics apart from the date line. For timing,
``scripts/fill_ground.py`` writes a copy of the final DEF with the fill as
one grounded special net, which counts every coupling to the fill as
capacitance to ground. The total capacitance of the signal nets rises from
1363.9 to 1458.6 pF (+6.9%), by 4.1% at the median net and 17% at the 90th
percentile.

.. list-table::
   :header-rows: 1

   * - Check
     - Without fill
     - With fill, grounded
   * - Setup, slow, ``func``
     - +0.506 ns
     - +0.295 ns at ``u_buffer.u_unpacker.slot_index[14]``
   * - Hold, fast, ``func``
     - +0.075 ns
     - +0.071 ns at ``chp_i[19]``
   * - Setup, slow, ``shift``
     - +5.233 ns
     - +5.100 ns
   * - Hold, fast, ``shift``
     - +0.075 ns
     - +0.071 ns
   * - Chip outputs, slow model at the budget
     - 2.999 ns
     - 2.732 ns

The slack without fill is the flow's final timing (``make timing-report``,
and the same script with ``constraints/tcr_shift.sdc`` for the shift mode),
the slack with fill ``make timing-filled``. The fill takes 0.21 ns of the
0.5 ns that the routed repair kept in hand, so no net needed a wider fill
spacing. Models written from the filled parasitics fail the hand-off check
on the chip outputs (-0.382 ns against the sign-off's 3.114 ns, 0.2 ns
allowed), so the models stay without fill and the filled parasitics are
handed off beside them.

Not checked
-----------

Floating fill was not extracted as floating, since the extractor has no such
mode, and the grounded figure bounds it from the pessimistic side. Fill over
the SRAMs on Metal5 and TopMetal1 was not checked against the SRAMs'
characterization.
