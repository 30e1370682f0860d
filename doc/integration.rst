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
