TCR block specification
=======================

The TCR block recovers chip timing and carrier phase for the DVB-S2X maritime
terminal demodulator. In each core cycle it accepts four complex samples from
the channel decimator, interpolates up to two chips at the recovered chip
instants, removes the carrier with a pilot-aided loop, holds each pilot
interval in SRAM until the next pilot block has been measured, and delivers up
to two phase-corrected chips to the despreader. The block is one flat macro in
IHP SG13G2 with eight RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs and runs at
127.5 MHz (7.843 ns) at the slow corner.

This document is the plan of record. The ports and registers are specified in
the interface reference (doc/interface.rst), clocks, resets and crossings in
the clocking reference (doc/clocking.rst), and the floorplan in the floorplan
reference (doc/floorplan.rst).

.. contents::
   :local:
   :depth: 1

Data flow
---------

.. code-block:: text

   smp_* -> input register -> u_window (48 x 24 bit, 4 write, 16 read ports)
         -> u_lane0, u_lane1 (cubic Farrow, on-time and midpoint per chip)
         -> u_carrier (derotator, pilot counter, correlator, carrier loop)
         -> u_buffer (packer, 8 SRAMs as a 2,048-word ring, unpacker,
                      phase interpolation, output rotators) -> chp_*
   u_lane0/1 -> u_timing (Gardner detector, loop filter, timing NCO,
                          read selects) -> u_window read selects
   cfg_* <-> u_regs (cfg_clk) <-> active configuration and status (clk)

The size parameter ``LANES`` is the number of chips per cycle. The build uses
``LANES`` = 2, which synthesizes to 113,765 cells and places as 126,610
instances (floorplan reference, Outline); ``LANES`` = 1 cannot carry the two
chips per cycle that the workload needs. At ``LANES`` = 1 lane 1, its eight read ports, its derotator
and its output rotator are removed.

Conventions
-----------

Cycles are ``clk`` cycles. A value that is *registered in cycle c* is held by
a flip-flop that is loaded at the rising edge that ends cycle c, and it is
visible from cycle c+1.

All arithmetic is two's complement. The following operators are used
throughout, on unbounded integers:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Notation
     - Meaning
   * - ``a >>> k``
     - floor(a / 2^k) (arithmetic shift, truncation toward minus infinity)
   * - ``rnd(a, k)``
     - (a + 2^(k-1)) >>> k, rounding half-up
   * - ``sat_w(a)``
     - a clamped to [-(2^(w-1) - 1), 2^(w-1) - 1]; saturation is symmetric, so
       the code -2^(w-1) never leaves a unit output
   * - ``wrap_w(a)``
     - a mod 2^w, read as unsigned
   * - ``swrap_w(a)``
     - a mod 2^w, read as signed in [-2^(w-1), 2^(w-1) - 1]

Truncation happens inside the Horner stages only. Every unit output is rounded
half-up and saturated symmetrically. The Python reference model
(model/tcr_model.py) implements every formula of this document bit for bit.

Samples, chips and positions
----------------------------

Sample k of a cycle (k = 0 is the earliest) is in ``smp_i[12k+11:12k]`` and
``smp_q[12k+11:12k]``, as 12-bit signed integers. ``smp_valid`` qualifies all
four samples of its cycle. Samples are numbered from 0 after the core reset in
the order they are accepted.

A *position* is one chip instant of the timing NCO. Positions are numbered
from 0 after the core reset, in order, and the number is the *position index*
n, kept as a 16-bit wrapping count. Nearly every position carries a chip. A
position that the NCO skips to keep the sample window from overrunning (a slip,
see `Lag band and slip`_) carries no chip and takes no lane: the next chip
carries a *skip mark* instead, and its index is one higher than it would
otherwise be. The pilot counter, the phase NCO and the chip buffer count the
skipped index like a chip, so they stay aligned to the transmitted chips across
a slip, and a slip costs exactly one chip.

Chip values between units are 16-bit signed in units of 1/8 of an input LSB.

