Design review
=============

The plan was reviewed against the requirements before design work started, and
again later by a second reading of the plan. Each finding below names the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A finding is covered only once that test exists and passes
on the current design; until then the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fixed ping-pong halves: for intervals of 900 to 1,000 chips the drain
       of one half and the refill of the same half meet in one 512-word SRAM.
     - high
     - Pairs of SRAMs hold 4-position words, writes only in even cycles and
       reads only in odd cycles, one ring of 8,192 positions without halves.
     - bench run ``intervals`` (N = 64 with Lp = 8, N = 3,000 with Lp = 64)
       and the buffer unit cases ``shortest`` and ``longest``, with the
       buffer's assertions that no SRAM pair reads and writes in one cycle
   * - R2
     - No chip leaves before the first frame strobe, but the strobe needs
       chips: a start-up deadlock. A strobe in mid-interval made an interval
       too long for a half.
     - high
     - Acquisition pass-through, strobe processing with start, confirm and
       close, the strobe's time base in output positions.
     - bench run ``strobes`` (chips before any strobe, first strobe, on-grid
       and off-grid strobes)
   * - R3
     - BIST switched A_BIST_EN in the cycle of a functional access, BIST data
       could reach the chip port, and SRAM enables were random in reset and
       shift.
     - high
     - Sequencer in each ``tcr_sram``, buffer halted and valids low in BIST,
       enables held low in reset and in scan mode.
     - SRAM unit bench with the access-rule assertion on the macro pins, bench
       run ``bist``, and the four-state reset simulation (``make reset-sim``
       and ``make reset-sim-netlist``), which finds every SRAM enable known
       and low in reset and known after it
   * - R4
     - Crossings lost or repeated a transfer when one domain alone was reset,
       ``cfg_ack`` could hang, a write during a copy could tear the set.
     - high
     - Four-phase handshakes resetting to idle, resets synchronized into the
       other domain, defined answers while the core is in reset, reload of the
       committed set.
     - register unit bench (resets swept across a transfer) and bench runs
       ``resets`` and ``overlaps``
   * - R5
     - Multi-register changes took effect one register at a time, and an
       out-of-range interval was accepted.
     - medium
     - Shadow set with commit, at once or at the strobe; clamping with a flag.
     - bench run ``config`` (four-field commit in mid-interval, clamped
       ``PL_LEN``)
   * - R6
     - At exactly 2.0 samples per chip the window never drains a lag gained
       in settling, and a small adverse rate overruns it.
     - high
     - Input of at least 2.0 samples per chip, NCO at the low end of the lag
       band, holes (slips) at its top, counted.
     - bench runs ``workload`` (no slip, 2.0000 chips per cycle) and ``slip``
       (slips counted, no overrun)
   * - R7
     - A loop update in every cycle bends the phase across a pilot block and
       biases its estimate.
     - medium
     - One update per block, after its last pilot chip, in force from a fixed
       cycle.
     - bench run ``workload`` with a frequency offset, bit-exact against the
       model
   * - R8
     - The outline arithmetic gave 57% utilization for a 62% target.
     - low
     - Outline derived from synthesis at RTL freeze.
     - floorplan target check: the outline fixed at RTL freeze gives 62.08%
       starting utilization at 1.400:1
   * - R9
     - The SRAM read stage has about 0.45 ns of slack, not 0.7 ns.
     - medium
     - No logic before the read register, which sits in the channel at the
       pins; the SRAM clock early by about 0.3 ns.
     - the final report's SRAM clock lines and the routed slack (record
       Routing and the first sign-off, record SRAM clock trim and router
       ECO). ``make check-reports`` fails on an advance outside 0.2 to 0.4 ns;
       the SRAMs are clocked 0.284 to 0.345 ns ahead (run release)
   * - R10
     - The block used the whole IR-drop budget that the chip's grid shares.
     - medium
     - Grid designed for about 2%, limit kept at 3%, the figure in the
       integration notes.
     - sign-off IR-drop report with each TopMetal1 strap fed only at its two
       ends (0.30% on VDD, 0.31% on VSS, run clean) and the integration notes,
       which leave the rest of the budget to the chip
   * - R11
     - North-edge pins spread over the SRAM stacks, where Metal1 to Metal4 are
       blocked.
     - low
     - Every north pin between the stacks.
     - floorplan target check (pin spans): 241 north pins between the stacks
   * - R12
     - Two timing-loop stages (Gardner products, error sum with loop filter)
       do not fit one cycle each.
     - medium
     - The reserve cycle is spent: products, error sum and loop filter have a
       cycle each, and the loop is 10 cycles.
     - latency bench (``timing_loop_cycles`` 10), and the placed and routed
       slack of those stages, met with the rest of the design (records
       Placement with fan-out trees, Routing and the first sign-off)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A correct frame strobe in tracking carries the buffer's delay, so a
       strobe timed for acquisition misses the pilot grid by hundreds of
       chips and breaks lock in every frame.
     - high
     - The strobe is referred to the output: it marks the position shown in
       slot 0 a configured number of cycles earlier, and the counter is
       checked against that position's distance to the derotator input.
     - bench run ``strobes`` (a correct strobe in tracking is on the grid)
   * - S2
     - A slip shifts the pilot counter by one chip until the next strobe, so
       every later block correlates one chip out of step.
     - high
     - A slip places a hole: a position without a chip that the pilot
       counter, the phase NCO and the buffer count like a chip.
     - bench run ``slip`` (pilot flags on the transmitted pilots after each
       slip)
   * - S3
     - If the carrier update steps the phase, interpolating between block
       phases over-rotates the chips after the step.
     - medium
     - The update changes only the frequency word; the applied phase is
       continuous and linear in each interval.
     - bench run ``workload`` with a frequency offset, bit-exact against the
       model
   * - S4
     - A core reset, or a commit held during one, reloads shadow writes that
       were never committed.
     - high
     - A committed copy in the cfg_clk domain, loaded only by a commit, is the
       only source of transfers and reloads.
     - register unit case ``uncommitted`` and bench run ``config``
   * - S5
     - A configuration reset during a commit leaves a mixed or metastable
       active set in the running core.
     - high
     - The core captures into a staging set and makes it active only after
       the reset synchronizer's delay with no configuration reset seen.
     - register unit sweeps of a configuration reset across a commit, and
       bench run ``resets``

