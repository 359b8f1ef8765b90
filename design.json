{
  "top": "rmg_top",
  "files": [
    "rtl/rmg_clock_gate.sv",
    "rtl/rmg_reset_sync.sv",
    "rtl/rmg_sram_2p_128x64.sv",
    "rtl/rmg_sync.sv",
    "rtl/rmg_axi_fifo.sv",
    "rtl/rmg_axi_slave.sv",
    "rtl/rmg_port_crc.sv",
    "rtl/rmg_port_link_ctrl.sv",
    "rtl/rmg_port_rsp.sv",
    "rtl/rmg_port_rx_buffer.sv",
    "rtl/rmg_port_rx_link.sv",
    "rtl/rmg_port_tracker.sv",
    "rtl/rmg_port_tx_fifo.sv",
    "rtl/rmg_port_tx_link.sv",
    "rtl/rmg_port_tx_pack.sv",
    "rtl/rmg_regs.sv",
    "rtl/rmg_rob.sv",
    "rtl/rmg_rob_arbiter.sv",
    "rtl/rmg_rob_lane.sv",
    "rtl/rmg_semaphores.sv",
    "rtl/rmg_wbuf.sv",
    "rtl/rmg_wbuf_bank.sv",
    "rtl/rmg_window.sv",
    "rtl/rmg_port.sv",
    "rtl/rmg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_lnk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_lnk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lnk0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lnk7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmg_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/rmg_tb_pkg.sv",
      "tb/rmg_tb_axi.sv",
      "tb/rmg_tb_peer.sv",
      "tb/rmg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=errors",
      "+test=credits",
      "+test=link_down",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_both",
      "+test=registers",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmg_model.py",
  "macros": [
    "rmg_port",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/rmg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
