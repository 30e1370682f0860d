Unit interfaces
===============

The top ``tcr`` instantiates the units below, with the instance names that the
floorplan uses. Every unit takes ``clk``, the core's synchronized reset
``rst_n`` (active low, asserted asynchronously) and ``scan_mode``, which opens
its clock gates. Buses that repeat per lane are packed with lane 0 in the low
bits. Widths follow the specification.

u_window (tcr_window)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - smp_valid, smp_i, smp_q
     - in
     - 1, 48, 48
     - sample port, registered in the unit's input register
   * - rd_sel
     - in
     - 48 LANES
     - select of read port p in bits [6p+5:6p], from u_timing's select registers
   * - in_valid
     - out
     - 1
     - the input register's valid (its samples are written this cycle)
   * - rd_data
     - out
     - 192 LANES
     - read port p in bits [24p+23:24p] as {I[11:0], Q[11:0]}, combinational
       from the select registers

u_lane0, u_lane1 (tcr_farrow)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - rd_data
     - in
     - 192
     - the lane's eight read ports, on-time taps 0 to 3 then midpoint taps
   * - sel_pos, sel_skip, sel_first
     - in
     - 1 each
     - a chip is present, it carries a skip mark, its Gardner error is 0;
       registered with the selects (T10)
   * - sel_mu_on, sel_mu_mid
     - in
     - 12 each
     - fractions of the on-time point and the midpoint (T10)
   * - out_pos, out_skip, out_first
     - out
     - 1 each
     - flags at the end of T5
   * - out_on_i, out_on_q, out_mid_i, out_mid_q
     - out
     - 16 each
     - interpolants y at the end of T5

u_timing (tcr_timing)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - in_valid
     - in
     - 1
     - from u_window
   * - lane_pos, lane_skip, lane_first
     - in
     - LANES each
     - the lanes' out_* flags
   * - lane_on_i, lane_on_q, lane_mid_i, lane_mid_q
     - in
     - 16 LANES each
     - the lanes' interpolants
   * - cfg_tl_t_nom, cfg_tl_kp, cfg_tl_ki
     - in
     - 22, 4, 5
     - active configuration
   * - rd_sel
     - out
     - 48 LANES
     - select registers
   * - sel_pos, sel_skip, sel_first
     - out
     - LANES each
     - per lane, registered with the selects
   * - sel_mu_on, sel_mu_mid
     - out
     - 12 LANES each
     - per lane, registered with the selects
   * - st_t, st_lag, st_slips, st_overruns
     - out
     - 22, 8, 16, 16
     - status

u_carrier (tcr_carrier)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - lane_pos, lane_skip
     - in
     - LANES each
     - the lanes' out_pos and out_skip, registered in the unit's transport
       stage one cycle ahead of K1
   * - lane_on_i, lane_on_q
     - in
     - 16 LANES each
     - the lanes' on-time interpolants, registered with lane_pos
   * - sel_pos, sel_skip
     - in
     - LANES each
     - u_timing's sel_pos and sel_skip: these chips enter K1 six cycles later,
       so the phase NCO can run three cycles ahead of the derotator
   * - frm_strobe
     - in
     - 1
     - port, registered in the unit
   * - out_q
     - in
     - 16
     - Q(c) from u_buffer: index of the slot-0 position shown at the chip port
       in this cycle, or of the next pair to be shown
   * - bist_hold
     - in
     - 1
     - BIST runs: the carrier returns to acquisition and stops its counter
   * - cfg_cl_kp, cfg_cl_ki, cfg_cl_f_init
     - in
     - 5, 5, 24
     - active configuration
   * - cfg_pl_len, cfg_pl_interval, cfg_pl_seq
     - in
     - 7, 12, 128
     - active configuration
   * - cfg_frm_delay, cfg_frm_offset, cfg_applied
     - in
     - 6, 16, 1
     - active configuration, and the pulse when a new set took effect
   * - frm_seen
     - out
     - 1
     - the registered strobe (a pulse in cycle t + 1), for a commit that waits
       for the strobe
   * - wr_pos, wr_skip, wr_pass, wr_seg_start
     - out
     - LANES each
     - per lane at the end of K2: a chip is present, it carries a skip mark
       (its index is two above the previous chip's), its class is pass, its
       position starts a segment (for a marked chip: the skipped position or
       the chip's own)
   * - wr_i, wr_q
     - out
     - 16 LANES each
     - derotated values z
   * - wr_n
     - out
     - 16
     - index of the chip in lane 0 (lane 1 holds wr_n + 1, or wr_n + 2 if it
       carries a skip mark)
   * - seg_len, seg_lp, seg_n
     - out
     - 13, 7, 12
     - N + Lp, Lp and N of the segment that starts, held until the next start
   * - blk_valid, blk_first, blk_phase
     - out
     - 1, 1, 16
     - a block was measured (pulse at the end of K3), it starts a chain, its
       phase phi
   * - st_state, st_offgrid, st_ongrid, st_freq, st_phase
     - out
     - 2, 16, 16, 24, 16
     - status

u_buffer (tcr_buffer)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - Port
     - Dir
     - Width
     - Meaning
   * - wr_*, seg_*, blk_*
     - in
     - as above
     - from u_carrier, registered at the unit's input in one cycle
   * - bist_en, bist_bank, bist_addr, bist_wen, bist_ren, bist_wdata
     - in
     - 1, 3, 9, 1, 1, 64
     - BIST port
   * - bist_rdata
     - out
     - 64
     - BIST read data
   * - bist_hold
     - out
     - 1
     - BIST runs (to u_carrier), high from one cycle after ``bist_en``
       rises until two cycles after it falls
   * - out_q
     - out
     - 16
     - Q(c), to u_carrier
   * - chp_valid, chp_pilot, chp_i, chp_q
     - out
     - LANES, LANES, 16 LANES, 16 LANES
     - chip port, registered

u_regs (tcr_regs)
-----------------

The register port and the active configuration, specified in the interface and
clocking references. Its core side gives every ``cfg_*`` field above and
``cfg_applied``, and takes every ``st_*`` field and ``frm_seen``.
