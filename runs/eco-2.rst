Sign-off of the ECO status_reset
================================

The ECO's own configuration, ``signoff/tcr_eco.toml``, holds the ECO's
layout to the release's locked limits, to a ``[frozen]`` table that starts at
release 1.1's routed database, and to goals on the change's size. Two runs
under ``--only`` judged it, each on the ECO's layout in the working build
folder. Neither ran the DRC and LVS decks.

First ECO, flops kept as the complement
---------------------------------------

Run ``eco-2`` judged the ECO of run ``eco-1`` (commit 839d674), in which the
synchronizer of ``rst_n`` keeps the complement that its flops held under
their reset of 1, and the patch takes one tie cell and four reset pins:

.. code-block:: text

   signoff run signoff/tcr_eco.toml --only function,logic,timing,layout,project --out build/flow/signoff/eco-2 -j 4

   PASS  frozen       7 of 7 items passed, 899 s
   PASS  slack        36 of 36 items passed, 1145 s
   PASS  gatesim      24 of 24 items passed, 2323 s
   FAIL  rtl          5 of 6 items passed, 2598 s
           fail registers: 503 of 9469 registers' next states differ from the RTL: u_regs.cfg_ack,
             u_regs.cfg_rdata[0], u_regs.cfg_rdata[10], u_regs.cfg_rdata[11], u_regs.cfg_rdata[12] and 498 more
   FAIL  equiv        5 of 6 items passed, 2606 s
           fail registers: 277 of 9476 registers' next states differ from the synthesised netlist: u_regs.cfg_ack,
             u_regs.cfg_rdata[0], u_regs.cfg_rdata[10], u_regs.cfg_rdata[11], u_regs.cfg_rdata[12] and 272 more
   PASS  mutants      2 of 2 items passed, 2751 s
   PASS  ir           2 of 2 items passed, 2774 s
   PASS  goals        7 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tcr-eco: run once with --record, and commit it
   SIGNOFF FAIL tcr-eco (not signed off): 26 passed; failed: equiv, rtl, record; not applicable: rebuilt,
     levels, faults; not run: drc, lvs

The project's equivalence (``make equivalence-eco``) had proved the same
netlist equal to the patched synthesis and to the patched RTL, with
registers free, not paired one to one. The sign-off pairs registers by name
from matching start states. Without a reset, nothing tells it that
``u_regs.u_core_running_sync.sync_meta`` and ``sync_out`` hold the
complement of the RTL's registers of those names, so every register that
reads ``core_running`` differs. The failing registers are the register
port's answers and the committed configuration, which the commit logic
loads by ``core_running``. A DRC and LVS run of this layout (``eco-3``) was
stopped once this was found.

Every other check passed: coverage 97.0% of lines and 96.1% of branches,
mutants 28 of 30 and 20 of 20 in control logic (the survivor of the
release in ``u_core_running_sync`` is now the design), crossings with the
two synchronizers that have no reset, setup +0.507 ns, hold +0.088 ns and IR
drop 0.30% as in release 1.1. The frozen check counted 5 cells added, 4
removed, none moved and 6 nets rerouted.

Second ECO, flops in the synthesis's polarity
---------------------------------------------

The ECO's netlist step now takes the patched synthesis's polarity for a
register that loses a reset of 1, and copies the cones of its readers:

.. code-block:: text

   eco cones: 281 endpoints differ on 280 registers and 0 outputs; 0 registers added, 0 removed, 4 renamed, 0 swapped; 606 cells to copy
   eco cones: 0 endpoints of 19313 differ from the patched synthesis, seed 2
   eco route: 1867 nets rerouted
   eco repair: worst setup slack 0.660 ns, worst hold slack 0.101 ns
   eco repair: nothing to repair

The project's equivalence proved the new netlist equal to the patched
synthesis, and that equal to the patched RTL, and the chain trace found
every chain with its released flops in order. The goals were set from this
patch before the run: at most 640 cells added, 690 removed, none moved or
resized, and 3,800 nets rerouted.

Run ``eco-4`` judged it (commit 7e096f0):

