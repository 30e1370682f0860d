Release 1.0
===========

Release 1.0 is commit 6f7614b. Run ``release-1`` built it and signed it off
in one ``make signoff``, in a fresh clone of that commit with an empty build
folder, on 8 threads:

.. code-block:: text

   make THREADS=8 SIGNOFF_RUN=release-1 signoff

It took 129 minutes on this machine: 15 minutes from synthesis to the merged
GDS, 105 minutes of sign-off, whose DRC with the kit's main and extra rules
took most of it, and 9 minutes for the other ten parts. The hand-off views
come from the same run.

Layout
------

The layout is the one that run ``fill`` signed off (runs, Extraction
correlation and fill margin). Every figure that the sign-off reports is equal
in the two runs, and the record check held all 16 recorded figures of
``runs/signoff.csv`` within its tolerance, each at the recorded value. The
first 16 hex digits of the SHA-256 of the run's files, for comparison with a
later build of the same commit:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits
   * - synthesized netlist
     - 98a2014f9f42297f
   * - final DEF
     - 00b9eb369f6dbf4a
   * - final netlist
     - 4374c5e9c78bb255
   * - final database
     - 5e2184a3627f1566
   * - merged GDS
     - f8e8989515ed15b6

Result
------

The sign-off run and the parts of ``make signoff`` ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 661 s
   PASS  ir           2 of 2 items passed, 1880 s
   PASS  lvs          10 of 10 items passed, 2363 s
   PASS  drc          3 of 3 items passed, 6295 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   pass  signoff-run
   pass  setup: worst slack 0.506 ns in the flow, 0.507 ns at sign-off, -1 ps
   pass  setup: worst 20 endpoints of each side read +0 to -2 ps against sign-off (at most +25 ps allowed)
   pass  hold: worst slack 0.075 ns in the flow, 0.088 ns at sign-off, -13 ps
   pass  hold: worst 20 endpoints of each side read +0 to -70 ps against sign-off (at most +25 ps allowed)
   pass  check-correlation
   ...
   pass  handoff
   ...
   PASS  setup at slow_1p08V_125C, chips: model 2.999 ns at chp_valid[1], sign-off 3.114 ns at chp_valid[1], difference -0.114 ns (at most 0.20)
   PASS  layers: TopMetal2 is left to the chip
   pass  check-handoff
   11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``release-1``
   * - Setup, worst of both modes and three corners
     - +0.507 ns (func, slow)
   * - Hold, worst of both modes and three corners
     - +0.088 ns (fast)
   * - Port skew, clock arrival at slow (clk / cfg_clk)
     - 0.140 ns, 2.108 / 1.052 ns
   * - Power
     - 120.82 mW, of which 14.43 mW clock and 6.49 mW SRAM
   * - Static IR drop, each strap fed at both ends
     - 0.297% on VDD (3.56 mV), 0.300% on VSS (3.60 mV)
   * - Cells, cell area, wire length
     - 131,706 placed, 1.8945 mm2 without SRAMs, 8.037 m
   * - Die area, goal at most 4,555,000 um2
     - 4,554,869.76 um2
   * - Router violations, DRC, LVS
     - 0, 0, clean
   * - Coverage, mutants
     - 97.0% of lines and 96.1% of branches; 28 of 30 and 19 of 20
   * - Hand-off models against the sign-off's port slack
     - within 0.114 ns (at most 0.2 ns allowed)

Hand-off views
--------------

``build/handoff`` of the run held ``tcr.gds``, ``tcr.lef``, ``tcr.v``,
``tcr_func.sdc``, ``tcr_shift.sdc``, ``tcr_slow.spef``, ``tcr_fast.spef``,
``tcr_slow.lib`` and ``tcr_fast.lib``, with the log of each step that wrote
them. Each model was written in a session of its own with one corner loaded,
and ``make check-handoff`` read every view back and passed.

Open
----

None of these fails the sign-off. Three mutants survive
(tests/cases/README.rst). The block's GDS has no fill and its density was not
checked; fill that adds more than 15% of wire capacitance is not covered, and
fill over the SRAMs was not checked (integration notes, Fill and density). The
IR figure assumes that the chip feeds both ends of every strap; the drop with
one end fed is an estimate, not a run. The models leave out the shift mode and
the crossing exceptions. The flow's repairs still read the router's own
extraction, and keep their 0.5 and 0.6 ns margins for it. The sign-off's own
RTL equivalence leaves 1,488 of 30,865 compare points to random cycles, which
``make equivalence-routed`` proves in full.
