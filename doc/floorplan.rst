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
core area, before scan, clock tree and repair, and it is 62%. With the flow's
netlist of 1.5763 mm2 of cells and 1.2008 mm2 of SRAM (record First placement
in runs/), the core is (1.5763 + 1.2008) / 0.62 = 4.479 mm2, so 2503.20 by
1787.94 um at 1.400:1, with a margin of 10.08 by 11.34 um to the die. The
plan's estimate was 2.45 by 1.75 mm from 1.45 mm2 of cells. The outline is
fixed at RTL freeze, which has not been declared.

The plan counted about 93,000 synthesized and 107,000 placed cells. The first
synthesis gives 113,765 cells and the first placement 126,610 instances, so
the planned size is corrected to these figures; the record First synthesis
says where the difference lies.

SRAM stacks
-----------

An SRAM is 784.48 by 191.34 um with its signal pins along one long edge. Each
stack is two facing pairs: the upper SRAM of a pair in R0 with its pins down,
the lower in MX with its pins up, around a 71.82 um channel that holds the
pair's capture registers, each placed right at its read-data pin. The stacks
sit flush with the west, east and north core edges, with a halo of 4.8 by
3.78 um. A channel mouth carries about 230 nets toward the centre column.

Logic regions
-------------

The south band, under the stacks, holds from west to east lane 0, the window
register file with the timing loop over it, lane 1, and the carrier loop.
Each is a region sized from its unit's cell area: the window at a density of
its own, the others at 0.6. The window region lies right over the sample pins,
so the write path is short, and between both lanes, so every read port runs
to its lane's tap registers on one side. The timing loop north of the window
drives every read select. The buffer's logic and the register port fill the
centre column between the stacks.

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
the chip. The grid's static drop has not been analysed yet.

Scan
----

Every flop is swapped for its scan twin after the floorplan and stitched by
location after global placement into eight chains: chains 0 to 6 hold the
``clk`` flops (1,243 to 1,245 each) and chain 7 the 524 ``cfg_clk`` flops. No
chain ends on a synchronizer's first stage.
