Release 1.3 candidate, commit 9eef00d
=====================================

Run ``release-5`` built commit 9eef00d, release 1.1's flow on the RTL with
the status fix, and started its sign-off in one ``make signoff``, in a fresh
clone with an empty build folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-5 SIGNOFF_ARGS=--record signoff

A second build of the same commit in the working build folder gave the same
files, and ``make timing-filled`` there found setup with the fill 0.218 ns
short. CI run ``ci-7`` on the same commit found one SRAM's clock 0.420 ns
ahead of its read registers, over the 0.4 ns that ``make check-reports``
allows. The run was therefore stopped while the DRC deck ran, 23 minutes
into the sign-off, and the SRAM clock trim was changed (runs, Power and area
recovery, and the README's Status).

.. list-table:: First 16 hex digits of SHA-256
   :header-rows: 1

   * - File
     - Run release-5
     - Second build
   * - synthesized netlist
     - 48d144c81b0999b1
     - 48d144c81b0999b1
   * - final DEF
     - c2943db0600d3eae
     - c2943db0600d3eae
   * - merged GDS
     - 2b4b50a9d6f5ecf7
     - 2b4b50a9d6f5ecf7

Checks that ended before the stop
---------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 25 s
   PASS  coverage     511 of 511 items passed, 54 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 511 s
   PASS  electrical   19 of 19 items passed, 559 s
   PASS  slack        36 of 36 items passed, 566 s
   PASS  clocks       16 of 16 items passed, 992 s
   PASS  gatesim      24 of 24 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1219 s
   PASS  power        4 of 4 items passed, 1368 s

Size, structure, grid, macros, crossings, parasitics, corners, exceptions,
constrained and sdc passed as well. DRC, LVS, IR drop, routing and the goals
had not ended, and none of the other parts of ``make signoff`` ran.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (run release-3)
     - Run release-5
   * - Synthesized cells
     - 114,548
     - 114,956
   * - Standard-cell area
     - 1,894,524 um2
     - 1,913,753 um2 (census of the build)
   * - Power
     - 120.82 mW
     - 122.51 mW (sum of the power check's table)
   * - Setup at sign-off, slow
     - +0.507 ns
     - +0.075 ns, at an SRAM's BIST write enable
   * - Hold at sign-off, fast
     - +0.088 ns
     - +0.082 ns
   * - Setup with the fill, slow (flow)
     - +0.257 ns
     - -0.218 ns (second build)

The same flow on a netlist that differs by 408 synthesized cells moved the
cell area by 1.0%, the power by 1.4% and the worst setup at sign-off by
0.43 ns. The routed repair's own reading of setup on the routed layout was
-0.817 ns, against +0.438 ns in release 1.1, and it ended at +0.320 ns
against +0.436 ns after three rounds.
