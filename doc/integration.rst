Integration notes
=================

The block is one flat macro of 2510.40 by 1814.40 um with its signal pins on
the north and south edges (Metal2 and Metal3) and its supply pins on
TopMetal1. It is timed at 127.5 MHz on ``clk`` and 50 MHz on ``cfg_clk`` at
the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C). This
page gives what the block assumes of the chip and what was not checked. Each
figure names the run that made it. Release 1.1 is signed off by run
``release-3``, which built the layout with its fill and these views from an
empty build folder. Its sign-off figures equal those of release 1.0, run
``release-1``, whose layout had no fill (runs of this repository, Release
1.1 and Release 1.0).

Release 1.4 is judged by run ``release-8``, which ends SIGNOFF OPEN on the
release's power and area goals alone. It is a fresh layout of the RTL with
the chip buffer's descriptor store and the SRAM wrappers' BIST re-entry on
release 1.1's outline, pins, supplies and grid, so the abstract and the
constraints' names are unchanged, but every cell's place and the clock trees
are new, and its views replace those of every earlier release. Its port
figures and models are those of runs, Release 1.4: the models lie within
0.065 ns of the flow's port slack with the fill, setup at the worst
flip-flop is +0.398 ns and hold +0.076 ns at sign-off, and the hand-off
constraints count the budgets of ``clk`` from
``u_carrier.u_correlator.magnitude_i[0]`` and those of ``cfg_clk`` from
``u_regs.shadow_pl_seq[86]``. The block now holds 8,652 positive-level
latches (``sg13g2_dlhrq_1``) in ``u_buffer.u_segments``, each bank entry
opened through its own clock gate. They borrow: the latch read in run
release-7 took 1.73 ns of the 3.73 ns that it may borrow, and the borrow of
each latch was not listed. A chip that times the block flat must allow time
borrowing on them, and reads their data pins at zero setup slack. The
tables below give release 1.1's figures where they name its runs.

Release 1.3 was judged by run ``release-6``. It is a fresh layout of the
RTL with the status fix on release 1.1's outline, pins, supplies and grid,
so the abstract and the constraints' names are unchanged, but every cell's
place and the clock trees are new, and its views must replace those of
release 1.1 and 1.2 together. The tables below give release 1.1's figures;
release 1.3's port figures and models are those of runs, Release 1.3 (models
within 0.073 ns of the flow's port slack with the fill, setup +0.244 ns and
hold +0.056 ns at sign-off). Release 1.2 was release 1.1's layout with the
functional ECO status_reset, and Release 1.2's views gives what that ECO
moved.

Hand-off views
--------------

``make handoff`` writes the views of the final layout to ``build/handoff``,
and ``make signoff`` writes them as one of its parts from the layout that its
sign-off run judged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``tcr.gds``
     - layout with the kit's cells and the SRAMs merged, and the metal fill
   * - ``tcr.lef``
     - abstract: every pin on the edge and layer of the final DEF, VDD and
       VSS on TopMetal1, obstructions over Metal1 to TopMetal1, nothing on
       TopMetal2
   * - ``tcr.v``
     - routed netlist with its eight scan chains and the antenna diodes,
       without fill and decap cells
   * - ``tcr_func.sdc``, ``tcr_shift.sdc``
     - constraints of each mode, read without any other file
   * - ``tcr_slow.spef``, ``tcr_fast.spef``
     - parasitics of each corner, max RC at slow and min RC at fast, without
       the fill
   * - ``tcr_slow_filled.spef``, ``tcr_fast_filled.spef``
     - the same with the fill as capacitance to ground
   * - ``tcr_slow.lib``, ``tcr_fast.lib``
     - timing models of the functional mode at each corner, with the fill

``make check-handoff`` reads the views as an integrator's timer would. Each
constraint file is read in a fresh session with only the netlist, the slow
parasitics and the kit's Liberty, and must give no warning, no unmatched name
and no ``check_setup`` finding. Each model is loaded alone and timed at the
block's budgets against the port slack of the flow's final timing with the
fill, and the abstract is held to the final DEF.

Constraints
-----------

