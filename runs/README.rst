Runs
====

Each run that decided something has a record in this folder. The first two
rows come from the RTL of commit fde1207 with the flow of commit e2d27e3; the
others name their commits in their records. Slack is the flow's own unless
the row names a sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `First synthesis <synthesis-1.rst>`_
     - synthesis
     - met by the synthesis estimate
     - n/a
     - not timed
     - n/a
     - n/a
     - 1.463 and 1.201 of SRAM
   * - `First placement <placement-1.rst>`_
     - detailed placement, trial global route
     - -3.21
     - -965
     - not timed
     - 23,042 tracks on 11,484 gcell edges
     - not routed
     - 1.576 and 1.201 of SRAM
   * - `Placement with fan-out trees <placement-2.rst>`_
     - detailed placement, trial global route
     - +0.41
     - 0
     - not timed
     - 575 tracks
     - not routed
     - 1.576 and 1.201 of SRAM
   * - `Routing and the first sign-off <route-1.rst>`_, RTL 1d11c2a
     - GDS, sign-off full1
     - -0.004 (sign-off)
     - -0.004
     - met (sign-off)
     - 0 after detailed routing
     - 0 (sign-off drc)
     - 1.589 and 1.201 of SRAM
   * - same record, RTL 0615f41, flow 815ccd2
     - GDS, sign-off full2
     - -0.071 (sign-off)
     - -0.071
     - +0.053 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off drc)
     - 1.602 and 1.201 of SRAM
   * - same record, RTL 0615f41, routed repair (trial folder flow2)
     - GDS, sign-off slack and electrical
     - +0.163 (sign-off)
     - 0
     - +0.074 (sign-off)
     - 0 after detailed routing
     - 0
     - 1.602 and 1.201 of SRAM

   * - same record, routed repair at 0.6 ns, flow 9a06f1e
     - GDS, sign-off full4: SIGNOFF PASS
     - +0.088 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0 after detailed routing
     - 0 (sign-off drc)
     - 1.602 and 1.201 of SRAM
   * - `SRAM clock trim and router ECO <route-2.rst>`_, flow bf39ebd
     - GDS, ``make signoff`` run release: SIGNOFF PASS, 9 of 9 parts
     - +0.087 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0 after the router ECO
     - 0 (sign-off drc)
     - 1.602 and 1.201 of SRAM
   * - same layout, flow 5172ebe, release bars
     - GDS, ``make signoff`` with ``--release``, run release-bars: SIGNOFF
       PASS, 9 of 9 parts
     - +0.087 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0 after the router ECO
     - 0 (sign-off drc)
     - 1.602 and 1.201 of SRAM

   * - `Sign-off from a clean checkout <signoff-1.rst>`_, commit 0b9e38c
     - GDS from an empty build folder, ``make signoff`` run clean: SIGNOFF
       PASS, 9 of 9 parts, IR fed at strap ends, extra DRC rules
     - +0.087 (sign-off)
     - 0
     - +0.087 (sign-off)
     - 0 after the router ECO
     - 0 (sign-off drc, main and extra rules)
     - 1.602 and 1.201 of SRAM
   * - `Extraction correlation and fill margin <correlation-1.rst>`_,
       commit 588701d
     - GDS, ``make signoff`` run fill: SIGNOFF PASS, 11 of 11 parts
     - +0.507 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 after the router ECO
     - 0 (sign-off drc, main and extra rules)
     - 1.602 and 1.201 of SRAM
   * - `Release 1.0 <release-1.rst>`_, commit 6f7614b
     - GDS from an empty build folder in a fresh clone, ``make signoff`` run
       release-1: SIGNOFF PASS, 11 of 11 parts, same layout as run fill
     - +0.507 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 after the router ECO
     - 0 (sign-off drc, main and extra rules)
     - 1.602 and 1.201 of SRAM
   * - `CI run time <ci-1.rst>`_, commit f32d6a4
     - routed checks of CI run ci-1, 18.3 minutes with steps side by side,
       18 of 20 steps passed (lock check), same layout as release 1.0
     - +0.664
     - 0
     - +0.100
     - 0 after the router ECO
     - 0 (router)
     - 1.602 and 1.201 of SRAM
   * - `Metal fill and density <density-1.rst>`_, commit 6378964
     - fill after the routed repair, density of each layer, timing with the
       fill extracted as grounded metal (run density-1)
     - +0.295 with fill, +0.506 without
     - 0
     - +0.071 with fill, +0.075 without
     - 0 after the router ECO
     - no fill closer than 0.42 um to metal; M2.j, M3.j, M2Fil.h and TM2.c
       not met
     - 1.602 and 1.201 of SRAM

   * - `CI with the fill stage <ci-2.rst>`_, commit 0560830
     - CI run ci-2 from a fresh clone with an empty HOME: 20 of 20 steps
       passed in 23.7 minutes, beside a release run; same final DEF as run
       density-1
     - +0.506 (flow, without fill)
     - 0
     - +0.075 (flow, without fill)
     - 0 after the router ECO
     - 0 (router)
     - 1.602 and 1.201 of SRAM

   * - `Release 1.1 candidate <release-2.rst>`_, commit eb0871b
     - GDS with fill from an empty build folder in a fresh clone,
       ``make signoff`` run release-2: SIGNOFF OPEN on four density rules,
       11 of 11 parts
     - +0.507 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 after the router ECO
     - 0 with the main and extra rules; M2.j, M3.j, M2Fil.h, TM2.c open
     - 1.602 and 1.201 of SRAM

   * - `Density of the lowest Metal2 window <density-2.rst>`_, commit 5a9d331
     - fill over the die less the keep-out, Metal2 and Metal3 fill of every
       width (run density-2), same routed database as release 1.1
     - +0.257 with fill, +0.506 without
     - 0
     - +0.074 with fill, +0.075 without
     - 0 after the router ECO
     - the PDK's density deck flags TM2.c alone; main and extra rules
       clean on two regions
     - 1.602 and 1.201 of SRAM

   * - `Release 1.1 <release-3.rst>`_, commit 8f46fe9
     - GDS with fill over the outline, sign-off and every part of
       ``make signoff`` run release-3: SIGNOFF PASS, 12 of 12 parts
     - +0.507 (sign-off), +0.257 with fill (flow)
     - 0
     - +0.088 (sign-off), +0.074 with fill (flow)
     - 0 after the router ECO
     - 0 with the main and extra rules
     - 1.602 and 1.201 of SRAM

   * - `ECO status_reset <eco-1.rst>`_, flops kept as the complement, on
       release 1.1's routed database
     - GDS with fill under the flow variant ``eco``; equivalence, chain
       trace, scan shift and the sign-off's frozen check
     - +0.506 (flow, without fill)
     - 0
     - +0.075 (flow, without fill)
     - 0 after incremental routing
     - 0 (router)
     - 1.602 and 1.201 of SRAM

   * - `Sign-off of the ECO status_reset <eco-2.rst>`_, runs eco-2, eco-4
       and eco-6
     - ECO layout, sign-off under ``--only`` without the decks: first ECO
       fails equivalence, second fails electrical, third (with repair) fails
       the size goals
     - +0.507 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 (router)
     - not run
     - 1.602 and 1.201 of SRAM

   * - `ECO status_reset with a repair held to the touched nets <eco-3.rst>`_,
       runs eco-7 and eco-8, commit 7d61f3e
     - ECO layout, sign-off under ``--only`` without the DRC deck: eco-7
       (one repair round) fails electrical on one repair buffer; eco-8
       passes electrical, frozen, equivalence, timing, routing and the size
       goals
     - +0.504 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 (router)
     - not run
     - 1.602 and 1.201 of SRAM

   * - `Release 1.2 <release-4.rst>`_, run release-4, commit 7a38a94
     - both configurations from a fresh clone: release 1.1 SIGNOFF PASS
       (30 passed), ECO SIGNOFF PASS (31 passed, DRC and LVS among them),
       19 of 19 parts of ``make signoff``
     - +0.504 (sign-off, ECO)
     - 0
     - +0.090 (sign-off, ECO)
     - 0 (router)
     - 0 with the main and extra rules
     - 1.602 and 1.201 of SRAM

   * - `Power and repair cells of release 1.1 <power-1.rst>`_, sign-off run
       release-4, commit 8f46fe9
     - power by group and unit, cells and area that each step adds
     - +0.507 (sign-off)
     - 0
     - +0.088 (sign-off)
     - 0 (router)
     - not run
     - 1.895 and 1.201 of SRAM

   * - `Repair margins from the sign-off's extraction <correlation-2.rst>`_,
       run correlation-2 on release 1.1's layout
     - spread of the repairs' parasitics against the sign-off's
     - +0.506 (flow)
     - 0
     - +0.069 (flow, fast)
     - n/a
     - not run
     - 1.895 and 1.201 of SRAM

   * - `Power and area recovery <recovery-1.rst>`_, runs recovery-1 to
       recovery-4, RTL of commit c24b162
     - GDS, sign-off power and size checks
     - -0.021 to -0.143 (flow)
     - not recorded
     - +0.003 to +0.050 (flow, fast)
     - 0 (router)
     - not run
     - 1.851 to 1.898 and 1.201 of SRAM

   * - `Release 1.3 candidate <release-5.rst>`_, run release-5, commit
       9eef00d
     - GDS, sign-off stopped after 23 minutes; SRAM clock advance and setup
       with the fill out of bounds
     - +0.075 (sign-off), -0.218 with fill (flow)
     - 0
     - +0.082 (sign-off)
     - 0 (router)
     - not run
     - 1.914 and 1.201 of SRAM

   * - `CI of release 1.3 <ci-4.rst>`_, runs ci-7 and ci-8
     - ``.ci/run`` in fresh clones: 19 of 20 on commit 9eef00d, 20 of 20 in
       24.3 minutes on commit c6fee96
     - see the release runs
     - 0
     - see the release runs
     - 0 (router)
     - not run
     - 1.907 and 1.201 of SRAM (c6fee96)

   * - `Release 1.3 <release-6.rst>`_, run release-6, commit 8fb4ade
     - GDS, sign-off SIGNOFF OPEN (28 passed, the goals open), 12 of 12
       parts of ``make signoff``
     - +0.244 (sign-off), +0.200 with fill (flow)
     - 0
     - +0.056 (sign-off)
     - 0 (router)
     - 0 with the main and extra rules
     - 1.907 and 1.201 of SRAM
   * - `Descriptors in flip-flops <buffer-1.rst>`_, run buffer-1, RTL of
       a trial before commit 45df5fd
     - global placement (GPL-0301 at 119.9% of the top level's rows)
     - not timed
     - n/a
     - not timed
     - not routed
     - not routed
     - 2.252 (synthesis) and 1.201 of SRAM
   * - `Descriptors in latches <buffer-1.rst>`_, run buffer-2, RTL of commit
       45df5fd at release 1.3's densities
     - global placement (GPL-0301, 0.110 mm2 of rows lacking)
     - not timed
     - n/a
     - not timed
     - not routed
     - not routed
     - 1.964 (synthesis) and 1.201 of SRAM
   * - `Descriptors in latches <buffer-1.rst>`_, run buffer-3, RTL of commit
       45df5fd with the densities of commit 914b81d
     - GDS, sign-off without bench, coverage, mutants, gatesim, DRC and LVS
     - +0.233 (sign-off, flip-flop endpoints; latches borrow)
     - 0
     - +0.076 (sign-off)
     - 1,189 tracks at global route
     - 0 (router)
     - 2.331 and 1.201 of SRAM
   * - `CI of release 1.4 <ci-5.rst>`_, runs ci-9 to ci-12
     - CI steps; run ci-11 20 of 20 in 807 s, run ci-12 20 of 20 in 760 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `Release 1.4, first sign-off <release-7.rst>`_, run release-7, commit
       419b401
     - GDS, sign-off SIGNOFF OPEN (28 passed, the goals open), 10 of 12
       parts of ``make signoff`` (timing with the fill and the correlation
       check failed)
     - +0.233 (sign-off, flip-flop endpoints; latches borrow), -0.211 with
       fill (flow)
     - 0
     - +0.076 (sign-off)
     - 0 (router)
     - 0 with the main and extra rules
     - 2.331 and 1.201 of SRAM
   * - `Release 1.4 <release-8.rst>`_, trial build try1 and run release-8,
       commit 6a886dd
     - GDS, sign-off SIGNOFF OPEN (28 passed, the goals open), 12 of 12
       parts of ``make signoff``
     - +0.398 (sign-off, flip-flop endpoints; latches borrow), +0.198 with
       fill (flow)
     - 0
     - +0.076 (sign-off)
     - 0 (router)
     - 0 with the main and extra rules
     - 2.334 and 1.201 of SRAM

``signoff.csv`` holds the figures of release 1.4's sign-off run release-8
(rows ``tcr``), which ``signoff run --record`` wrote in place of those of run
release-6, and the rows ``tcr-eco`` of release 1.2's ECO runs eco-7 and eco-8,
whose configuration stays at commit 7a38a94. The record check of a later run
compares its figures with the rows of its own name.

The placement picture ``placed.png`` is drawn from the placed DEF by
``scripts/draw_placement.py``: SRAMs grey, u_window yellow, u_lane0 and
u_lane1 green, u_timing cyan, u_carrier magenta, u_buffer blue, u_regs orange.
``routed.png`` is drawn the same way from the final DEF, with filler in light
grey, from the layout of release 1.4 (trial build try1, whose files equal
those of run release-8); ``routed-1.3.png`` is release 1.3's and
``routed-1.1.png`` release 1.1's.
