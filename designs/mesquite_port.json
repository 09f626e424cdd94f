{
  "top": "mesquite_port",
  "files": [
    "rtl/cdc_control.sv",
    "rtl/cdc_status.sv",
    "rtl/clock_gate.sv",
    "rtl/crossing_fifo.sv",
    "rtl/event_counter.sv",
    "rtl/mac_rx_input.sv",
    "rtl/mac_tx_output.sv",
    "rtl/mesquite_port.sv",
    "rtl/pause_timers.sv",
    "rtl/pfc_parser.sv",
    "rtl/port_registers.sv",
    "rtl/queue_state.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_core_output.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_staging_buffer.sv",
    "rtl/watchdog.sv"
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
      "rtl/clock_mux.sv",
      "rtl/data_bank.sv",
      "rtl/free_store.sv",
      "rtl/history_bank.sv",
      "rtl/history_writer.sv",
      "rtl/host_ingress.sv",
      "rtl/host_rx_register.sv",
      "rtl/link_bank.sv",
      "rtl/link_unit.sv",
      "rtl/mesquite_top.sv",
      "rtl/pipe_stage.sv",
      "rtl/read_engine.sv",
      "rtl/reclaim_controller.sv",
      "rtl/reclaim_walker.sv",
      "rtl/top_registers.sv",
      "rtl/tx_column.sv",
      "rtl/victim_selector.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pfc_*.memh"
    ],
    "instance": "dut.u_port0",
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
