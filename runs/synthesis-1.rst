First synthesis
===============

The whole design at ``LANES`` = 2 was synthesized at the slow corner
(1.08 V, 125 C) against 7.843 ns, with registers kept as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 115,199 (8 SRAMs, 9,233 registers, 54 clock gates)
   * - Standard-cell area
     - 1.463 mm2
   * - SRAM area
     - 1.201 mm2
   * - Timing
     - met by the synthesis tool's layout estimate, 0.02 ns to spare

The plan counted about 93,000 synthesized cells. The count is 24% above it,
and most of the excess is in three units, each measured alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized alone
     - Where
   * - u_window
     - 9,000
     - 21,316
     - the 16 read multiplexers, built as decoded AND-OR trees
   * - u_carrier
     - 16,000
     - 24,157
     - eight 16 x 15 derotator products, the arctangent and two sine tables
   * - u_buffer
     - 16,000
     - 25,014
     - eight 16 x 16 rotator products, two sine tables, segment queue

The lanes (15,230 each, 18,000 planned) and the timing loop (8,393, 10,000
planned) are below plan. ``LANES`` = 1 would give about 70,000 cells but
halves the throughput, and the bench's workload must carry 1.999 chips per
cycle or more, so ``LANES`` stays at 2 and the planned size in the
specification is corrected to the measured one. The flow's own synthesis,
which prices wire against area, gives 113,765 cells and 1.576 mm2; that is the
netlist that the floorplan and placement use.