Sample window
-------------

The input register (``u_window``) captures ``smp_valid``, ``smp_i`` and
``smp_q`` in every cycle while the core is out of reset. While ``rst_n`` is low
the input register's valid is held low, so no sample is accepted.

The window is a register file of 48 entries of 24 bits ({I[11:0], Q[11:0]}).
Sample s is stored in entry s mod 48. The write pointer ``wp`` (reset 0)
advances by 4 modulo 48 after each valid input cycle, so the four samples of the
input register are written to entries wp to wp+3 in the cycle in which the
input register holds them. Entries are grouped in twelve write groups of four,
each behind its own clock gate. The entries have no reset.

There are 16 read ports. Port 8l + 4p + k reads tap k (k = 0 to 3) of point p
(p = 0 on-time, p = 1 midpoint) of lane l. Each port has a 6-bit select
register (values 0 to 47) in ``u_timing``. The read is one cycle: from the
select register through the 48:1 multiplexer into the tap register at the
Farrow lane's input. A sample is readable from the cycle after the one in which
it is written.

Timing NCO
----------

The NCO runs in every cycle. Its state is

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Name
     - Width
     - Reset
     - Meaning
   * - ``b``
     - 6
     - 3
     - integer part of the next position, as a window entry (0 to 47)
   * - ``f``
     - 20
     - 0
     - fractional part of the next position, in units of 2^-20 sample
   * - ``L``
     - 8 (signed)
     - -3
     - lag: samples in the window minus the integer part of the next position
   * - ``T``
     - 22
     - 0x200000
     - interval between chips in samples, format 2.20 (from the loop filter)

``L`` counts the samples that are in the window in the current cycle, that is,
those written in earlier cycles. After reset no sample is written and the next
position is sample 3.0, so ``L`` starts at -3.

Let ``half`` = T >> 1 (T/2 with its last bit dropped, format 1.20). A
position P = b + f / 2^20 *advances* by s = f + T: the advance is a = s >> 20
(1 to 3), f becomes s mod 2^20, b becomes (b + a) mod 48 and the lag falls by
a. In each cycle the NCO does the following, with the state at the start of
the cycle:

1. Slip. If L > 37, the position P is skipped: it advances once, no chip is
   placed for it, the slip counter ``st_slips`` (16 bits, saturating) counts
   it, and the skip mark is set. At most one position is skipped per cycle.
   If the mark is still set from an earlier skip, the new skip is counted but
   takes no index, because a mark stands for exactly one skipped position,
   and the pilot grid falls one chip behind until a frame strobe restarts the
   counter. At ``LANES`` = 2 a skip is always followed by a chip in the same
   cycle, so this can happen only at ``LANES`` = 1.
2. Candidates k = 0 to ``LANES`` - 1 follow, in order. Candidate k exists only
   if k = 0 or candidate k-1 was placed. Its lag L_k is the lag after all
   advances made so far in this cycle.
3. If L_k < 3 or L_k > 37 the candidate is not placed and the cycle ends.
4. Otherwise a chip is placed in lane k. It carries the skip mark if the mark
   is set, which clears the mark. Its on-time point is P and its midpoint is
   P - half (the midpoint between this chip and the previous position). Both
   are split into a window entry and a 12-bit fraction mu = f >> 8 of the
   point. The entry of a midpoint is (b - (half >> 20) - borrow) mod 48, where
   borrow is 1 if f < (half mod 2^20). The position then advances.

A mark that finds no chip in its cycle stays set for the first chip of a later
cycle.

At the end of the cycle ``L`` becomes L - (sum of the advances) + 4 v, where
v is the input register's valid in this cycle (its four samples are written at
the end of the cycle). ``L`` is kept in 8 bits, signed. ``st_lag`` shows ``L``.
A cycle that starts with ``L`` above 41 is counted by ``st_overruns`` (16 bits,
saturating). No chip is ever placed with a lag outside the band, so an overrun
stalls chip output and never corrupts a chip.

