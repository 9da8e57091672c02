{
  "top": "comoe_slice",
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
    "rtl/slice/comoe_tx_buffer.sv"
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
    "sync": true
  },
  "bench": {
    "top": "comoe_d2d_tb",
    "files": [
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
      "rtl/top/comoe_vn_arbiter.sv",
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
      "+test=latency",
      "+test=hazard",
      "+test=scoreboard",
      "+test=data_packets",
      "+test=reset_near",
      "+test=reset_far",
      "+test=escape_link",
      "+test=ahb"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