The constraints of the hand-off are written from the final database after the
project's constraints of each mode have been read with the tree built. Every
port budget is then a delay against a register's clock pin
(``-reference_pin``), the register whose arrival lies nearest the mean of all
registers of that clock, so the budgets count from the mean arrival as the
block's specification states them. The register is chosen at the slow corner
(``u_window.g_group[4].group_entry[39]`` for ``clk``,
``u_regs.committed_cl_f_init[22]`` for ``cfg_clk``). At the fast corner its
clock arrives 9 ps and 3 ps before that corner's mean, which moves port hold by
about as much against the sign-off, which chooses at each corner. The files are
flat, one line per port bit, and keep every exception, case analysis, derate,
load and driving cell, but not the reasons, which are in the project's
constraints.

Parasitics and models
---------------------

The parasitics come from the extractor that the sign-off runs, on the final
DEF. Its rules are nominal only, so the slow file scales their capacitance by
1.12 and the fast file by 0.88 (``*C_UNIT``), as the sign-off does. Neither
the extractor nor the sign-off reads the fill, so the plain files and the
sign-off's timing describe the block without it. The ``_filled`` files are
extracted from a copy of the final DEF that carries the fill as one grounded
net (Fill and density).

The Liberty models describe the layout as it is delivered, with its fill.
Each is written in a session with its corner alone, from its own corner's
parasitics with the fill and the Liberty that the sign-off reads, and from
the functional constraints without their driving cells, whose delay would
otherwise enter every arc. The models carry the clock tree inside the block,
so they must be timed with propagated clocks, and their arcs are nominal, so
the chip's derates apply to them.

At the block's budgets, counted from the mean clock arrivals, the models'
worst port slack lies within 0.2 ns of the flow's final timing with the fill
for each group of ports (run ``release-3``, ``make check-handoff``). The
sign-off's slack without the fill is given beside it. Every group meets its
budget in the models.

.. list-table::
   :header-rows: 1

   * - Check, ports
     - Sign-off, without fill
     - Flow, with fill
     - Model, with fill
   * - setup, slow, samples
     - 1.128 ns
     - 0.664 ns
     - 0.760 ns
   * - setup, slow, chips
     - 3.114 ns
     - 2.814 ns
     - 2.861 ns
   * - setup, slow, register port
     - 2.038 ns
     - 1.831 ns
     - 1.899 ns
   * - hold, fast, samples
     - 0.115 ns
     - 0.112 ns
     - 0.158 ns
   * - hold, fast, chips
     - 0.145 ns
     - 0.074 ns
     - 0.104 ns
   * - hold, fast, register port
     - 0.353 ns
     - 0.347 ns
     - 0.349 ns

Release 1.2's views
~~~~~~~~~~~~~~~~~~~

The ECO's copied cells keep the sizes of the patched synthesis and drive
longer wires than the released cells that the repairs had sized, so the
register port's input budget loses slack; the samples and chips move by
3 ps or less. Run ``release-4``, ``make eco-check-handoff``, with the sign-off's
slack without the fill from that run's ECO sign-off:

.. list-table::
   :header-rows: 1

   * - Check, ports
     - Release 1.1, flow with fill
     - Release 1.2, flow with fill
     - Release 1.2, model with fill
   * - setup, slow, samples
     - 0.664 ns
     - 0.661 ns
     - 0.758 ns
   * - setup, slow, chips
     - 2.814 ns
     - 2.817 ns
     - 2.864 ns
   * - setup, slow, register port
     - 1.831 ns
     - 1.420 ns
     - 1.490 ns
   * - hold, fast, samples
     - 0.112 ns
     - 0.114 ns
     - 0.159 ns
   * - hold, fast, chips
     - 0.074 ns
     - 0.073 ns
     - 0.102 ns
   * - hold, fast, register port
     - 0.347 ns
     - 0.398 ns
     - 0.401 ns

At sign-off, without the fill, the register port's worst input
(``cfg_addr[4]``) keeps +1.594 ns against release 1.1's +2.038 ns (run
``release-4``, both configurations). Every group still meets its budget.

The differences between model and flow come from the model's arcs, which sum
the tree and the data path at one slew, and from the reference of the chips'
output timing, which the timer that writes the models takes at the reference
register's late clock arrival. The fill takes 0.46 ns of the samples' input
setup slack, 0.30 ns of the chips' output setup slack and 0.07 ns of their
hold slack. The models leave out the
shift mode, and the crossing exceptions between ``clk`` and ``cfg_clk``,
which the timer does not write into a model. The kit's Liberty in
``libs.ref`` is a later revision than the copy that the flow and the
sign-off read, and it moves the register port's setup by about 0.3 ns, so a
chip that times the block flat should use the same copy or check those paths
again.

