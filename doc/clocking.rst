Clocking reference
==================

Clocks
------

The block has two clocks with no phase or frequency relation between them.
``clk`` drives every datapath register and the SRAMs. ``cfg_clk`` drives only
the configuration side of the register port in ``u_regs``. In scan shift both
run at 25 MHz.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Frequency
     - Period
     - Drives
   * - ``clk``
     - 127.5 MHz
     - 7.843 ns
     - datapath, SRAMs, core side of ``u_regs``
   * - ``cfg_clk``
     - 50 MHz
     - 20 ns
     - register port, shadow and committed sets

Clock gates are instances of ``tcr_clock_gate``, which holds one
``sg13g2_slgcp_1`` with its test enable tied to ``scan_mode``, so every gate is
open in scan mode. On its core side ``u_regs`` has one gate for the staging
set, the active set and the status snapshot. It opens only in a cycle that
captures a transferred set, makes a set active or samples the status inputs.

Resets
------

Both resets are active low and asserted asynchronously. Each is released
through its own ``tcr_reset_sync``, two flip-flops on its own clock, so the
logic of a domain leaves reset at the second rising edge of its clock after the
pin rises. The top makes ``rst_core_n`` from ``rst_n``, and ``u_regs`` makes
the configuration domain's reset from ``cfg_rst_n``. While ``scan_mode`` is
high each synchronizer passes its reset pin straight through. ``scan_mode``
must only fall while both resets are asserted.

.. list-table:: Resets
   :header-rows: 1
   :widths: 15 25 60

   * - Pin
     - Domain
     - Clears
   * - ``rst_n``
     - core (``clk``)
     - datapath, SRAM wrappers, active set, staging set, status snapshot and
       the core side of both handshakes
   * - ``cfg_rst_n``
     - configuration (``cfg_clk``)
     - register port, shadow set, committed copy, ``CLAMPED`` and the
       configuration side of both handshakes

Each reset is also synchronized into the other domain, where it sets a status
flag and returns that side of each handshake to idle.

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low no sample is accepted, both chip valids are low, every
SRAM enable and ``A_BIST_EN`` are low, and the active configuration outputs
hold their reset values. The register port keeps answering every transfer at
once. Configuration reads and writes complete, a read of a core status
register returns 0x80000000, and a commit loads the committed copy and is held
pending. ``CORE_RESET`` reads 1 from at most three ``cfg_clk`` edges after
``rst_n`` falls until at most three edges after it rises. When the core leaves
reset it asks for the committed copy, which then takes effect at once, with
``cfg_applied``, whatever the last commit's ``AT_STROBE`` said. This reload
needs no software action.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``cfg_rst_n`` is low ``cfg_ack`` stays low and no transfer begins. The
shadow set and the committed copy return to their reset values. The core keeps
its active set and runs on. It discards a set that it has captured but not yet
made active, and a set that waits for the frame strobe. ``CFG_RESET_SEEN``
reads 1 from the first transfer after the reset until a set takes effect in the
core, so software can tell that the core still runs on a set from before the
reset.

Both resets
~~~~~~~~~~~

Both domains return to their reset values. When both are out of reset the core
loads the committed copy, which now holds the reset values, and ``STATUS``
reads 0 once it has done so. The order in which the two resets rise does not
change the set that the core loads. It does change what ``STATUS`` reads until
the load has ended, as the Interface reference gives under Overlapping resets.

Reset length
~~~~~~~~~~~~

Each reset pin must stay low for at least 80 ns, which is four ``cfg_clk``
periods and more than ten ``clk`` periods, with both clocks running. The length
is set by the slower clock. A reset of one domain must be sampled low by the
other domain's synchronizer at two edges at least, which takes up to two
``cfg_clk`` periods (40 ns) for a core reset. The configuration side then drops
its requests at the next edge (60 ns). The fourth period lets the core side see
its requests low and its acknowledges return to idle before it leaves reset, so
that both handshakes restart from idle. Control registers must clear by their
asynchronous reset alone, and a data register without a reset must be
qualified by one that has it, so that no pipeline needs more clock edges than
the reset lasts. The two synchronizers without a reset (Crossings) are filled
by the two ``cfg_clk`` edges that every configuration reset of the minimum
length contains.

After ``cfg_rst_n`` rises, the port begins a transfer at the third
``cfg_clk`` edge at the earliest. A request already present then is served
normally, and so is one that arrives in the first cycle after that. Both see
the core as it was two edges earlier, as every later transfer does
(Interface reference, Overlapping resets).

Crossings
---------

Every signal that crosses between the domains is a single flip-flop output
that passes through a ``tcr_sync`` (two flip-flops) on the receiving clock,
except two data buses that a handshake holds still while they are read.

