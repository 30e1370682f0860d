Clock tree, routing and the first sign-off
==========================================

The placement of the record Placement with fan-out trees was taken through
the clock tree, global and detailed routing, filler and the final report,
first with the RTL of commit fde1207, then with the transport registers of
commit 1d11c2a.

Clock tree
----------

The first tree had 1.82 ns of skew and a slew of 2.1 ns at the registers of
the gated lane clocks. Its leaf buffers stood 800 um north of their registers:
the tree builder keeps its buffers out of every placement region, and the
lanes' registers all lie in regions. With the regions dissolved before the
tree, skew fell to 0.18 ns and the worst register slew to 101 ps.

.. code-block:: text

   before: Latency 1956.6 - 3780.4 ps, skew 1823.8 ps, largest slew at a register 2125.8 ps
   after:  Latency 2199.1 - 2382.3 ps, skew 183.2 ps, largest slew at a register 100.8 ps

Each SRAM first took its clock from the tap whose estimated arrival was
nearest the target. After routing the extracted arrivals moved apart, and
three SRAMs were clocked up to 0.2 ns after their read registers. The SRAM
now takes its clock from the branch that clocks its own read registers,
enough levels up to be early, so that extraction moves both alike. The tree
levels are about 0.2 ns apart, and the first early enough level gives 0.52 to
0.66 ns where about 0.3 ns was the aim.

Routing
-------

Global routing ended with 271 overflowing tracks after its incremental passes
and detailed routing closed them. The router's final check then found 18,860
single-cut Via4 faults on the grid: the 1.6 um Metal5 straps are wide enough
for the kit to ask two cuts of every via landing on them. With 1.2 um straps
the router ends with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
     - clk port-register skew (ns)
   * - RTL fde1207, 1.6 um straps
     - not timed
     - not timed
     - 18,861
     - not measured
   * - RTL fde1207, 1.2 um straps
     - +0.168
     - +0.037
     - 0
     - 0.947, with a clock gate
   * - RTL 1d11c2a
     - +0.197
     - +0.021
     - 0
     - 1.044, with a clock gate
   * - RTL 1d11c2a, outline fixed, SRAM clocks from their branch
     - +0.434
     - +0.085
     - 0
     - 0.188, flops only

Slack is the flow's own, with the flow's extraction, at both corners.

First sign-off
--------------

The whole sign-off ran on the third layout of the table (directory
build/signoff/full1). Lock, design, bench, coverage, mutants, size,
placement, grid, antenna, macros, corners, constrained, clocks, exceptions
and sdc passed. It failed on:

.. code-block:: text

   FAIL  parasitics   1655 of 127295 loaded nets have no or partial parasitics: scan_en_0_tree_0_0, ...
   FAIL  electrical   slew u_buffer.u_sram6.u_macro/A_DIN[24] 0.6264 ns (at most 0.5952);
                      capacitance load_slew13245/X 347.7 fF (at most 300) and 12 more
   FAIL  slack        setup/func/slow_1p08V_125C: -0.003623 ns,
                      u_carrier.u_correlator.magnitude_q[13] to u_carrier.blk_phase[3]

The fan-out trees named each new net like the buffer that drives it, which
stopped every check that reads the routed netlist; the nets now have names of
their own.

Second and later sign-offs
--------------------------

The second whole run (build/signoff/full2, RTL 0615f41, flow 815ccd2) passed
27 checks, DRC, LVS, routing, IR drop, power, equivalence, gate-level
simulation and crossings among them, and failed two:

.. code-block:: text

   FAIL  electrical   capacitance: 15 pins over; worst load_slew13423/X 365 fF (at most 300)
                      port_buffers: scan_in[2] meets logic with no buffer
   FAIL  slack        setup/func/slow_1p08V_125C: -0.071239 ns,
                      u_buffer.bist_bank_read[7] to u_buffer.u_sram7.u_macro/A_BIST_MEN

The flow read the same layout at +0.546 ns. The difference lies in long
nets: the sign-off extracts them at the rules' capacitance times 1.12, and
routing had sent some round congestion, so weak drivers met up to 400 fF. The
path above runs from a BIST register through three cells each driving 265 to
280 fF into an SRAM whose clock is 0.56 ns early. The following trial runs
(folder flow2, only slack and electrical checked) changed one thing each:

.. list-table::
   :header-rows: 1

   * - Change
     - Flow setup (ns)
     - Sign-off setup (ns)
     - Pins over a limit
   * - 20% slew and capacitance margins, 0.05 ns setup margin
     - +0.546
     - -0.071
     - 15
   * - 30% and 40% margins, long nets buffered every 400 um, 0.1 ns
     - +0.320
     - -0.175
     - 8
   * - setup margin 0.5 ns after the tree
     - +0.759
     - +0.358
     - 5
   * - repair on the routed layout with extracted parasitics
     - +0.388
     - +0.163
     - 1 (308 fF)

The last repair now holds drivers to 260 fF on the routed layout, since the
sign-off's slow corner reads 1.12 times the extracted capacitance, and every
port keeps its buffer through repair.

The third whole run (full3, flow with the routed repair at a 0.3 ns margin)
passed 28 checks and missed setup by 0.150 ns on five paths from SRAM read
registers to the BIST read registers, which the flow read at +0.337 ns. With
the routed repair aiming 0.6 ns past zero (commit 9a06f1e), the fourth run
(build/signoff/full4) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   figures: bench_chips_per_cycle=1.9998 synth_cells=1.1455e+05 power_mw=121.75 period_ns=7.843
            setup_slack_ns=0.088115 hold_slack_ns=0.070189
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not judged by these runs: the IR drop with the chip's real feed points, since
the block's supplies are fed at all of its TopMetal1 pins, and the kit's extra
DRC rules, which a release of over 10,000 cells leaves out.
