Extraction correlation and fill margin
======================================

The flow's final report read +0.622 ns of setup slack at the slow corner on
the layout that the sign-off passed at +0.087 ns (run ``clean``), and the
last repair on the routed layout aimed 0.6 ns past zero to cover the gap. The
same final database was timed with each set of parasitics in turn, one corner
a session, to find where the gap lies.

Causes
------

The flow's report reads one nominal extraction at both corners. The
extraction rules are nominal only, and the sign-off reads their capacitance
times 1.12 at the slow corner and 0.88 at the fast. With that scaling alone
the flow's worst setup slack fell from +0.622 to +0.169 ns.

The rest lies in the extractor. On the same DEF and rules, the router's own
extraction read the worst path (``u_buffer.bist_rdata[12]``, a BIST read-data
path with long wires on small drivers) 82 ps better than OpenROAD's
extractor, which the sign-off runs. Both timers agree on either set of
parasitics:

.. list-table::
   :header-rows: 1

   * - Parasitics, scaled by 1.12
     - Flow's timer
     - Sign-off's timer
   * - router's extraction
     - +0.169 ns
     - +0.170 ns
   * - OpenROAD's extraction
     - +0.088 ns
     - +0.087 ns

Fix
---

``make timing-report`` extracts the final DEF with OpenROAD's extractor,
whose parasitics equal the sign-off's typical ones line for line apart from
the header, writes the slow and fast corners with the capacitance scaled by
1.12 and 0.88, and times each corner in a session of its own with the
project's constraints. ``make check-correlation`` compares its worst 20
endpoints, and the sign-off's worst 20, with the sign-off run's timing table,
and fails where the flow reads any of them more than 25 ps better than the
sign-off. The hand-off parasitics and timing models come from the same
extraction.

.. list-table:: Against run clean (commit 0b9e38c layout)
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow before
     - Flow after
   * - Setup WNS, slow
     - +0.087 ns
     - +0.622 ns
     - +0.088 ns
   * - Setup, worst 20 endpoints of each side
     - 
     - +77 to +638 ps off; 16 of the sign-off's worst 20 not among the
       flow's worst 100
     - +3 to -2 ps off
   * - Hold WNS, fast
     - +0.087 ns
     - +0.100 ns
     - +0.076 ns
   * - Hold, worst 20 endpoints of each side
     - 
     - +9 to -60 ps off; 4 of the sign-off's worst 20 missing
     - 0 to -70 ps off
   * - Window read paths, slow
     - 
     - +1.228 ns
     - +0.932 ns

Setup now agrees within 3 ps. Hold does not reach 25 ps on the chips'
outputs. Their budgets are referred to a register's clock pin
(``-reference_pin``), and for an output's hold check the flow's timer takes
that register's late clock arrival, with reconvergence credit for the tree
they share, where the sign-off's timer takes its early arrival. The flow
therefore reads those outputs up to 70 ps worse than the sign-off, which errs
on the safe side and which the check allows. Register-to-register and input
hold paths agree within 9 ps.

Fill margin
-----------

On the correlated parasitics, more wire capacitance was tried by scaling the
slow corner's capacitance further. The signed-off layout lost its margin at
about 1.7% more: 5% gave -0.172 ns (three BIST read-data endpoints) and 10%
gave -0.430 ns (22 endpoints). The chip's fill will add more than that, so
the margin was judged too thin to hand off.

A trial that only raised the routed repair's aim from 0.6 to 0.9 ns changed
nothing, since the repair fell short at the same slack in its own view. The
routed repair now keeps 1.5% of the period and 15% more wire capacitance near
the target in hand for fill (commit 588701d), which spends its effort where
the sign-off's scaling and fill bite. From the same global route it gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - With the fill share
   * - Slow setup, correlated parasitics
     - +0.088 ns
     - +0.506 ns
   * - the same with 5%, 10% and 15% more wire capacitance
     - -0.172, -0.430 ns, not run
     - +0.417, +0.284, +0.043 ns
   * - Fast hold, flow's timer
     - +0.076 ns
     - +0.075 ns
   * - Window read paths
     - +0.932 ns
     - +0.932 ns
   * - Design area
     - 3,088,907 um2
     - 3,095,343 um2
   * - Router violations, antenna violations after the ECO
     - 0, 0
     - 0, 0

The repair margins of 0.5 ns after the tree and 0.6 ns on the routed layout
stay, since the flow's repairs still read the flow's own extraction.

Sign-off
--------

``make THREADS=8 SIGNOFF_RUN=fill SIGNOFF_ARGS=--record signoff`` on the new
layout (commit 21cd14e with the documents of this record uncommitted) ended
as follows, and ``runs/signoff.csv`` holds its figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 290 s
   PASS  drc          3 of 3 items passed, 3656 s
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   pass  setup: worst slack 0.506 ns in the flow, 0.507 ns at sign-off, -1 ps
   pass  setup: worst 20 endpoints of each side read +0 to -2 ps against sign-off (at most +25 ps allowed)
   pass  hold: worst slack 0.075 ns in the flow, 0.088 ns at sign-off, -13 ps
   pass  hold: worst 20 endpoints of each side read +0 to -70 ps against sign-off (at most +25 ps allowed)
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run clean
     - Run fill
   * - Setup / hold (sign-off)
     - +0.087 / +0.087 ns
     - +0.507 / +0.088 ns
   * - Cell area, placed cells
     - 1.888 mm2, 131,186
     - 1.895 mm2, 131,706
   * - Power, IR drop VDD / VSS
     - 120.68 mW, 3.55 / 3.71 mV
     - 120.82 mW, 3.56 / 3.60 mV
   * - Wire length
     - 8.031 m
     - 8.037 m
   * - DRC, LVS, antennas, routing
     - clean
     - clean
