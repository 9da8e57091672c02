// Transmit-path trace of the bench

module comoe_tx_trace;

  import comoe_tb_pkg::*;

  int     file = 0;
  bit     was_measuring = 1'b0;
  int     pushed [8];
  int     popped [8];
  int     head_slice [8];

  initial begin
    string path;
    for (int c = 0; c < 8; c++) begin
      pushed[c] = 0;
      popped[c] = 0;
      head_slice[c] = 0;
    end
    if ($value$plusargs("tx_trace=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  function automatic logic [2:0] line_hash(logic [45:0] line);
    logic [2:0] hash;
    hash = '0;
    for (int i = 0; i < 15; i++)
      hash = hash ^ line[3*i +: 3];
    return hash ^ {2'b00, line[45]};
  endfunction

  // Sample between edges: a record at bench cycle C holds what the next edge, which reads cycle C, samples.
  always @(negedge comoe_d2d_tb.clk) begin
    if (file != 0) begin
      automatic longint at = cycle;

      // window edges
      if (measuring != was_measuring)
        $fdisplay(file, "W %0d %0d %0d", at, measuring, phy_latency);
      was_measuring = measuring;

      // flit offered at mesh_in
      if (comoe_d2d_tb.mesh_in_valid === 1'b1) begin
        automatic logic [255:0] f = comoe_d2d_tb.mesh_in_flit;
        automatic int c = int'(f[253:251]);
        automatic int kind = int'(f[255:254]);
        automatic bit last = kind == 3 || (kind == 1 && f[253:252] != 2'd3);
        if (kind == 1)
          head_slice[c] = int'(line_hash(f[211:166]));
        $fdisplay(file, "O %0d %0d %0d %0d", at, c, head_slice[c], kind);
        if (last)
          popped[c]++;
      end

      // messages entering the mesh stop's queues, after this edge's pops
      for (int c = 0; c < 8; c++) begin
        automatic int total = popped[c] + comoe_d2d_tb.mesh.outq[c].size();
        while (pushed[c] < total) begin
          $fdisplay(file, "Q %0d %0d", at, c);
          pushed[c]++;
        end
      end

      // ingress credits to the mesh stop
      if (comoe_d2d_tb.mesh_in_crd_valid === 1'b1)
        $fdisplay(file, "C %0d %0d %0d", at, comoe_d2d_tb.mesh_in_crd_shared, comoe_d2d_tb.mesh_in_crd_chan);

      // ingress pick
      if (comoe_d2d_tb.dut.u_inner.u_mesh_ingress.pick_found === 1'b1)
        $fdisplay(file, "P %0d %0d %0d", at, comoe_d2d_tb.dut.u_inner.u_mesh_ingress.pick_chan,
                  comoe_d2d_tb.dut.u_inner.u_mesh_ingress.pick_slice);

      // notices as the VN arbiter takes them
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          if (comoe_d2d_tb.dut.u_phy_end.ntc_tx_q[s][c] === 1'b1)
            $fdisplay(file, "N %0d %0d %0d", at, s, c);

      // pending-allocation refunds
      for (int s = 0; s < 8; s++)
        if (comoe_d2d_tb.dut.u_phy_end.ntc_pend_refund_q[s] === 1'b1)
          $fdisplay(file, "A %0d %0d", at, s);

      // grant issued by the VN arbiter
      if (comoe_d2d_tb.dut.u_phy_end.u_vn_arbiter.issue === 1'b1)
        $fdisplay(file, "G %0d %0d %0d", at, comoe_d2d_tb.dut.u_phy_end.u_vn_arbiter.winner[4:2],
                  {comoe_d2d_tb.dut.u_phy_end.u_vn_arbiter.winner[1:0],
                   comoe_d2d_tb.dut.u_phy_end.u_vn_arbiter.winner_vc});

      // message flit at the far die's receive pins
      if (far_rx_data[255:254] != 2'd0)
        $fdisplay(file, "R %0d %0d %0d %0d", at, far_rx_data[250:248], far_rx_data[253:251], far_rx_data[255:254]);

      // credit returns in the PHY receive register
      if (comoe_d2d_tb.dut.u_phy_end.rx_flit[247] === 1'b1)
        $fdisplay(file, "F %0d %0d", at, comoe_d2d_tb.dut.u_phy_end.rx_flit[246:241]);
      if (comoe_d2d_tb.dut.u_phy_end.rx_flit[240] === 1'b1)
        $fdisplay(file, "F %0d %0d", at, comoe_d2d_tb.dut.u_phy_end.rx_flit[239:234]);
    end
  end

  final
    if (file != 0)
      $fclose(file);

endmodule

bind comoe_d2d_tb comoe_tx_trace u_tx_trace();
