Power and repair cells of release 1.1
=====================================

Release 1.1 (commit 8f46fe9) signs off at 120.82 mW and 1,894,523.9 um2 of
standard cells. This record splits both figures. Power comes from sign-off
run ``release-4``, which judged release 1.1 as rebuilt in that run. The cells
come from the stage databases of the same build, whose final DEF has the hash
of run ``release-3`` (f72e13b9a3079a76), so the layout is that of run
``release-3``. ``RELEASE4`` below is the build folder of run ``release-4``
(``build/flow`` there).

.. code-block:: text

   make power-breakdown SIGNOFF=$RELEASE4/signoff/release-4
   make repair-census CENSUS_RESULTS=$RELEASE4/orfs/results/ihp-sg13g2/tcr/base SIGNOFF=$RELEASE4/signoff/release-4

The first took 3 minutes on 4 threads, the second 14 seconds. Both
ended in a pass against the sign-off's own figures:

.. code-block:: text

   clock-pin table: 9,476 registers, internal power within 0.000% of the sign-off's
   PASS  120.820 mW in 20 parts and 8 units, 120.820 mW at sign-off
   PASS  131,706 cells and 1,894,523.90 um2 with antenna diodes (29), 131,706 and 1,894,523.90 um2 at sign-off

Method
------

The power is the sign-off's own per-instance table (typical corner, the
workload's activity), grouped as the sign-off groups it: SRAMs, the cells
that drive a clock, registers, and the rest. The registers' clock-pin share
is not in that table. ``flow/power_groups.tcl`` loads the sign-off's
database, typical parasitics, port loads and activity in the timer, reads
each register's internal power, then takes the transitions off every
register pin but the clock, with the duties kept, and reads it again. What
is left is the clock pin's. The first reading equals the sign-off's for all
9,476 registers. The rest of the logic is split by the name that each repair
gives its cells (``fanout``, ``load_slew``, ``max_cap``, ``max_length``,
``wire``, ``rebuffer``, ``hold``, ``remap``).

A unit is the first part of a hierarchical name. Cells at the top level are
charged to the unit whose cells their fan-out reaches most, through other
top-level cells, so a tree buffer that clocks several units counts whole for
the largest. Cells that reach no unit cell (output buffers and the chains in
front of them) keep a row of their own.

The census reads every instance of each stage database and compares
consecutive stages by name: a new name is an added cell, a lost name a
removed one, and a name with another master a resized one. SRAMs, filler
and antenna diodes are left out. The sign-off's cell area counts the 29
antenna diodes (157.9 um2) as well, so the script adds them back for the
comparison.

Power
-----

.. list-table:: Power by group, run release-4
   :header-rows: 1

   * - Group
     - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share (%)
   * - SRAMs
     -
     - 8
     - 6.475
     - 0.014
     - 6.492
     - 5.4
   * - Clock network
     - tree, upper levels
     - 374
     - 2.430
     - 2.634
     - 5.065
     - 4.2
   * -
     - tree, leaf level
     - 1,306
     - 4.259
     - 4.745
     - 9.005
     - 7.5
   * -
     - SRAM clock taps
     - 24
     - 0.113
     - 0.033
     - 0.147
     - 0.1
   * -
     - clock gates
     - 62
     - 0.187
     - 0.026
     - 0.213
     - 0.2
   * -
     - register clock pins
     - (9,476)
     - 22.932
     - 0
     - 22.932
     - 19.0
   * - Registers
     - data, output and leakage
     - 9,476
     - 17.046
     - 4.086
     - 21.138
     - 17.5
   * - Combinational
     - synthesized logic
     - 89,827
     - 17.104
     - 17.947
     - 35.064
     - 29.0
   * -
     - margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 13,293
     - 2.036
     - 11.324
     - 13.363
     - 11.1
   * -
     - timing buffers (rebuffer)
     - 6,880
     - 0.565
     - 4.341
     - 4.907
     - 4.1
   * -
     - remapped logic (remap)
     - 5,806
     - 0.653
     - 1.501
     - 2.154
     - 1.8
   * -
     - hold cells
     - 498
     - 0.103
     - 0.060
     - 0.164
     - 0.1
   * -
     - port buffers
     - 347
     - 0.084
     - 0.092
     - 0.176
     - 0.1
   * -
     - tie cells, scan-enable and reset trees, filler
     - 148,161
     - 0
     - 0
     - 0.001
     - 0
   * - Total
     -
     - 276,062
     - 73.989
     - 46.803
     - 120.820
     - 100

