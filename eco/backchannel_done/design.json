{
  "top": "mookaite_chip",
  "files": [
    "build/eco/backchannel_done/src/rtl/synchronizer.v",
    "build/eco/backchannel_done/src/rtl/reset_synchronizer.v",
    "build/eco/backchannel_done/src/rtl/clock_gate.v",
    "build/eco/backchannel_done/src/rtl/clock_mux.v",
    "build/eco/backchannel_done/src/rtl/edge_vote.v",
    "build/eco/backchannel_done/src/rtl/phase_loop.v",
    "build/eco/backchannel_done/src/rtl/bit_picker.v",
    "build/eco/backchannel_done/src/rtl/cdr.v",
    "build/eco/backchannel_done/src/rtl/frame_gearbox.v",
    "build/eco/backchannel_done/src/rtl/frame_decoder.v",
    "build/eco/backchannel_done/src/rtl/line_writer.v",
    "build/eco/backchannel_done/src/rtl/backchannel_framer.v",
    "build/eco/backchannel_done/src/rtl/echo_canceller.v",
    "build/eco/backchannel_done/src/rtl/link.v",
    "build/eco/backchannel_done/src/rtl/ring_reset_control.v",
    "build/eco/backchannel_done/src/rtl/line_buffer_ram.v",
    "build/eco/backchannel_done/src/rtl/line_reader.v",
    "build/eco/backchannel_done/src/rtl/output_arbiter.v",
    "build/eco/backchannel_done/src/rtl/spi_slave.v",
    "build/eco/backchannel_done/src/rtl/register_file.v",
    "build/eco/backchannel_done/src/rtl/mookaite_core.v",
    "build/eco/backchannel_done/src/rtl/coax_frontend.v",
    "build/eco/backchannel_done/src/rtl/mookaite_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 17.391,
      "target_ns": 17.391
    },
    {
      "port": "out_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mookaite_tb",
    "files": [
      "build/eco/backchannel_done/src/model/mookaite_model.sv",
      "build/eco/backchannel_done/src/tb/frontend_stimulus_pkg.sv",
      "build/eco/backchannel_done/src/tb/mookaite_bench_pkg.sv",
      "views/coax_frontend_model.sv",
      "build/eco/backchannel_done/src/tb/mookaite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=bit_errors",
      "+test=frame_lock",
      "+test=backchannel +done=frames",
      "+test=spi +done=registers",
      "+test=resets +done=resets",
      "+test=alignment",
      "+test=frame_end",
      "+test=echo",
      "+test=round_robin",
      "+test=test_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/backchannel_done/src/model/mookaite_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "coax_frontend"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}