ECO status_reset with a repair held to the touched nets
========================================================

Runs ``eco-7`` and ``eco-8`` judged the ECO status_reset under
``signoff/tcr_eco.toml`` after two changes to its layout steps (commit
7d61f3e). Both ran under ``--only`` in the working build folder, without
the DRC deck, and wrote the rows of ``tcr-eco`` in ``runs/signoff.csv``
with ``--record``.

What changed
------------

Spread of copied loads. The cone patch (``scripts/eco_cones.py``) connects a
copied cell's input to a released net of equal logic. It used to take the
first such net, so that one branch of a released fanout tree received every
copied load: fanout buffers with 24 loads against the Liberty's 8 (run
``eco-4``). Buffers are transparent to the patch's structure hash, so the
root and every branch of a tree are equal nets; the patch now keeps them all
and gives each copied load the first branch with fewer than 8 loads. A net
found by exhaustive comparison brings the branches of its own tree with it.
On the release's routed netlist this left four drivers at 9 loads, against
eleven at up to 24.

Repair held to the touched nets. The repair step (``flow/eco_repair.tcl``)
no longer runs the release's routed repair, which works on the whole design
and took the change past its goals in run ``eco-6``. It runs the router's
design repair with every net that the patch did not touch held
``dont_touch``, and every cell that was placed before the step held
``dont_touch`` and locked, so that no released cell is resized, moved or
rebuffered. It keeps 15% off each capacitance limit, for the slow corner's
1.12 times the extraction, and 30% off slew. Setup or hold repair runs only
on a miss. A round's new nets are judged on estimates, so each round is
routed and extracted before the next:

.. code-block:: text

   eco cones: 281 endpoints differ on 280 registers and 0 outputs; 0 registers added, 0 removed, 4 renamed, 0 swapped; 606 cells to copy
   eco netlist: 1882 nets touched, 638 cells swept
   eco repair: before repair, worst setup slack 0.660 ns, worst hold slack 0.101 ns
   eco repair: 1445 nets open to the repair, 129346 nets and 130008 cells held
   eco repair: round 1, 19 cells added
   eco repair: round 2, 1 cells added
   eco repair: round 3, 0 cells added
   eco repair: after repair, worst setup slack 0.660 ns, worst hold slack 0.101 ns
   route eco: 0 router violations left

The whole ECO step, from the release's ``5_route.odb`` to the GDS, took
4 minutes on 8 threads.

Run eco-7: every check but the DRC deck, one repair round
---------------------------------------------------------

Run ``eco-7`` judged the layout of the same steps with a single repair
round, before the rounds were added:

.. code-block:: text

   signoff run signoff/tcr_eco.toml --only lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,
     crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,
     electrical,sdc,constrained,exceptions,goals,record --record --out build/flow/signoff/eco-7 -j 8

   PASS  bench        16 of 16 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 515 s
   FAIL  electrical   17 of 19 items passed, 546 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap65003/X 312.8 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst max_cap65003/X 312.8 fF (at most 300)
   PASS  slack        36 of 36 items passed, 558 s
   PASS  coverage     511 of 511 items passed, 625 s
   PASS  gatesim      24 of 24 items passed, 680 s
   PASS  mutants      2 of 2 items passed, 693 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  frozen       7 of 7 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1673 s
   PASS  rtl          7 of 7 items passed, 1736 s
   PASS  routing      6 of 6 items passed, 1962 s
   PASS  lvs          10 of 10 items passed, 2590 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tcr-eco (not signed off): 28 passed; failed: electrical; not applicable: record; not run: drc,
     rebuilt, levels, faults

The one miss is a buffer that the repair itself inserted: judged on the
estimate of its new net, it met 255 fF, and routed it read 279 fF in the
flow and 312.8 fF at the sign-off's slow corner. The repair now routes and
extracts each round and repairs again, which mended it (run ``eco-8``).

