{
  "top": "comoe_d2d",
  "files": [
    "rtl/common/comoe_pkg.sv",
    "rtl/common/comoe_clock_gate.sv",
    "rtl/common/comoe_reset_sync.sv",
    "rtl/common/comoe_sram_256x64.sv",
    "rtl/common/comoe_sram_64x256.sv",
    "rtl/slice/comoe_bus_stage.sv",
    "rtl/slice/comoe_flush.sv",
    "rtl/slice/comoe_hazard_queue.sv",
    "rtl/slice/comoe_lookup.sv",
    "rtl/slice/comoe_rx_buffer.sv",
    "rtl/slice/comoe_scoreboard.sv",
    "rtl/slice/comoe_slice.sv",
    "rtl/slice/comoe_tx_buffer.sv",
    "rtl/top/comoe_ahb_slave.sv",
    "rtl/top/comoe_d2d.sv",
    "rtl/top/comoe_egress_sched.sv",
    "rtl/top/comoe_hq_resv.sv",
    "rtl/top/comoe_inner.sv",
    "rtl/top/comoe_mesh_egress.sv",
    "rtl/top/comoe_mesh_ingress.sv",
    "rtl/top/comoe_phy_end.sv",
    "rtl/top/comoe_phy_if.sv",
    "rtl/top/comoe_rr_pick.sv",
    "rtl/top/comoe_rx_steer.sv",
    "rtl/top/comoe_shift_flag.sv",
    "rtl/top/comoe_tx_assembly.sv",
    "rtl/top/comoe_vn_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "comoe_d2d_tb",
    "files": [
      "tb/comoe_tb_pkg.sv",
      "tb/comoe_far_die.sv",
      "tb/comoe_mesh_stop.sv",
      "tb/comoe_ahb_master.sv",
      "tb/comoe_port_checker.sv",
      "tb/comoe_d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +phy_latency=4",
      "+test=workload +phy_latency=8",
      "+test=data_stream +phy_latency=4",
      "+test=data_stream +phy_latency=7",
      "+test=mixed_rate +phy_latency=4",
      "+test=latency,credit_return",
      "+test=hazard,scoreboard",
      "+test=data_packets,ingress_credit",
      "+test=reset_near,reset_entry",
      "+test=reset_far,restart_cut",
      "+test=escape_link,escape_data",
      "+test=phy_powerup,ahb,ahb_reset,phy_reset +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "comoe_phy",
    "comoe_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
