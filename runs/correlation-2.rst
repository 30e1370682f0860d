Repair margins from the sign-off's extraction
=============================================

Release 1.1's repairs kept margins that were set when the flow's own
parasitics read the worst paths about 0.5 ns better than the sign-off: 0.5 ns
of setup after the tree, 0.6 ns and 1.5% of the period on the routed layout,
30% of slew and 40% of capacitance, 0.1 ns of hold and a 400 um length limit.
Run ``correlation-2`` measured each repair's parasitics against the
sign-off's on release 1.1's routed layout (the build of run ``release-4``,
whose layout is that of run ``release-3``). The margins that its figures
give were tried in the layout runs of release 1.3, which kept release 1.1's
in the end (runs, Power and area recovery).

.. code-block:: text

   make THREADS=3 correlation CORRELATION_CAPACITANCE=1.09 CORRELATION_RESULTS=$RELEASE4/orfs/results/ihp-sg13g2/tcr/base

``flow/correlation.tcl`` times the final database at one corner a session,
setup at the slow corner and hold at the fast, on three sets of parasitics:

- the sign-off's, the final DEF extracted by OpenROAD's extractor with its
  capacitance times 1.12 at the slow corner and 0.88 at the fast, as
  ``make timing-report`` reads it;
- the placement estimate of the repairs before routing, which reads the
  extraction rules of the sign-off's extractor (``tools/repair_settings.tcl``);
- the router's extraction of the routed database, as the routed repair reads
  it, from a copy of the same rules with every capacitance times 1.09
  (``scripts/scale_rules.py``).

``scripts/correlation_spread.py`` compares each endpoint and each net with the
sign-off's. A positive difference means that the flow reads an endpoint
better than the sign-off does.

Result
------

.. list-table:: Flow minus sign-off, run correlation-2
   :header-rows: 1

   * - Figure
     - Estimate, slow
     - Router's extraction, slow
     - Estimate, fast
     - Router's extraction, fast
   * - Worst slack, flow and sign-off (ns)
     - +0.520, +0.506
     - +0.533, +0.506
     - +0.092, +0.069
     - +0.101, +0.069
   * - Endpoints read under 1 ns: median, p95, p99 (ns)
     - -0.015, +0.088, +0.149
     - -0.005, +0.006, +0.108
     - +0.001, +0.030, +0.062
     - +0.005, +0.070, +0.133
   * - 100 worst at sign-off: p95, p99 (ns)
     - +0.177, +1.152
     - +0.094, +0.192
     - +0.051, +0.058
     - +0.044, +0.047
   * - Wire capacitance, sign-off over flow
     - 1.200
     - 1.001
     - 0.943
     - 0.787
   * - Load of nets with 100 fF of wire or more, sign-off over flow: median,
       p95
     - 1.178, 1.666
     - 1.023, 1.040
     - 0.936, 1.316
     - 0.811, 0.842

The estimate's worst 100 at sign-off include SRAM read paths that it reads
over 1 ns better, all with more than 0.7 ns of slack at sign-off, so the
margins before routing count the endpoints that the estimate itself reads
under 1 ns, which are those that its repair works on.

Choices
-------

The router's extraction with the nominal rules carried 1,391 pF of wire
against the sign-off's 1,518 pF at the slow corner (ratio 1.091), so its copy
of the rules takes 1.09. One extraction serves both corners in the routed
repair, so at the fast corner it reads 27% more wire capacitance than the
sign-off, and its hold figures above count that.

.. list-table:: Margins from the figures above and the fill's cost, tried in runs recovery-1 to recovery-4
   :header-rows: 1

   * - Margin
     - Release 1.1
     - From these figures
     - From
   * - Setup before routing (``SETUP_SLACK_MARGIN``)
     - 0.5 ns
     - 0.34 ns
     - fill 0.25 ns (run ``release-3``) and p95 0.088 ns
   * - Hold before routing (``HOLD_SLACK_MARGIN``)
     - 0.1 ns
     - 0.06 ns
     - p99 of the 100 worst, 0.058 ns; the fill costs 1 ps
   * - Capacitance before routing (``CAP_MARGIN``)
     - 40%
     - 22%
     - median load ratio 1.178 and the fill's 8.5% of wire capacitance
   * - Setup on the routed layout (``ROUTED_SETUP_MARGIN``)
     - 0.6 ns and 1.5% of the period
     - 0.36 ns
     - fill 0.25 ns and p99 0.108 ns
   * - Hold on the routed layout (``ROUTED_HOLD_MARGIN``)
     - 0.1 ns
     - 0.05 ns
     - p99 of the 100 worst, 0.047 ns
   * - Slew and capacitance on the routed layout
     - 30%, 40% and a 260 fF limit
     - 11%
     - p95 load ratio 1.040 and the fill's 8.5%

The fill's 8.5% is the rise of total net capacitance from the final DEF's
extraction to that of the DEF with the fill as grounded metal (1,363.9 to
1,479.8 pF at the typical corner, run ``release-3``).

``make correlation`` reads the nominal rules for the router's extraction
unless ``CORRELATION_CAPACITANCE`` names a factor; the routed repair of
release 1.3 reads them so (runs, Power and area recovery).

Trials not kept
---------------

Scaling the platform's wire values by 1.18, the ratio of total wire
capacitance, made the placement estimate read the 1,000 worst endpoints
0.154 ns worse than the sign-off on average, against 0.004 ns with the
platform's values, since short nets then carried too much. Raising only the
late capacitance of the router's extraction by 9% agreed at both corners
(hold p99 of the 100 worst, -0.005 ns), but the routed repair stopped with an
extraction error on that setting, so the scaled rules serve both corners.
Both trials ran in scratch sessions, whose scripts were not kept.

Not checked
-----------

The spread was measured on release 1.1's layout, whose long nets were
buffered every 400 um. The global-route estimate was not measured here; its
repair is left out (runs, Power and area recovery).
