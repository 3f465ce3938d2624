{
  "top": "cras_tile",
  "files": [
    "rtl/cras_pkg.sv",
    "rtl/cras_clock_gate.sv",
    "rtl/cras_tile.sv",
    "rtl/cras_tile_accumulate.sv",
    "rtl/cras_tile_area.sv",
    "rtl/cras_tile_carry_save.sv",
    "rtl/cras_tile_cross.sv",
    "rtl/cras_tile_drain.sv",
    "rtl/cras_tile_read_queue.sv"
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
    "top": "cras_tb",
    "files": [
      "rtl/cras_bcast.sv",
      "rtl/cras_counters.sv",
      "rtl/cras_divider.sv",
      "rtl/cras_drain.sv",
      "rtl/cras_edge_list.sv",
      "rtl/cras_head.sv",
      "rtl/cras_out_fifo.sv",
      "rtl/cras_read_queue.sv",
      "rtl/cras_regs.sv",
      "rtl/cras_reset_sync.sv",
      "rtl/cras_seg_in.sv",
      "rtl/cras_split.sv",
      "rtl/cras_split_boundary.sv",
      "rtl/cras_sram_rf_128x64.sv",
      "rtl/cras_sram_sp_256x128.sv",
      "rtl/cras_subdiv.sv",
      "rtl/cras_top.sv",
      "tb/cras_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=rows",
      "+test=degenerate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cras_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cras_tile/config.mk",
    "sdc": [
      "constraints/cras_tile_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