The NCO never places a chip whose newest tap (entry b + 2 of the on-time point)
has not been written. A chip placed in cycle c is read from the window in
cycle c+2.

Lag band and slip
~~~~~~~~~~~~~~~~~

The lag band is 3 to 37 samples. At the low end, L >= 3 means that the newest
tap of the on-time point, sample B + 2 for B the integer position, is already
in the window. At the high end, the oldest tap of the midpoint, B - 3, must
still be in the window when it is read two cycles later, after up to eight more
samples have been written: 48 - 8 - 3 = 37.

The input must carry at least 2.0 samples per chip on average. At exactly 2.0
the NCO places two chips in every cycle and the lag stays where it settled
after start-up, at the low end of the band, because each chip is placed as
soon as its newest tap is written. If the input runs below 2.0 samples per chip,
the lag grows until it passes 37, and the NCO skips one position, which lowers
the lag by about two samples. No chip is output for a skipped position. Below
1.75 samples per chip T is clamped, the timing loop cannot follow the chips,
and the lag is held only by skipping.

Read selects
~~~~~~~~~~~~

In the cycle after the NCO places a chip, the select of tap k of each point
of lane l is registered as (entry - 1 + k) mod 48, for the on-time and the
midpoint entry. Each read port has its own select register, so the adders are
replicated per port. The lane's flags (chip, skip mark, first) and the two mu
values are registered with the selects and travel down the lane's pipeline
with the data.

Farrow lanes
------------

Each lane interpolates its on-time point and its midpoint, for I and Q, with a
cubic (Catmull-Rom) interpolator in Horner form, so there are four identical
interpolators per lane. The taps are ``x_-1``, ``x_0``, ``x_1``, ``x_2`` (12-bit signed, from
taps k = 0 to 3) and mu is the 12-bit fraction (value mu / 4096).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Operation
     - Result width
   * - T1
     - window read into the tap registers
     - 4 x 12
   * - T2
     - ``c1 = x_1 - x_-1``; ``c2 = 2 x_-1 - 5 x_0 + 4 x_1 - x_2``;
       ``c3 = -x_-1 + 3 x_0 - 3 x_1 + x_2``; ``x_0`` is carried
     - 13, 16, 16, 12
   * - T3
     - h2 = 16 c2 + ((mu c3) >>> 8)
     - 21
   * - T4
     - h1 = 16 c1 + ((mu h2) >>> 12)
     - 21
   * - T5
     - z = 32 x_0 + ((mu h1) >>> 12); y = sat_16(rnd(z, 2))
     - 16

The coefficients use shifts and adds only. h2 and h1 are in units of 1/16 of
an input LSB and z in units of 1/32, so y is in units of 1/8. With 12-bit taps
``|y|`` never exceeds 20,479, so the output saturation never acts; it is kept so
that the unit's output rule is the same as every other unit's. The lane's clock
gate stops its pipeline while none of its stages holds a chip.

Chip placed by the NCO in cycle n (T9 of that position) leaves T5 at the end
of cycle n+6, is registered at the carrier's input at the end of cycle n+7 and
enters the derotator (stage K1) in cycle n+8.

Gardner detector and loop filter
--------------------------------

The error of a chip is taken between the on-time values y of this chip and of
the previous chip, and the midpoint value m between them:

  e = (yI - yI_prev) * mI + (yQ - yQ_prev) * mQ

The previous chip is the last chip placed before it. The error is 0 for the
first chip after the core reset and for a chip with a skip mark, whose previous
position was skipped. In lane 1 the previous chip is lane 0's chip of the same
cycle. The subtraction is folded into the multiplier's partial products.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operation
   * - T6
     - the four products (17 x 16 bits) are registered
   * - T7
     - e_cycle = sat_20((e_0 + e_1) >>> 12), the sum over the chips of the
       cycle (0 for a cycle without chips)
   * - T8
     - acc = sat_28(acc + (e_cycle >>> TL_KI)); v = sat_22((e_cycle >>> TL_KP)
       + (acc >>> 6)) with the new acc; T = min(max(TL_T_NOM - v, 0x1C0000),
       0x240000), with TL_T_NOM - v taken as a signed number
   * - T9
     - NCO step with T (see `Timing NCO`_)
   * - T10
     - read-select adders into the select registers

