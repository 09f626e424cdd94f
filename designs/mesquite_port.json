{
  "top": "mesquite_port",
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
      "port": "port_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_port_n",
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
      "rtl/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pfc_*.memh"
    ],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mesquite_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mesquite_port.mk",
    "sdc": [
      "constraints/mesquite_port.func.sdc",
      "constraints/mesquite_port.shift.sdc"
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
