{
  "top": "gain_optimizer",
  "files": [
    "rtl/gain_optimizer_pkg.sv",
    "rtl/fit_pkg.sv",
    "rtl/apply_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_domain.sv",
    "rtl/fit_engine.sv",
    "rtl/fit_matrix.sv",
    "rtl/fit_multiplier.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fit_vector.sv",
    "rtl/gain_optimizer.sv",
    "rtl/gain_tables.sv",
    "rtl/input_stage.sv",
    "rtl/knot_map.sv",
    "rtl/log2_unit.sv",
    "rtl/output_stage.sv",
    "rtl/segmenter.sv",
    "rtl/square_lane.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/stats_banks.sv",
    "rtl/synchronizer.sv",
    "rtl/table_writer.sv",
    "rtl/tile_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gain_optimizer_tb",
    "files": [
      "tb/gain_optimizer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=geometry",
      "+case=errors",
      "+case=reset",
      "+case=skips",
      "+case=review_swap",
      "+case=review_columns",
      "+case=review_rounding",
      "+case=review_tie",
      "+case=review_cut",
      "+case=extremes",
      "+case=scan_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gain_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gain_optimizer/setup.tcl",
    "sdc": [
      "constraints/gain_optimizer.func.sdc",
      "constraints/gain_optimizer.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