.. list-table:: Synchronized signals
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Signal
     - From
     - To
     - Reset value
     - Use
   * - ``commit_req``
     - ``cfg_clk``
     - ``clk``
     - 0
     - commit handshake request
   * - ``commit_ack``
     - ``clk``
     - ``cfg_clk``
     - 0
     - commit handshake acknowledge
   * - ``snapshot_req``
     - ``cfg_clk``
     - ``clk``
     - 0
     - snapshot handshake request
   * - ``snapshot_ack``
     - ``clk``
     - ``cfg_clk``
     - 0
     - snapshot handshake acknowledge
   * - ``apply_waiting``
     - ``clk``
     - ``cfg_clk``
     - 0
     - a set waits for the frame strobe (``COMMIT_PENDING``)
   * - ``need_load``
     - ``clk``
     - ``cfg_clk``
     - none
     - the core has not loaded a set since its reset (starts the reload)
   * - ``cfg_reset_seen``
     - ``clk``
     - ``cfg_clk``
     - 1
     - ``CFG_RESET_SEEN``
   * - ``rst_n`` pin
     - pin
     - ``cfg_clk``
     - none
     - ``CORE_RESET``, and the port's answers while the core is in reset
   * - configuration domain reset
     - ``cfg_clk``
     - ``clk``
     - 1
     - the core discards a set that a configuration reset may have disturbed

.. list-table:: Buses held by a handshake
   :header-rows: 1
   :widths: 28 12 12 48

   * - Bus
     - From
     - To
     - Held
   * - committed copy and ``AT_STROBE`` (235 bits)
     - ``cfg_clk``
     - ``clk``
     - from before ``commit_req`` rises until the transfer has ended
   * - status snapshot (136 bits), read through the address multiplexer
     - ``clk``
     - ``cfg_clk``
     - from the edge that raises ``snapshot_ack`` until ``snapshot_req``
       rises again

The synchronizers of ``rst_n`` and ``need_load`` (``u_regs.u_core_running_sync``
and ``u_regs.u_need_load_sync``) have no reset. They carry the state of the
core, which a configuration reset does not change, so they keep sampling
through that reset and hold the core's state when the port leaves it. A reset
value would stand in for that state during the first two transfers, and no
single value is right for a core that runs and for one that is held in reset
with its reload pending. The other synchronizers on ``cfg_clk`` keep their
reset. The acknowledges must start from idle, and ``apply_waiting`` is low at
the end of every configuration reset, since the core clears it when it sees
that reset. ``cfg_reset_seen`` reads 1 at the first two transfers by its reset
value, so that ``CFG_RESET_SEEN`` does not read 0 while a core that runs first
has yet to set it. Release 1.1 and earlier reset the synchronizers of ``rst_n``
and ``need_load`` to 1 and 0, core running and no load pending, and the
Interface reference gives the outcome in those releases under Overlapping
resets.

The constraints must bound the paths of both buses, and the paths into the
synchronizers' first flip-flops, to one ``clk`` period, with no hold check.

Commit handshake
~~~~~~~~~~~~~~~~

The commit transfer is a four-phase handshake that starts and ends with both
flags low.

1. The configuration side raises ``commit_req`` when no transfer runs (its own
   ``commit_req`` and the synchronized ``commit_ack`` are low), the core is out
   of reset, and a commit is pending or the core asks for a load.
2. When the core sees ``commit_req`` high it captures the committed copy into
   the staging set. It then waits four ``clk`` cycles. If ``commit_req`` stays
   high and the configuration domain stays out of reset in all four, it raises
   ``commit_ack`` and makes the set active at once, or marks it as waiting for
   the frame strobe. Otherwise it discards the set and waits for
   ``commit_req`` to fall.
3. When the configuration side sees ``commit_ack`` high it lowers
   ``commit_req`` and clears the pending commit.
4. When the core sees ``commit_req`` low it lowers ``commit_ack``. The
   transfer has ended when the configuration side sees ``commit_ack`` low.

The committed copy changes only while no transfer runs, or while the core is
in reset. In that case the same edge also lowers ``commit_req``. A reset of
either domain that could have disturbed the capture, and a request lowered at
the edge that changed the copy, reach the core's synchronizer output within
three ``clk`` edges, so the four cycles of step 2 always see them.

Snapshot handshake
~~~~~~~~~~~~~~~~~~

1. For a read of a core status register, the configuration side raises
   ``snapshot_req`` once the previous snapshot handshake has returned to idle.
2. When the core sees ``snapshot_req`` high it samples every status input into
   the snapshot and raises ``snapshot_ack`` at the same edge.
3. When the configuration side sees ``snapshot_ack`` high it loads the addressed
   field into ``cfg_rdata`` and lowers ``snapshot_req``. It acknowledges the read
   after four more ``cfg_clk`` cycles in which the core stays out of reset. If
   it sees the core in reset instead, it returns 0x80000000.
4. When the core sees ``snapshot_req`` low it lowers ``snapshot_ack``.

A reset in any cycle of a handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Resets during a handshake
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Handshake
     - Outcome
   * - core
     - commit
     - The configuration side lowers ``commit_req`` while it sees the core in
       reset and keeps the commit pending. The active set holds its reset
       values during the reset and then takes the committed copy whole.
   * - configuration
     - commit, before step 2 has ended
     - The core discards the set. The active set stays as it was.
   * - configuration
     - commit, after step 2
     - A set made active stays. A set that waits for the frame strobe is
       discarded.
   * - both
     - commit
     - The core loads the reset values after both resets.
   * - core
     - snapshot
     - The read returns 0x80000000, or the field sampled before the reset if
       the core was seen running through the four cycles of step 3.
   * - configuration
     - snapshot
     - The read is lost and both flags return to idle. The next read is
       served normally.

In every case the active set is either the set it held before or a set that
was committed, never a mix of the two, and a set that was written but not
committed never reaches it.
