{
  "top": "korhogo_acq",
  "files": [
    "rtl/korhogo_pkg.sv",
    "rtl/korhogo_sync.sv",
    "rtl/korhogo_clock_gate.sv",
    "rtl/korhogo_sram_1p.sv",
    "rtl/korhogo_sram_2p.sv",
    "rtl/korhogo_clkrst.sv",
    "rtl/korhogo_regs.sv",
    "rtl/korhogo_seq.sv",
    "rtl/korhogo_capture.sv",
    "rtl/korhogo_fft_rom_128.sv",
    "rtl/korhogo_fft_rom_32.sv",
    "rtl/korhogo_fft_twiddle.sv",
    "rtl/korhogo_fft_w8.sv",
    "rtl/korhogo_fft_power.sv",
    "rtl/korhogo_fft_stage_flop.sv",
    "rtl/korhogo_fft_stage_sram.sv",
    "rtl/korhogo_fft_lane.sv",
    "rtl/korhogo_power.sv",
    "rtl/korhogo_peak.sv",
    "rtl/korhogo_fll.sv",
    "rtl/korhogo_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "korhogo_tb",
    "files": [
      "model/korhogo_model.sv",
      "tb/korhogo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/rounding_records.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=fll",
      "+test=resets",
      "+test=window",
      "+test=edges",
      "+test=saturate",
      "+test=dcexcl",
      "+test=axireset",
      "+test=adcgap",
      "+test=registers",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/korhogo_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
