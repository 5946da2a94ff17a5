{
  "top": "mookaite_chip",
  "files": [
    "build/metal/bc_control/src/rtl/synchronizer.v",
    "build/metal/bc_control/src/rtl/reset_synchronizer.v",
    "build/metal/bc_control/src/rtl/clock_gate.v",
    "build/metal/bc_control/src/rtl/clock_mux.v",
    "build/metal/bc_control/src/rtl/edge_vote.v",
    "build/metal/bc_control/src/rtl/phase_loop.v",
    "build/metal/bc_control/src/rtl/bit_picker.v",
    "build/metal/bc_control/src/rtl/cdr.v",
    "build/metal/bc_control/src/rtl/frame_gearbox.v",
    "build/metal/bc_control/src/rtl/frame_decoder.v",
    "build/metal/bc_control/src/rtl/line_writer.v",
    "build/metal/bc_control/src/rtl/backchannel_framer.v",
    "build/metal/bc_control/src/rtl/echo_canceller.v",
    "build/metal/bc_control/src/rtl/link.v",
    "build/metal/bc_control/src/rtl/ring_reset_control.v",
    "build/metal/bc_control/src/rtl/line_buffer_ram.v",
    "build/metal/bc_control/src/rtl/line_reader.v",
    "build/metal/bc_control/src/rtl/output_arbiter.v",
    "build/metal/bc_control/src/rtl/spi_slave.v",
    "build/metal/bc_control/src/rtl/revision_bit.v",
    "build/metal/bc_control/src/rtl/register_file.v",
    "build/metal/bc_control/src/rtl/mookaite_core.v",
    "build/metal/bc_control/src/rtl/coax_frontend.v",
    "build/metal/bc_control/src/rtl/mookaite_chip.v"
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
      "build/metal/bc_control/src/model/mookaite_model.sv",
      "build/metal/bc_control/src/tb/frontend_stimulus_pkg.sv",
      "build/metal/bc_control/src/tb/mookaite_bench_pkg.sv",
      "views/coax_frontend_model.sv",
      "build/metal/bc_control/src/tb/mookaite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 18,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=bit_errors",
      "+test=frame_lock",
      "+test=backchannel +done=frames +control=frames",
      "+test=spi +done=registers +control=registers",
      "+test=resets +done=resets +control=resets",
      "+test=alignment",
      "+test=frame_end",
      "+test=echo",
      "+test=round_robin",
      "+test=test_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/bc_control/src/model/mookaite_model.sv",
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