Release 1.2
-----------

The fault E1 was found in the released block, and its fix is an ECO of
``u_regs``. The fix was then reviewed by working each order of the two
resets' ends, a configuration reset alone with the core running, a commit or
a core status read as the first transfer, a configuration reset during a
commit or snapshot handshake, power-up from unknown values (with ``cfg_clk``
running through the reset, and starting only at its release), scan shift
followed by the reset, the sign-off's crossing rules and the clocking
reference's rule on control registers. No fault of the fix was found. The two
synchronizers are not read before the third ``cfg_clk`` edge after
``cfg_rst_n`` rises, and the first two edges after the release fill them
whatever they held, so the first transfer is known in every case that was
simulated in four states. Their input is still the crossing that the
sign-off's synchronizer rule checks, and the scan flops that hold them keep a
tied reset.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A configuration reset that ends while ``rst_n`` is low: the first two
       transfers read ``STATUS`` as 0x8, so software that waits for
       ``CORE_RESET`` and ``COMMIT_PENDING`` to clear takes the held core for
       a running one and goes on to configure it. A core status read there
       waits for the snapshot handshake and is acknowledged at edge 5.
     - high
     - The synchronizers of ``rst_n`` and ``need_load`` lose their reset and
       sample through the configuration reset, so every transfer sees the
       core as it was two edges earlier. ``STATUS`` reads 0xB at edges 3 and
       4 with the core held, and 0xA with it running, since the reload is
       pending in every order. A reload then starts at edge 3 when ``rst_n``
       was high at edge 1, so a commit at edge 4 waits for it.
     - the ECO's bench run ``overlaps`` in both simulators (each order of the
       resets' ends at 80 ns, each with ``STATUS`` and a core status read
       first, and a commit first, at edges 3 and 4; a configuration reset
       alone with the core running), and ``test-eco-bench-unpatched``, in
       which that run fails on the released RTL
   * - E2
     - The overlap run looks for a start that puts the core's first sample
       after the configuration side's release, with both released together,
       among 320 starts spread over 118 ns. For some phases of the two clocks
       no such start lies in that span, and the ECO's first commit step of
       that order ended with "no start within 320 tries" rather than running.
     - low
     - The ECO's bench searches 640 starts, over 237 ns.
     - the ECO's bench run ``overlaps``

Release 1.4
-----------

The faults F1 and F2 were found at the chip port of release 1.3. The fix of
F1 changes the buffer's segment storage, so the change was reviewed again:
the old and the new storage ran side by side in the bench and on random input
at both lane counts, about eight million cycles with releases, single and
double pops, halts and core resets, and no view of the output differed; the
most waiting segments were driven at both lane counts (80 of 84 at
LANES = 2, 156 of 162 at LANES = 1, at most four unreleased), the 26-bit step
was bounded, and the sequencer was run through every ``bist_en`` sequence of
14 cycles from either mode against the macro's access rule. That review
found F3 and F4 and no functional fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Behind a backlog of one long segment, a shorter period, or off-grid
       strobes 21 to 40 cycles apart that each close the segment the last
       restart began, leave more than four segments waiting. The fifth
       overwrote the descriptor that the output was reading, and its chips
       left with another segment's ramp.
     - high
     - A descriptor for every segment that legal input can leave waiting,
       84 at LANES = 2 (specification, Release and occupancy), unreleased
       ones in a window of eight registers and released ones in two banks
       of latches.
     - bench run ``backlog`` (up to 20 and 56 segments in the ring), which
       fails on release 1.3's RTL, and the assertions on both stores
   * - F2
     - ``bist_en`` low for one or two cycles between BIST sessions: the
       wrappers switch back only after the started switch has ended, and the
       access in the fourth cycle with ``bist_en`` high is dropped.
     - medium
     - The sequencer compares ``bist_en`` with its mode in both steps of a
       switch.
     - bench run ``reentry`` and the SRAM unit bench (gaps and pulses of 1
       to 6 cycles, and 120 at random), which fail on release 1.3's RTL
   * - F3
     - The first statement of the latch store said that no latch is read in
       the cycle in which it opens. A descriptor that becomes the head or
       the next segment in the cycle after its release is read through its
       open latch, as the old entries were read in that cycle.
     - low
     - The RTL comment and the sign-off's latch entry state the read-through
       path, which the timer checks with borrowing.
     - sign-off checks ``slack`` and ``structure``
   * - F4
     - A one-cycle pulse of ``bist_en``, a one-cycle gap and ``bist_en``
       high again: the wrappers switch twice, and an access in the second
       cycle is dropped, although the interface reference allowed it after
       any one-cycle gap.
     - low
     - The interface reference allows the second-cycle access only after at
       least two cycles high before the gap.
     - SRAM unit bench (pulses and gaps of 1 to 6 cycles)
