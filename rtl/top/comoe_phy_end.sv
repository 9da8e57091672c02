// PHY end

module comoe_phy_end (
  input  logic            clk,
  input  logic            rst_sync_n,
  input  logic            scan_en,

  // PHY pins
  output logic            phy_rst_n,
  output logic [255:0]    phy_tx_data,
  input  logic [255:0]    phy_rx_data,
  input  logic            phy_link_up,
  output logic            phy_reg_req,
  output logic            phy_reg_write,
  output logic [11:0]     phy_reg_addr,
  output logic [31:0]     phy_reg_wdata,
  input  logic [31:0]     phy_reg_rdata,
  input  logic            phy_reg_ack,

  // RX bus into slice 7
  output logic            rxb_fvalid,
  output logic [2:0]      rxb_fslice,
  output logic            rxb_fbuf,
  output logic [255:0]    rxb_flit,
  output logic            rxb_gvalid,
  output logic [2:0]      rxb_gslice,
  output logic [1:0]      rxb_gsrc,
  output logic [2:0]      rxb_gchan,

  // TX bus out of slice 7
  input  logic            txb_valid,
  input  logic [255:0]    txb_flit,

  // grants and link state to the slices
  output logic            gnt_valid,
  output logic [2:0]      gnt_slice,
  output logic [2:0]      gnt_chan,
  output logic            link_active,

  // slice notices
  input  logic [7:0][7:0] ntc_tx,
  input  logic [7:0][1:0] ntc_hq_ready,
  input  logic [7:0][1:0] ntc_hq_refund,
  input  logic [7:0]      ntc_pend_refund,
  input  logic [7:0][1:0] ntc_err,

  // from the inner end
  input  logic            ann_valid,
  input  logic [2:0]      ann_slice,
  input  logic            fwd_crd_valid,
  input  logic [2:0]      fwd_crd_chan,
  input  logic            fwd_rf_valid,
  input  logic [2:0]      fwd_rf_chan,
  input  logic            far_clear,
  input  logic            link_en,
  input  logic            win_start,
  input  logic            win_write,
  input  logic [11:0]     win_addr,
  input  logic [31:0]     win_wdata,

  // to the inner end
  output logic            win_ack,
  output logic [31:0]     win_rdata,
  output logic            pause_valid,
  output logic [2:0]      pause_slice,
  output logic            status_link_up,
  output logic            status_epoch,
  output logic            status_flushing,
  output logic            hash_error,
  output logic            link_fall,
  output logic [10:0]     drop_add
);

  // Wait this long after a link fall before the link may be active again, so
  // that every grant, lookup and slice flush started before it has finished.
  localparam logic [5:0] FLUSH_CYCLES = 6'd32;

  logic            rst;
  logic            shifted;
  logic [7:0][7:0] ntc_tx_q;
  logic [7:0][1:0] ntc_hq_ready_q;
  logic [7:0][1:0] ntc_hq_refund_q;
  logic [7:0]      ntc_pend_refund_q;
  logic [7:0][1:0] ntc_err_q;
  logic            ann_valid_q;
  logic [2:0]      ann_slice_q;
  logic            fwd_crd_valid_q;
  logic [2:0]      fwd_crd_chan_q;
  logic            fwd_rf_valid_q;
  logic [2:0]      fwd_rf_chan_q;
  logic            far_clear_q;
  logic            link_en_q;
  logic            win_start_q;
  logic            win_write_q;
  logic [11:0]     win_addr_q;
  logic [31:0]     win_wdata_q;

  logic [255:0]    rx_flit;
  logic            rx_link_up;
  logic            steer_link_up;
  logic            rx_link_up_prev;
  logic [255:0]    tx_flit;
  logic [5:0]      flush_timer;
  logic            flush_start;
  logic            flush_end;

  logic            st_valid;
  logic [2:0]      st_slice;
  logic [2:0]      st_chan;
  logic            st_head;
  logic            st_tail;
  logic            st_whole;
  logic            st_bypass;
  logic [1:0]      bypass_hold;
  logic            bypass_ok;
  logic [1:0]      open_valid;
  logic [1:0][2:0] open_slice;
  logic [1:0]      open_body;
  logic            grant_valid;
  logic [2:0]      grant_slice;
  logic [1:0]      grant_src;
  logic [2:0]      grant_chan;
  logic [7:0][1:0] hq_avail;
  logic [7:0][1:0] hq_spare;
  logic            hq_take_valid;
  logic [2:0]      hq_take_slice;
  logic            hq_take_pool;
  logic            hq_release_valid;
  logic [2:0]      hq_release_slice;
  logic            hq_release_pool;
  logic            ret_valid;
  logic [2:0]      ret_slice;
  logic [2:0]      ret_chan;
  logic            lost;
  logic [9:0]      rx_drop;
  logic [9:0]      hq_drop;

  // reset, registered once more
  always_ff @(posedge clk) begin
    rst <= !rst_sync_n;
  end

  // Capture the control nets in plain registers, with nothing between the
  // pin and the flop, because they cross the strip in one cycle.
  always_ff @(posedge clk) begin
    ntc_tx_q <= ntc_tx;
    ntc_hq_ready_q <= ntc_hq_ready;
    ntc_hq_refund_q <= ntc_hq_refund;
    ntc_pend_refund_q <= ntc_pend_refund;
    ntc_err_q <= ntc_err;
  end

  always_ff @(posedge clk) begin
    ann_valid_q <= ann_valid;
    ann_slice_q <= ann_slice;
    fwd_crd_valid_q <= fwd_crd_valid;
    fwd_crd_chan_q <= fwd_crd_chan;
    fwd_rf_valid_q <= fwd_rf_valid;
    fwd_rf_chan_q <= fwd_rf_chan;
    far_clear_q <= far_clear;
    link_en_q <= link_en;
    win_start_q <= win_start;
    win_write_q <= win_write;
    win_addr_q <= win_addr;
    win_wdata_q <= win_wdata;
  end

  // scan shift flag
  comoe_shift_flag u_shift_flag (
    .clk     (clk),
    .scan_en (scan_en),
    .shifted (shifted)
  );

  // PHY interface registers
  comoe_phy_if u_phy_if (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .shifted       (shifted),
    .phy_rst_n     (phy_rst_n),
    .phy_tx_data   (phy_tx_data),
    .phy_rx_data   (phy_rx_data),
    .phy_link_up   (phy_link_up),
    .phy_reg_req   (phy_reg_req),
    .phy_reg_write (phy_reg_write),
    .phy_reg_addr  (phy_reg_addr),
    .phy_reg_wdata (phy_reg_wdata),
    .phy_reg_rdata (phy_reg_rdata),
    .phy_reg_ack   (phy_reg_ack),
    .rx_flit       (rx_flit),
    .rx_link_up    (rx_link_up),
    .tx_flit       (tx_flit),
    .phy_enable    (link_en_q),
    .win_start     (win_start_q),
    .win_write     (win_write_q),
    .win_addr      (win_addr_q),
    .win_wdata     (win_wdata_q),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata)
  );

  // Run the link state on the link state of the steered word, one cycle
  // behind the receive register, so that steering sees each word as it was
  // received.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_active <= 1'b0;
      flush_timer <= '0;
      flush_start <= 1'b0;
      status_epoch <= 1'b0;
      rx_link_up_prev <= 1'b0;
      link_fall <= 1'b0;
    end else begin
      link_active <= steer_link_up && flush_timer == '0;
      flush_start <= link_active && !steer_link_up;
      if (link_active && !steer_link_up) begin
        flush_timer <= FLUSH_CYCLES;
        status_epoch <= !status_epoch;
      end else if (flush_timer != '0) begin
        flush_timer <= flush_timer - 6'd1;
      end
      rx_link_up_prev <= rx_link_up;
      link_fall <= rx_link_up_prev && !rx_link_up;
    end
  end

  assign flush_end = flush_timer == 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_link_up <= 1'b0;
      status_flushing <= 1'b0;
    end else begin
      status_link_up <= rx_link_up;
      status_flushing <= flush_timer != '0;
    end
  end

  // RX steering
  comoe_rx_steer u_rx_steer (
    .clk           (clk),
    .rst           (rst),
    .link_active   (link_active),
    .flush_start   (flush_start),
    .rx_flit       (rx_flit),
    .rx_link_up    (rx_link_up),
    .pin_header    (phy_rx_data[255:251]),
    .pin_link_up   (phy_link_up),
    .steer_link_up (steer_link_up),
    .st_valid      (st_valid),
    .st_slice      (st_slice),
    .st_chan       (st_chan),
    .st_head       (st_head),
    .st_tail       (st_tail),
    .st_whole      (st_whole),
    .st_bypass     (st_bypass),
    .bypass_hold   (bypass_hold),
    .bypass_ok     (bypass_ok),
    .open_valid    (open_valid),
    .open_slice    (open_slice),
    .open_body     (open_body),
    .grant_valid   (grant_valid),
    .grant_slice   (grant_slice),
    .grant_src     (grant_src),
    .grant_chan    (grant_chan),
    .rxb_fvalid    (rxb_fvalid),
    .rxb_fslice    (rxb_fslice),
    .rxb_fbuf      (rxb_fbuf),
    .rxb_flit      (rxb_flit),
    .rxb_gvalid    (rxb_gvalid),
    .rxb_gslice    (rxb_gslice),
    .rxb_gsrc      (rxb_gsrc),
    .rxb_gchan     (rxb_gchan),
    .hash_error    (hash_error),
    .lost          (lost)
  );

  // egress scheduler
  comoe_egress_sched u_egress_sched (
    .clk              (clk),
    .rst              (rst),
    .link_active      (link_active),
    .flush_start      (flush_start),
    .st_valid         (st_valid),
    .st_slice         (st_slice),
    .st_chan          (st_chan),
    .st_head          (st_head),
    .st_tail          (st_tail),
    .st_whole         (st_whole),
    .st_bypass        (st_bypass),
    .bypass_hold      (bypass_hold),
    .bypass_ok        (bypass_ok),
    .open_valid       (open_valid),
    .open_slice       (open_slice),
    .open_body        (open_body),
    .grant_valid      (grant_valid),
    .grant_slice      (grant_slice),
    .grant_src        (grant_src),
    .grant_chan       (grant_chan),
    .crd_valid        (fwd_crd_valid_q),
    .crd_chan         (fwd_crd_chan_q),
    .rf_valid         (fwd_rf_valid_q),
    .rf_chan          (fwd_rf_chan_q),
    .hq_ready         (ntc_hq_ready_q),
    .err_ready        (ntc_err_q),
    .hq_avail         (hq_avail),
    .hq_spare         (hq_spare),
    .hq_take_valid    (hq_take_valid),
    .hq_take_slice    (hq_take_slice),
    .hq_take_pool     (hq_take_pool),
    .hq_release_valid (hq_release_valid),
    .hq_release_slice (hq_release_slice),
    .hq_release_pool  (hq_release_pool),
    .ret_valid        (ret_valid),
    .ret_slice        (ret_slice),
    .ret_chan         (ret_chan),
    .drop_count       (rx_drop)
  );

  // hazard-queue reservations
  comoe_hq_resv u_hq_resv (
    .clk           (clk),
    .rst           (rst),
    .flush_end     (flush_end),
    .take_valid    (hq_take_valid),
    .take_slice    (hq_take_slice),
    .take_pool     (hq_take_pool),
    .release_valid (hq_release_valid),
    .release_slice (hq_release_slice),
    .release_pool  (hq_release_pool),
    .refund        (ntc_hq_refund_q),
    .avail         (hq_avail),
    .spare         (hq_spare),
    .drop_count    (hq_drop)
  );

  // VN arbiter
  comoe_vn_arbiter u_vn_arbiter (
    .clk         (clk),
    .rst         (rst),
    .link_active (link_active),
    .rx_link_up  (rx_link_up),
    .flush_end   (flush_end),
    .msg_ready   (ntc_tx_q),
    .pend_refund (ntc_pend_refund_q),
    .return0     (rx_flit[247:241]),
    .return1     (rx_flit[240:234]),
    .ann_valid   (ann_valid_q),
    .ann_slice   (ann_slice_q),
    .gnt_valid   (gnt_valid),
    .gnt_slice   (gnt_slice),
    .gnt_chan    (gnt_chan),
    .pause_valid (pause_valid),
    .pause_slice (pause_slice)
  );

  // TX assembly
  comoe_tx_assembly u_tx_assembly (
    .clk         (clk),
    .rst         (rst),
    .link_active (link_active),
    .far_clear   (far_clear_q),
    .txb_valid   (txb_valid),
    .txb_flit    (txb_flit),
    .ret_valid   (ret_valid),
    .ret_slice   (ret_slice),
    .ret_chan    (ret_chan),
    .tx_flit     (tx_flit)
  );

  // flits lost at a link restart
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_add <= '0;
    end else begin
      drop_add <= 11'(lost) + 11'(rx_drop) + 11'(hq_drop);
    end
  end

endmodule
