{
  "top": "centaury_prs",
  "files": [
    "rtl/prs_pkg.sv",
    "rtl/centaury_prs.sv",
    "rtl/prs_accumulator.sv",
    "rtl/prs_back.sv",
    "rtl/prs_clock_gate.sv",
    "rtl/prs_combine_buffer.sv",
    "rtl/prs_combiner.sv",
    "rtl/prs_config.sv",
    "rtl/prs_descramble.sv",
    "rtl/prs_detector.sv",
    "rtl/prs_egress.sv",
    "rtl/prs_fft.sv",
    "rtl/prs_fft_column.sv",
    "rtl/prs_fft_column_control.sv",
    "rtl/prs_fft_commutator.sv",
    "rtl/prs_fft_copies.sv",
    "rtl/prs_fft_counter.sv",
    "rtl/prs_fft_delay_line.sv",
    "rtl/prs_fft_twiddle.sv",
    "rtl/prs_fft_twiddle_rom.sv",
    "rtl/prs_front.sv",
    "rtl/prs_gold.sv",
    "rtl/prs_ingress.sv",
    "rtl/prs_power.sv",
    "rtl/prs_sequencer.sv",
    "rtl/prs_sram_1p.sv",
    "rtl/prs_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "centaury_prs_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/centaury_prs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +ready=high",
      "+case=lte",
      "+case=nr",
      "+case=extremes",
      "+case=saturation",
      "+case=windows +ready=toggle",
      "+case=order +ready=random +seed=1",
      "+case=reset +ready=random +seed=3",
      "+case=reset +ready=high",
      "+case=random +ready=toggle",
      "+case=random +ready=random +seed=7",
      "+case=count +ready=toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_profile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
