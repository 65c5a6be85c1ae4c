{
  "top": "garut_ecc",
  "files": [
    "build/r14/src/rtl/garut_pkg.sv",
    "build/r14/src/rtl/lane/garut_gf_pkg.sv",
    "build/r14/src/rtl/lane/garut_chien.sv",
    "build/r14/src/rtl/lane/garut_edge_sign_ram.sv",
    "build/r14/src/rtl/lane/garut_locator_t3.sv",
    "build/r14/src/rtl/lane/garut_locator_t4.sv",
    "build/r14/src/rtl/lane/garut_minsum_slice.sv",
    "build/r14/src/rtl/lane/garut_posterior_ram.sv",
    "build/r14/src/rtl/lane/garut_row_buffer.sv",
    "build/r14/src/rtl/lane/garut_row_buffer_ram.sv",
    "build/r14/src/rtl/lane/garut_row_decoder.sv",
    "build/r14/src/rtl/lane/garut_row_lane.sv",
    "build/r14/src/rtl/lane/garut_syndrome.sv",
    "build/r14/src/rtl/top/garut_check_state_ram.sv",
    "build/r14/src/rtl/top/garut_clock_gate.sv",
    "build/r14/src/rtl/top/garut_core_reset.sv",
    "build/r14/src/rtl/top/garut_ecc.sv",
    "build/r14/src/rtl/top/garut_egress.sv",
    "build/r14/src/rtl/top/garut_event_counter.sv",
    "build/r14/src/rtl/top/garut_frame_flips.sv",
    "build/r14/src/rtl/top/garut_flag_ram.sv",
    "build/r14/src/rtl/top/garut_ingress.sv",
    "build/r14/src/rtl/top/garut_merge.sv",
    "build/r14/src/rtl/top/garut_pass_through.sv",
    "build/r14/src/rtl/top/garut_registers.sv",
    "build/r14/src/rtl/top/garut_row_flags.sv",
    "build/r14/src/rtl/top/garut_scheduler.sv",
    "build/r14/src/rtl/top/garut_status.sv"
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
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "garut_ecc_tb",
    "files": [
      "build/r14/src/tb/garut_tb_pkg.sv",
      "build/r14/src/tb/garut_tb_axil_master.sv",
      "build/r14/src/tb/garut_tb_pass_through.sv",
      "build/r14/src/tb/garut_ecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random_load",
      "+test=core_reset,short_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=backpressure,group_stop",
      "+test=axil",
      "+test=flags,failed_flags",
      "+test=redecode",
      "+test=config",
      "+test=framing,one_beat",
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
    "garut_row_lane",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "flow/garut_ecc/config.mk",
    "sdc": [
      "constraints/garut_ecc.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  }
}