``acc`` resets to 0 and is 28 bits. A positive error means that the chips are
sampled late, so it shortens the interval. T is registered in T8 in every
cycle, from the active ``TL_T_NOM`` of that cycle.

Timing loop schedule
~~~~~~~~~~~~~~~~~~~~

The loop is counted from the window read (T1) to the new base index and
fractional interval standing in the select registers (end of T10): 10 cycles.
The errors of the chips placed by the NCO in cycle n change the T that the NCO
uses in cycle n + 10. The model applies exactly this delay.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Cycle
     - Stage
     - Register
   * - 1
     - window read, select to tap register
     - tap registers (u_lane*)
   * - 2
     - Farrow coefficients
     - c0 to c3
   * - 3 to 5
     - three Horner multiply-adds, rounding and saturation in 5
     - h2, h1, y
   * - 6
     - Gardner products, subtraction folded in
     - four products
   * - 7
     - error sum and scaling
     - e_cycle
   * - 8
     - loop filter
     - acc, T
   * - 9
     - NCO step
     - b, f, L, per-lane entries and mu
   * - 10
     - read-select adders
     - 16 select registers

Carrier loop
------------

Derotator
~~~~~~~~~

The lanes are placed up to 2 mm from the carrier, so every signal that the
carrier takes from them (the chip flags, the skip marks and the on-time values)
is registered at the carrier's input first. This transport stage lies ahead of
K1 and outside the carrier loop.

Each lane's on-time value y enters the derotator (stage K1) with the phase
theta of its position. The phase is 24 bits (2^24 is one turn). The table
index is i = (theta >> 14) + ((theta >> 13) & 1) mod 1024, and the table gives
c = round(16383 cos(2 pi i / 1024)) and s = round(16383 sin(2 pi i / 1024)),
with round(x) = floor(x + 0.5). The table is generated by
scripts/gen_tables.py, which both the RTL and the model use.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operation
   * - K1
     - the sums yI c + yQ s + 2^13 and yQ c - yI s + 2^13 are registered
   * - K2
     - zI = sat_16(rnd(yI c + yQ s, 14)); zQ = sat_16(rnd(yQ c - yI s, 14)),
       that is, the K1 sums shifted by 14 and saturated; the correlator
       accumulates the pilot chips of this cycle
   * - K3
     - phase detector on a completed block
   * - K4
     - loop filter, new frequency word
   * - K5
     - phase NCO with the new word
   * - K6
     - sine and cosine table
   * - K7
     - table output registered at the derotator

A chip with a skip mark is derotated like any other chip.

Phase NCO
~~~~~~~~~

The NCO holds the phase of the next position, theta_next (24 bits, reset 0),
and the frequency word w (24 bits signed). Each position, in index order,
takes theta = theta_next, and theta_next then advances by w modulo 2^24, with
the w in force in the cycle in which that position's chip enters K1. A skipped
position advances the phase like a chip, in the cycle of the chip that carries
its mark, so that chip's phase is two steps after the previous chip's. In one
cycle lane 1's phase is lane 0's phase plus w, or plus 2w if lane 1's chip
carries a skip mark.

Pilot counter
~~~~~~~~~~~~~

The pilot counter pc counts positions entering K1 while it runs, a skipped
position with the chip that carries its mark. Position
values 0 to Lp - 1 form a pilot block and Lp to Lp + N - 1 the data interval
that follows it, where Lp = ``PL_LEN`` and N = ``PL_INTERVAL``. After Lp + N - 1
the counter returns to 0. The period is P = Lp + N. Lp and N are taken from the
active configuration when the counter starts or restarts at a frame strobe, and
are held until the next such restart. The counter does not run after reset.