.. code-block:: text

   signoff run signoff/tcr_eco.toml --only logic,timing,layout,project --out build/flow/signoff/eco-4 -j 6

   PASS  crossings    6 of 6 items passed, 319 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  frozen       7 of 7 items passed, 672 s
           note: placement: frozen.except allows 658 changes
   FAIL  electrical   9 of 19 items passed, 695 s
           fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_regs.committed_pl_seq[6]$_DFFE_PP0P_/Q
             344.2 fF (at most 300), u_regs.eco_3760/X 339 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 11 pins over; worst fanout22312/X 24 (at most 8), fanout22314/X 24
             (at most 8)
   PASS  slack        36 of 36 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 1653 s
   PASS  ir           2 of 2 items passed, 1825 s
   PASS  routing      6 of 6 items passed, 2079 s
   ERROR goals        6 of 7 items passed, 0 s
           error bench_chips_per_cycle: this run measured no figure bench_chips_per_cycle
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tcr-eco (not signed off): 21 passed; failed: electrical, goals, record; not applicable:
     rebuilt, levels, faults; not run: design, bench, coverage, mutants, gatesim, drc, lvs

Equivalence to the RTL and to the patched synthesis now holds. The change's
size is within every goal: 610 cells added, 658 removed, none moved or
resized, 3,316 nets rerouted. The goal on ``bench_chips_per_cycle`` has no
figure in a run without the bench, which run ``eco-2`` measured at 1.9998 on
the same patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-3)
     - ECO (run eco-4)
   * - Setup slack, sign-off
     - +0.507 ns
     - +0.507 ns
   * - Hold slack, sign-off
     - +0.088 ns
     - +0.090 ns
   * - Power
     - 120.82 mW
     - 120.96 mW
   * - IR drop
     - 0.30%
     - 0.30%
   * - Placed cells
     - 131,706
     - 131,658
   * - Router DRC, antennas, routing
     - clean
     - clean
   * - DRC and LVS decks
     - clean
     - not run

The flow's own timing of this ECO (``make eco-timing``) gives setup
+0.506 ns in ``func`` at the slow corner as the release does, but +2.628 ns
in ``shift`` against the release's +5.233 ns, and hold +0.073 ns at the fast
corner against +0.075 ns. The shift path was not read.

Repair of the reused drivers
----------------------------

The ECO's repair step now also runs on fanout, capacitance and slew
violations, with the filler out and every placed cell locked, so that only
the repair's own cells are placed. Run ``eco-6`` judged the result (commit
that adds this section):

.. code-block:: text

   eco repair: 11 fanout, 515 capacitance and 0 slew violations
   eco repair: routed repair
   eco repair: after repair, worst setup slack 0.660 ns, worst hold slack 0.101 ns

   signoff run signoff/tcr_eco.toml --only electrical,frozen,goals,slack,equiv,routing,antenna,placement \
     --out build/flow/signoff/eco-6 -j 6

   PASS  equiv        6 of 6 items passed, 489 s
   PASS  frozen       7 of 7 items passed, 514 s
   PASS  electrical   19 of 19 items passed, 574 s
   PASS  slack        36 of 36 items passed, 576 s
   FAIL  goals        3 of 7 items passed, 0 s
           fail cells_added: 900 (at most 640)
           fail cells_removed: 815 (at most 690)
           fail nets_rerouted: 6654 (at most 3800)
   SIGNOFF FAIL tcr-eco (not signed off): 7 passed; failed: goals

The capacitance count of the repair step is taken against the flow's own
260 fF setting, not the sign-off's 300 fF, so it is never zero and the
repair runs on every ECO. The flow's routed repair works on the whole
design: it inserted 131 buffers in 120 nets in its design repair and 38
more with 7 hold buffers, and 157 released cells beyond the patch's 658
were removed, so the change
outgrew the goals that were set from the patch. No cell moved or was
resized, setup is +0.507 ns and hold +0.088 ns at sign-off, and the
project's equivalence and chain trace pass on this netlist. The goals stay
as set.

Open
----

The ECO is not signed off:

- ``goals`` fails on the change's size. A repair limited to the drivers that
  the copied cones load, with a trigger at the sign-off's limits, is the next
  step.
- ``record`` needs a row of ``tcr-eco`` in ``runs/signoff.csv``, which a
  passing whole run writes with ``--record``.
- The DRC and LVS decks were not run on any ECO, and no whole run of the
  ECO's configuration was made. The bench, coverage, mutants and gate-level
  simulation ran on the first ECO only (run ``eco-2``).
