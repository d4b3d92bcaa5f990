{
  "top": "spmv_tile",
  "files": [
    "rtl/spmv_pkg.sv",
    "rtl/common/spmv_acc_bank.sv",
    "rtl/common/spmv_icg.sv",
    "rtl/common/spmv_replay_ram.sv",
    "rtl/common/spmv_reset_sync.sv",
    "rtl/common/spmv_sync.sv",
    "rtl/common/spmv_xbank.sv",
    "rtl/lane/spmv_lane.sv",
    "rtl/lane/spmv_lane_adder.sv",
    "build/eco/rtl/lane/spmv_lane_check.sv",
    "rtl/lane/spmv_lane_compressor.sv",
    "rtl/lane/spmv_lane_queue.sv",
    "rtl/lane/spmv_lane_replay.sv",
    "rtl/lane/spmv_lane_residue.sv",
    "rtl/lane/spmv_lane_slot.sv",
    "rtl/lane/spmv_lane_sum.sv",
    "rtl/lane/spmv_lane_window.sv",
    "rtl/tile/spmv_acc_path.sv",
    "rtl/tile/spmv_csr_port.sv",
    "rtl/tile/spmv_dealer.sv",
    "rtl/tile/spmv_event_counter.sv",
    "rtl/tile/spmv_packer.sv",
    "rtl/tile/spmv_registers.sv",
    "rtl/tile/spmv_residue_sum.sv",
    "rtl/tile/spmv_residue_tree.sv",
    "rtl/tile/spmv_result_buffer.sv",
    "rtl/tile/spmv_spine.sv",
    "rtl/tile/spmv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmv_tile_tb",
    "files": [
      "build/eco/tb/spmv_tile_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spread4",
      "+test=stencil",
      "+test=backpressure",
      "+test=replay",
      "+test=csr",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_min",
      "+test=reuse",
      "+test=model",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spmv_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "spmv_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_tile/config.mk",
    "sdc": [
      "constraints/spmv_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "nonzeros_per_multiplier_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