The pilot reference of pilot chip j of a block (0 <= j < Lp) is
pI = -1 if bit 2j of ``PL_SEQ`` is set, else +1, and pQ = -1 if bit 2j+1 is
set, else +1.

Correlator and phase detector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pilot chip of a block the correlator adds z times the conjugate
reference, CI += zI pI + zQ pQ and CQ += zQ pI - zI pQ, in 24-bit accumulators
that start from 0 at the block's first position. A skipped position in a block
adds nothing. A block is complete when its position Lp - 1 has entered K1
(with the chip that carries its mark, if it was skipped). A block counts only
if its position 0 entered K1 while the counter was running.

The phase detector (K3) gives phi, 16 bits signed (2^16 is one turn), from
(x, y) = (CI, CQ):

1. If x = y = 0, phi = 0.
2. ax = ``|x|``, ay = ``|y|`` (24-bit unsigned); swap = ay > ax; u = max, v = min.
3. With z the number of leading zeros of u in 24 bits, U = u << z and
   V = v << z (24 bits). The table indices are iu = U[22:18] (0 to 31) and
   iv = V[23:18] (0 to 63).
4. a = ATAN[iu][iv] with ATAN[i][j] = 0 for j = 0 and
   round((2^16 / (2 pi)) atan((j + 0.5) / (i + 32.5))) for j > 0, which lies
   in 0 to 8192 (the first octant) for every index pair that step 3 can
   give (iv <= iu + 32).
5. If swap, a = 16384 - a. If x < 0, a = 32768 - a. If y < 0, a = -a.
   phi = swrap_16(a).

A table column spans 1/64 to 1/32 radian and column 0 reads 0, so the
detector's error is at most 1/32 radian.

Loop filter and update
~~~~~~~~~~~~~~~~~~~~~~

The loop is updated once per measured block, in K4:

  F = sat_24(F + ((phi << 8) >>> CL_KI))

  w = sat_24(F + ((phi << 8) >>> CL_KP))

F is the integral frequency word (24 bits signed). The gains are those of the
active configuration in K4. The proportional term
changes only the frequency word, for one interval; the loop never steps the
phase. The applied phase is therefore continuous and linear within each
interval, which is the shape that the chip buffer's linear interpolation
between block phases corrects exactly (see `Phase interpolation`_).

If the last position of a block enters K1 in cycle t, the new w is in force for
positions entering K1 in cycle t + 7 and later. The positions entering in
cycles t + 1 to t + 6 still use the old word. This is the carrier loop's
latency of 7 cycles, from the derotator input to the updated phase at the
derotator:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 1 (t)
     - derotator sums of products of the block's last chip
   * - 2
     - rounding and saturation, last correlator accumulation
   * - 3
     - phase detector
   * - 4
     - loop filter, new w registered
   * - 5
     - phase NCO steps with the new w
   * - 6
     - sine and cosine table
   * - 7
     - table output registered at the derotator

F and w load ``CL_F_INIT`` at the core reset and whenever a configuration is
applied while the block is in acquisition. For a configuration that becomes
active in cycle a, F shows the new value from cycle a + 1 and the new w is in
force for chips entering K1 in cycle a + 4 and later, because the phase NCO
runs three cycles ahead of the derotator. Before the first measured block, and
between blocks, the loop holds its state.

Up to 13 positions after a block's last one still run on the old word, and
phi is taken at the block centre, so the applied phase leaves the interpolated
line by at most (Lp/2 + 13) ``|w_new - w_old|``. At a residual of 45 degrees this
is 0.85 degree with the default gains. The interpolation does not correct it.

Acquisition and tracking
~~~~~~~~~~~~~~~~~~~~~~~~

``st_state`` is 0 (acquisition) from reset until the first frame strobe, 1
(synchronizing) while the counter runs and no block has been measured since it
last started, and 2 (tracking) after that.

