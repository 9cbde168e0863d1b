{
  "top": "citron_bic",
  "files": [
    "rtl/bic_sync.v",
    "rtl/bic_clock_gate.v",
    "rtl/bic_reset_sync.v",
    "rtl/bic_clock_mux.v",
    "rtl/bic_sram_tp128x64.v",
    "rtl/bic_sram_tp64x64.v",
    "rtl/bic_sram_tp32x46.v",
    "rtl/bic_sram_sp128x64.v",
    "rtl/bic_framer.v",
    "rtl/bic_fft.v",
    "rtl/bic_binmul.v",
    "rtl/bic_coef_store.v",
    "rtl/bic_lockin.v",
    "rtl/bic_fitter.v",
    "rtl/bic_ifft.v",
    "rtl/bic_output.v",
    "rtl/bic_regs.v",
    "rtl/bic_cordic.v",
    "rtl/bic_divider.v",
    "rtl/bic_fitter_multiplier.v",
    "rtl/bic_lockin_derotator.v",
    "rtl/bic_rom_atan.v",
    "rtl/bic_rom_cosine.v",
    "rtl/bic_rom_reciprocal.v",
    "rtl/bic_rom_window.v",
    "rtl/bic_sdf_delay.v",
    "rtl/bic_sdf_position.v",
    "rtl/bic_sdf_saturate.v",
    "rtl/bic_sdf_stage.v",
    "rtl/bic_sdf_tags.v",
    "rtl/bic_cmul.v",
    "rtl/bic_cmul8.v",
    "rtl/bic_cmul_csa.v",
    "rtl/bic_prefix_add.v",
    "rtl/bic_cmul_rows.v",
    "rtl/bic_twiddle_128.v",
    "rtl/bic_twiddle_32.v",
    "rtl/citron_bic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_b",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "citron_bic_tb",
    "files": [
      "tb/citron_bic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=lockin",
      "+test=fitter",
      "+test=saturation",
      "+test=resets",
      "+test=switch",
      "+test=config",
      "+test=spans"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bic_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/fast.sdc",
      "constraints/slow.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}