Leakage is 0.028 mW in all. The sign-off's clock group (14.43 mW) is the
tree, the taps and the gates, and its sequential group (44.07 mW) is the
registers with their clock pins. The script prints each repair kind on a
row of its own. The margin buffers split as fanout 3.493 mW, load_slew
5.219, max_cap 1.929, max_length 2.706 and wire 0.016.

.. list-table:: Power by unit, run release-4
   :header-rows: 1

   * - Unit
     - Own cells
     - Own (mW)
     - Top-level cells charged
     - Charged (mW)
     - Total (mW)
   * - u_buffer (with the SRAMs)
     - 23,924
     - 23.044
     - 8,617
     - 10.854
     - 33.898
   * - u_window
     - 18,227
     - 13.533
     - 7,924
     - 7.476
     - 21.008
   * - g_lane1
     - 14,031
     - 14.727
     - 1,689
     - 3.587
     - 18.313
   * - u_lane0
     - 14,078
     - 14.813
     - 1,695
     - 3.467
     - 18.280
   * - u_carrier
     - 21,024
     - 10.333
     - 6,621
     - 5.188
     - 15.520
   * - u_timing
     - 7,293
     - 8.293
     - 2,265
     - 3.541
     - 11.834
   * - u_regs
     - 2,897
     - 1.231
     - 1,119
     - 0.570
     - 1.802
   * - u_rst_sync
     - 3
     - 0.011
     -
     -
     - 0.011
   * - top level, no unit load
     -
     -
     - 278
     - 0.154
     - 0.154
   * - Total
     - 101,477
     - 85.984
     - 30,208 and 144,377 filler and diodes
     - 34.836
     - 120.820

Cells and area
--------------

.. list-table:: Standard-cell area by step (um2), build of run release-4
   :header-rows: 1

   * - Change
     - Floorplan and global placement (3_3)
     - Placement repair (3_4)
     - Detail-place repair (3_5)
     - Clock tree (4_1)
     - Global route (5_1)
     - Routed repair (5_2)
   * - added fanout
     -
     - 42,159
     -
     - 2,306
     - 6,182
     -
   * - added load_slew
     -
     - 39,456
     - 862
     -
     - 760
     - 579
   * - added max_cap
     -
     - 8,847
     - 466
     -
     - 220
     - 7,960
   * - added max_length
     -
     -
     - 24,986
     -
     -
     -
   * - added wire
     -
     -
     -
     -
     -
     - 630
   * - added rebuffer
     - 14,833
     - 20,543
     - 10,741
     - 17,059
     - 5,786
     - 1,245
   * - added hold
     -
     -
     - 60
     - 2,010
     - 1,406
     - 653
   * - added remap
     -
     -
     - 20,298
     - 27,815
     - 27,298
     -
   * - added clock tree and SRAM taps
     -
     -
     -
     - 33,496
     -
     -
   * - added tie cells
     - 53,082
     - 7,425
     -
     -
     -
     -
   * - added scan-enable and reset trees, port buffers
     - 29,983
     -
     -
     -
     -
     -
   * - resized registers
     - +137,546
     - +624
     - -299
     - +163
     - -16
     - +2
   * - resized other cells
     - -962
     - +5,548
     - -3,799
     - +4,536
     - -1,107
     - +454
   * - removed synthesized cells
     - -83,929
     - -4,277
     - -19,254
     - -17,768
     - -14,434
     - 0
   * - removed cells of the flow
     - -15
     - -49,488
     - -21,738
     - -31,756
     - -16,883
     - 0
   * - area after the step
     - 1,752,612
     - 1,823,450
     - 1,838,078
     - 1,873,633
     - 1,882,845
     - 1,894,366

Synthesis gave 114,548 cells of 1,602,073 um2. Ahead of global placement
the floorplan's timing repair took out 9,144 synthesized buffers and
inverters and added 2,725 rebuffer cells, every register became its scan
flop (the +137,546 um2), and each tied pin got a tie cell of its own. The
placement repair then removed 6,221 of those tie cells. The filler stage
adds no standard cell. The script prints the same table in cells.

