Release 1.4, first sign-off (run release-7)
===========================================

Run ``release-7`` built the layout of the chip buffer's repair (segment
descriptors for every waiting segment, and the SRAM wrappers' BIST
re-entry) and ran the sign-off in one ``make signoff``, in a fresh clone of
commit 419b401 with an empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-7 SIGNOFF_ARGS=--record signoff

The flow took 11 minutes from synthesis to the merged GDS, and the sign-off
91 minutes, 83 of them in DRC (5,004 s). ``--record`` wrote the run's
figures to ``runs/signoff.csv`` (rows ``tcr``), since they lie more than 2%
from release 1.3's, so the record check had nothing to compare.

A first build of the same flow inputs, at commit 6f1f447 in another clone
(the commits between change the bench and the documents, not the layout),
gave the same merged GDS: SHA-256 af2af5ae2a90094c (first 16 hex digits) in
both. Its sign-off was stopped before the end, since the design check would
have failed on 14 bench runs (12 allowed); commit 679664e joined them.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1131 s
   PASS  power        4 of 4 items passed, 1144 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  lvs          10 of 10 items passed, 1778 s
   PASS  routing      6 of 6 items passed, 2557 s
   PASS  mutants      2 of 2 items passed, 2942 s
           note: survivor 94 (control): rtl/tcr_buffer_segments.sv:372: the value after 'if (push_here) begin'
                 stuck at 1, in the logic of u_buffer.u_segments.slot_live
   PASS  drc          3 of 3 items passed, 5004 s
   OPEN  goals        2 of 4 items passed, 0 s
           fail power_mw: 120.23 (at most 114.8) [open: ...]
           fail cell_area_um2: 2.3314e+06 (at most 1.8377e+06) [open: ...]
   figures: bench_chips_per_cycle=1.9998 synth_cells=1.3522e+05 cell_area_um2=2.3314e+06
            wire_length_um=9.135e+06 power_mw=120.23 setup_slack_ns=0 hold_slack_ns=0.076341
   SIGNOFF OPEN tcr (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The sign-off ended SIGNOFF OPEN on the two goals alone. Ten of the twelve
parts of ``make signoff`` passed: the floorplan check (59 passed, the
starting utilization open as listed), route, reports (every SRAM 0.268 to
0.366 ns ahead of its read registers, window read paths +0.563 ns), routed
equivalence, scan shift through all eight chains, the netlist's reset
simulation, the latency bench, the hand-off views and their read-back
(models within 0.065 ns of the flow's port slack). Two failed:

.. code-block:: text

   FAIL  filled_setup_slack_func_slow -0.211 ns, not listed in signoff/pending
   FAIL  setup: u_buffer.u_segments.g_bank[0].g_entry[17].stored[11]$_DLATCH_P_/D at 0.000 ns at sign-off
         is not among the flow's 100 worst endpoints

Setup with the fill
-------------------

With the fill extracted as grounded metal, nine ends at the slow corner
missed setup, the worst by 0.211 ns: ``u_buffer.bist_rdata[6]`` and three
more bits of the BIST read data, and five bits of the unpacker's queue
words, all from the SRAMs' capture registers. The path to
``bist_rdata[6]`` crosses the die through a chain of nine buffers, seven of
them ``sg13g2_buf_1`` driving 65 to 154 fF each with slews of 0.35 to
0.98 ns; without the fill it met by +0.274 ns in the flow's timing and the
fill took 0.485 ns of it. Release 1.3's fill cost its worst path 0.044 ns.

The cause lies in the routed repair. A latch whose data arrives while it is
open borrows what it needs, and the timer reads its data pin at zero slack
however much of the open phase is left. The descriptor latches borrow (the
one read took 1.73 ns of the 3.73 ns that it may), and all 8,652 data pins
read 0.000 ns at the slow corner. The repair aims at 0.6 ns and counted all
of them as misses that no move could mend. Its log
shows the worst path ending at a latch in every round, and the rounds
ending after the third, with the setup slack at 0.000 throughout:

.. code-block:: text

   [INFO RSZ-0094] Found 8921 endpoints with setup violations.
   [INFO RSZ-9926] The worst path ends at the latch u_buffer.u_segments.g_bank\[1\].g_entry\[11\].stored\[58\]$_DLATCH_P_.
   [INFO RCX-0911] Round 3 kept: setup slack 0.000, total 0.000, hold slack 0.101, pins at or over limits 106.
   [INFO RCX-0970] The rounds end short of the target (setup), since repair_timing fell short of the target in round 3

So the flip-flop paths were left near +0.23 ns, on weak buffers that the
fill slows by half a nanosecond.

Correlation
-----------

The correlation check compares the worst 20 ends of the flow and of the
sign-off. Both timers read every latch data pin at exactly 0.000 ns, so
thousands of ends tie at the top of both lists, in no fixed order, and the
sign-off's first 20 were not among the flow's first 100. The flow and the
sign-off agreed on the worst slack (0.000 ns) and on hold (0.076 ns); the
failure is the check's, on ties that it did not foresee.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release-6)
     - Run release-7
   * - Power, sign-off (mW)
     - 122.22
     - 120.23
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
     - 21.32
   * - Synthesized logic
     - 35.79
     - 35.61
   * - Margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 14.29
     - 14.55
   * - Timing buffers, remapped logic and hold cells
     - 6.05
     - 5.13
   * - Port buffers, ties and trees of scan enable and resets
     - 0.19
     - 0.27
   * - Standard-cell area, sign-off (um2)
     - 1,907,361
     - 2,331,426
   * - Synthesized cells (sign-off)
     - 114,956
     - 135,223
   * - Placed cells, sign-off
     - 132,450
     - 158,207
   * - Setup at sign-off, slow (ns)
     - +0.244
     - 0.000 at the latches; +0.233 at the worst flip-flop
   * - Setup with the fill, slow (ns, flow)
     - +0.200
     - -0.211
   * - Hold at sign-off, fast (ns)
     - +0.056
     - +0.076
   * - Hold with the fill, fast (ns, flow)
     - +0.056
     - +0.081
   * - Wire length
     - 8.689 m
     - 9.135 m

Power is the sign-off's, split by ``make power-breakdown`` on the run's
folder. The registers' rows count the 8,652 latches with the flip-flops
(18,412 registers in all). Cells by kind, from ``make repair-census`` on the
run's build: 117,750 synthesized (1,951,554 um2), 15,616 margin buffers
(126,769 um2), 8,244 timing buffers (64,516 um2), 6,578 cells of remapped
logic (62,724 um2), 3,754 cells of clock tree and SRAM clock taps (61,769
um2), 1,721 in the scan-enable and reset trees (27,673 um2), 3,213 tie cells
(23,319 um2), 927 hold cells (9,397 um2) and 370 port buffers (3,520 um2):
158,173 standard cells, 2,331,241 um2.

What followed
-------------

The routed repair holds the latches' data pins to their closing edge while it
runs (flow/latch_ends.tcl), and the correlation check leaves the latches'
data pins, which the final timing report now names, out of its setup lists.
The release's record is run release-8.
