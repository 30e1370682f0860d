{
  "top": "tcr",
  "files": [
    "rtl/tcr_atan_rom.sv",
    "rtl/tcr_buffer.sv",
    "rtl/tcr_buffer_divider.sv",
    "rtl/tcr_buffer_marks.sv",
    "rtl/tcr_buffer_packer.sv",
    "rtl/tcr_buffer_ring.sv",
    "rtl/tcr_buffer_rotator.sv",
    "rtl/tcr_buffer_segments.sv",
    "rtl/tcr_buffer_unpacker.sv",
    "rtl/tcr_carrier.sv",
    "rtl/tcr_carrier_correlator.sv",
    "rtl/tcr_carrier_derotator.sv",
    "rtl/tcr_carrier_frame.sv",
    "rtl/tcr_carrier_loop_filter.sv",
    "rtl/tcr_carrier_nco.sv",
    "rtl/tcr_carrier_phase_detector.sv",
    "rtl/tcr_carrier_pilot.sv",
    "rtl/tcr_clock_gate.sv",
    "rtl/tcr_farrow.sv",
    "rtl/tcr_farrow_cubic.sv",
    "rtl/tcr_regs.sv",
    "rtl/tcr_reset_sync.sv",
    "rtl/tcr_sincos_rom.sv",
    "rtl/tcr_sram.sv",
    "rtl/tcr_sync.sv",
    "rtl/tcr_timing.sv",
    "rtl/tcr_timing_detector.sv",
    "rtl/tcr_timing_filter.sv",
    "rtl/tcr_timing_nco.sv",
    "rtl/tcr_timing_product.sv",
    "rtl/tcr_timing_select.sv",
    "rtl/tcr_window.sv",
    "rtl/tcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcr_tb",
    "files": [
      "tb/tcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slip",
      "+test=strobes",
      "+test=config",
      "+test=resets",
      "+test=restarts",
      "+test=closes +then=backlog",
      "+test=bist +then=reentry",
      "+test=intervals",
      "+test=limits",
      "+test=skipped",
      "+test=overlaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
