Placement with fan-out trees and repair
=======================================

The netlist and floorplan of the first placement (RTL of commit fde1207) were
placed again while the flow changed, one cause at a time. Timing is at the
slow corner with 5% derates, 240 ps setup uncertainty and ideal clocks.

Timing
------

Setup repair on the first placement reached only -1.97 ns at normal effort
and -6.93 ns at high effort. The worst paths ran from the core reset
synchronizer through 50 and more repeaters in series to
``u_carrier.u_frame.history``: synthesis had built the reset and scan-enable
fan-out as inverter trees with no sense of place, and repair's buffering of
such long nets strung the loads into chains.

.. code-block:: text

   Startpoint: u_rst_sync.release_out$_DFF_PN0_
   Endpoint: u_carrier.u_frame.history[88]$_DFF_PP0_ (recovery check)
        1    0.014    0.070    0.209    0.511 ^ _1561_/X (sg13g2_mux2_2)
        1    0.058    0.042    0.115    1.514 ^ load_slew43654/X (sg13g2_buf_16)
        ...                                     (48 repeaters)
        1    0.112    0.091    0.154    8.412 ^ load_slew46237/X (sg13g2_buf_8)

These nets now get buffer trees built from the placement (``flow/fanout_trees.tcl``),
which repair leaves alone: 1,323 buffers in 5 levels for the 9,233 scan-enable
loads, 223 in 4 levels for the 1,544 core reset loads. Repair then runs at
high effort on the placement and again after legalization.

Legalization first undid the repair (-4.99 ns, cells moved up to 1,839 um):
repair had moved cells toward their paths, out of their units' regions, and
the legalizer pulled them back. Cells now join the region they stand in, and
leave their group outside every region; the window's cells stay in theirs.

Congestion
----------

A trial global route of each placement, with a quarter of every layer's
tracks kept back, gave the overflow below. The overflow lay in the SRAM
channel mouths and, with the carrier in a region of its own, in the south-east
corner, where the chip and buffer nets crossed the carrier. Lower track
reservation only inside the channels made it worse (24,616) and was dropped.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed WNS (ns)
     - Overflowing tracks
   * - First placement
     - -3.21
     - 23,042
   * - Fan-out trees, repair at placement and after legalization, regions
       following repair
     - +0.37
     - 23,101
   * - No carrier region, channels 98.28 um instead of 71.82 um
     - +0.40
     - 10,670
   * - Soft blockages 60 um deep at the channel mouths
     - +0.34
     - 9,555
   * - Metal1 as a signal layer, blockages 100 um deep, 25% reserve
     - +0.41
     - 575

The last placement has 62.05% starting utilization, 67.5% placed, and the
window region holds all its 18,728 cells at a peak density of 0.83 in 20 um
bins. Not run here: the clock tree, hold and detailed routing, which the
record Routing and the first sign-off follows.
