{
  "top": "garut_row_lane",
  "files": [
    "rtl/garut_pkg.sv",
    "rtl/lane/garut_gf_pkg.sv",
    "rtl/lane/garut_chien.sv",
    "rtl/lane/garut_edge_sign_ram.sv",
    "rtl/lane/garut_locator_t3.sv",
    "rtl/lane/garut_locator_t4.sv",
    "rtl/lane/garut_minsum_slice.sv",
    "rtl/lane/garut_posterior_ram.sv",
    "rtl/lane/garut_row_buffer.sv",
    "rtl/lane/garut_row_buffer_ram.sv",
    "rtl/lane/garut_row_decoder.sv",
    "rtl/lane/garut_row_lane.sv",
    "rtl/lane/garut_syndrome.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "garut_ecc_tb",
    "files": [
      "rtl/top/garut_check_state_ram.sv",
      "rtl/top/garut_clock_gate.sv",
      "rtl/top/garut_core_reset.sv",
      "rtl/top/garut_ecc.sv",
      "rtl/top/garut_egress.sv",
      "rtl/top/garut_event_counter.sv",
      "rtl/top/garut_flag_ram.sv",
      "rtl/top/garut_ingress.sv",
      "rtl/top/garut_merge.sv",
      "rtl/top/garut_pass_through.sv",
      "rtl/top/garut_registers.sv",
      "rtl/top/garut_row_flags.sv",
      "rtl/top/garut_scheduler.sv",
      "rtl/top/garut_status.sv",
      "tb/garut_tb_pkg.sv",
      "tb/garut_tb_axil_master.sv",
      "tb/garut_tb_pass_through.sv",
      "tb/garut_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random_load",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=axil",
      "+test=flags",
      "+test=redecode",
      "+test=config",
      "+test=framing",
      "+test=outer_fail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/garut_model/frame.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/garut_row_lane/config.mk",
    "sdc": [
      "constraints/garut_row_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  }
}
