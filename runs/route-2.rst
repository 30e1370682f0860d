SRAM clock trim and router ECO
==============================

The signed-off layout of flow commit 9a06f1e met every sign-off target, but
three of the project's own figures did not match the plan. The final report
gave each SRAM's clock 0.506 to 0.574 ns ahead of its read registers, where
the plan asks for about 0.3 ns. Two cells of the sample window stood just
outside the window's box after the clock tree. And no script failed on
either, since the clock and window lines were reports, not checks. The
changes below were made in one series (flow commits 52d9888 and bf39ebd, RTL
of commit 0615f41), and ``make signoff`` then ran the layout, the sign-off
command and the project's own checks together for the first time, as run
``release``.

SRAM clock
----------

Each SRAM takes its clock from the branch that clocks its read registers,
from the first level of the tree that is early enough. The tree's levels lie
about 0.2 ns apart, so that level is up to 0.2 ns earlier than asked. One
``sg13g2_buf_2`` in front of each SRAM's own buffer now takes back the
excess; the script adds one per round while an SRAM is more than 0.06 ns
past the target, and one round was enough for all eight.

.. code-block:: text

   before: sram clock: u_buffer.u_sram4.u_macro ... 0.528 ns early (target 0.300)
   after:  sram clock: u_buffer.u_sram4.u_macro ... 0.315 ns early (target 0.300)

The first sign-off of this layout stopped in its parasitics and gate-level
checks, since the new buffer and its net had the same name, which the
netlist reader refuses. The net now has a name of its own.

Window cells
------------

The regions are dissolved before the tree, and the legalization after it
pushed ``u_window._26742_`` two rows above the box and
``g_group[0].group_entry[44]`` 0.48 um past its east edge. That legalization
now holds the window's cells, and the cells that stand inside the box, to
the box once more, and leaves every other cell free. The window report also
gives each lane's distance from the box, measured over the middle 98% of the
lane's cells.

Router ECO
----------

With these changes the router left one Metal1 spacing violation at
(1523.66, 1682.90), where it could not reach a pin of
``u_buffer.u_segments.g_entry[1].ramp[0]`` between the supply wires. The new
ECO stage after the routed repair moves the named cell off its sites with
every other cell locked, and routes its nets again:

.. code-block:: text

   route eco: round 1, 1 violations, 1 cells to move, 1 nets
   route eco: u_buffer.u_segments.g_entry\[1\].ramp\[0\]$_DFFE_PP_ now at 1533.6 1716.12
   route eco: 0 router violations left

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 9a06f1e, run full4
     - Flow bf39ebd, run release
   * - SRAM clock advance (final report)
     - 0.506 to 0.574 ns
     - 0.284 to 0.345 ns
   * - Window cells outside the box
     - 2
     - 0
   * - Window read paths (flow extraction)
     - +0.969 ns
     - +1.228 ns
   * - Lanes from the window's box
     - not measured
     - 18.0 and 21.4 um
   * - Router violations after detailed routing
     - 0
     - 1, then 0 after the ECO
   * - Setup, flow extraction / sign-off
     - +0.604 / +0.088 ns
     - +0.622 / +0.087 ns
   * - Hold, flow extraction / sign-off
     - +0.104 / +0.070 ns
     - +0.100 / +0.087 ns
   * - Cell area (sign-off)
     - 1.907 mm2
     - 1.888 mm2
   * - Power (sign-off)
     - 121.75 mW
     - 120.68 mW
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, and 9 of 9 parts of ``make signoff``

The sign-off run ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=1.8881e+06 power_mw=120.68 setup_slack_ns=0.086708 hold_slack_ns=0.0873
   SIGNOFF PASS tcr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A stricter variant of the kit's antenna deck, in which a diode counts only
where the metal under the check already joins it, was run once by hand on the
GDS of this layout (33 minutes, not part of the flow or CI) and reported no
violation.

Not judged here, as before: the IR drop with the chip's real feed points and
the kit's extra DRC rules. The SRAM read stage gave back the 0.2 ns of
advance that the trim took; by the flow's extraction it stays above the
design's worst slack of +0.622 ns, and the sign-off's report lists no SRAM
read path among its 20 worst. The worst sign-off setup path runs, as in run
full3, from an SRAM read register to a BIST read register
(``u_buffer.g_capture[3].rd_capture[12]`` to ``u_buffer.bist_rdata[12]``),
and its slack moved by 1.4 ps.

The same layout was judged again with the release bars, by
``make signoff SIGNOFF_RUN=release-bars SIGNOFF_ARGS=--release`` with the
checkout at commit 5172ebe, whose flow inputs match those of this run, so no
stage ran again. Its figures equal the ones above, and it ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  signoff-run
   ...
   pass  handoff
   9 passed, 0 failed
