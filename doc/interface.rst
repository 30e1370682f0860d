Interface reference
===================

The block has one core clock, ``clk`` at 127.5 MHz, which times every port but
the register port, and the register port's own ``cfg_clk`` at 50 MHz. Port
budgets are given at the block's pins and count from the mean arrival of the
clock at the port registers. Every input has a register right behind its pin
and every output comes straight from a register.

Samples
-------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``smp_valid``
     - in
     - 1
     - the four samples of this cycle are valid
   * - ``smp_i``, ``smp_q``
     - in
     - 48 each
     - sample k (k = 0 earliest) in bits [12k+11:12k], 12-bit signed

The samples are on ``clk`` with an input budget of 3.1 ns (they arrive at most
3.1 ns after the clock edge, and hold to the next edge). There is no ready:
``smp_valid`` may be high in any cycle, and the input must carry at least 2.0
samples per chip on average. At LANES = 1 the input must also carry at most one
chip per cycle on average, so at 2.0 samples per chip ``smp_valid`` is high in
at most half the cycles. While ``rst_n`` is low, and until its
synchronized release, no sample is accepted. The first sample accepted after a
core reset is the one of the first cycle whose ``smp_valid`` the input register
captures after the release.

Chips
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``chp_valid``
     - out
     - 2
     - slot s holds a chip
   * - ``chp_pilot``
     - out
     - 2
     - the chip of slot s is a pilot chip
   * - ``chp_i``, ``chp_q``
     - out
     - 32 each
     - slot s in bits [16s+15:16s], 16-bit signed, in units of 1/8 of an
       input LSB

The chips are on ``clk`` with an output budget of 3.5 ns. Slot 0 carries the
earlier chip. ``chp_valid`` is 11 while a pair is shown and 00 otherwise; the
despreader takes every pair that is shown, since there is no ready. Both
valids are low while ``rst_n`` is low and while BIST runs. At LANES = 1 the
port has slot 0 alone (``chp_valid`` and ``chp_pilot`` of one bit, ``chp_i``
and ``chp_q`` of 16 bits), and shows at most one chip per cycle, in ring
order.

Frame strobe
------------

``frm_strobe`` is on ``clk`` with an input budget of 3.1 ns. A strobe is one
cycle high and refers to the chip shown in slot 0 ``FRM_DELAY`` cycles earlier
(specification, Frame strobe). Strobes during the core reset, while BIST runs,
and while an earlier strobe is being decided are ignored.

SRAM BIST port
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bist_en``
     - in
     - 1
     - BIST mode, a level
   * - ``bist_bank``
     - in
     - 3
     - SRAM k of the access (pair k >> 1, half k & 1)
   * - ``bist_addr``
     - in
     - 9
     - row of the access
   * - ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - one-cycle write or read strobe
   * - ``bist_wdata``
     - in
     - 64
     - write data
   * - ``bist_rdata``
     - out
     - 64
     - read data

The BIST port is on ``clk``, with an input and output budget of 3.9 ns. When
``bist_en`` rises, everything in the buffer that has not been shown is
discarded, the chip valids are low from the third cycle with ``bist_en``
high, and the carrier returns to acquisition. A ``bist_en`` that is high when
the core leaves reset counts as rising in the core's first cycle. Each SRAM wrapper then keeps the
macro's access rule (no access in the cycle before and after A_BIST_EN
changes), so the first access may be made in the fourth cycle with ``bist_en``
high, not earlier; an earlier access is dropped. A ``bist_en`` that is low
for one cycle only, after it has been high for two cycles in a row since it
was last low for two, leaves the wrappers in BIST mode, and accesses may then
be made from the second cycle with ``bist_en`` high. A read strobe in cycle c gives
its data on ``bist_rdata`` from cycle c + 4, held until the next read strobe,
also after ``bist_en`` falls. The read comes back through the functional bank
multiplexer. When ``bist_en`` falls, the wrappers switch back in the same way.
The buffer restarts with an empty ring in the fifth cycle with ``bist_en``
low, with the first chip that enters K1 after the first cycle with ``bist_en``
low. The chips before it are dropped, and the position index keeps counting
them.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - static test mode: opens every clock gate through its test pin and
       replaces each synchronized reset by its pin
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chain inputs and outputs; chain 7 holds the ``cfg_clk`` flops, chains
       0 to 6 the ``clk`` flops

