{
  "top": "qra_top",
  "files": [
    "rtl/qra_pkg.sv",
    "rtl/qra_sync.sv",
    "rtl/qra_clock_gate.sv",
    "rtl/qra_bank_clock_gate.sv",
    "rtl/qra_bank.sv",
    "rtl/qra_tile_adder.sv",
    "rtl/qra_rotator.sv",
    "rtl/qra_residual_buffer.sv",
    "rtl/qra_tile.sv",
    "rtl/qra_sequencer_rows.sv",
    "rtl/qra_sequencer_entries.sv",
    "rtl/qra_sequencer_frontals.sv",
    "rtl/qra_sequencer.sv",
    "rtl/qra_ingress.sv",
    "rtl/qra_egress.sv",
    "rtl/qra_host_fabric.sv",
    "rtl/qra_host_core.sv",
    "rtl/qra_host.sv",
    "rtl/qra_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "qra_tb",
    "files": ["tb/qra_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_frontal",
      "+test=corner_values",
      "+test=registers",
      "+test=status",
      "+test=random_order",
      "+test=long_carry",
      "+test=random_stress",
      "+test=tile_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qra_model.py",
  "macros": ["fakeregfile_128x64", "qra_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/qra_top.func.sdc"]},
  "goal": {"figure": "row_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
