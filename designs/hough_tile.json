{
  "top": "hough_tile",
  "files": [
    "rtl/cvt_clock_gate.sv",
    "rtl/hough_angle_table.sv",
    "rtl/hough_counter_column.sv",
    "rtl/hough_row.sv",
    "rtl/hough_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pasni_cvt_tb",
    "files": [
      "rtl/cvt_bridge_core.sv",
      "rtl/cvt_bridge_ring.sv",
      "rtl/cvt_candidate_limits.sv",
      "rtl/cvt_cluster_ingress.sv",
      "rtl/cvt_cluster_stage.sv",
      "rtl/cvt_crossing.sv",
      "rtl/cvt_crossing_table.sv",
      "rtl/cvt_decision_output.sv",
      "rtl/cvt_decision_path.sv",
      "rtl/cvt_hit_ingress.sv",
      "rtl/cvt_match_unit.sv",
      "rtl/cvt_merger.sv",
      "rtl/cvt_registers.sv",
      "rtl/cvt_reset_sync.sv",
      "rtl/cvt_ring_node.sv",
      "rtl/cvt_sram_cluster.sv",
      "rtl/cvt_sram_fifo.sv",
      "rtl/cvt_sram_geometry.sv",
      "rtl/cvt_sync.sv",
      "rtl/cvt_theta_table.sv",
      "rtl/cvt_top_four.sv",
      "rtl/pasni_cvt.sv",
      "tb/pasni_cvt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=cluster_lag",
      "+test=late_clusters",
      "+test=corners",
      "+test=mismatch",
      "+test=stalls +seed=1",
      "+test=stalls +case=mismatch +seed=5",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=3",
      "+test=both_reset +seed=4",
      "+test=write_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pasni_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hough_tile/config.mk",
    "sdc": [
      "constraints/hough_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
