{
  "top": "edb_lane",
  "files": [
    "rtl/edb_pkg.sv",
    "rtl/edb_secded_pkg.sv",
    "rtl/lib/edb_clock_gate.sv",
    "rtl/lib/edb_ram_128x64.sv",
    "rtl/edb_lane.sv",
    "rtl/edb_lane_column.sv",
    "rtl/edb_lane_encode.sv",
    "rtl/edb_lane_fifo.sv",
    "rtl/edb_lane_input.sv",
    "rtl/edb_lane_output.sv",
    "rtl/edb_lane_position_decode.sv",
    "rtl/edb_lane_staging.sv",
    "rtl/edb_secded_decode.sv",
    "rtl/edb_secded_encode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "edb_tb",
    "files": [
      "rtl/lib/edb_reset_sync.sv",
      "rtl/lib/edb_sync.sv",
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
      "rtl/edb_top.sv",
      "tb/edb_tb_pkg.sv",
      "tb/edb_mac_model.sv",
      "tb/edb_cell_source.sv",
      "tb/edb_scoreboard.sv",
      "tb/edb_flow_model.sv",
      "tb/edb_ring_agent.sv",
      "tb/edb_tb.sv"
    ],
    "instance": "dut.u_lane0",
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
      "+test=ring_reset",
      "+test=cases +cases=basic,filler,inject,mixed,swap_keep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/edb_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edb_lane/config.mk",
    "sdc": [
      "constraints/edb_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
