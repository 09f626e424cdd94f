{
  "top": "mesquite_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "port_clk_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "port_clk_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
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
      "port": "rst_port_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_port_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mesquite_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pfc_*.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r2_lengths",
      "+test=storm",
      "+test=resets",
      "+test=tail_race",
      "+test=ready_drops",
      "+test=pfc",
      "+test=ring",
      "+test=stall",
      "+test=model_cases",
      "+test=port0",
      "+test=storm_start"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mesquite_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "mesquite_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mesquite_top.mk",
    "sdc": [
      "constraints/mesquite_top.func.sdc",
      "constraints/mesquite_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_bits_per_port_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
