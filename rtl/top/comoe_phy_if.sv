// PHY interface registers

module comoe_phy_if (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         shifted,

  // PHY pins
  output logic         phy_rst_n,
  output logic [255:0] phy_tx_data,
  input  logic [255:0] phy_rx_data,
  input  logic         phy_link_up,
  output logic         phy_reg_req,
  output logic         phy_reg_write,
  output logic [11:0]  phy_reg_addr,
  output logic [31:0]  phy_reg_wdata,
  input  logic [31:0]  phy_reg_rdata,
  input  logic         phy_reg_ack,

  // receive side
  output logic [255:0] rx_flit,
  output logic         rx_link_up,

  // transmit side
  input  logic [255:0] tx_flit,

  // PHY enable and register window
  input  logic         phy_enable,
  input  logic         win_start,
  input  logic         win_write,
  input  logic [11:0]  win_addr,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata
);

  logic [255:0] tx_register;
  logic         rst_n_register;
  logic         req_register;
  logic         write_register;
  logic [11:0]  addr_register;
  logic [31:0]  wdata_register;
  logic         shifted_late;
  logic         hold;
  logic         restart;
  logic         orphan;
  logic         taken;
  logic         start;
  logic [3:0]   settle;

  // receive register
  always_ff @(posedge clk) begin
    rx_flit <= phy_rx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_link_up <= 1'b0;
    end else begin
      rx_link_up <= phy_link_up;
    end
  end

  // transmit register
  always_ff @(posedge clk) begin
    tx_register <= tx_flit;
  end

  // PHY reset
  always_ff @(posedge clk) begin
    if (rst) begin
      rst_n_register <= 1'b0;
    end else begin
      rst_n_register <= phy_enable;
    end
  end

  // Chain data reaches the PHY pins for two cycles after a shift, since the
  // window request comes through one more register from the inner end.
  always_ff @(posedge clk) begin
    shifted_late <= shifted;
  end

  assign hold = scan_en || shifted || shifted_late;
  assign restart = shifted || shifted_late;

  // The AHB slave holds win_start high while its transfer waits for the PHY,
  // through a block reset too. A request without it is left from power-up or
  // from a shift, so it is dropped, and its answer never reaches the slave.
  assign orphan = restart || !win_start;

  // Start no request until 16 cycles after a reset or a shift. Until the
  // reset has reached this end, the pins can carry a request of unknown
  // content, and a PHY that took it answers within 16 cycles, so an earlier
  // request could take that answer for its own.
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      settle <= 4'd15;
    end else if (settle != '0) begin
      settle <= settle - 4'd1;
    end
  end

  assign start = win_start && !taken && !req_register && !rst && settle == '0;

  // mark the transfer whose request has been made
  always_ff @(posedge clk) begin
    if (orphan) begin
      taken <= 1'b0;
    end else if (start) begin
      taken <= 1'b1;
    end
  end

  // Hold a register window request until reg_ack, through a block reset
  // too, because the PHY's port keeps working while its rst_n is low.
  always_ff @(posedge clk) begin
    if (orphan) begin
      req_register <= 1'b0;
    end else if (req_register) begin
      req_register <= !phy_reg_ack;
    end else begin
      req_register <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_register <= win_write;
      addr_register <= win_addr;
      wdata_register <= win_wdata;
    end
  end

  // register window answer
  always_ff @(posedge clk) begin
    win_ack <= req_register && phy_reg_ack && !orphan;
  end

  always_ff @(posedge clk) begin
    if (req_register && phy_reg_ack) begin
      win_rdata <= phy_reg_rdata;
    end
  end

  // Hold every PHY input while scan shifts and until the registers behind
  // the pins are loaded again, because the PHY is off the chains and would
  // otherwise see chain data.
  assign phy_tx_data = hold ? '0 : tx_register;
  assign phy_rst_n = rst_n_register && !hold;
  assign phy_reg_req = req_register && win_start && !hold;
  assign phy_reg_write = write_register && !hold;
  assign phy_reg_addr = hold ? '0 : addr_register;
  assign phy_reg_wdata = hold ? '0 : wdata_register;

endmodule
