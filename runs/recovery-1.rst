Power and area recovery
=======================

Release 1.3 lays the RTL with the status fix out afresh on release 1.1's
floorplan, and aims at 5% less power (114.8 mW) and 3% less standard-cell
area (1,837,700 um2) than release 1.1 (runs, Power and repair cells of
release 1.1). Each run below built the layout from synthesis to the merged
GDS on 8 threads (run ``recovery-2`` on 4), and was judged by the flow's
final timing (``make timing-filled``), by the sign-off's power and size checks
alone (``signoff run signoff/tcr.toml --only power,size``) and by the cell
census (``make repair-census``). All started from commit c24b162 with the
flow's settings uncommitted, as each section gives them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the one before
     - Cell area (um2)
     - Power (mW)
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - release 1.1 (``release-3``)
     -
     - 1,894,524
     - 120.82
     - +0.506, +0.257 with fill
     - +0.075, +0.074 with fill
   * - ``recovery-1``
     - margins from run ``correlation-2``, estimates from the extraction
       rules, the router's extraction scaled to the slow corner, slack beyond
       the target given back, no length limit
     - 1,875,460
     - 119.14
     - -0.021, -0.602 with fill
     - +0.050, +0.055 with fill
   * - ``recovery-2``
     - no repair at global route
     - about 1,851,100
     - 118.27
     - -0.049
     - +0.003
   * - ``recovery-3``
     - slew held to 1.0 ns in every repair
     - 1,867,175
     - 119.14
     - -0.051, -0.457 with fill
     - +0.004, -0.047 with fill
   * - ``recovery-4``
     - no slew margin beside that limit, nets buffered every 400 um,
       0.08 ns of hold on the routed layout
     - 1,897,946
     - not run
     - -0.143, -0.354 with fill
     - +0.020, +0.006 with fill
   * - ``recovery-5``
     - routed repair at release 1.1's aim for up to five rounds, 0.13 ns of
       hold
     - not finished
     - not run
     - routed repair did not converge
     -
   * - ``recovery-6``
     - release 1.1's margins and repair at global route, with estimates from
       the extraction rules, slack beyond the target given back at every
       setup repair, power recovery after the tree and a recovery round in
       the routed repair
     - 1,903,552
     - 119.52
     - -0.001 with fill
     - +0.032 with fill
   * - ``recovery-7``
     - release 1.1's estimates and price of area, with the power recovery
       after the tree and the routed repair's recovery round
     - 1,927,522
     - not run
     - +0.512, +0.280 with fill
     - +0.089, +0.088 with fill
   * - ``recovery-8``
     - release 1.1's flow, the SRAM clock trimmed to 0.02 ns before routing
     - not counted
     - not run
     - -0.048 with fill
     - +0.056 with fill
   * - ``recovery-9``
     - the same, the routed repair in five rounds
     - 1,907,176
     - not run
     - +0.243, +0.200 with fill
     - +0.056, +0.056 with fill
   * - ``recovery-10``
     - as run ``recovery-8``, with 3% of the period and 30% more wire
       capacitance kept for the fill in the routed repair
     - not counted
     - not run
     - -0.135 with fill
     - +0.094 with fill

The cell area of run ``recovery-2`` is the router's design area less the
SRAMs, since its stage databases were overwritten before the census.

What the runs showed
--------------------

Run ``recovery-1`` kept every margin that run ``correlation-2`` supports.
The placement repair took 50,789 um2 against 70,838 in release 1.1 and the
routed repair 347 um2 against 11,521, but the repair at global route added
27,633 um2: its estimate read the worst setup at +0.413 ns after its repair,
where the router's extraction of the same cells read +0.091 ns. Setup at
sign-off missed by 0.021 ns on a BIST read-data path whose nets crossed the
die unbuffered, which the router's extraction read 0.43 ns better than the
sign-off, and the fill took another 0.58 ns there.

Run ``recovery-2`` left the repair at global route out. The routed repair
started at -0.759 ns in its own reading and ended at +0.382 ns in three
rounds, and the layout lost 24,000 um2 and 0.87 mW against run
``recovery-1``. The same read-data paths missed.

