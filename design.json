{
  "top": "mookaite_chip",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/edge_vote.v",
    "rtl/phase_loop.v",
    "rtl/bit_picker.v",
    "rtl/cdr.v",
    "rtl/frame_gearbox.v",
    "rtl/frame_decoder.v",
    "rtl/line_writer.v",
    "rtl/backchannel_framer.v",
    "rtl/echo_canceller.v",
    "rtl/link.v",
    "rtl/ring_reset_control.v",
    "rtl/line_buffer_ram.v",
    "rtl/line_reader.v",
    "rtl/output_arbiter.v",
    "rtl/spi_slave.v",
    "rtl/revision_bit.v",
    "rtl/register_file.v",
    "rtl/mookaite_core.v",
    "rtl/coax_frontend.v",
    "rtl/mookaite_chip.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 17.391, "target_ns": 17.391},
    {"port": "out_clk", "period_ns": 10, "target_ns": 10},
    {"port": "spi_sck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mookaite_tb",
    "files": [
      "model/mookaite_model.sv",
      "tb/frontend_stimulus_pkg.sv",
      "tb/mookaite_bench_pkg.sv",
      "views/coax_frontend_model.sv",
      "tb/port_checker.sv",
      "tb/mookaite_tb.sv"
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
  "model": "model/mookaite_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "coax_frontend"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_mpix_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
