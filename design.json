{
  "top": "resequencer",
  "files": [
    "rtl/resequencer_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/register_port.sv",
    "rtl/settings_crossing.sv",
    "rtl/read_crossing.sv",
    "rtl/core_registers.sv",
    "rtl/drop_counters.sv",
    "rtl/loss_counters.sv",
    "rtl/credit_counter.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/merge_pick.sv",
    "rtl/inflight_mask.sv",
    "rtl/merge.sv",
    "rtl/read_crossbar.sv",
    "rtl/output_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/find_first.sv",
    "rtl/crc32_beat.sv",
    "rtl/link_receiver.sv",
    "rtl/liveness_timer.sv",
    "rtl/cell_staging.sv",
    "rtl/free_map.sv",
    "rtl/enqueue_classify.sv",
    "rtl/source_state.sv",
    "rtl/purge_control.sv",
    "rtl/event_reporter.sv",
    "rtl/read_port.sv",
    "rtl/descriptor_access.sv",
    "rtl/cell_buffer_ram.sv",
    "rtl/link_ram.sv",
    "rtl/descriptor_ram.sv",
    "rtl/plane_slice.sv",
    "rtl/resequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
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
    "top": "resequencer_tb",
    "files": [
      "tb/resequencer_cell_pkg.sv",
      "tb/resequencer_model.sv",
      "tb/fabric_model.sv",
      "tb/traffic_manager_model.sv",
      "tb/register_host.sv",
      "tb/resequencer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=zero_skew",
      "+test=equal_skew",
      "+test=single_source",
      "+test=crc_errors",
      "+test=races",
      "+test=failures",
      "+test=core_reset",
      "+test=long_stall",
      "+test=credits",
      "+test=timeout",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/resequencer_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "plane_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/resequencer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
