{
  "top": "dbf_top",
  "files": [
    "rtl/dbf_pkg.sv",
    "rtl/tile_round.sv",
    "rtl/tile_saturate.sv",
    "rtl/tile_booth_recode.sv",
    "rtl/tile_booth_row.sv",
    "rtl/tile_carry_save_tree.sv",
    "rtl/tile_dot_product.sv",
    "rtl/tile_register_file.sv",
    "rtl/tile_read_port.sv",
    "rtl/tile_coefficients.sv",
    "rtl/tile_interpolator.sv",
    "rtl/tile_weight.sv",
    "rtl/tile_beam.sv",
    "rtl/dbf_tile.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/cfg_port_host.sv",
    "rtl/cfg_regs.sv",
    "rtl/track_loop.sv",
    "rtl/delay_ram.sv",
    "rtl/delay_line.sv",
    "rtl/tap_ram.sv",
    "rtl/coef_engine.sv",
    "rtl/adder_tree.sv",
    "rtl/chain_stage.sv",
    "rtl/dbf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333334,
      "target_ns": 0.8333334
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbf_top_tb",
    "files": [
      "sim/fakeram7_256x32.sv",
      "sim/fakeram_256x64.sv",
      "tb/dbf_ref.sv",
      "tb/dbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=rst",
      "+test=history",
      "+test=cfg_rst",
      "+test=dr1",
      "+test=refresh",
      "+test=weights",
      "+test=loop_limit",
      "+test=limits",
      "+test=registers",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/dbf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "dbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbf_top.mk",
    "sdc": [
      "constraints/dbf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sums_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Preliminary Design for the Digital Processing of a Long Wavelength Array Station (LWA Memo 154), section III"
    ]
  }
}
