First placement
===============

The flow's netlist (113,765 cells) was placed on the floorplan of
doc/floorplan.rst: core 2503.20 x 1787.94 um at 1.400:1, 62.05% starting
utilization, flops swapped for scan flops after the floorplan and stitched
into eight chains after global placement. Timing is at the slow corner with
5% derates, 240 ps setup uncertainty and ideal clocks, before the clock tree
and before timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 126,610
   * - Placed utilization
     - 67.6%
   * - WNS / TNS, clk
     - -3.21 ns / -965 ns
   * - Minimum period, clk
     - 11.06 ns
   * - Worst slack, cfg_clk
     - +4.11 ns
   * - Window read path (select register to tap register)
     - +0.99 ns
   * - SRAM read capture
     - +0.52 ns
   * - Chips out / samples in
     - +1.98 ns / +3.04 ns
   * - Window region
     - 19,218 cells, none outside, peak density 0.81 in 20 um bins
   * - Floorplan and scan target check
     - 60 passed, 0 failed
   * - Early sign-off run
     - PARTIAL, with lock, sdc, constrained and exceptions passing
   * - Trial global route
     - 23,042 overflowing tracks on 11,484 gcell edges (about 5% of the die)

The worst path starts at a flop in u_carrier that drives 0.20 pF across the
die into u_buffer.u_segments:

.. code-block:: text

   Startpoint: u_carrier.wr_seg_start[0]$_DFF_PP0_
   Endpoint: u_buffer.u_segments.g_entry[3].end_chip[7]$_DFFE_PP_
        3    0.20    1.04    0.95    0.95 v u_carrier.wr_seg_start[0]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
        1    0.18    2.30    2.18    3.36 ^ u_buffer.u_segments._2132_/Y (sg13g2_nor2_1)
   ...                                    -3.214   slack (VIOLATED)

The failing endpoints fall in four groups: u_buffer.u_segments (101
endpoints, to -3.21 ns), the Gardner product in u_timing.u_detector (107, to
-2.64 ns), the fan-out of u_regs.cfg_pl_seq (128, to -1.99 ns), and the
carrier's correlator, pilot counter and frame logic (-1.4 to -2.2 ns). The
reset tree misses recovery by 1.25 ns into u_carrier.u_frame. Most of these
paths are long wires behind weak drivers that placement-stage repair did not
buffer, and chains of rebuffer cells that repair left on side paths. The
Gardner product also has real logic depth (finding R12).

Congestion is worst in the window region, whose 16 read multiplexers fill it
to 0.81, and at the inner mouths of the SRAM channels, with 200% at the mouth
of channel D (1742, 1037 um). Timing-driven global placement raised the
overflowing area from 5% to 27% and was turned off. Pricing wire in synthesis
cut it from 10% to 5% for 8% more cell area.

Not run: the clock tree, timing repair after placement, hold, routing and
everything after it. The next runs buffer the reset and scan-enable trees,
remove the rebuffer chains, register the carrier-to-buffer segment flags next
to the buffer, replicate the configuration registers near their loads, and
open the channel mouths with soft blockages.
