Release 1.4
===========

Release 1.4 is commit 6a886dd: the RTL with the chip buffer's descriptor
store and the SRAM wrappers' BIST re-entry, laid out afresh on the outline
fixed at RTL freeze, with the routed repair holding the latches' data pins to
their closing edge while it runs and the correlation check leaving those pins
out of its setup lists (runs, Release 1.4, first sign-off). Run ``release-8``
built it and ran the sign-off in one ``make signoff``, in a fresh clone of
that commit with an empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-8 SIGNOFF_ARGS=--record signoff

The run took 105 minutes: 13 from synthesis to the merged GDS, 82 in the
sign-off, whose DRC took 4,886 s, and 10 in the project's own parts. CI run
``ci-11`` shared the machine during the DRC (runs, CI of release 1.4).
``--record`` wrote the run's figures to ``runs/signoff.csv`` (rows ``tcr``)
in place of those of run release-6, so the record check had nothing to
compare and is not applicable in this run.

Trial build
-----------

Before the release run, trial build ``try1`` built the same flow inputs in a
build folder of its own, and ``signoff run --only
slack,electrical,structure,routing`` passed all four checks on it. The correlation check passed on it with
the checker of commit 6a886dd. Both builds gave the same files:

.. list-table::
   :header-rows: 1

   * - File (first 16 hex digits of the SHA-256)
     - Run release-8
     - Trial build try1
   * - synthesized netlist
     - 2dc38f03a59c4abe
     - 2dc38f03a59c4abe
   * - routed database
     - 2e56a1b6a83265dc
     - 2e56a1b6a83265dc
   * - final DEF
     - 927a645beaba0973
     - 927a645beaba0973
   * - merged GDS
     - 53650a22085c3334
     - 53650a22085c3334

The synthesized netlist is that of run release-7 too: only the routed repair
changed.

Result
------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 864 s
   PASS  slack        36 of 36 items passed, 1095 s
   PASS  power        4 of 4 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 2177 s
   PASS  lvs          10 of 10 items passed, 2240 s
   PASS  gatesim      24 of 24 items passed, 2919 s
   PASS  routing      6 of 6 items passed, 2999 s
   PASS  mutants      2 of 2 items passed, 3156 s
   PASS  drc          3 of 3 items passed, 4886 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   OPEN  goals        2 of 4 items passed, 0 s
           fail power_mw: 120.26 (at most 114.8) [open: ...]
           fail cell_area_um2: 2.3335e+06 (at most 1.8377e+06) [open: ...]
   figures: bench_chips_per_cycle=1.9998 synth_cells=1.3522e+05 cell_area_um2=2.3335e+06
            wire_length_um=9.1484e+06 power_mw=120.26 setup_slack_ns=0 hold_slack_ns=0.075685
   SIGNOFF OPEN tcr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The sign-off ended SIGNOFF OPEN: 28 checks passed, DRC with the PDK's main
and extra rules and LVS among them, and the only failed items are the two
goals, which ``signoff/pending`` lists. Hold is +0.075685 ns at the fast
corner. The sign-off's setup figure is 0 because the descriptor latches
borrow; in its timing table the worst flip-flop end at the slow corner has
+0.398 ns (``u_buffer.u_unpacker.slot_pilot[0]``), against +0.233 ns in run
release-7, and the worst in mode ``shift`` +4.388 ns. The IR drop is 0.40%
(4.79 mV on VSS), coverage 97.8% of lines and 97.2% of branches, mutants
93.3% and 95.0% in control logic, with the survivors 4 and 11 of release 1.3
and the new control survivor 94 (tests/cases/README.rst), port skew
0.325 ns, and the bench's throughput 1.9998 chips per cycle.

All twelve parts of ``make signoff`` passed:

.. code-block:: text

   pass  setup: worst slack 0.000 ns in the flow, 0.000 ns at sign-off, +0 ps
   info  setup: 8652 latch data pins at sign-off and 0 in the flow's lines left out of the endpoint lists
   pass  setup: worst 20 endpoints of each side read +0 to -1 ps against sign-off (at most +25 ps allowed)
   pass  hold: worst slack 0.076 ns in the flow, 0.076 ns at sign-off, +0 ps
   PASS  window: worst read-path slack 0.632 ns, u_timing.u_select.rd_sel[45]$_DFF_P_/Q to u_lane0.tap[175]$_DFF_P_/D
   PASS  clocks: u_buffer.u_sram3.u_macro 0.268 ns ahead of its read registers (target 0.30 +/- 0.10)
   PASS  clocks: u_buffer.u_sram1.u_macro 0.368 ns ahead of its read registers (target 0.30 +/- 0.10)
   PASS  filled_setup_slack_func_slow 0.000 ns
   PASS  filled_hold_slack_func_fast 0.069 ns
   PASS  setup at slow_1p08V_125C, chips: model 0.598 ns at chp_i[1], flow 0.545 ns at chp_i[1],
         difference +0.052 ns (at most 0.20)
   12 passed, 0 failed

