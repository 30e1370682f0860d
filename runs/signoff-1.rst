Sign-off from a clean checkout
==============================

Run ``release`` left two targets judged more loosely than a chip integrator
would take them. The static IR drop was computed with each rail fed along
the whole length of its 42 TopMetal1 pin shapes, which no chip grid does,
and the DRC ran without the kit's extra rules, which the sign-off leaves out
of a block of over 10,000 cells unless the configuration asks for them. Both
were changed in the sign-off configuration (commit 0b9e38c), and the block
was then built and signed off from an empty build folder in a fresh clone of
that commit, by ``make THREADS=8 SIGNOFF_RUN=clean signoff``, as run
``clean``. No RTL or flow script changed.

IR-drop feed points
-------------------

``make ir-sources`` writes ``signoff/tcr.sources.toml`` from the routed
grid: both ends of every TopMetal1 strap, 84 points a rail, as a TopMetal2
ring round the block would feed it. A strap is 9.4 ohm end to end and carries
2.4 mA, so the ends alone give about 0.24% at its middle (Floorplan
reference, Power grid). The sign-off read:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 3.55e-03 V
   Net              : VSS
   Worstcase IR drop: 3.71e-03 V
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 84 points of power.sources

DRC with the extra rules
------------------------

With ``extra_rules = true`` the sign-off runs six more KLayout decks, the
longest 45 minutes, beside the main ones. They found nothing. The main
deck's 2,580 ``M2.b`` and 516 ``NW.b1`` markers all lie inside the SRAMs'
outlines, whose layouts are the kit's and are not checked inside, as in
run ``release-bars``. A first trial
of the same decks on the GDS of run ``release`` (folder ``drc-extra``) took
51 minutes and passed. Density is still not checked, since the block has no
fill (integration notes, Fill and density).

The first attempt at run ``clean`` was stopped by the kernel's out-of-memory
killer in its DRC step, while that trial ran beside it. It was run again
alone.

Rebuild
-------

The clean build reproduced the earlier layout exactly: the synthesized
netlist, the final DEF and the routed netlist have the same SHA-256 as those
of the build of commit bf39ebd, and the two GDS files differ only in their
time stamps. So every figure of run ``release`` stands, and the IR drop is
the only figure that moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run release
     - Run clean
   * - IR drop, VDD / VSS
     - 0.048% / 0.056%, fed along every strap
     - 0.30% / 0.31%, fed at both ends of every strap
   * - DRC
     - main rules, 0 violations
     - main and extra rules, 0 violations
   * - Setup / hold (sign-off)
     - +0.087 / +0.087 ns
     - +0.087 / +0.087 ns
   * - Power (sign-off)
     - 120.68 mW
     - 120.68 mW
   * - ``make signoff``
     - SIGNOFF PASS, 9 of 9 parts
     - SIGNOFF PASS, 9 of 9 parts, in 67 minutes from an empty build folder

The sign-off run ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 901 s
           note: static, with ideal supplies: VDD at the 84 points of power.sources; VSS at the 84 points of power.sources
   PASS  lvs          10 of 10 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 3232 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   figures: ... cell_area_um2=1.8881e+06 power_mw=120.68 setup_slack_ns=0.086708 hold_slack_ns=0.0873
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  signoff-run
   ...
   pass  handoff
   9 passed, 0 failed

The three mutants that survive are those of run ``release``, and the
sign-off's equivalence of the netlist with the RTL again rests on random
cycles for 1,497 of its 30,865 compare points, where ``make
equivalence-routed`` (a part of this run) gives the full proof.
