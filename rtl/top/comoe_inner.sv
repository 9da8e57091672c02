// Inner end

module comoe_inner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            test_mode,
  output logic            rst_sync_n,

  // mesh ingress
  input  logic            mesh_in_valid,
  input  logic [255:0]    mesh_in_flit,
  output logic            mesh_in_crd_valid,
  output logic [2:0]      mesh_in_crd_chan,
  output logic            mesh_in_crd_shared,
  output logic            mesh_ready,

  // mesh egress
  output logic            mesh_out_valid,
  output logic [255:0]    mesh_out_flit,
  input  logic            mesh_out_crd_valid,
  input  logic [2:0]      mesh_out_crd_chan,

  // AHB-Lite
  input  logic            ahb_hsel,
  input  logic [15:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hresp,

  // ingress bus into slice 0
  output logic            igb_valid,
  output logic [2:0]      igb_slice,
  output logic [255:0]    igb_flit,

  // egress bus out of slice 0
  input  logic            egb_valid,
  input  logic [255:0]    egb_flit,
  input  logic            egb_rvalid,
  input  logic [2:0]      egb_rchan,

  // from the slices
  input  logic [7:0]      txc_ret_valid,
  input  logic [7:0][2:0] txc_ret_chan,
  input  logic [7:0]      err_stale,
  input  logic [7:0]      err_unexpected,

  // to the PHY end
  output logic            ann_valid,
  output logic [2:0]      ann_slice,
  output logic            fwd_crd_valid,
  output logic [2:0]      fwd_crd_chan,
  output logic            fwd_rf_valid,
  output logic [2:0]      fwd_rf_chan,
  output logic            far_clear,
  output logic            link_en,
  output logic            win_start,
  output logic            win_write,
  output logic [11:0]     win_addr,
  output logic [31:0]     win_wdata,

  // from the PHY end
  input  logic            gnt_valid,
  input  logic [2:0]      gnt_slice,
  input  logic [2:0]      gnt_chan,
  input  logic            link_active,
  input  logic            pause_valid,
  input  logic [2:0]      pause_slice,
  input  logic            win_ack,
  input  logic [31:0]     win_rdata,
  input  logic            status_link_up,
  input  logic            status_epoch,
  input  logic            status_flushing,
  input  logic            hash_error,
  input  logic            link_fall,
  input  logic [10:0]     drop_add
);

  logic            rst;
  logic            port_rst;
  logic [7:0]      txc_ret_valid_q;
  logic [7:0][2:0] txc_ret_chan_q;
  logic            gnt_valid_q;
  logic [2:0]      gnt_slice_q;
  logic [2:0]      gnt_chan_q;
  logic [7:0]      err_stale_q;
  logic [7:0]      err_unexpected_q;
  logic            link_active_q;
  logic            pause_valid_q;
  logic [2:0]      pause_slice_q;
  logic            win_ack_q;
  logic [31:0]     win_rdata_q;
  logic            link_up_q;
  logic            epoch_q;
  logic            flushing_q;
  logic            hash_error_q;
  logic            link_fall_q;
  logic [10:0]     drop_add_q;
  logic            far_request;
  logic [9:0]      ingress_drops;
  logic            shifted;

  // reset synchronizer, and its output registered once more
  comoe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_sync_n;
  end

  // Clear the mesh port registers from the synchronizer at the edge that
  // raises rst, so that the port is quiet in the first cycle of rst too.
  assign port_rst = rst || !rst_sync_n;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      mesh_ready <= 1'b0;
    end else begin
      mesh_ready <= 1'b1;
    end
  end

  // Capture the control nets in plain registers, with nothing between the
  // pin and the flop, because they cross the strip in one cycle.
  always_ff @(posedge clk) begin
    txc_ret_valid_q <= txc_ret_valid;
    txc_ret_chan_q <= txc_ret_chan;
    gnt_valid_q <= gnt_valid;
    gnt_slice_q <= gnt_slice;
    gnt_chan_q <= gnt_chan;
    err_stale_q <= err_stale;
    err_unexpected_q <= err_unexpected;
    link_active_q <= link_active;
    pause_valid_q <= pause_valid;
    pause_slice_q <= pause_slice;
    win_ack_q <= win_ack;
    win_rdata_q <= win_rdata;
    link_up_q <= status_link_up;
    epoch_q <= status_epoch;
    flushing_q <= status_flushing;
    hash_error_q <= hash_error;
    link_fall_q <= link_fall;
    drop_add_q <= drop_add;
  end

  // mesh ingress
  comoe_mesh_ingress u_mesh_ingress (
    .clk                (clk),
    .rst                (rst),
    .port_rst           (port_rst),
    .test_mode          (test_mode),
    .mesh_ready         (mesh_ready),
    .link_active        (link_active_q),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_flit       (mesh_in_flit),
    .mesh_in_crd_valid  (mesh_in_crd_valid),
    .mesh_in_crd_chan   (mesh_in_crd_chan),
    .mesh_in_crd_shared (mesh_in_crd_shared),
    .igb_valid          (igb_valid),
    .igb_slice          (igb_slice),
    .igb_flit           (igb_flit),
    .ann_valid          (ann_valid),
    .ann_slice          (ann_slice),
    .txc_ret_valid      (txc_ret_valid_q),
    .txc_ret_chan       (txc_ret_chan_q),
    .gnt_valid          (gnt_valid_q),
    .gnt_slice          (gnt_slice_q),
    .gnt_chan           (gnt_chan_q),
    .pause_valid        (pause_valid_q),
    .pause_slice        (pause_slice_q),
    .far_request        (far_request),
    .far_clear          (far_clear),
    .drop_add           (ingress_drops)
  );

  // mesh egress
  comoe_mesh_egress u_mesh_egress (
    .clk                (clk),
    .rst                (port_rst),
    .egb_valid          (egb_valid),
    .egb_flit           (egb_flit),
    .egb_rvalid         (egb_rvalid),
    .egb_rchan          (egb_rchan),
    .mesh_out_valid     (mesh_out_valid),
    .mesh_out_flit      (mesh_out_flit),
    .mesh_out_crd_valid (mesh_out_crd_valid),
    .mesh_out_crd_chan  (mesh_out_crd_chan),
    .fwd_crd_valid      (fwd_crd_valid),
    .fwd_crd_chan       (fwd_crd_chan),
    .fwd_rf_valid       (fwd_rf_valid),
    .fwd_rf_chan        (fwd_rf_chan),
    .far_request        (far_request)
  );

  // scan shift flag
  comoe_shift_flag u_shift_flag (
    .clk     (clk),
    .scan_en (scan_en),
    .shifted (shifted)
  );

  // AHB-Lite slave
  comoe_ahb_slave u_ahb_slave (
    .clk            (clk),
    .rst            (rst),
    .shifted        (shifted),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .link_up        (link_up_q),
    .epoch          (epoch_q),
    .far_clear      (far_clear),
    .flushing       (flushing_q),
    .hash_error     (hash_error_q),
    .stale          (err_stale_q),
    .unexpected     (err_unexpected_q),
    .phy_end_drops  (drop_add_q),
    .ingress_drops  (ingress_drops),
    .link_fall      (link_fall_q),
    .link_en        (link_en),
    .win_start      (win_start),
    .win_write      (win_write),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack_q),
    .win_rdata      (win_rdata_q)
  );

endmodule