Clocks
------

The tree's insertion delay to the registers on port paths, and their spread,
are given for the chip's clock balancing (final timing report,
``make timing-report``, on the layout of run ``release-3``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion
     - Mean
     - Largest offset from the mean
   * - ``clk``, slow
     - 2.141 to 2.350 ns
     - 2.229 ns
     - 0.121 ns
   * - ``clk``, fast
     - 0.939 to 1.027 ns
     - 0.979 ns
     - 0.047 ns
   * - ``cfg_clk``, slow
     - 1.091 to 1.130 ns
     - 1.104 ns
     - 0.026 ns
   * - ``cfg_clk``, fast
     - 0.452 to 0.478 ns
     - 0.463 ns
     - 0.015 ns

Over all registers the sign-off measures a mean arrival of 2.108 ns for
``clk`` and 1.052 ns for ``cfg_clk`` at the slow corner, and 0.936 and
0.441 ns at the fast corner, and the port budgets count from these (run
``release-3``). ``clk`` and ``cfg_clk`` are asynchronous to each other.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a synchronizer in each domain. Each must stay low for at least 80 ns with
both clocks running (Clocking reference, Reset length), and ``scan_mode`` may
change only while both are low.

Supplies
--------

VDD and VSS reach the block on its TopMetal1 straps, 4 um wide at a pitch of
60 um and running the full height of the core, which are the block's supply
pins (42 for each rail). TopMetal2 is left to the chip's grid. The sign-off's
static analysis feeds each strap only at its two ends, as a TopMetal2 ring
round the block would, and reads 0.30% of drop on VDD (3.56 mV) and on VSS
(3.60 mV) at 120.8 mW (run ``release-3``). The chip must reach both ends of
every strap, or cross the straps with its own TopMetal2 grid. Fed at one end
only, a strap of 9.4 ohm carrying 2.4 mA would drop about four times as much
along its length, about 11 mV or 0.9% (an estimate from the floorplan
reference, Power grid, not run). A budget of 3% at the cells leaves at least
2.69% to the chip's grid up to the block's pins when both ends are fed. The
SRAMs' VDDARRAY! is joined to VDD inside the block.

Fill and density
----------------

The block is handed off with its own metal fill on Metal1 to Metal5 and
TopMetal1, so the chip's fill stays out of it. The fill is placed in the
routed database after the last repair, and the database, the final DEF
(``FILLS``) and the GDS (datatype 22) hold the same shapes. The settings are
in ``flow/fill.mk``. The fill rules are read from the PDK's technology file
at build time, except the smallest width and space of Metal1 to Metal5, which
are set to the values that the PDK's extra rules check.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Layers
     - Shapes
     - Spacing to fill
     - Spacing to wires, pins and obstructions
   * - Metal2 and Metal3
     - every width from 1.0 to 5.0 um in 0.1 um steps and every length from
       1.0 to 5.0 um in 0.5 um steps, largest first, long side along the
       layer's routing direction
     - 0.42 um (MFil.b)
     - 0.42 um (MFil.c)
   * - Metal1, Metal4 and Metal5
     - 5 x 5, 5 x 2, 2 x 2, 5 x 1, 2 x 1 and 1 x 1 um, long side along the
       layer's routing direction
     - 0.42 um (MFil.b)
     - 0.42 um (MFil.c)
   * - TopMetal1
     - 10 x 10 and 5 x 5 um
     - 3.0 um (TM1Fil.b)
     - 3.0 um (TM1Fil.c)

The fill covers the whole outline less 1.0 um along its edge, the margins
between the core and the outline included. Pins and straps of the block
reach the outline, so the chip's fill must keep 0.42 um from it on Metal1 to
Metal5 and 3.0 um on TopMetal1 (layout rules MFil.c and TM1Fil.c). TopMetal2
carries no fill and is left to the chip. Activ and GatPoly meet their
density rules without fill, so no front-end fill is placed. The SRAMs'
layouts carry no no-fill marker. Their abstracts obstruct Metal1 to Metal4
over the whole macro, and the fill keeps its spacing from those
obstructions, so it stays off the SRAMs' own layers and their bit lines keep
the loads of their characterization. Metal5 and TopMetal1 are the block's
layers over the SRAMs, where the grid straps already run, and are filled
there. On Metal2 and Metal3 the gaps between wires come in many widths, so
these layers take a shape of each gap's own width. The other layers keep the
six sizes, which meet their rules with less fill, and which hold Metal5
below its 60% maximum.

