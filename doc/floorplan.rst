Floorplan reference
===================

The block is a rectangle of 1.4:1 with its long edges north and south. The
eight SRAMs stand in two stacks in the north-west and north-east corners, the
logic fills the column between the stacks and the band south of them, and the
data enters and leaves on the south edge. The floorplan is written as scripts
in ``flow/`` that find every object by query: SRAMs by their master, units by
their instance paths, pins by their port names.

.. image:: ../runs/placed.png
   :width: 500

Outline
-------

Starting utilization is the synthesized cell area plus the SRAM area, over the
core area, before scan, clock tree and repair, and it is 62%. The outline is
fixed at RTL freeze (commit 1d11c2a): with 1.5894 mm2 of cells and 1.2008 mm2
of SRAM, the core is (1.5894 + 1.2008) / 0.62 = 4.5004 mm2, so 5,226 sites by
474 rows, 2508.48 by 1791.72 um (4.4945 mm2, 62.08%) at 1.400:1. With margins
of 0.96 um east and west and 11.34 um north and south, the die is 2510.40 by
1814.40 um (4.5549 mm2). ``flow/config.mk`` holds the outline as
``FROZEN_SITES`` and ``FROZEN_ROWS``. The plan's estimate was 2.45 by 1.75 mm
from 1.45 mm2 of cells. An RTL change in the frame unit (commit 0615f41, for
a failing bench run) raised the cell area to 1.6021 mm2 and the starting
utilization at the fixed outline to 62.36%. Release 1.4 keeps a descriptor
for every segment that can wait in the chip buffer (specification, Release
and occupancy), which raises the cell area to 1.9642 mm2 and the starting
utilization in the same outline to 70.42%. The outline does not move, since
the die-area goal and the chip's floorplan rest on it, and the miss of the 62%
target stands in ``signoff/pending``.

The plan counted about 93,000 synthesized and 107,000 placed cells. The first
synthesis gave 113,765 cells and the RTL of commit 0615f41 gives 114,556
(9,476 flops), so the planned size is corrected to these figures; the record
First synthesis says where the difference lies. The RTL of release 1.4 gives
135,231 cells, 9,598 flops and 8,652 latches among them.

SRAM stacks
-----------

An SRAM is 784.48 by 191.34 um with its signal pins along one long edge. Each
stack is two facing pairs: the upper SRAM of a pair in R0 with its pins down,
the lower in MX with its pins up, around a channel of 26 rows (98.28 um) that
holds the pair's capture registers, each placed right at its read-data pin.
The stacks sit flush with the west, east and north core edges, with a halo of
4.8 by 3.78 um.

A channel mouth carries about 270 nets toward the centre column: 128 read
bits, 128 write bits and the address and controls. They can leave only
sideways, on the horizontal layers, since the SRAMs close Metal1 to Metal4
above and below the channel. At 71.82 um the mouths overflowed in global
routing (record Placement with fan-out trees in runs/), so the channel is
98.28 um tall, a soft placement blockage keeps the logic 100 um clear of each
mouth, and Metal1 carries signals too, which in the near-empty channels adds
a third horizontal layer.

Logic regions
-------------

The south band, under the stacks, holds from west to east lane 0, the window
register file with the timing loop over it, lane 1, and the carrier loop.
The window, both lanes and the timing loop are regions sized from their
units' cell area, at a density of 0.6 for the window and 0.65 for the rest. The carrier has no region: placed in
one at the east end, its cells drew the chip and buffer nets through a
crowded corner. The window region lies right over the sample pins, so the
write path is short, and between both lanes, so every read port runs to its
lane's tap registers on one side. The timing loop north of the window drives
every read select. The buffer's logic and the register port fill the centre
column between the stacks.

Repair moves cells toward the paths they serve. Before legalization each
cell joins the region it stands in, and a cell outside every region leaves
its group, except the window's cells, which stay in their region. The regions
are dissolved before the clock tree, because the tree builder keeps its
buffers out of every region and left gated leaves 800 um from their
registers; the window's box is kept on the block for the final report. The
legalization after the tree holds the window's cells to that box once more,
since it had pushed two of them just past its edge.

