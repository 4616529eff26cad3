{
  "top": "dd_tracker",
  "files": [
    "build/eco2/rtl/dd_pkg.sv",
    "build/eco2/rtl/axi_slave.sv",
    "build/eco2/rtl/bcast_relay.sv",
    "build/eco2/rtl/bcast_seq.sv",
    "build/eco2/rtl/beat_decoder.sv",
    "build/eco2/rtl/clk_div2.sv",
    "build/eco2/rtl/clock_gate.sv",
    "build/eco2/rtl/code_mult.sv",
    "build/eco2/rtl/code_store.sv",
    "build/eco2/rtl/corr_part.sv",
    "build/eco2/rtl/dd_tracker.sv",
    "build/eco2/rtl/fft256.sv",
    "build/eco2/rtl/fft_butterfly.sv",
    "build/eco2/rtl/fft_delay_line.sv",
    "build/eco2/rtl/fft_delay_sram.sv",
    "build/eco2/rtl/fft_delay_sram_paired.sv",
    "build/eco2/rtl/fft_stage.sv",
    "build/eco2/rtl/fft_twiddle_multiply.sv",
    "build/eco2/rtl/frame_tracker.sv",
    "build/eco2/rtl/map_accum.sv",
    "build/eco2/rtl/map_reader.sv",
    "build/eco2/rtl/meas_out.sv",
    "build/eco2/rtl/nbr_relay.sv",
    "build/eco2/rtl/nbr_xchg.sv",
    "build/eco2/rtl/offset_divider.sv",
    "build/eco2/rtl/peak_chain.sv",
    "build/eco2/rtl/peak_interp.sv",
    "build/eco2/rtl/peak_merge.sv",
    "build/eco2/rtl/peak_track.sv",
    "build/eco2/rtl/quarter_mixer.sv",
    "build/eco2/rtl/read_arbiter.sv",
    "build/eco2/rtl/reg_file.sv",
    "build/eco2/rtl/reset_ctrl.sv",
    "build/eco2/rtl/sample_intake.sv",
    "build/eco2/rtl/sample_ring.sv",
    "build/eco2/rtl/spectrum_buf.sv",
    "build/eco2/rtl/split_multiplier.sv",
    "build/eco2/rtl/sram_1r1w_128x64.sv",
    "build/eco2/rtl/sram_1r1w_64x64.sv",
    "build/eco2/rtl/sram_1rw_256x128.sv",
    "build/eco2/rtl/sram_1rw_256x32.sv",
    "build/eco2/rtl/track_predict.sv",
    "build/eco2/rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dd_tracker_tb",
    "files": [
      "build/eco2/tb/dd_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/tests/cases/",
      "+test=hold_readout +cases=build/eco2/tests/cases/",
      "+test=reset_core +cases=build/eco2/tests/cases/",
      "+test=reset_axi +cases=build/eco2/tests/cases/",
      "+test=reset_power +seed=3 +cases=build/eco2/tests/cases/",
      "+test=reset_power +seed=6 +cases=build/eco2/tests/cases/",
      "+test=reset_sweep +cases=build/eco2/tests/cases/",
      "+test=saturation +cases=build/eco2/tests/cases/",
      "+test=map_edges +cases=build/eco2/tests/cases/",
      "+test=backpressure +cases=build/eco2/tests/cases/",
      "+test=full_scale +cases=build/eco2/tests/cases/",
      "+test=exchange +cases=build/eco2/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/model/tracker_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "corr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dd_tracker_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
