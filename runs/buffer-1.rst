Segment descriptors for every waiting segment
=============================================

Release 1.3's chip buffer kept four segment descriptors. Behind a backlog of
one long segment, a shorter period or off-grid strobes every 20 cycles leave
many more waiting, and the fifth overwrote the descriptor that the output was
reading (design review, row F1). The specification now derives the most
descriptors that can wait, 84 at LANES = 2 (Release and occupancy). Three
trial layouts, each from an empty build folder on 8 threads, decided how to
store them and where to place them.

Flip-flops
----------

Run buffer-1 held all 88 entries of 103 bits in gated flip-flops, with the
head and the next segment read through one multiplexer each. Synthesis gave
143,446 cells and 3.4532 mm2 with the SRAMs, against 114,964 cells and
2.8034 mm2 for release 1.3's RTL: 9,046 more flops (443,153 um2) and 9,144
more a22oi cells of read multiplexer (99,200 um2). Before scan, clock tree
and repair the design filled 85% of the core, and global placement stopped:

.. code-block:: text

   [INFO GPL-0019] Utilization:                   119.925 %
   [ERROR GPL-0301] Utilization 119.925 % exceeds 100% in region top-level.

Latches
-------

The released descriptors are written once and read in order, so they can sit
in latches: each entry opens through its own clock gate in the cycle after
the release, on a register that holds the descriptor. The unreleased ones,
which take every update, stay in a window of eight registers. Two banks
(even and odd positions) let one multiplexer a bank read the oldest two.
Synthesis gave 135,231 cells and 3.1645 mm2 with the SRAMs: 8,652 latches
(dlhrq_1, 235,473 um2) and 361,060 um2 more than release 1.3 in all.

Run buffer-2 placed that netlist with release 1.3's densities (regions and
window at 0.5, placement at 0.5). The regions took twice their cells' area,
and the rows left beside them were too few:

.. code-block:: text

   [INFO LPN-0111] In region top-level: the cells, with padding, take 1258070.53 um^2, and the rows
   have 1148293.74 um^2 beside taps, fixed cells and blockages: 109776.79 um^2 are lacking

Densities
---------

Run buffer-3 sized the unit regions at 0.65, the window at 0.6 and placed at
0.65 (commit 914b81d). It placed at 78% of the core with the SRAMs, and
global routing ended with 1,189 overflowing tracks (the tightest bin 111% of
what detailed routing can fill, 1.2% of the die above 100%). Detailed routing
left 7 violations after its rounds, and the repairs that followed ended with
none. The latch paths borrow: the worst setup path runs from the descriptor
register to a latch's D and borrows 1.11 ns, so the flow reports 0.000 ns of
setup slack there, met. Hold was +0.098 ns.

.. code-block:: text

   PASS  route: 0 router DRC violations
   PASS  routed_setup_slack 0.000 ns
   PASS  routed_hold_slack 0.098 ns

On that layout the routed netlist was proved equal to synthesis, the scan
shift simulation passed 32 of 32, the four-state reset simulation of the
netlist passed, the report and slack checks passed, and the floorplan check
failed only on the starting utilization, 0.7042 against the target of 0.62.
The sign-off, with ``--only`` for every check but the bench, coverage,
mutants, gatesim, DRC, LVS and the project checks (run buffer-3 of the
sign-off), passed size, placement, structure (the 8,652 latches listed),
grid, antenna, macros, equiv, crossings, power, electrical, parasitics,
slack, corners, IR, rtl, routing, clocks, sdc, constrained and exceptions.
Goals failed on the two open goals and on the throughput, which the bench
measures and ``--only`` left out:

.. code-block:: text

   fail power_mw: 120.23 (at most 114.8) [open: ...]
   fail cell_area_um2: 2.3314e+06 (at most 1.8377e+06) [open: ...]
   figures: synth_cells=1.3522e+05 cell_area_um2=2.3314e+06 wire_length_um=9.135e+06 power_mw=120.23
            setup_slack_ns=0 hold_slack_ns=0.076341

The sign-off's setup figure is 0 because each latch borrows what its D path
needs, so a latch endpoint always shows zero. Its timing table gives the
other endpoints: the worst setup at the slow corner is +0.233 ns at
``u_buffer.bist_rdata[15]``, and the worst in the unpacker +0.302 ns at
``slot_index[5]``, from the bank read index through the latches' read
multiplexer. Release 1.3's worst was +0.244 ns.

.. list-table:: Release 1.3 (run release-6) against run buffer-3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Buffer-3
   * - Synthesized cells
     - 114,956
     - 135,223
   * - Placed cells
     - 132,450
     - 158,207
   * - Standard-cell area (um2)
     - 1,907,361
     - 2,331,426
   * - Power (mW)
     - 122.22
     - 120.23
   * - Setup, flip-flop endpoints, slow (ns)
     - +0.244
     - +0.233
   * - Hold, fast (ns)
     - +0.056
     - +0.076
   * - Static IR drop
     - 0.31%
     - 0.40% (4.79 mV)
   * - Wire length (m)
     - 8.689
     - 9.135

The outline stays as fixed at RTL freeze, so the starting utilization of
70.42% is listed in ``signoff/pending`` (floorplan reference, Outline).