The placement and final reports give the window's cell count, the cells
outside its box, the peak density in 20 um bins, the worst read-path slack
from the read selects through the window to the lanes' tap registers, and
the distance from the box to each lane's cells (the extent of the middle 98%
of them). ``make check-reports`` fails on a window cell outside the box, a
read path without positive slack, or a lane more than 40 um from the box,
two bins of the density report.

Pins
----

The 165 south-edge bits follow ``flow/south_pins.txt`` (integration notes,
South-edge pin order) at a pitch of 2.4 um on Metal2: samples under the window
in the west part, chips in the east part. The 241 north-edge pins lie between
the two stacks, with the clocks and resets in the centre, since nothing can
leave over an SRAM on Metal1 to Metal4.

Power grid
----------

Cell rails are on Metal1. Horizontal Metal5 straps lie over the rails and
vertical TopMetal1 straps carry the block's supply pins. A macro grid crosses
the SRAMs' Metal4 VDD!, VDDARRAY! and VSS! pins with Metal5 straps at a pitch
of 15.12 um, landing in both the VDD! band (the 38.8 um next to the pin edge)
and the VDDARRAY! band in both orientations, and VDDARRAY! joins VDD. A check
after the grid fails if any SRAM supply band has no via. TopMetal2 is left to
the chip. The Metal5 straps of the cell grid are 1.2 um wide and joined to
the rails by single via stacks every 7.68 um; from 1.4 um on the kit asks two
cuts of every via that lands on a wire.

The grid is designed for about 2% of static drop, so that the chip's own grid
keeps the rest of the 3% limit. The 42 TopMetal1 straps of each rail carry
its current to the Metal5 straps. A strap is 1792 um long and 4 um wide, 448
squares at 0.021 ohm per square or 9.4 ohm, and carries a 42nd of the block's
100 mA, 2.4 mA. Fed only at both ends, it drops I R / 8 at its middle, 2.8 mV
or 0.24% of 1.2 V. The sign-off's analysis feeds each strap at exactly those
two points, as a TopMetal2 ring round the block would, and adds the drop in
the lower grid to it (integration notes, Supplies).

Scan
----

Every flop is swapped for its scan twin after the floorplan and stitched by
location after global placement into eight chains: chains 0 to 6 hold the
``clk`` flops and chain 7 the ``cfg_clk`` flops. No chain ends on a
synchronizer's first stage.

Fan-out trees
-------------

The scan enable and the release of each reset synchronizer reach every flop
of their domain. After global placement each of these nets, with the
repeaters that synthesis put on it, becomes one buffer tree built from the
placement: the loads are split along the longer side into groups of at most
8, each group gets a buffer at its centre, and so on up to a single buffer.
Repair leaves these trees alone, since its buffering of such long nets had
strung the loads into chains of 50 repeaters and more.

Clock tree
----------

The tree builder takes leaves of at most 8 loads, the kit's fanout limit, and
a skew bound of 0.15 ns. Each SRAM then takes its clock through a buffer of
its own beside the macro, from the branch that clocks most of its read
registers, as many levels up as make the SRAM at least 0.3 ns earlier than
those registers. Sharing their branch keeps the advance when extraction moves
every arrival after routing. The tree's levels lie about 0.2 ns apart, so the
first early enough level gives 0.5 to 0.6 ns, and small buffers go in front of
the SRAM's own buffer, one per round, until the advance is within 0.06 ns of
0.3 ns. The final report gives each SRAM's clock against its read registers,
and the insertion and skew at the registers on port paths, and
``make check-reports`` fails when an SRAM's advance lies outside 0.2 to
0.4 ns.

Routing
-------

Signals are routed on Metal1 to Metal5, with a quarter of every layer's
tracks held back from global routing for the detailed router. Timing is
repaired once more on the routed layout with extracted parasitics, aiming
0.6 ns past zero on the flow's own extraction, which reads the worst paths
about 0.5 ns better than the sign-off (runs, Extraction correlation and fill
margin). This repair also keeps 1.5% of the period, and 15% more wire
capacitance near the target, in hand for the chip's fill, which leaves about
0.5 ns of setup slack at the slow corner on the sign-off's parasitics. A router violation that is left
after that is closed by an ECO on the routed database
(``flow/route_eco.tcl``): the cells that the violation names move off their
sites to the nearest free ones, with every other cell locked, and their nets
and the marked nets are routed again, for up to three rounds.
