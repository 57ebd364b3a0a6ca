{
  "top": "erft_hdr",
  "files": [
    "rtl/erft_pkg.sv",
    "rtl/hdr_sync2.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_regs.sv",
    "rtl/hdr_cfg_core.sv",
    "rtl/hdr_event_tx.sv",
    "rtl/hdr_delay.sv",
    "rtl/hdr_sram_1024x64.sv",
    "rtl/hdr_sram_1024x32.sv",
    "rtl/hdr_running_sum.sv",
    "rtl/hdr_pixel_in.sv",
    "rtl/hdr_frame_ctrl.sv",
    "rtl/hdr_guide.sv",
    "rtl/hdr_weight.sv",
    "rtl/hdr_first_pass.sv",
    "rtl/hdr_srt_digit.sv",
    "rtl/hdr_divider.sv",
    "rtl/hdr_divide_25.sv",
    "rtl/hdr_coef.sv",
    "rtl/hdr_second_pass.sv",
    "rtl/hdr_expo_delay.sv",
    "rtl/hdr_blend.sv",
    "rtl/erft_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "hclk",
      "period_ns": 15.151,
      "target_ns": 15.151
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erft_hdr_tb",
    "files": [
      "tb/erft_ref_pkg.sv",
      "tb/erft_hdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=blanking +seed=2",
      "+test=slope_clamp +seed=3",
      "+test=commit_idle +seed=4",
      "+test=bank_reset +seed=5",
      "+test=framing +seed=6",
      "+test=resets +seed=7",
      "+test=ahb +seed=8",
      "+test=events +seed=9",
      "+test=scenes +seed=10",
      "+test=tiny_frames +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/erft_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/erft_hdr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