The density of each layer over the outline and in the 800 um windows that
the PDK's rules step by 400 um is given below for release 1.4 (``make
density`` on the layout of run ``release-8``). The rules ask for 35% to 60%
over the outline and 25% to 75% in every window on Metal1 to Metal5, 25% to
70% over the outline on TopMetal1 and TopMetal2, 35% to 55% and 25% to 65%
on Activ, and 15% on GatPoly.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Outline
     - Lowest window
     - Highest window
     - Of which fill
     - Rules
   * - Activ
     - 37.39%
     - 33.04%
     - 42.00%
     - 0
     - met
   * - GatPoly
     - 20.22%
     - 16.93%
     - 22.28%
     - 0
     - met
   * - Metal1
     - 40.49%
     - 38.26%
     - 41.92%
     - 6.08%
     - met
   * - Metal2
     - 35.13%
     - 27.83%
     - 42.50%
     - 15.94%
     - met
   * - Metal3
     - 34.17%
     - 27.34%
     - 41.06%
     - 9.17%
     - windows met; 35% over the outline not met, left to the chip
   * - Metal4
     - 41.21%
     - 31.39%
     - 50.72%
     - 18.05%
     - met
   * - Metal5
     - 52.21%
     - 37.35%
     - 66.83%
     - 33.05%
     - met
   * - TopMetal1
     - 51.45%
     - 51.15%
     - 52.03%
     - 38.23%
     - met
   * - TopMetal2
     - 0
     - 0
     - 0
     - 0
     - TM2.c not met, left to the chip

Release 1.4's block alone meets every window rule of Metal1 to Metal5 and
every minimum over its outline but two: TopMetal2 (TM2.c, 25%), which the
requirements leave to the chip, and Metal3, at 34.17% against 35%. The
PDK's density deck (``run_drc.py --density_only``, run by hand on the merged
GDS of run ``release-8`` in 967 s) gives the same figures and flags M3.j and
TM2.c alone. Metal3's wires cover 25.00% of the outline against 23.77% on
release 1.1's layout, and its fill 9.17% against 12.57%, where release 1.1
reached 36.34% (run ``density-2``, where the PDK's density deck flagged
TM2.c alone); where the fill lost its room was not traced.

The chip must bring TopMetal2 over the block, its own grid or fill, so that
the chip's TopMetal2 meets the rule. The Metal3 minimum is a rule over the
whole chip: the chip's Metal3 outside the block must make up the 0.83% of
the block's outline (about 37,800 um2) that the block lacks. The chip's fill
around the block must keep the spacings above from the block's outline. An
800 um window of the chip that reaches past the outline takes the block's
figures inside it and the chip's fill outside.

Neither the flow's extraction nor the sign-off's reads the fill, which
stands in the DEF as ``FILLS`` and not as wiring: the final DEF with and
without its fill gives the same parasitics. The sign-off's timing is
therefore that of the block without fill. To time the block with its fill, a
copy of the final DEF carries the fill as one grounded special net, and
the extraction counts every coupling to it as capacitance to ground. In
silicon the fill floats, so this is the pessimistic side. With the fill of
run ``density-1`` the wire capacitance of the signal nets rose by 6.9% in
total, 4.1% at the median net and 17% at the 90th percentile. The hand-off carries these parasitics of
each corner beside those without fill (``tcr_slow_filled.spef``,
``tcr_fast_filled.spef``), for a chip that times the block flat, and the
Liberty models are written from them (Parasitics and models).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check (run ``release-3``)
     - Without fill
     - With fill
     - Change
   * - Setup, slow corner, ``func``
     - +0.506 ns
     - +0.257 ns
     - -0.249 ns
   * - Hold, slow corner, ``func``
     - +0.279 ns
     - +0.313 ns
     - +0.034 ns
   * - Setup, fast corner, ``func``
     - +2.685 ns
     - +2.566 ns
     - -0.119 ns
   * - Hold, fast corner, ``func``
     - +0.075 ns
     - +0.074 ns
     - -0.001 ns
   * - Setup, slow corner, ``shift``
     - +5.233 ns
     - +5.087 ns
     - -0.146 ns
   * - Hold, slow corner, ``shift``
     - +0.279 ns
     - +0.313 ns
     - +0.034 ns
   * - Setup, fast corner, ``shift``
     - +6.918 ns
     - +6.863 ns
     - -0.055 ns
   * - Hold, fast corner, ``shift``
     - +0.075 ns
     - +0.074 ns
     - -0.001 ns

