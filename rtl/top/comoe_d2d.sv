// Comoe-D2D top level

module comoe_d2d (
  input  logic         clk,
  input  logic         rst_n,

  // mesh ingress
  input  logic         mesh_in_valid,
  input  logic [255:0] mesh_in_flit,
  output logic         mesh_in_crd_valid,
  output logic [2:0]   mesh_in_crd_chan,
  output logic         mesh_in_crd_shared,
  output logic         mesh_ready,

  // mesh egress
  output logic         mesh_out_valid,
  output logic [255:0] mesh_out_flit,
  input  logic         mesh_out_crd_valid,
  input  logic [2:0]   mesh_out_crd_chan,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic            rst_sync_n;

  // RX bus, index k enters slice k-1 from the north
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]          rx_fvalid;
  logic [8:0][2:0]     rx_fslice;
  logic [8:0]          rx_fbuf;
  logic [8:0][255:0]   rx_flit;
  logic [8:0]          rx_gvalid;
  logic [8:0][2:0]     rx_gslice;
  logic [8:0][1:0]     rx_gsrc;
  logic [8:0][2:0]     rx_gchan;
  // verilator lint_on UNUSEDSIGNAL

  // egress bus, index k enters slice k-1 from the north
  logic [8:0]          eg_valid;
  logic [8:0][255:0]   eg_flit;
  logic [8:0]          eg_rvalid;
  logic [8:0][2:0]     eg_rchan;

  // ingress bus, index k enters slice k from the south
  // verilator lint_off UNUSEDSIGNAL
  logic [8:0]          ig_valid;
  logic [8:0][2:0]     ig_slice;
  logic [8:0][255:0]   ig_flit;
  // verilator lint_on UNUSEDSIGNAL

  // TX bus, index k enters slice k from the south
  logic [8:0]          tx_valid;
  logic [8:0][255:0]   tx_flit;

  // scan chains
  logic [8:0][7:0]     scan_chain;

  // control nets
  logic                gnt_valid;
  logic [2:0]          gnt_slice;
  logic [2:0]          gnt_chan;
  logic                link_active;
  logic                pause_valid;
  logic [2:0]          pause_slice;
  logic [7:0][7:0]     ntc_tx;
  logic [7:0][1:0]     ntc_hq_ready;
  logic [7:0][1:0]     ntc_hq_refund;
  logic [7:0]          ntc_pend_refund;
  logic [7:0][1:0]     ntc_err;
  logic [7:0]          txc_ret_valid;
  logic [7:0][2:0]     txc_ret_chan;
  logic [7:0]          err_stale;
  logic [7:0]          err_unexpected;
  logic                ann_valid;
  logic [2:0]          ann_slice;
  logic                fwd_crd_valid;
  logic [2:0]          fwd_crd_chan;
  logic                fwd_rf_valid;
  logic [2:0]          fwd_rf_chan;
  logic                far_clear;
  logic                link_en;
  logic                win_start;
  logic                win_write;
  logic [11:0]         win_addr;
  logic [31:0]         win_wdata;
  logic                win_ack;
  logic [31:0]         win_rdata;
  logic                status_link_up;
  logic                status_epoch;
  logic                status_flushing;
  logic                hash_error;
  logic                link_fall;
  logic [10:0]         drop_add;

  // PHY pins
  logic                phy_rst_n;
  logic [255:0]        phy_tx_data;
  logic [255:0]        phy_rx_data;
  logic                phy_link_up;
  logic                phy_reg_req;
  logic                phy_reg_write;
  logic [11:0]         phy_reg_addr;
  logic [31:0]         phy_reg_wdata;
  logic [31:0]         phy_reg_rdata;
  logic                phy_reg_ack;

  // bus ends
  assign eg_valid[8] = 1'b0;
  assign eg_flit[8] = '0;
  assign eg_rvalid[8] = 1'b0;
  assign eg_rchan[8] = '0;
  assign tx_valid[0] = 1'b0;
  assign tx_flit[0] = '0;
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[8];

  // inner end
  comoe_inner u_inner (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .rst_sync_n         (rst_sync_n),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_flit       (mesh_in_flit),
    .mesh_in_crd_valid  (mesh_in_crd_valid),
    .mesh_in_crd_chan   (mesh_in_crd_chan),
    .mesh_in_crd_shared (mesh_in_crd_shared),
    .mesh_ready         (mesh_ready),
    .mesh_out_valid     (mesh_out_valid),
    .mesh_out_flit      (mesh_out_flit),
    .mesh_out_crd_valid (mesh_out_crd_valid),
    .mesh_out_crd_chan  (mesh_out_crd_chan),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .igb_valid          (ig_valid[0]),
    .igb_slice          (ig_slice[0]),
    .igb_flit           (ig_flit[0]),
    .egb_valid          (eg_valid[0]),
    .egb_flit           (eg_flit[0]),
    .egb_rvalid         (eg_rvalid[0]),
    .egb_rchan          (eg_rchan[0]),
    .txc_ret_valid      (txc_ret_valid),
    .txc_ret_chan       (txc_ret_chan),
    .gnt_valid          (gnt_valid),
    .gnt_slice          (gnt_slice),
    .gnt_chan           (gnt_chan),
    .err_stale          (err_stale),
    .err_unexpected     (err_unexpected),
    .ann_valid          (ann_valid),
    .ann_slice          (ann_slice),
    .fwd_crd_valid      (fwd_crd_valid),
    .fwd_crd_chan       (fwd_crd_chan),
    .fwd_rf_valid       (fwd_rf_valid),
    .fwd_rf_chan        (fwd_rf_chan),
    .far_clear          (far_clear),
    .link_en            (link_en),
    .win_start          (win_start),
    .win_write          (win_write),
    .win_addr           (win_addr),
    .win_wdata          (win_wdata),
    .link_active        (link_active),
    .pause_valid        (pause_valid),
    .pause_slice        (pause_slice),
    .win_ack            (win_ack),
    .win_rdata          (win_rdata),
    .status_link_up     (status_link_up),
    .status_epoch       (status_epoch),
    .status_flushing    (status_flushing),
    .hash_error         (hash_error),
    .link_fall          (link_fall),
    .drop_add           (drop_add)
  );

  // ordering slices, south to north

  comoe_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd0),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[0]),
    .scan_out        (scan_chain[1]),
    .rxb_in_fvalid   (rx_fvalid[1]),
    .rxb_in_fslice   (rx_fslice[1]),
    .rxb_in_fbuf     (rx_fbuf[1]),
    .rxb_in_flit     (rx_flit[1]),
    .rxb_in_gvalid   (rx_gvalid[1]),
    .rxb_in_gslice   (rx_gslice[1]),
    .rxb_in_gsrc     (rx_gsrc[1]),
    .rxb_in_gchan    (rx_gchan[1]),
    .rxb_out_fvalid  (rx_fvalid[0]),
    .rxb_out_fslice  (rx_fslice[0]),
    .rxb_out_fbuf    (rx_fbuf[0]),
    .rxb_out_flit    (rx_flit[0]),
    .rxb_out_gvalid  (rx_gvalid[0]),
    .rxb_out_gslice  (rx_gslice[0]),
    .rxb_out_gsrc    (rx_gsrc[0]),
    .rxb_out_gchan   (rx_gchan[0]),
    .egb_in_valid    (eg_valid[1]),
    .egb_in_flit     (eg_flit[1]),
    .egb_in_rvalid   (eg_rvalid[1]),
    .egb_in_rchan    (eg_rchan[1]),
    .egb_out_valid   (eg_valid[0]),
    .egb_out_flit    (eg_flit[0]),
    .egb_out_rvalid  (eg_rvalid[0]),
    .egb_out_rchan   (eg_rchan[0]),
    .igb_in_valid    (ig_valid[0]),
    .igb_in_slice    (ig_slice[0]),
    .igb_in_flit     (ig_flit[0]),
    .igb_out_valid   (ig_valid[1]),
    .igb_out_slice   (ig_slice[1]),
    .igb_out_flit    (ig_flit[1]),
    .txb_in_valid    (tx_valid[0]),
    .txb_in_flit     (tx_flit[0]),
    .txb_out_valid   (tx_valid[1]),
    .txb_out_flit    (tx_flit[1]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[0]),
    .ntc_hq_ready    (ntc_hq_ready[0]),
    .ntc_hq_refund   (ntc_hq_refund[0]),
    .ntc_pend_refund (ntc_pend_refund[0]),
    .ntc_err         (ntc_err[0]),
    .txc_ret_valid   (txc_ret_valid[0]),
    .txc_ret_chan    (txc_ret_chan[0]),
    .err_stale       (err_stale[0]),
    .err_unexpected  (err_unexpected[0])
  );

  comoe_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[1]),
    .scan_out        (scan_chain[2]),
    .rxb_in_fvalid   (rx_fvalid[2]),
    .rxb_in_fslice   (rx_fslice[2]),
    .rxb_in_fbuf     (rx_fbuf[2]),
    .rxb_in_flit     (rx_flit[2]),
    .rxb_in_gvalid   (rx_gvalid[2]),
    .rxb_in_gslice   (rx_gslice[2]),
    .rxb_in_gsrc     (rx_gsrc[2]),
    .rxb_in_gchan    (rx_gchan[2]),
    .rxb_out_fvalid  (rx_fvalid[1]),
    .rxb_out_fslice  (rx_fslice[1]),
    .rxb_out_fbuf    (rx_fbuf[1]),
    .rxb_out_flit    (rx_flit[1]),
    .rxb_out_gvalid  (rx_gvalid[1]),
    .rxb_out_gslice  (rx_gslice[1]),
    .rxb_out_gsrc    (rx_gsrc[1]),
    .rxb_out_gchan   (rx_gchan[1]),
    .egb_in_valid    (eg_valid[2]),
    .egb_in_flit     (eg_flit[2]),
    .egb_in_rvalid   (eg_rvalid[2]),
    .egb_in_rchan    (eg_rchan[2]),
    .egb_out_valid   (eg_valid[1]),
    .egb_out_flit    (eg_flit[1]),
    .egb_out_rvalid  (eg_rvalid[1]),
    .egb_out_rchan   (eg_rchan[1]),
    .igb_in_valid    (ig_valid[1]),
    .igb_in_slice    (ig_slice[1]),
    .igb_in_flit     (ig_flit[1]),
    .igb_out_valid   (ig_valid[2]),
    .igb_out_slice   (ig_slice[2]),
    .igb_out_flit    (ig_flit[2]),
    .txb_in_valid    (tx_valid[1]),
    .txb_in_flit     (tx_flit[1]),
    .txb_out_valid   (tx_valid[2]),
    .txb_out_flit    (tx_flit[2]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[1]),
    .ntc_hq_ready    (ntc_hq_ready[1]),
    .ntc_hq_refund   (ntc_hq_refund[1]),
    .ntc_pend_refund (ntc_pend_refund[1]),
    .ntc_err         (ntc_err[1]),
    .txc_ret_valid   (txc_ret_valid[1]),
    .txc_ret_chan    (txc_ret_chan[1]),
    .err_stale       (err_stale[1]),
    .err_unexpected  (err_unexpected[1])
  );

  comoe_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd2),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[2]),
    .scan_out        (scan_chain[3]),
    .rxb_in_fvalid   (rx_fvalid[3]),
    .rxb_in_fslice   (rx_fslice[3]),
    .rxb_in_fbuf     (rx_fbuf[3]),
    .rxb_in_flit     (rx_flit[3]),
    .rxb_in_gvalid   (rx_gvalid[3]),
    .rxb_in_gslice   (rx_gslice[3]),
    .rxb_in_gsrc     (rx_gsrc[3]),
    .rxb_in_gchan    (rx_gchan[3]),
    .rxb_out_fvalid  (rx_fvalid[2]),
    .rxb_out_fslice  (rx_fslice[2]),
    .rxb_out_fbuf    (rx_fbuf[2]),
    .rxb_out_flit    (rx_flit[2]),
    .rxb_out_gvalid  (rx_gvalid[2]),
    .rxb_out_gslice  (rx_gslice[2]),
    .rxb_out_gsrc    (rx_gsrc[2]),
    .rxb_out_gchan   (rx_gchan[2]),
    .egb_in_valid    (eg_valid[3]),
    .egb_in_flit     (eg_flit[3]),
    .egb_in_rvalid   (eg_rvalid[3]),
    .egb_in_rchan    (eg_rchan[3]),
    .egb_out_valid   (eg_valid[2]),
    .egb_out_flit    (eg_flit[2]),
    .egb_out_rvalid  (eg_rvalid[2]),
    .egb_out_rchan   (eg_rchan[2]),
    .igb_in_valid    (ig_valid[2]),
    .igb_in_slice    (ig_slice[2]),
    .igb_in_flit     (ig_flit[2]),
    .igb_out_valid   (ig_valid[3]),
    .igb_out_slice   (ig_slice[3]),
    .igb_out_flit    (ig_flit[3]),
    .txb_in_valid    (tx_valid[2]),
    .txb_in_flit     (tx_flit[2]),
    .txb_out_valid   (tx_valid[3]),
    .txb_out_flit    (tx_flit[3]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[2]),
    .ntc_hq_ready    (ntc_hq_ready[2]),
    .ntc_hq_refund   (ntc_hq_refund[2]),
    .ntc_pend_refund (ntc_pend_refund[2]),
    .ntc_err         (ntc_err[2]),
    .txc_ret_valid   (txc_ret_valid[2]),
    .txc_ret_chan    (txc_ret_chan[2]),
    .err_stale       (err_stale[2]),
    .err_unexpected  (err_unexpected[2])
  );

  comoe_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd3),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[3]),
    .scan_out        (scan_chain[4]),
    .rxb_in_fvalid   (rx_fvalid[4]),
    .rxb_in_fslice   (rx_fslice[4]),
    .rxb_in_fbuf     (rx_fbuf[4]),
    .rxb_in_flit     (rx_flit[4]),
    .rxb_in_gvalid   (rx_gvalid[4]),
    .rxb_in_gslice   (rx_gslice[4]),
    .rxb_in_gsrc     (rx_gsrc[4]),
    .rxb_in_gchan    (rx_gchan[4]),
    .rxb_out_fvalid  (rx_fvalid[3]),
    .rxb_out_fslice  (rx_fslice[3]),
    .rxb_out_fbuf    (rx_fbuf[3]),
    .rxb_out_flit    (rx_flit[3]),
    .rxb_out_gvalid  (rx_gvalid[3]),
    .rxb_out_gslice  (rx_gslice[3]),
    .rxb_out_gsrc    (rx_gsrc[3]),
    .rxb_out_gchan   (rx_gchan[3]),
    .egb_in_valid    (eg_valid[4]),
    .egb_in_flit     (eg_flit[4]),
    .egb_in_rvalid   (eg_rvalid[4]),
    .egb_in_rchan    (eg_rchan[4]),
    .egb_out_valid   (eg_valid[3]),
    .egb_out_flit    (eg_flit[3]),
    .egb_out_rvalid  (eg_rvalid[3]),
    .egb_out_rchan   (eg_rchan[3]),
    .igb_in_valid    (ig_valid[3]),
    .igb_in_slice    (ig_slice[3]),
    .igb_in_flit     (ig_flit[3]),
    .igb_out_valid   (ig_valid[4]),
    .igb_out_slice   (ig_slice[4]),
    .igb_out_flit    (ig_flit[4]),
    .txb_in_valid    (tx_valid[3]),
    .txb_in_flit     (tx_flit[3]),
    .txb_out_valid   (tx_valid[4]),
    .txb_out_flit    (tx_flit[4]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[3]),
    .ntc_hq_ready    (ntc_hq_ready[3]),
    .ntc_hq_refund   (ntc_hq_refund[3]),
    .ntc_pend_refund (ntc_pend_refund[3]),
    .ntc_err         (ntc_err[3]),
    .txc_ret_valid   (txc_ret_valid[3]),
    .txc_ret_chan    (txc_ret_chan[3]),
    .err_stale       (err_stale[3]),
    .err_unexpected  (err_unexpected[3])
  );

  comoe_slice u_slice4 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd4),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[4]),
    .scan_out        (scan_chain[5]),
    .rxb_in_fvalid   (rx_fvalid[5]),
    .rxb_in_fslice   (rx_fslice[5]),
    .rxb_in_fbuf     (rx_fbuf[5]),
    .rxb_in_flit     (rx_flit[5]),
    .rxb_in_gvalid   (rx_gvalid[5]),
    .rxb_in_gslice   (rx_gslice[5]),
    .rxb_in_gsrc     (rx_gsrc[5]),
    .rxb_in_gchan    (rx_gchan[5]),
    .rxb_out_fvalid  (rx_fvalid[4]),
    .rxb_out_fslice  (rx_fslice[4]),
    .rxb_out_fbuf    (rx_fbuf[4]),
    .rxb_out_flit    (rx_flit[4]),
    .rxb_out_gvalid  (rx_gvalid[4]),
    .rxb_out_gslice  (rx_gslice[4]),
    .rxb_out_gsrc    (rx_gsrc[4]),
    .rxb_out_gchan   (rx_gchan[4]),
    .egb_in_valid    (eg_valid[5]),
    .egb_in_flit     (eg_flit[5]),
    .egb_in_rvalid   (eg_rvalid[5]),
    .egb_in_rchan    (eg_rchan[5]),
    .egb_out_valid   (eg_valid[4]),
    .egb_out_flit    (eg_flit[4]),
    .egb_out_rvalid  (eg_rvalid[4]),
    .egb_out_rchan   (eg_rchan[4]),
    .igb_in_valid    (ig_valid[4]),
    .igb_in_slice    (ig_slice[4]),
    .igb_in_flit     (ig_flit[4]),
    .igb_out_valid   (ig_valid[5]),
    .igb_out_slice   (ig_slice[5]),
    .igb_out_flit    (ig_flit[5]),
    .txb_in_valid    (tx_valid[4]),
    .txb_in_flit     (tx_flit[4]),
    .txb_out_valid   (tx_valid[5]),
    .txb_out_flit    (tx_flit[5]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[4]),
    .ntc_hq_ready    (ntc_hq_ready[4]),
    .ntc_hq_refund   (ntc_hq_refund[4]),
    .ntc_pend_refund (ntc_pend_refund[4]),
    .ntc_err         (ntc_err[4]),
    .txc_ret_valid   (txc_ret_valid[4]),
    .txc_ret_chan    (txc_ret_chan[4]),
    .err_stale       (err_stale[4]),
    .err_unexpected  (err_unexpected[4])
  );

  comoe_slice u_slice5 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd5),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[5]),
    .scan_out        (scan_chain[6]),
    .rxb_in_fvalid   (rx_fvalid[6]),
    .rxb_in_fslice   (rx_fslice[6]),
    .rxb_in_fbuf     (rx_fbuf[6]),
    .rxb_in_flit     (rx_flit[6]),
    .rxb_in_gvalid   (rx_gvalid[6]),
    .rxb_in_gslice   (rx_gslice[6]),
    .rxb_in_gsrc     (rx_gsrc[6]),
    .rxb_in_gchan    (rx_gchan[6]),
    .rxb_out_fvalid  (rx_fvalid[5]),
    .rxb_out_fslice  (rx_fslice[5]),
    .rxb_out_fbuf    (rx_fbuf[5]),
    .rxb_out_flit    (rx_flit[5]),
    .rxb_out_gvalid  (rx_gvalid[5]),
    .rxb_out_gslice  (rx_gslice[5]),
    .rxb_out_gsrc    (rx_gsrc[5]),
    .rxb_out_gchan   (rx_gchan[5]),
    .egb_in_valid    (eg_valid[6]),
    .egb_in_flit     (eg_flit[6]),
    .egb_in_rvalid   (eg_rvalid[6]),
    .egb_in_rchan    (eg_rchan[6]),
    .egb_out_valid   (eg_valid[5]),
    .egb_out_flit    (eg_flit[5]),
    .egb_out_rvalid  (eg_rvalid[5]),
    .egb_out_rchan   (eg_rchan[5]),
    .igb_in_valid    (ig_valid[5]),
    .igb_in_slice    (ig_slice[5]),
    .igb_in_flit     (ig_flit[5]),
    .igb_out_valid   (ig_valid[6]),
    .igb_out_slice   (ig_slice[6]),
    .igb_out_flit    (ig_flit[6]),
    .txb_in_valid    (tx_valid[5]),
    .txb_in_flit     (tx_flit[5]),
    .txb_out_valid   (tx_valid[6]),
    .txb_out_flit    (tx_flit[6]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[5]),
    .ntc_hq_ready    (ntc_hq_ready[5]),
    .ntc_hq_refund   (ntc_hq_refund[5]),
    .ntc_pend_refund (ntc_pend_refund[5]),
    .ntc_err         (ntc_err[5]),
    .txc_ret_valid   (txc_ret_valid[5]),
    .txc_ret_chan    (txc_ret_chan[5]),
    .err_stale       (err_stale[5]),
    .err_unexpected  (err_unexpected[5])
  );

  comoe_slice u_slice6 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd6),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[6]),
    .scan_out        (scan_chain[7]),
    .rxb_in_fvalid   (rx_fvalid[7]),
    .rxb_in_fslice   (rx_fslice[7]),
    .rxb_in_fbuf     (rx_fbuf[7]),
    .rxb_in_flit     (rx_flit[7]),
    .rxb_in_gvalid   (rx_gvalid[7]),
    .rxb_in_gslice   (rx_gslice[7]),
    .rxb_in_gsrc     (rx_gsrc[7]),
    .rxb_in_gchan    (rx_gchan[7]),
    .rxb_out_fvalid  (rx_fvalid[6]),
    .rxb_out_fslice  (rx_fslice[6]),
    .rxb_out_fbuf    (rx_fbuf[6]),
    .rxb_out_flit    (rx_flit[6]),
    .rxb_out_gvalid  (rx_gvalid[6]),
    .rxb_out_gslice  (rx_gslice[6]),
    .rxb_out_gsrc    (rx_gsrc[6]),
    .rxb_out_gchan   (rx_gchan[6]),
    .egb_in_valid    (eg_valid[7]),
    .egb_in_flit     (eg_flit[7]),
    .egb_in_rvalid   (eg_rvalid[7]),
    .egb_in_rchan    (eg_rchan[7]),
    .egb_out_valid   (eg_valid[6]),
    .egb_out_flit    (eg_flit[6]),
    .egb_out_rvalid  (eg_rvalid[6]),
    .egb_out_rchan   (eg_rchan[6]),
    .igb_in_valid    (ig_valid[6]),
    .igb_in_slice    (ig_slice[6]),
    .igb_in_flit     (ig_flit[6]),
    .igb_out_valid   (ig_valid[7]),
    .igb_out_slice   (ig_slice[7]),
    .igb_out_flit    (ig_flit[7]),
    .txb_in_valid    (tx_valid[6]),
    .txb_in_flit     (tx_flit[6]),
    .txb_out_valid   (tx_valid[7]),
    .txb_out_flit    (tx_flit[7]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[6]),
    .ntc_hq_ready    (ntc_hq_ready[6]),
    .ntc_hq_refund   (ntc_hq_refund[6]),
    .ntc_pend_refund (ntc_pend_refund[6]),
    .ntc_err         (ntc_err[6]),
    .txc_ret_valid   (txc_ret_valid[6]),
    .txc_ret_chan    (txc_ret_chan[6]),
    .err_stale       (err_stale[6]),
    .err_unexpected  (err_unexpected[6])
  );

  comoe_slice u_slice7 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slice_index     (3'd7),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_chain[7]),
    .scan_out        (scan_chain[8]),
    .rxb_in_fvalid   (rx_fvalid[8]),
    .rxb_in_fslice   (rx_fslice[8]),
    .rxb_in_fbuf     (rx_fbuf[8]),
    .rxb_in_flit     (rx_flit[8]),
    .rxb_in_gvalid   (rx_gvalid[8]),
    .rxb_in_gslice   (rx_gslice[8]),
    .rxb_in_gsrc     (rx_gsrc[8]),
    .rxb_in_gchan    (rx_gchan[8]),
    .rxb_out_fvalid  (rx_fvalid[7]),
    .rxb_out_fslice  (rx_fslice[7]),
    .rxb_out_fbuf    (rx_fbuf[7]),
    .rxb_out_flit    (rx_flit[7]),
    .rxb_out_gvalid  (rx_gvalid[7]),
    .rxb_out_gslice  (rx_gslice[7]),
    .rxb_out_gsrc    (rx_gsrc[7]),
    .rxb_out_gchan   (rx_gchan[7]),
    .egb_in_valid    (eg_valid[8]),
    .egb_in_flit     (eg_flit[8]),
    .egb_in_rvalid   (eg_rvalid[8]),
    .egb_in_rchan    (eg_rchan[8]),
    .egb_out_valid   (eg_valid[7]),
    .egb_out_flit    (eg_flit[7]),
    .egb_out_rvalid  (eg_rvalid[7]),
    .egb_out_rchan   (eg_rchan[7]),
    .igb_in_valid    (ig_valid[7]),
    .igb_in_slice    (ig_slice[7]),
    .igb_in_flit     (ig_flit[7]),
    .igb_out_valid   (ig_valid[8]),
    .igb_out_slice   (ig_slice[8]),
    .igb_out_flit    (ig_flit[8]),
    .txb_in_valid    (tx_valid[7]),
    .txb_in_flit     (tx_flit[7]),
    .txb_out_valid   (tx_valid[8]),
    .txb_out_flit    (tx_flit[8]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx[7]),
    .ntc_hq_ready    (ntc_hq_ready[7]),
    .ntc_hq_refund   (ntc_hq_refund[7]),
    .ntc_pend_refund (ntc_pend_refund[7]),
    .ntc_err         (ntc_err[7]),
    .txc_ret_valid   (txc_ret_valid[7]),
    .txc_ret_chan    (txc_ret_chan[7]),
    .err_stale       (err_stale[7]),
    .err_unexpected  (err_unexpected[7])
  );

  // PHY end
  comoe_phy_end u_phy_end (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .phy_rst_n       (phy_rst_n),
    .phy_tx_data     (phy_tx_data),
    .phy_rx_data     (phy_rx_data),
    .phy_link_up     (phy_link_up),
    .phy_reg_req     (phy_reg_req),
    .phy_reg_write   (phy_reg_write),
    .phy_reg_addr    (phy_reg_addr),
    .phy_reg_wdata   (phy_reg_wdata),
    .phy_reg_rdata   (phy_reg_rdata),
    .phy_reg_ack     (phy_reg_ack),
    .rxb_fvalid      (rx_fvalid[8]),
    .rxb_fslice      (rx_fslice[8]),
    .rxb_fbuf        (rx_fbuf[8]),
    .rxb_flit        (rx_flit[8]),
    .rxb_gvalid      (rx_gvalid[8]),
    .rxb_gslice      (rx_gslice[8]),
    .rxb_gsrc        (rx_gsrc[8]),
    .rxb_gchan       (rx_gchan[8]),
    .txb_valid       (tx_valid[8]),
    .txb_flit        (tx_flit[8]),
    .gnt_valid       (gnt_valid),
    .gnt_slice       (gnt_slice),
    .gnt_chan        (gnt_chan),
    .link_active     (link_active),
    .ntc_tx          (ntc_tx),
    .ntc_hq_ready    (ntc_hq_ready),
    .ntc_hq_refund   (ntc_hq_refund),
    .ntc_pend_refund (ntc_pend_refund),
    .ntc_err         (ntc_err),
    .ann_valid       (ann_valid),
    .ann_slice       (ann_slice),
    .fwd_crd_valid   (fwd_crd_valid),
    .fwd_crd_chan    (fwd_crd_chan),
    .fwd_rf_valid    (fwd_rf_valid),
    .fwd_rf_chan     (fwd_rf_chan),
    .far_clear       (far_clear),
    .link_en         (link_en),
    .win_start       (win_start),
    .win_write       (win_write),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_ack         (win_ack),
    .win_rdata       (win_rdata),
    .pause_valid     (pause_valid),
    .pause_slice     (pause_slice),
    .status_link_up  (status_link_up),
    .status_epoch    (status_epoch),
    .status_flushing (status_flushing),
    .hash_error      (hash_error),
    .link_fall       (link_fall),
    .drop_add        (drop_add)
  );

  // PHY
  comoe_phy u_phy (
    .clk       (clk),
    .rst_n     (phy_rst_n),
    .tx_data   (phy_tx_data),
    .rx_data   (phy_rx_data),
    .link_up   (phy_link_up),
    .reg_req   (phy_reg_req),
    .reg_write (phy_reg_write),
    .reg_addr  (phy_reg_addr),
    .reg_wdata (phy_reg_wdata),
    .reg_rdata (phy_reg_rdata),
    .reg_ack   (phy_reg_ack)
  );

endmodule