``scan_mode`` is low in application. In scan shift both clocks run at 25 MHz
and the scan ports have budgets of half that period. In application
``scan_en`` has an input budget of 1.0 ns on ``clk``, since its own tree to
every flop takes most of the period. ``scan_mode`` may change only
while both resets are asserted. ``scan_out`` is driven low in the RTL and by
the chains once they are stitched in the layout.

Clocks and resets
-----------------

``clk``, ``cfg_clk``, ``rst_n`` and ``cfg_rst_n`` are specified in the
clocking reference.

Register port
-------------

The register port is a request and acknowledge slave on ``cfg_clk``. The port
samples its inputs and launches its outputs on the rising edge of ``cfg_clk``,
and the inputs must be stable from 10 ns after that edge until the next one.
The port's logic and the shadow and committed sets are reset by ``cfg_rst_n``.
The clocking reference gives the resets, their lengths and the crossings to
the core.

.. list-table:: Register port signals
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cfg_clk``
     - in
     - 1
     - port clock, 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low
   * - ``cfg_req``
     - in
     - 1
     - request, held high by the master until it samples ``cfg_ack`` high
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - register address, one address for each 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge, a registered pulse of one ``cfg_clk`` cycle
   * - ``cfg_rdata``
     - out
     - 32
     - read data, registered, valid in the cycle in which ``cfg_ack`` is high

Transfers
~~~~~~~~~

