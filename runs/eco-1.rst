ECO status_reset on release 1.1
===============================

Run ``eco-1`` applies the functional ECO ``status_reset`` to the routed
database of release 1.1 (``5_route.odb`` of commit eb0871b's flow, unchanged
in this build folder). The patch is ``eco/status_reset.patch`` of the ECO
sources (commit 4372c75). It takes the reset off ``u_regs.u_core_running_sync``
and ``u_regs.u_need_load_sync``, so that both keep sampling through a
configuration reset, and ``u_core_running_sync`` loses its reset value of 1.
The flow is that of the commit that adds this record, run with ``make THREADS=4 eco`` on four threads, with the patched copy in
``build/eco`` made by the ECO sources' script. The layout is written under
the flow variant ``eco`` beside the release's.

Change
------

``scripts/eco_cones.py`` simulates the released routed netlist and the
patched synthesis on the same patterns, with registers matched by name, and
compares every register's next state, clear and preset, every macro input and
every output. A register whose reset was 1 holds its complement, since the
kit's flops only reset to 0. Where the patch removes such a reset, the flop
keeps the complement it held, so its data and its readers stay as they are.
The patch then needs only the reset pins:

.. code-block:: text

   eco cones: 4 endpoints differ on 4 registers and 0 outputs; 0 registers added, 0 removed, 4 renamed, 0 swapped; 1 cells to copy
   eco cones: 0 endpoints of 19313 differ from the patched synthesis, seed 2
   eco netlist: 5 nets touched, 0 cells swept
   eco place: eco_1309 sg13g2_tiehi at 1474.08 1077.3
   eco route: 5 nets rerouted
   eco repair: worst setup slack 0.664 ns, worst hold slack 0.100 ns
   eco repair: nothing to repair

The four ``RESET_B`` pins leave the configuration reset tree for one new tie
cell placed beside them. The four flops are renamed to the patched
synthesis's names (``$_DFF_PP1_`` and ``$_DFF_PP0_`` become ``$_DFF_P_``)
and keep their cell, place, clock and scan position.

Two earlier patches on the same build were dropped. The first followed the
patched synthesis's polarity for ``u_core_running_sync``, which inverts every
reader of ``core_running``: 280 registers changed (the 250 committed
configuration bits among them), 605 cells were copied and 654 swept. Before
that, a stand-in patch of the reset values alone reused 17 released nets that
matched the patched ones on the random patterns and differed at a few
register-port addresses. Equivalence found it (``cfg_rdata[14]``, suspect
``u_regs.eco_4004``). Reuse of a released net is now exact, either a cone of
the same structure or a cone of at most 14 leaves equal on every assignment,
and the edited netlist is simulated again on patterns of a second seed before
the layout steps run.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch
     - Sign-off frozen check
     - Goal, at most
   * - Cells added
     - 1 tie cell, and 4 registers under new names
     - 5
     - 7
   * - Cells removed
     - no gate, and 4 registers under old names
     - 4
     - 4
   * - Cells moved
     - 0
     - 0
     - 0
   * - Cells resized
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 5 touched
     - 6
     - 55

``signoff run signoff/tcr_eco.toml --only frozen,goals --out
build/eco/signoff-frozen`` passed all seven frozen items (ports, pins, pin
order, outline, placement, clock tree, and the except list) in 419 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 419 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 8 changes
   ERROR goals        5 of 7 items passed, 0 s

The larger patch that followed the synthesis's polarity gave 609 cells
added, 658 removed, none moved or resized and 3,307 nets rerouted in the
frozen check, which passed all seven items.

Timing
------

The flow's final timing, on parasitics from the sign-off's extractor, as the
release reports it (``make eco-timing`` against ``make timing-report`` and
the release's shift-mode logs), without fill. Every figure equals the
release's to the picosecond. The patch's nets run in ``cfg_clk`` at 20 ns, and
a tie cell has no timing arc.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - func, slow
     - +0.506
     - +0.506
     - +0.279
     - +0.279
   * - func, fast
     - +2.685
     - +2.685
     - +0.075
     - +0.075
   * - shift, slow
     - +5.233
     - +5.233
     - +0.279
     - +0.279
   * - shift, fast
     - +6.918
     - +6.918
     - +0.075
     - +0.075

The sign-off's timing group on the ECO (``signoff run signoff/tcr_eco.toml
--only timing --out build/eco/signoff-timing``, 21 minutes on four jobs)
passed all eight checks, with the figures of release-2:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 823 s
   PASS  parasitics   3 of 3 items passed, 829 s
   PASS  slack        36 of 36 items passed, 832 s
   PASS  corners      12 of 12 items passed, 833 s
   PASS  exceptions   3 of 3 items passed, 1236 s
   PASS  constrained  19 of 19 items passed, 1236 s
   PASS  clocks       16 of 16 items passed, 1236 s
   PASS  sdc          21 of 21 items passed, 1237 s
   figures: period_ns=7.843 setup_slack_ns=0.50683 hold_slack_ns=0.087983 timed_endpoints=51217 ...

Layout checks
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - ECO
   * - Router DRC violations
     - 0
     - 0 (``eco_route_drc.rpt`` empty)
   * - Antenna violations (check_antennas)
     - 0
     - 0
   * - Metal fill shapes, the flow's fill rules
     - 614,954
     - 614,960
   * - Worst static IR drop, VDD and VSS, the flow's final report
     - 67.0 and 70.3 mV at 0.831 W
     - 67.0 and 70.3 mV at 0.831 W

The flow's IR-drop figure feeds the grid as the stock report does, and is not
the sign-off's (0.30% per rail in run release-2, each TopMetal1 strap fed at
its two ends).

Equivalence and scan
--------------------

``make equivalence-eco`` proves the patched synthesis equal to the patched
RTL (89 s) and the ECO's final netlist equal to the patched synthesis (10 s),
both ``EQUIVALENT`` with exit 0. ``make eco-chains`` traces the eight chains
of the ECO's netlist flop by flop against the release's. ``make
eco-scan-sim`` shifts a pattern through every chain of the ECO's netlist.

Step times
----------

On four threads, beside a release sign-off on the same machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis of the patched copy
     - 2 min
   * - Netlist of the released database
     - 2 s
   * - Patch (simulation of both netlists, reuse, patch file)
     - 66 s
   * - Netlist edit and sweep
     - 9 s
   * - Check of the edited netlist on a second seed
     - 42 s
   * - Placement
     - 5 s
   * - Incremental global and detailed routing, antennas
     - 15 s
   * - Routed timing, repair left out
     - 16 s
   * - Fill
     - 10 s
   * - Final report
     - 42 s
   * - GDS merge and rewrite without timestamps
     - 80 s

Not run
-------

No whole sign-off was run. Of ``signoff/tcr_eco.toml`` only ``frozen``,
``goals`` and the timing group ran. The goals on ``bench_chips_per_cycle``
and ``die_area_um2`` have no figure in such a run, so ``goals`` ends in error
on those two. The sign-off's routing, antenna, grid, IR, DRC, LVS, crossings,
equivalence, bench and gate-level simulation were not run on the ECO, nor
``make timing-filled``, ``make density`` or the hand-off views. The bench
was not run on the ECO's netlist. The crossings check matters here, since two
synchronizers lose their reset.

Superseded
----------

The sign-off's equivalence later failed on this ECO at 277 registers, since
it pairs registers by name and the two flops of ``u_core_running_sync`` hold
the complement of the RTL's. The ECO now takes the patched synthesis's
polarity, at 606 cells copied and 654 swept (runs, Sign-off of the ECO
status_reset).