Each position is given one of three classes as it enters K1:

- *pass*: in acquisition, in synchronizing up to and including the last
  position of the first complete block, and after a closed segment. A pass
  position is output as soon as possible, rotated by the loop phase only, with
  its pilot flag low.
- *segment*: from the first position after the first complete block on.
  Segment k holds the data interval after block k and the pilot block k+1 that
  closes it, N + Lp positions.
- The first position of a segment is marked *segment start*.

The block measured in synchronizing gives phi_0 and starts a chain. Each later
block gives phi_k+1 and releases segment k.

Frame strobe
~~~~~~~~~~~~

The header detector behind the despreader raises ``frm_strobe`` for one cycle
to report the start of a frame. Because the detector sees chips at the output,
the strobe is referred to the output:

- Q(c) is the index of the chip shown in slot 0 of the chip port in cycle c
  (see `Output port`_); if no pair is shown in cycle c, it is the index of the
  slot-0 chip of the next pair to be shown.
- A strobe in cycle t marks position F = wrap_16(Q(t - FRM_DELAY) + FRM_OFFSET)
  as the first position of a pilot block (pc = 0). ``FRM_DELAY`` is the
  detector's own latency in cycles, ``FRM_OFFSET`` the distance in positions
  from the reference chip to the frame's first pilot block.
- F takes ``FRM_DELAY`` of the active configuration in cycle t + 1 and
  ``FRM_OFFSET`` of cycle t + 2, so a strobe that applies a waiting set uses
  the old ``FRM_DELAY`` and the new ``FRM_OFFSET``.

The decision is made with the first chip that enters K1 in cycle t + 20 or
later, and applies to its index m. Its expected counter value is
E = wrap_16(m - F) mod P, with P of the active configuration in cycle t + 2.
F must not lie after m (the distance m - F is read as an unsigned 16-bit
number). The hardware computes E by a sequential remainder over the 18 cycles
between.

- If the counter does not run, it starts with pc(m) = E and the state becomes
  synchronizing.
- If it runs and pc(m) = E, the strobe is on the grid: it only confirms the
  count, and ``st_ongrid`` counts it.
- If it runs and pc(m) differs from E, the strobe is off the grid:
  ``st_offgrid`` counts it, a segment in progress is closed before m, the
  counter restarts with pc(m) = E, Lp and N are taken again, and the state
  becomes synchronizing.

A restart starts the counter at E even where E is not below the new period;
the counter then returns to 0 at the next position.

A strobe that arrives while an earlier one is being decided, from cycle t + 1
until the decision is made, is ignored, and so is a strobe during the core
reset or while BIST runs. ``frm_seen`` pulses in cycle t + 1 for each strobe
that is accepted, and a commit that waits for the frame strobe makes the new
configuration active from cycle t + 2.

Because the strobe names a slot-0 chip, the detector refers every strobe to
the first chip of its pair, and ``FRM_OFFSET`` carries the rest.

Chip buffer
-----------

Ring and access rule
~~~~~~~~~~~~~~~~~~~~

The eight SRAMs form four pairs. SRAM 2p and 2p+1 of pair p share address and
controls and store one 128-bit word of four chips: SRAM 2p holds chips 0 and 1
of the word (bits [31:0] and [63:32], each {I[15:0], Q[15:0]}) and SRAM 2p+1
chips 2 and 3. The ring stores chips only, in order, and a chip's ring address
a counts the chips written since the ring was last emptied (at reset and on
leaving BIST). Chip a is in word (a >> 2) mod 2048, slot a mod 4, and word w is
at pair w >> 9, row w mod 512. The ring holds 8,192 chips.

Skip marks are not stored in the words. The write side records the ring
address of each marked chip in a queue of 16 entries, and the read side takes
the mark back from it, so the read side knows the index of every chip it reads.
Sixteen marks cover the ring's occupancy at N = 3,000 and Lp = 64 for any input
of 1.99 samples per chip or more. A mark that finds the queue full is lost, and
the chips after it then carry an index one too low until the ring empties; this
needs an input below its specified range for thousands of cycles.