A transfer begins at the first rising edge of ``cfg_clk`` that samples
``cfg_req`` high while ``cfg_ack`` is low. From that edge until the edge at
which it samples ``cfg_ack`` high, the master keeps ``cfg_req`` high and
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` unchanged. The port raises
``cfg_ack`` for exactly one cycle per transfer. In that cycle ``cfg_rdata``
holds the data of a read. A write leaves ``cfg_rdata`` unchanged. The port
ignores ``cfg_req`` in the cycle in which ``cfg_ack`` is high, so the master can
drop ``cfg_req`` after the acknowledging edge or present its next transfer at
once with ``cfg_req`` still high.

Edges are counted from the edge that begins the transfer, which is edge 1. A
transfer that is answered at once is acknowledged at edge 1 (``cfg_ack`` is
high in the cycle after it), and the master samples ``cfg_ack`` at edge 2.
Every transfer is answered at once except these two:

- a write to ``COMMIT`` while an earlier commit or a reload is still being
  transferred to the core,
- a read of a core status register while the core runs.

With both clocks at their nominal periods each of them is acknowledged at
edge 12 at the latest. While ``cfg_rst_n`` is low, and until its synchronized
release, ``cfg_ack`` stays low and no transfer begins. A transfer that a
configuration reset interrupts is lost and must be repeated.

Registers
---------

Register map
~~~~~~~~~~~~

Bits not listed are read as 0 and ignored on writes. A read of an unmapped
address returns 0 and a write to it is ignored; both are answered at once.
``RW`` registers belong to the shadow set and read back the value written,
before any range limit. ``RO`` registers ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 16 9 13 8 45

   * - Address
     - Register
     - Bits
     - Reset
     - Access
     - Contents
   * - 0x00
     - ``TL_T_NOM``
     - [21:0]
     - 0x200000
     - RW
     - nominal samples per chip, unsigned 2.20
   * - 0x01
     - ``TL_KP``
     - [3:0]
     - 2
     - RW
     - timing loop proportional shift
   * - 0x02
     - ``TL_KI``
     - [4:0]
     - 7
     - RW
     - timing loop integral shift
   * - 0x03
     - ``CL_KP``
     - [4:0]
     - 11
     - RW
     - carrier loop proportional shift
   * - 0x04
     - ``CL_KI``
     - [4:0]
     - 13
     - RW
     - carrier loop integral shift
   * - 0x05
     - ``CL_F_INIT``
     - [23:0]
     - 0
     - RW
     - initial carrier frequency word, signed (read without sign extension)
   * - 0x06
     - ``PL_LEN``
     - [6:0]
     - 36
     - RW
     - pilot block length in chips
   * - 0x07
     - ``PL_INTERVAL``
     - [11:0]
     - 1440
     - RW
     - data chips between pilot blocks
   * - 0x08 to 0x0B
     - ``PL_SEQ0`` to ``PL_SEQ3``
     - [31:0]
     - 0
     - RW
     - pilot sequence, ``PL_SEQn`` holds bits [32n+31:32n]
   * - 0x0C
     - ``FRM_DELAY``
     - [5:0]
     - 0
     - RW
     - frame strobe delay in cycles
   * - 0x0D
     - ``FRM_OFFSET``
     - [15:0]
     - 0
     - RW
     - frame strobe offset in chips, signed (read without sign extension)
   * - 0x10
     - ``COMMIT``
     - [0]
     - 0
     - WO
     - a write commits the shadow set; bit 0 is ``AT_STROBE``; reads return 0
   * - 0x11
     - ``STATUS``
     - [3:0]
     - see below
     - RO, W1C
     - port and transfer status
   * - 0x20
     - ``ST_STATE``
     - [1:0]
     - 0
     - RO
     - ``st_state``
   * - 0x21
     - ``ST_SLIPS``
     - [15:0]
     - 0
     - RO
     - ``st_slips``
   * - 0x22
     - ``ST_OVERRUNS``
     - [15:0]
     - 0
     - RO
     - ``st_overruns``
   * - 0x23
     - ``ST_OFFGRID``
     - [15:0]
     - 0
     - RO
     - ``st_offgrid``
   * - 0x24
     - ``ST_ONGRID``
     - [15:0]
     - 0
     - RO
     - ``st_ongrid``
   * - 0x25
     - ``ST_T``
     - [21:0]
     - 0x200000
     - RO
     - ``st_t``
   * - 0x26
     - ``ST_LAG``
     - [7:0]
     - 0xFD
     - RO
     - ``st_lag``
   * - 0x27
     - ``ST_FREQ``
     - [23:0]
     - 0
     - RO
     - ``st_freq``
   * - 0x28
     - ``ST_PHASE``
     - [15:0]
     - 0
     - RO
     - ``st_phase``

The core status registers 0x20 to 0x28 also carry ``CORE_RESET`` in bit 31.
A read of one of them while the core is in reset returns 0x80000000.

Range limits
~~~~~~~~~~~~

Three fields have a range narrower than their width. When a commit loads the
committed copy, a value below its range is replaced by the lower limit and a
value above it by the upper limit, and ``CLAMPED`` is set. The shadow register
keeps the value as written. Every other field takes its whole width.

.. list-table:: Range limits
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Lower limit
     - Upper limit
   * - ``TL_T_NOM``
     - 0x1C0000 (1.75)
     - 0x240000 (2.25)
   * - ``PL_LEN``
     - 8
     - 64
   * - ``PL_INTERVAL``
     - 64
     - 3000

STATUS
~~~~~~

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 22 12 58

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``CORE_RESET``
     - RO
     - the core is in reset, as seen through a synchronizer on ``cfg_clk``
   * - 1
     - ``COMMIT_PENDING``
     - RO
     - a commit or the reload after a core reset has not yet ended its
       transfer to the core, or its set waits for the frame strobe
   * - 2
     - ``CLAMPED``
     - W1C
     - a commit replaced an out-of-range value; set until a write with bit 2
       high
   * - 3
     - ``CFG_RESET_SEEN``
     - RO
     - the core has seen a configuration reset since a set last took effect

After a configuration reset alone ``STATUS`` reads 0x8, and after both resets
it reads 0x0 once the core has loaded its set. ``CORE_RESET`` and
``CFG_RESET_SEEN`` are read through synchronizers, so each follows its cause
within three ``cfg_clk`` cycles. ``COMMIT_PENDING`` falls at most seven
``cfg_clk`` cycles after the set takes effect, with both clocks at their
nominal periods.

Overlapping resets
~~~~~~~~~~~~~~~~~~

When ``cfg_rst_n`` and ``rst_n`` are low together, ``STATUS`` depends on the
order in which they rise. Edges here are the rising edges of ``cfg_clk``
counted from the rise of ``cfg_rst_n``, so the first transfer can begin at
edge 3. The synchronizers that carry ``rst_n`` and the core's load request to
``cfg_clk`` have no reset and keep sampling through the configuration reset
(clocking reference, Crossings). A ``STATUS`` read that begins at edge n
therefore shows the core as it was at edge n - 2, from the first transfer on:

- ``CORE_RESET`` reads 1 if ``rst_n`` was low at edge n - 2.
- ``COMMIT_PENDING`` reads 1 until the reload of the committed copy has
  ended. The reload is pending at edge 1 in every order, so the bit reads 1
  from the first transfer.
- ``CFG_RESET_SEEN`` reads 1 at edges 3 and 4, by the reset value of its
  synchronizer. From edge 5 on it reads 1 until the reload has taken effect if
  the core ran first, and 0 otherwise.

The core leaves reset at the second ``clk`` edge after ``rst_n`` rises, and
the configuration side at the second ``cfg_clk`` edge after ``cfg_rst_n``
rises. The core has run first when a ``clk`` edge falls after its own release
and before that of the configuration side, so that the core sees the
configuration side still in reset. With both clocks at their nominal periods
this is certain when ``rst_n`` rises 4 ns or more before ``cfg_rst_n``, and it
never happens when ``rst_n`` rises 25 ns or more after. ``rst_n`` is high at
edge n when it rises at most 20(n - 1) ns after ``cfg_rst_n``, and low when it
rises 20n ns or more after, so it is high at edge 3 at 40 ns and low at 60 ns.
Between these figures the outcome depends on the phase of the two clocks.

.. list-table:: STATUS after overlapping resets
   :header-rows: 1
   :widths: 25 20 20 35

   * - Release
     - ``CORE_RESET``
     - ``CFG_RESET_SEEN``
     - ``STATUS`` by edge
   * - ``rst_n`` 4 ns or more before ``cfg_rst_n``
     - 0 throughout
     - 1 until the reload has taken effect
     - 0xA until the reload has taken effect, then 0x2 until the reload has
       ended, then 0x0
   * - Both on the same edge
     - 0 throughout
     - 1 until the reload has taken effect if the core ran first, else at
       edges 3 and 4 only
     - as in the first row if the core ran first, else 0xA at edges 3 and 4,
       then 0x2, then 0x0
   * - ``cfg_rst_n`` first, ``rst_n`` high at edge 3
     - 1 at edge 3 if ``rst_n`` was low at edge 1, and at edge 4 if it was
       low at edge 2, else 0
     - 1 at edges 3 and 4 only, or as in the first row if the core ran
       first
     - 0xB at edge 3 or 4 where ``CORE_RESET`` reads 1 and 0xA where it
       reads 0, then 0x2, then 0x0, or from edge 5 on as in the first row
   * - ``cfg_rst_n`` first, ``rst_n`` low at edge 3, which includes a
       configuration reset asserted and released inside a held core reset
     - 1 from edge 3 until at most three edges after ``rst_n`` rises
     - 1 at edges 3 and 4 only
     - 0xB at edges 3 and 4, then 0x3, then 0x2, then 0x0

Software that waits after a configuration reset until ``CORE_RESET`` and
``COMMIT_PENDING`` both read 0 therefore waits until the core runs on the set
that it reloaded, in every order.

Release 1.1 and earlier reset these two synchronizers to core running and no
load pending. In those releases a ``STATUS`` read that begins at edge 3 or 4
returns 0x8 whatever the state of the core, a read of a core status register
begun there with ``rst_n`` low at edge 3 is acknowledged at edge 5, and a
commit begun at edge 4 with ``rst_n`` high at edge 1 is acknowledged at once,
ahead of the reload. Release 1.2 took the two resets out by an ECO of release
1.1's layout, and the RTL now carries the same change.

The port answers as given under Requests that meet, from the first transfer
on. A read of a core status register that begins at edge n returns 0x80000000
at once if ``rst_n`` was low at edge n - 2, and takes a snapshot otherwise.

The port starts the reload at the first edge n from edge 3 on at which
``rst_n`` was high at edge n - 2 and no commit begins. That is edge 3 when
``rst_n`` rose before edge 1 and the first transfer is not a commit. A commit
that begins before the reload has started is loaded into the committed copy at
once, and the reload carries its set. A commit that begins after the reload has
started waits for the reload to end, as under Requests that meet, and then
takes effect as any commit, by its own ``AT_STROBE``.

The registers end alike in every order. The shadow set and the committed copy
take their reset values from the configuration reset, and the staging and
active sets hold theirs while the core is in reset. Once both sides are out of
reset the core loads the committed copy whole, at once and with
``cfg_applied``, whatever ``AT_STROBE`` says. That copy holds the reset values,
or the set of a commit that began before the reload started. ``STATUS`` then
reads 0x0.

Active configuration
~~~~~~~~~~~~~~~~~~~~

The core side of ``u_regs`` presents the active set as one output for each
field, on ``clk``. Each output is a register. All of them change together, at
one ``clk`` edge, and ``cfg_applied`` is high in the cycle that follows that
edge, the first cycle in which the new values stand. The outputs take their
reset values while the core is in reset.

.. list-table:: Active configuration outputs
   :header-rows: 1
   :widths: 30 12 58

   * - Port
     - Width
     - Field
   * - ``cfg_tl_t_nom``
     - 22
     - ``TL_T_NOM`` after its range limit
   * - ``cfg_tl_kp``, ``cfg_tl_ki``
     - 4, 5
     - ``TL_KP``, ``TL_KI``
   * - ``cfg_cl_kp``, ``cfg_cl_ki``
     - 5, 5
     - ``CL_KP``, ``CL_KI``
   * - ``cfg_cl_f_init``
     - 24
     - ``CL_F_INIT``
   * - ``cfg_pl_len``, ``cfg_pl_interval``
     - 7, 12
     - ``PL_LEN``, ``PL_INTERVAL`` after their range limits
   * - ``cfg_pl_seq``
     - 128
     - ``PL_SEQ3`` to ``PL_SEQ0``
   * - ``cfg_frm_delay``, ``cfg_frm_offset``
     - 6, 16
     - ``FRM_DELAY``, ``FRM_OFFSET``
   * - ``cfg_applied``
     - 1
     - a new set took effect at the last edge

Commit
~~~~~~

Writes to the ``RW`` registers only change the shadow set. A write to
``COMMIT`` loads the shadow set, after the range limits, into the committed
copy at the edge that acknowledges the write, and starts its transfer to the
core. The core holds the transferred set in a staging set until it takes
effect.

With ``AT_STROBE`` = 0 the set takes effect at a ``clk`` edge at most one
``cfg_clk`` period plus seven ``clk`` periods (74.9 ns) after the edge that
acknowledged the commit. With ``AT_STROBE`` = 1 it is staged by the same time,
and takes effect at the first ``clk`` edge after that which samples
``frm_strobe_seen`` high. Since ``frm_seen`` pulses in cycle t + 1 for a strobe
in cycle t, the new set stands from cycle t + 2. A strobe that comes before the
set is staged does not count for it.

The core only ever loads the committed copy, as a whole. A write to the shadow
set after a commit, or during its transfer, reaches the core only with the next
commit, and the reload after a core reset also takes the committed copy.

Status snapshot
~~~~~~~~~~~~~~~

A read of a core status register while the core runs takes a new snapshot of
every ``st_*`` input in one ``clk`` cycle and returns the addressed field. The
snapshot is taken after the edge that begins the read and before the edge that
acknowledges it, so each read returns a value that the input held during the
read. Two reads return fields of two different snapshots.

Requests that meet
~~~~~~~~~~~~~~~~~~

The port serves one transfer at a time. The commit transfer and the status
snapshot run on their own handshakes, so a transfer in progress in one does not
delay the other.

.. list-table:: Meeting requests
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Write to a shadow register while a commit is transferred
     - Acknowledged at once. The shadow set changes, the set in transfer does
       not.
   * - Commit while an earlier commit or a reload is transferred
     - The acknowledge waits until that transfer has ended (edge 12 at the
       latest). The committed copy is then loaded and a new transfer starts.
   * - Commit while a set waits for the frame strobe
     - The new set replaces the waiting one, which never takes effect. A new
       set with ``AT_STROBE`` = 0 takes effect at once.
   * - Frame strobe in the cycle in which the core captures a newer set
     - The waiting set takes effect at that strobe, and the newer set follows
       by its own ``AT_STROBE``.
   * - Read of a status register while a commit is transferred
     - Served normally. Either may finish first.
   * - Two status reads back to back
     - The second waits until the first snapshot handshake has returned to
       idle, within the bound of edge 12.
   * - Read of a status register while the core is in reset
     - Answered at once with 0x80000000, also in the first transfers after a
       configuration reset (Overlapping resets).
   * - Read or write of a configuration register while the core is in reset
     - Served normally, at once.
   * - Commit while the core is in reset
     - Answered at once. The committed copy is loaded, ``COMMIT_PENDING`` is
       set, and the core loads the set when its reset ends, at once whatever
       ``AT_STROBE`` says.
   * - Clearing ``CLAMPED`` and a clamping commit
     - They cannot meet, because the flag is set at the edge that acknowledges
       the commit.

The outcome of a reset during any of these is given in the clocking reference.
