{
  "top": "corr_part",
  "files": [
    "rtl/dd_pkg.sv",
    "rtl/bcast_relay.sv",
    "rtl/beat_decoder.sv",
    "rtl/clock_gate.sv",
    "rtl/code_mult.sv",
    "rtl/corr_part.sv",
    "rtl/fft256.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_delay_sram_paired.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle_multiply.sv",
    "rtl/frame_tracker.sv",
    "rtl/map_accum.sv",
    "rtl/map_reader.sv",
    "rtl/nbr_xchg.sv",
    "rtl/peak_chain.sv",
    "rtl/peak_track.sv",
    "rtl/quarter_mixer.sv",
    "rtl/read_arbiter.sv",
    "rtl/spectrum_buf.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/sram_1rw_256x32.sv",
    "rtl/twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dd_tracker_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/bcast_seq.sv",
      "rtl/clk_div2.sv",
      "rtl/code_store.sv",
      "rtl/dd_tracker.sv",
      "rtl/meas_out.sv",
      "rtl/nbr_relay.sv",
      "rtl/offset_divider.sv",
      "rtl/peak_interp.sv",
      "rtl/peak_merge.sv",
      "rtl/reg_file.sv",
      "rtl/reset_ctrl.sv",
      "rtl/sample_intake.sv",
      "rtl/sample_ring.sv",
      "rtl/sram_1rw_256x128.sv",
      "rtl/track_predict.sv",
      "tb/dd_tracker_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_corr1",
    "plusargs": [
      "+test=workload",
      "+test=hold_readout",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_power +seed=3",
      "+test=reset_power +seed=6",
      "+test=reset_sweep",
      "+test=saturation",
      "+test=map_edges",
      "+test=backpressure",
      "+test=full_scale",
      "+test=exchange"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tracker_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/corr_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