The carrier sits about 1 mm from the buffer, so every output of the carrier
that the buffer takes is registered at the buffer's input, all in the same
cycle. The buffer's logic sees each chip, block phase and segment parameter
one cycle after the carrier gives it, and every chip reaches the chip port one
cycle later than it would without these registers.

Writes are made only in even cycles and reads only in odd cycles, by a parity
bit that resets to 1 (odd) and toggles every cycle. It starts odd so that the
accesses keep the same phase to the chips behind the input registers. No SRAM
ever sees a read and a write in one cycle. A packer collects the chips from
the derotator into words and writes each complete word in the next even cycle.
An unpacker reads one word in an odd cycle when its output queue has room. At
two chips per cycle one word every second cycle keeps up in both directions.
The read data is registered in the channel right at the SRAM's pins, with no
logic in front, and the 4:1 bank multiplexer between pairs is the next
pipeline stage.

A word is read only when all four of its chips have been written, so the last
chips before a pause in the input wait for the word to complete.

Release and occupancy
~~~~~~~~~~~~~~~~~~~~~

Pass positions are released when written. A segment is released when the
phase of the block that ends it is known and its phase step is computed. A
closed segment is released when the phase of the block that starts it is known.
Reading never passes an unreleased position, so positions leave in index order
and none is lost, repeated or reordered across a change of class.

In tracking, the occupancy is at most one segment, plus the pilot block, the
loop latency and the division (about 3,150 positions at N = 3,000 and
Lp = 64), well inside 8,192, so no configured interval can overrun the ring.
When the first segment starts, the output pauses while it fills.

Each segment has a descriptor from its first position until the output has
passed its last one. The output reads at most LANES chips a cycle, no faster
than they can arrive, so a backlog of 3,150 positions takes up to
3,150 / LANES cycles to read. Behind it a new segment can start in every
20 cycles, since each accepted off-grid strobe closes the segment that the
restart before it began, and a period of 72 positions starts one at most every
36 cycles at two positions a cycle. With 50 cycles for the release and the
read pipeline, at most 2 + ceil((ceil(3,150 / LANES) + 50) / 20) descriptors
wait at once, 84 at LANES = 2 and 162 at LANES = 1, and the buffer holds that
many. Segments that are not yet released keep their descriptors in a window
of eight registers. A full segment is released about 28 cycles after its last
position (the block phase and a 20-cycle division) and a closed one within a
cycle of its end, so no more than four are unreleased at once. Released
descriptors move to two banks of latches, even and odd positions, from which
the oldest two are read. Their phase step is kept in 26 bits, since
abs(delta) < 2^31 / 72 < 2^25.

Phase interpolation
~~~~~~~~~~~~~~~~~~~

For segment k with start phase phi_k and end phase phi_k+1, with M = N + Lp:

- D = swrap_16(phi_k+1 - phi_k);
- delta = D * 2^16 / M, truncated toward zero (32 bits signed);
- r_0 = wrap_32(phi_k * 2^16 + ((Lp + 1) * delta) >>> 1);
- r_j+1 = wrap_32(r_j + delta) for position j = 0 to M - 1 of the segment,
  so a chip with a skip mark is two steps after the chip before it.

The block phases are the residuals at the block centres, and the ramp is
linear between them, through the pilot block at the segment's end. A closed
segment uses r_j = phi_k * 2^16 for all its positions.

Output rotator
~~~~~~~~~~~~~~

The table index is i = (r >> 22) + ((r >> 21) & 1) mod 1024, with the same
table as the derotator, and

  oI = sat_16(rnd(zI c + zQ s, 14)); oQ = sat_16(rnd(zQ c - zI s, 14))

A pass chip is output unchanged (no rotation). The pilot flag is set for a
segment chip at j >= N, that is, for the pilot block that ends the segment. A
closed segment keeps these flags, and its ramp stays at phi_k.