The floorplan check passed 59 items and shows the starting utilization as
open (70.42%, listed in ``signoff/pending``). The same check with its
later full-scan item, run on this run's placed DEF, reads
``OPEN  scan: 8652 of 18412 flip-flops and latches on no chain (8652
latches)`` under the key ``full_scan``, with 59 passed and 2 open. With the fill extracted as
grounded metal, the worst flip-flop end at the slow corner keeps +0.198 ns
(``u_lane0.u_mid_q.y[8]``; the BIST read data ``bist_rdata[46]`` +0.209 ns),
where run release-7 had -0.211 ns; hold with the fill is +0.069 ns at the
fast corner. Setup with the fill reads 0.000 ns in every mode and corner for
the same reason as at sign-off. The models lie within 0.065 ns of the flow's
port slack with the fill in every group.

Density
-------

``make density`` on the run's merged GDS, and the PDK's density deck run by
hand on it (``run_drc.py --density_only --density_thr=4``, 967 s):

.. code-block:: text

   Metal2     Density % = 35.13%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 34.17%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 52.21%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M3.j', 'TM2.c'}

Every 800 um window of Metal1 to Metal5 meets its rules (lowest Metal3
window 27.34%, lowest Metal2 window 27.83%). Metal3 over the outline lacks
0.83% of it, where release 1.1's layout had 36.34% (run density-2): its
wires cover 25.00% against 23.77% and its fill 9.17% against 12.57%. The
sign-off does not check density, and the locked limits leave the minima to
the chip, so the shortfall is written in the integration notes (Fill and
density) for the chip's Metal3 outside the block to make up.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release-6)
     - Release 1.4 (run release-8)
   * - Power, sign-off (mW)
     - 122.22
     - 120.26
   * - SRAMs
     - 6.49
     - 6.49
   * - Clock tree, SRAM clock taps and clock gates
     - 15.21
     - 13.71
   * - Registers' clock pins
     - 22.95
     - 23.17
   * - Registers, the rest
     - 21.25
     - 21.31
   * - Synthesized logic
     - 35.79
     - 35.60
   * - Margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 14.29
     - 14.53
   * - Timing buffers, remapped logic and hold cells
     - 6.05
     - 5.19
   * - Port buffers, ties and trees of scan enable and resets
     - 0.19
     - 0.27
   * - Standard-cell area, sign-off (um2)
     - 1,907,361
     - 2,333,549
   * - Synthesized cells (sign-off)
     - 114,956
     - 135,223
   * - Placed cells, sign-off
     - 132,450
     - 158,234
   * - Setup at sign-off, slow (ns)
     - +0.244
     - 0.000 at the latches; +0.398 at the worst flip-flop
   * - Setup with the fill, slow (ns, flow)
     - +0.200
     - 0.000 at the latches; +0.198 at the worst flip-flop
   * - Hold at sign-off, fast (ns)
     - +0.056
     - +0.076
   * - Hold with the fill, fast (ns, flow)
     - +0.056
     - +0.069
   * - Static IR drop
     - 0.31% (3.75 mV)
     - 0.40% (4.79 mV)
   * - Wire length
     - 8.689 m
     - 9.148 m

Power is the sign-off's, split by ``make power-breakdown`` on the run's
folder. The registers' rows count the 8,652 latches with the flip-flops
(18,412 registers in all). The clock network draws less than in release 1.3
although it has 3,737 tree cells against 1,860; its power was not split by
clock gate.

Cells by kind, from ``make repair-census`` on the run's build:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3 cells
     - Release 1.3 area (um2)
     - Release 1.4 cells
     - Release 1.4 area (um2)
   * - synthesized
     - 101,932
     - 1,630,630
     - 117,750
     - 1,951,928
   * - margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 13,888
     - 109,737
     - 15,517
     - 126,433
   * - timing buffers (rebuffer)
     - 7,193
     - 50,473
     - 8,369
     - 66,120
   * - remapped logic (remap)
     - 2,762
     - 27,376
     - 6,578
     - 63,199
   * - clock tree and SRAM clock taps
     - 1,860
     - 37,057
     - 3,754
     - 61,769
   * - scan-enable and reset trees
     - 1,674
     - 26,915
     - 1,721
     - 27,673
   * - tie cells
     - 2,130
     - 15,459
     - 3,213
     - 23,319
   * - hold cells
     - 649
     - 6,076
     - 928
     - 9,404
   * - port buffers
     - 328
     - 3,453
     - 370
     - 3,518
   * - standard cells
     - 132,416
     - 1,907,176
     - 158,200
     - 2,333,364

Against run release-7, the routed repair with the latches held to their
closing edge added 125 timing buffers (1,604 um2) and resized cells for
+0.165 ns at the worst flip-flop without the fill and +0.409 ns with it; the
standard-cell area grew by 2,123 um2 and power by 0.03 mW.

Open
----

Both goals, 114.8 mW and 1,837,700 um2, are missed and listed in
``signoff/pending``; the starting utilization of 70.42% is listed there too.
Metal3 density over the outline is 34.17% against 35% (Density).
While the routed repair runs, the paths behind the latches count from the
latches' opening edge, up to their borrow better than they are; the repair
sizes nothing down and takes out no buffer for it, and the sign-off and the
final timing report time those paths with borrowing. The worst flip-flop end,
``slot_pilot[0]`` at +0.398 ns, is reached from the bank read index through
the latches' read multiplexer. The flow's timer
read the BIST bank write enable 35 ps above the sign-off on run release-7's
layout, a port path whose budget counts from a reference register that the
two timers choose apart; on this layout such ends lie outside the worst 20
and the check did not meet them.