Slack is the flow's final timing on the extraction that the sign-off runs
(``make timing-report``, ``make timing-filled``), each corner in a session
of its own, in run ``release-3``. The shift mode without fill was timed on
the same routed layout in run ``density-1``. The sign-off's timing is that
of the block without fill. Hold at the slow corner reads 34 ps better with
the fill, and the cause was not traced.
The worst setup path with fill ends at
``g_lane1.u_lane1.u_on_q.y[10]``. The fill costs less
than the margin in hand, so no net needed a wider fill spacing.

South-edge pin order
--------------------

The samples and the chips cross the south edge, where the channel decimator
and the despreader abut the block along the receive spine. Their pins follow
the order of those neighbours' buses bit by bit, so that every wire between
the blocks runs straight north and no two cross. The order is kept in
``flow/south_pins.txt``, one port bit per line from west to east. The pin
script places the bits in that order, and the floorplan check fails on any
difference between the file and the placed design.

The decimator presents its four samples of a cycle in arrival order, each as
its I word followed by its Q word, least significant bit first, after the
valid. The despreader takes its two chip slots in slot order, each as valid,
pilot flag, I word and Q word, least significant bit first.

.. list-table::
   :header-rows: 1

   * - Positions (west to east)
     - Bits
   * - 0
     - ``smp_valid``
   * - 24k + 1 to 24k + 12 (k = 0 to 3)
     - ``smp_i[12k]`` to ``smp_i[12k+11]``
   * - 24k + 13 to 24k + 24
     - ``smp_q[12k]`` to ``smp_q[12k+11]``
   * - 97 + 34s, 98 + 34s (s = 0, 1)
     - ``chp_valid[s]``, ``chp_pilot[s]``
   * - 99 + 34s to 114 + 34s
     - ``chp_i[16s]`` to ``chp_i[16s+15]``
   * - 115 + 34s to 130 + 34s
     - ``chp_q[16s]`` to ``chp_q[16s+15]``

The sample bits lie under the window register file in the west part of the
edge, and the chip bits under the output stage in the east part, at a pitch
of 2.4 um on Metal2. A change of either neighbour's bus order is made in the
file and nowhere else.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold
the ``clk`` flops, 1,319 or 1,320 each, and chain 7 the 524 ``cfg_clk``
flops, so no chain mixes clocks. The 8,652 descriptor latches of
``u_buffer.u_segments`` are on no chain. ``scan_mode`` high opens every clock gate
through its test pin and takes each reset straight from its pin, and
``scan_en`` high shifts. In shift both clocks run at 25 MHz, and the scan
ports have budgets of half that period (``tcr_shift.sdc``). In application
``scan_mode`` is low, and ``scan_en`` has an input budget of 1.0 ns on
``clk``, since its own tree to every flop takes most of the period.
``make scan-sim-routed`` shifts a pattern through every chain of the routed
netlist.

SRAM BIST port
--------------

The eight SRAMs are reached for test through the BIST port on ``clk``
(``bist_en``, ``bist_bank``, ``bist_addr``, ``bist_wen``, ``bist_ren``,
``bist_wdata``, ``bist_rdata``), with input and output budgets of 3.9 ns.
``bist_en`` discards the buffer's contents, and the first access may be made
in the fourth cycle with it high. A read returns its data on ``bist_rdata``
from the fourth cycle after it (Interface reference, SRAM BIST port). The
port's read-data paths are the block's worst setup paths.

Not checked
-----------

The models leave out the shift mode, and the chip times scan shift on the
netlist. Power is the sign-off's static figure from a simulation without
cell delays, so glitch power is left out. The sign-off reads the SRAMs as
black boxes in DRC and LVS. The fill's effect on timing is measured with
the fill grounded and not floating, and the sign-off's own timing leaves the
fill out.