.. list-table:: Standard cells of the routed layout by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Share (%)
   * - synthesized (registers and clock gates included)
     - 99,365
     - 1,604,655.4
     - 84.7
   * - margin buffers (fanout, load_slew, max_cap, max_length, wire)
     - 13,293
     - 102,840.1
     - 5.4
   * - remapped logic (remap)
     - 5,806
     - 56,221.0
     - 3.0
   * - timing buffers (rebuffer)
     - 6,880
     - 46,985.7
     - 2.5
   * - clock tree and SRAM clock taps
     - 1,704
     - 33,495.6
     - 1.8
   * - scan-enable and reset trees
     - 1,675
     - 26,931.1
     - 1.4
   * - tie cells
     - 2,109
     - 15,306.3
     - 0.8
   * - hold cells
     - 498
     - 4,276.5
     - 0.2
   * - port buffers
     - 347
     - 3,654.2
     - 0.2
   * - Standard cells
     - 131,677
     - 1,894,366.1
     - 100
   * - with the antenna diodes, as the sign-off counts
     - 131,706
     - 1,894,523.9
     -

Where power and area can be recovered
-------------------------------------

The cells that the flow adds hold 289,711 um2 (15.3% of the cell area), and
those outside the clock tree draw 20.8 mW. The switching power of a buffer is that of the net it drives,
which stays when the buffer goes, so what removing a buffer saves is about
its own internal power and the load of its input pin.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
     - Power (mW), own internal
     - Set in release 1.1 by
     - Change that aims at it
   * - margin buffers
     - 102,840
     - 13.363, 2.036
     - ``SLEW_MARGIN`` 30%, ``CAP_MARGIN`` 40%, ``MAX_WIRE_LENGTH`` 400 um;
       on the routed layout 30%, 40% and a 260 fF limit
     - margins set from the correlation of the estimates with the sign-off,
       no length limit, no 260 fF limit
   * - timing buffers and remapped logic
     - 103,207
     - 7.061, 1.218
     - setup margins of 0.5 ns after the tree and 0.6 ns on the routed
       layout, and a price of area that lets repair trade area for speed
     - lower setup margins, slack beyond the margin given back for power
       and area, repair at the default price of area
   * - clock tree and SRAM clock taps
     - 33,496
     - 14.217, 6.802
     - ``CTS_ARGS``, leaves of 8 loads at most
     - none yet
   * - register clock pins
     -
     - 22.932
     - clock gates in the RTL
     - none in the flow
   * - hold cells
     - 4,277
     - 0.164, 0.103
     - hold margins of 0.1 ns
     - lower hold margins
   * - tie cells
     - 15,306
     - 0
     - the floorplan's tie repair, one cell for each tied pin
     - none yet

The margin buffers came mostly from the placement repair (fanout 5,585,
load_slew 4,631). The length limit added 3,191 max_length buffers at the
detail-place repair, of which 2,205 remain, and the routed repair added 924
max_cap buffers against its capacitance margin and 260 fF limit.

The setup repairs after the tree aimed 0.5 ns and 0.6 ns past zero, and the
sign-off ends at +0.507 ns at the slow corner, so the margin stands unspent
as slack. The remapped cells replace synthesized logic that the same
repairs removed (51,456 um2 from the detail-place repair to global route),
so they add little area. The timing buffers are the part that the margin
costs.

The clock tree's leaf level takes 9.0 mW in 1,306 buffers, and its sizes 8
and 16 take 8.1 mW of the tree's 14.1 mW (783 cells). The register clock
pins are the largest single part at 19%. Of them, 1,032 registers whose
other pins never switch in the workload take 2.520 mW, mostly in u_carrier
(254 registers, 1.347 mW) and u_regs (617, 0.580 mW), which only more clock
gating in the RTL reaches. The hold cells are small at the present margin.
The tie cells draw no power and hold 0.8% of the area: 1,030 tie the SRAMs'
inputs and the rest registers' inputs.

Not checked
-----------

The activity comes from a simulation without cell delays, so glitch power is
not in any figure. What removing a buffer saves on its input net was not
computed. The charging of top-level cells to units is by fan-out and not by
power drawn in each unit. No layout was built here, and none of the changes
above was measured.
