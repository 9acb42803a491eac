{
  "top": "trig_lane",
  "files": [
    "rtl/trig_sram64x64.sv",
    "rtl/trig_clock_gate.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_preamble.sv",
    "rtl/lane_edge_finder.sv",
    "rtl/lane_data_encoder.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_matcher.sv",
    "rtl/trig_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ephraim_trig_tb",
    "files": [
      "rtl/trig_reset_sync.sv",
      "rtl/trig_fe_rx.sv",
      "rtl/trig_cfg_parser.sv",
      "rtl/trig_cmd_decoder.sv",
      "rtl/trig_desc_queue.sv",
      "rtl/trig_combiner.sv",
      "rtl/trig_link_tx.sv",
      "rtl/ephraim_trig.sv",
      "tb/trig_link_controller.sv",
      "tb/ephraim_trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=strobe,preamble_hold",
      "+test=lpddr,descriptor_stress,catch_up,kept_records,kept_boundary",
      "+test=deskew,deskew_write,command_deskew_write,command_deskew_list,deskew_restart,deskew_descriptors,restart_commands,descriptor_latency,ahead_descriptors",
      "+test=config",
      "+test=reset",
      "+test=link",
      "+test=loss",
      "+test=lane_enable,lane_enable_late,lane_enable_long",
      "+test=preamble_write,threshold_write",
      "+test=burst_write,blanking_loss,blanking_chain"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ephraim_trig_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/trig_lane/config.mk",
    "sdc": [
      "constraints/trig_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