The bench, coverage, mutants and gate-level simulation ran on the patched
copy and the ECO's netlist: coverage 97.0% of lines and 96.1% of branches,
mutants 28 of 30 and 20 of 20 in control logic, 24 of 24 gate-level runs.
The surviving mutants are u_buffer.u_unpacker.in_head[0] and
u_carrier.measure, as in release 1.1; the third survivor of release 1.1 is
the design of the ECO.

Run eco-8: the layout of commit 7d61f3e
---------------------------------------

.. code-block:: text

   signoff run signoff/tcr_eco.toml --only electrical,slack,goals,frozen,equiv,antenna,routing,parasitics,record \
     --record --out build/flow/signoff/eco-8 -j 8

   PASS  equiv        6 of 6 items passed, 285 s
   PASS  antenna      1 of 1 items passed, 324 s
   PASS  frozen       7 of 7 items passed, 571 s
           note: placement: frozen.except allows 642 changes
   PASS  electrical   19 of 19 items passed, 602 s
   PASS  parasitics   3 of 3 items passed, 612 s
   PASS  slack        36 of 36 items passed, 614 s
   PASS  routing      6 of 6 items passed, 1902 s
   ERROR goals        5 of 7 items passed, 0 s
           error bench_chips_per_cycle: this run measured no figure bench_chips_per_cycle
           error die_area_um2: this run measured no figure die_area_um2
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tcr-eco (not signed off): 7 passed; failed: goals; ...

The two goal errors are figures of checks that the run left out (bench and
placement, which run ``eco-7`` measured at 1.9998 chips a cycle and
4,554,869.76 um2). The size goals, set from the patch before the layout, all
hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - eco-4 (no repair)
     - eco-6 (whole-design repair)
     - eco-8
   * - cells_added
     - at most 640
     - 610
     - 900
     - 630
   * - cells_removed
     - at most 690
     - 658
     - 815
     - 642
   * - cells_moved
     - 0
     - 0
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
     - 0
     - 0
   * - nets_rerouted
     - at most 3,800
     - 3,316
     - 6,654
     - 3,304
   * - electrical
     - pass
     - 18 misses
     - pass
     - pass

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-3)
     - ECO (runs eco-7, eco-8)
   * - Setup slack, sign-off, func slow
     - +0.507 ns
     - +0.504 ns (eco-8)
   * - Hold slack, sign-off, fast
     - +0.088 ns
     - +0.090 ns (eco-8)
   * - Setup slack, sign-off, shift slow
     - +5.232 ns
     - +2.858 ns (eco-8)
   * - Register port input, sign-off, func slow (cfg_addr[4])
     - +2.038 ns
     - +1.594 ns (eco-8)
   * - Power
     - 120.82 mW
     - 120.96 mW (eco-7)
   * - IR drop
     - 0.30%
     - 0.30% (eco-7)
   * - Placed cells
     - 131,706
     - 131,693 (eco-7)
   * - Router DRC, antennas, routing, LVS
     - clean
     - clean (eco-8; LVS in eco-7)
   * - DRC deck
     - clean
     - not run in these runs

Two figures moved. The worst path in ``shift`` mode is now a register-port
read of a status snapshot, a ``set_max_delay`` path from ``clk`` to
``cfg_clk`` of 7.843 ns: ``u_regs.snapshot_freq[1]`` to ``u_regs.cfg_rdata[1]``
through four copied cells (``u_regs.eco_2821``, a ``sg13g2_nand4_1`` with
68.5 fF and a 1.25 ns slew, ``eco_3561``, ``eco_3562`` with 90 fF, and the
``sg13g2_mux2_1`` ``eco_3855`` with 88 fF), at +2.858 ns. The copies keep
the patched synthesis's cells, which the release's repairs had sized and
buffered for their wires, and the ECO's repair opens a net only where a
limit is broken. The register port's input budget from ``cfg_addr[4]`` loses
0.44 ns for the same reason. Both keep positive slack, and the flow's timing
with the fill holds the hand-off models within 0.2 ns of it (run ``eco-7``'s
layout: register port 1.490 ns model against 1.420 ns flow).
