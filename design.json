{
  "top": "a2a_seq",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/async_fifo.sv",
    "rtl/bank_pair.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/control_cdc.sv",
    "rtl/egress_packer.sv",
    "rtl/host_egress.sv",
    "rtl/host_ingress.sv",
    "rtl/ingress_unpacker.sv",
    "rtl/mod_arith.sv",
    "rtl/net_rx_port.sv",
    "rtl/net_tx_port.sv",
    "rtl/read_sched.sv",
    "rtl/read_xbar.sv",
    "rtl/register_copy.sv",
    "rtl/reset_sync.sv",
    "rtl/round_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_bit.sv",
    "rtl/write_xbar.sv",
    "rtl/a2a_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_net",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "port": "rst_net_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "a2a_seq_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/a2a_seq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=wrap +seed=1",
      "+test=shapes +then=rx_fill",
      "+test=large",
      "+test=errors",
      "+test=early +then=capture",
      "+test=turnaround +then=tx_after_rx",
      "+test=reset_alone +then=ahb_release",
      "+test=reset_sweep +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_status +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/a2a_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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