Of the 25 endpoints that the router's extraction read best against the
sign-off in run ``recovery-1`` (by 0.14 to 0.57 ns), 17 had a stage slower
than 1.0 ns at sign-off, against 3 of 25 that agreed within 0.02 ns. Run
``recovery-3`` therefore held slew to 1.0 ns in every repair. That took
16,000 um2 and 0.87 mW of load_slew buffers and did not close the read-data
paths, whose nets of 0.5 to 1.5 mm now ran between inverters. The fill took
0.41 ns more there, and 0.051 ns of hold from scan paths.

Run ``recovery-4`` buffered nets every 400 um again, as release 1.1 does.
The read-data paths closed, but the routed repair, aiming 0.36 ns past zero
in its own reading, left other read paths of the SRAMs and carrier paths
0.57 ns lower at sign-off and 0.79 ns lower with the fill, so the scaled
extraction and its margin do not hold on a layout that the repair itself
brought to its aim. The length limit and the 1.0 ns slew limit together
also took more area than release 1.1.

Run ``recovery-5`` kept the margins before routing of run
``correlation-2`` with the length limit, and gave the routed repair release
1.1's aim (0.6 ns, 1.5% of the period and 15% more wire capacitance near the
target, 30% and 40% in hand, a 260 fF limit) for up to five rounds, with no
repair at global route. The routed layout started with 1,196 pins over the
routed repair's limits, since the placement had kept only 22% of
capacitance in hand, and its setup reading fell from -2.13 to -2.32 ns in the
first round; the second round was undone, and the run was stopped.

Run ``recovery-6`` kept release 1.1's margins and its repair at global
route, and took what the repairs could give back within them: estimates
from the extraction rules, the repairs' default price of area in place of
10% of area for 1% of period, setup slack beyond the target given back at
every setup repair, the timer's power recovery after the tree's repair, and
a recovery round in the routed repair. The routed layout started 1.07 ns
below release 1.1's routed start in the routed repair's own reading, the
repairs at global route and on the routed layout added 41,500 um2, and setup
with the fill ended at -0.001 ns. Run ``recovery-7`` went back to release
1.1's estimates and price of area and kept only the two recovery steps. Its
routed repair started at -0.780 ns against +0.438 ns in release 1.1, since
the recovery after the tree leaves many paths at the margin, and the layout
grew to 1,927,522 um2.

Choice
------

The margins of run ``correlation-2`` hold where the flow's parasitics are
read on a layout that another flow repaired, but not on a layout that the
lower margins themselves brought to their aim: the paths that end nearest
the aim are those that the router's extraction reads too well. Slack given
back before routing returns as repair on the routed layout, at a higher
price. Release 1.3 therefore lays the new RTL out with release 1.1's flow,
and both goals stay open (signoff/pending). Laid out so, the RTL with the
status fix came to 1,913,753 um2, 1.0% over release 1.1 on the same flow
(runs, Release 1.3), so a netlist that differs by a few hundred cells moves
the result by about 1%. Against that layout, runs ``recovery-2`` and
``recovery-1`` were 3.3% and 2.0% smaller and missed setup, and run
``recovery-6`` was 0.5% smaller and missed setup with the fill by 1 ps.

Release 1.1's flow on the new RTL (run ``release-5``) left one SRAM's clock
0.420 ns ahead of its read registers and setup with the fill at -0.218 ns
(runs, Release 1.3 candidate). The SRAM clock trim then left each SRAM
within 0.02 ns of its advance before routing, which put all eight at 0.288
to 0.318 ns on the routed layout (run ``recovery-8``), but the routed repair
ended its three rounds at +0.132 ns in its own reading and setup with the
fill at -0.048 ns. With five rounds it ended at +0.362 ns, and setup with the
fill at +0.200 ns (run ``recovery-9``), which release 1.3 takes. Keeping
twice the fill's share in hand for three rounds instead left setup with the
fill at -0.135 ns (run ``recovery-10``).

Other trials
------------

- A clock tree with sg13g2_buf_4 at every leaf and no buffer over size 8 (in
  a run whose routed repair stopped) needed 2,053 cells against 1,750, with
  3% more wire, so it was not taken further. The tree's power lies mostly in
  its wire and the registers' clock pins (runs, Power and repair cells of
  release 1.1).
- A placement density of 0.6 in place of 0.5 shortened the global routes by
  1% and left the detailed router with violations that it did not clear in
  four rounds, so the run was stopped.
- Synthesis with a price on switching power gave 0.3% less area at 1.6% more
  cells by its own estimate; it was not laid out.
