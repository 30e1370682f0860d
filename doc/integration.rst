Integration notes
=================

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

Supplies
--------

VDD and VSS reach the block on its TopMetal1 straps, 4 um wide at a pitch of
60 um and running the full height of the core, which are the block's supply
pins (42 for each rail). TopMetal2 is left to the chip's grid. The sign-off's
static analysis feeds each strap only at its two ends, as a TopMetal2 ring
round the block would, and reads 0.30% of drop on VDD (3.55 mV) and 0.31% on
VSS (3.71 mV) at 120.7 mW (sign-off run clean of runs/). About 0.05% of that
lies in the block's lower grid, which reads 0.048% and 0.056% with every
strap fed along its whole length (run release), and the rest along the
straps. A chip grid whose TopMetal2 straps cross the block feeds each strap
at more points and drops less inside it. A budget of 3% at the cells
therefore leaves at least 2.69% to the chip's grid up to the block's pins. The SRAMs' VDDARRAY! is joined to VDD inside the block.

Fill and density
----------------

The block's GDS has no metal or active fill, and the kit's density rules have
not been run on it. The chip's fill step must cover the block's area, as the
kit's density windows span the block's edges. The sign-off ran the kit's
DRC deck with its extra rules on the block and found no marker outside the
SRAMs, whose layouts are the kit's and are not checked inside.

Clocks and resets
-----------------

``clk`` reaches its registers after 1.9 to 2.2 ns of tree at the slow corner
and ``cfg_clk`` after about 0.85 ns, with the block's port budgets counted from
the mean arrival at the registers on port paths. The Liberty models in the
hand-off carry these insertion delays. ``rst_n`` and ``cfg_rst_n`` are
asserted asynchronously, and each must stay low for at least 80 ns
(Clocking reference, Reset length).

Hand-off
--------

``make handoff`` writes the views of the final layout to ``build/handoff``:
``tcr.gds``, ``tcr.lef``, the routed netlist ``tcr.v`` with its scan chains,
``tcr.spef``, the constraints of both modes, and ``tcr_slow.lib`` and
``tcr_fast.lib``. Each Liberty model is written in a session with its corner
alone, from the functional constraints without their driving cells.
``make signoff`` writes them as its last part, from the same layout that its
sign-off run judged, so the views of a passing ``make signoff`` are the
signed-off ones.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 6 on
``clk`` and chain 7 on ``cfg_clk``. ``scan_mode`` high opens every clock gate
and takes each reset straight from its pin, and ``scan_en`` high shifts. Both
clocks run at 25 MHz in shift.