Output port
~~~~~~~~~~~

Chips leave in pairs of ring addresses (2k, 2k + 1): chip 2k in slot 0 and
2k + 1 in slot 1, at most one pair per cycle, so ``chp_valid`` is 11 while a
pair is shown and 00 otherwise. A pair leaves only when both of its chips are
released.

While ``rst_n`` is low, and while BIST runs, both valids are low.

BIST
~~~~

BIST drives the macros' own BIST inputs through registers and reads back
through the functional bank multiplexer. It runs only with the buffer halted
and both chip valids forced low. While it runs the carrier returns to
acquisition, stops its pilot counter and drops a pending strobe decision, and
the chips that reach the buffer are dropped. The position index, F, w and
the phase keep running. For the carrier BIST runs from the second cycle with
``bist_en`` high to the third cycle with ``bist_en`` low: a block whose last
position enters K1 in the first cycle still updates F and w, and a strobe in
the first cycle still pulses ``frm_seen``, while its decision is dropped. The
buffer restarts with an empty ring in the fifth cycle with ``bist_en`` low
(interface reference, SRAM BIST port). The header detector must give no strobe
in a cycle t for which cycle t - ``FRM_DELAY`` comes before that fifth cycle,
since the chip it would name was dropped. Each ``tcr_sram`` wrapper holds the sequencer
that keeps the datasheet's rule of no access in the cycle before and after
A_BIST_EN changes. On leaving BIST, the ring pointers, the packer and the
acquisition state are reset. The port timing is in the interface reference.

Configuration and status
------------------------

The register port writes a shadow set in the cfg_clk domain. A commit copies it
into the committed set and transfers that into the core's active set, at once
or at the next frame strobe. Values outside their range are clamped and flagged.
The register map, the ranges and the handshakes are in the interface
reference and the clocking reference.

.. list-table:: Configuration fields
   :header-rows: 1
   :widths: 20 10 20 50

   * - Field
     - Bits
     - Reset
     - Range and use
   * - TL_T_NOM
     - 22
     - 0x200000
     - 0x1C0000 to 0x240000, nominal samples per chip (2.20)
   * - TL_KP
     - 4
     - 2
     - 0 to 15, timing proportional shift
   * - TL_KI
     - 5
     - 7
     - 0 to 31, timing integral shift
   * - CL_KP
     - 5
     - 11
     - 0 to 31, carrier proportional shift
   * - CL_KI
     - 5
     - 13
     - 0 to 31, carrier integral shift
   * - CL_F_INIT
     - 24
     - 0
     - signed, initial frequency word
   * - PL_LEN
     - 7
     - 36
     - 8 to 64, pilot block length Lp
   * - PL_INTERVAL
     - 12
     - 1440
     - 64 to 3000, data interval N
   * - PL_SEQ
     - 128
     - 0
     - pilot reference, two bits per chip
   * - FRM_DELAY
     - 6
     - 0
     - 0 to 63, frame strobe delay in cycles
   * - FRM_OFFSET
     - 16
     - 0
     - signed, frame strobe offset in positions

Lp and N take effect when the pilot counter starts or restarts. The other
fields take effect in the cycle after the active set is loaded.

.. list-table:: Status fields (clk domain)
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - st_state
     - 2
     - 0 acquisition, 1 synchronizing, 2 tracking
   * - st_slips
     - 16
     - positions skipped (saturating)
   * - st_overruns
     - 16
     - cycles with L above 41 (saturating)
   * - st_offgrid
     - 16
     - off-grid strobes that restarted the counter (saturating)
   * - st_ongrid
     - 16
     - on-grid strobes (saturating)
   * - st_t
     - 22
     - T
   * - st_lag
     - 8
     - L
   * - st_freq
     - 24
     - F
   * - st_phase
     - 16
     - phi of the last measured block

All status counters reset to 0 with the core.
