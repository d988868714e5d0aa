{
  "top": "edb_top",
  "files": [
    "rtl/edb_pkg.sv",
    "rtl/edb_secded_pkg.sv",
    "rtl/lib/edb_clock_gate.sv",
    "rtl/lib/edb_ram_128x64.sv",
    "rtl/lib/edb_reset_sync.sv",
    "rtl/lib/edb_sync.sv",
    "rtl/edb_lane.sv",
    "rtl/edb_lane_column.sv",
    "rtl/edb_lane_encode.sv",
    "rtl/edb_lane_fifo.sv",
    "rtl/edb_lane_input.sv",
    "rtl/edb_lane_output.sv",
    "rtl/edb_lane_position_decode.sv",
    "rtl/edb_lane_staging.sv",
    "rtl/edb_secded_decode.sv",
    "rtl/edb_secded_encode.sv",
    "rtl/edb_top_active.sv",
    "rtl/edb_top_arbiter.sv",
    "rtl/edb_top_bucket.sv",
    "rtl/edb_top_credit.sv",
    "rtl/edb_top_ecc.sv",
    "rtl/edb_top_landing.sv",
    "rtl/edb_top_lane_count.sv",
    "rtl/edb_top_map.sv",
    "rtl/edb_top_occupancy.sv",
    "rtl/edb_top_ring.sv",
    "rtl/edb_top_shadow.sv",
    "rtl/edb_top_status.sv",
    "rtl/edb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edb_tb",
    "files": [
      "tb/edb_tb_pkg.sv",
      "tb/edb_mac_model.sv",
      "tb/edb_cell_source.sv",
      "tb/edb_scoreboard.sv",
      "tb/edb_flow_model.sv",
      "tb/edb_read_monitor.sv",
      "tb/edb_ring_agent.sv",
      "tb/edb_ring_chain.sv",
      "tb/edb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=calendar",
      "+test=swap",
      "+test=credits",
      "+test=rates",
      "+test=ecc",
      "+test=ring",
      "+test=core_reset",
      "+test=ecc_reset,ring_reset +verilator+rand+reset+2 +verilator+seed+11",
      "+test=ring_retry",
      "+test=cases +cases=basic,filler,inject,mixed,swap_keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/edb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "edb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edb_top/config.mk",
    "sdc": [
      "constraints/edb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
