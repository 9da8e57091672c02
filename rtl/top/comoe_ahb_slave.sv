// AHB-Lite slave

module comoe_ahb_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        shifted,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // status
  input  logic        link_up,
  input  logic        epoch,
  input  logic        far_clear,
  input  logic        flushing,

  // counted events
  input  logic        hash_error,
  input  logic [7:0]  stale,
  input  logic [7:0]  unexpected,
  input  logic [10:0] phy_end_drops,
  input  logic [9:0]  ingress_drops,
  input  logic        link_fall,

  // control
  output logic        link_en,

  // PHY register window
  output logic        win_start,
  output logic        win_write,
  output logic [11:0] win_addr,
  output logic [31:0] win_wdata,
  input  logic        win_ack,
  input  logic [31:0] win_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h0D2D_0001;
  localparam logic [1:0] STATE_START = 2'd0;
  localparam logic [1:0] STATE_ERROR = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ANSWERED = 2'd3;

  logic        capture;
  logic        held;
  logic        pending;
  logic [15:0] addr;
  logic        write;
  logic [2:0]  size;
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        register_access;
  logic        window_access;
  logic        legal;
  logic        done;
  logic        register_write;
  logic [31:0] register_data;

  logic [15:0] err_hash;
  logic [15:0] err_stale;
  logic [15:0] err_unexpected;
  logic [15:0] link_drops;
  logic [15:0] link_restarts;
  logic [3:0]  stale_sum;
  logic [3:0]  unexpected_sum;

  // address phase
  assign capture = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk) begin
    if (capture) begin
      addr <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // An address phase taken during reset stays pending until reset ends,
  // while hreadyout holds the data phase. After a scan shift the slave's
  // registers hold chain data, so only a new address phase counts.
  assign held = pending && !ahb_hready;

  always_ff @(posedge clk) begin
    if (shifted) begin
      pending <= capture;
    end else if (rst) begin
      pending <= capture || held;
    end else if (capture) begin
      pending <= 1'b1;
    end else if (done) begin
      pending <= 1'b0;
    end
  end

  // decode
  assign register_access = addr[15:5] == '0;
  assign window_access = addr[15:12] == 4'h1;
  assign legal = size == 3'b010 && addr[1:0] == 2'b00 && (register_access || window_access);

  // Data phase. In reset a transfer waits and IDLE or BUSY gets OKAY. An
  // ERROR response whose first cycle came before reset still ends in its
  // second, because AHB-Lite allows no wait state between the two.
  always_comb begin
    ahb_hreadyout = 1'b1;
    ahb_hresp = 1'b0;
    if (pending && !shifted) begin
      if (!legal) begin
        ahb_hreadyout = state == STATE_ERROR;
        ahb_hresp = state == STATE_ERROR || !rst;
      end else if (rst) begin
        ahb_hreadyout = 1'b0;
      end else if (window_access) begin
        ahb_hreadyout = (state == STATE_WAIT && win_ack) || state == STATE_ANSWERED;
      end
    end
  end

  assign done = pending && ahb_hreadyout;

  // A PHY access starts only out of reset and is kept through one, and an
  // answer that comes in reset is held for the data phase after it. Reset
  // clears the state unless the bus waits on the transfer, because after
  // power-up only a transfer that holds the bus is known to be real.
  always_comb begin
    state_next = state;
    if (!pending || done || shifted || (rst && !held)) begin
      state_next = STATE_START;
    end else if (state == STATE_START) begin
      if (!rst) begin
        state_next = legal ? STATE_WAIT : STATE_ERROR;
      end
    end else if (state == STATE_WAIT && win_ack) begin
      state_next = STATE_ANSWERED;
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
  end

  // PHY window request, high while the transfer waits for the PHY's answer
  always_ff @(posedge clk) begin
    win_start <= state_next == STATE_WAIT;
  end

  always_ff @(posedge clk) begin
    if (pending && state == STATE_START) begin
      win_write <= write;
      win_addr <= addr[11:0];
      win_wdata <= ahb_hwdata;
    end
  end

  // read data
  always_comb begin
    case (addr[4:2])
      3'd0: register_data = BLOCK_ID;
      3'd1: register_data = {31'd0, link_en};
      3'd2: register_data = {28'd0, flushing, far_clear, epoch, link_up};
      3'd3: register_data = {16'd0, err_hash};
      3'd4: register_data = {16'd0, err_stale};
      3'd5: register_data = {16'd0, err_unexpected};
      3'd6: register_data = {16'd0, link_drops};
      default: register_data = {16'd0, link_restarts};
    endcase
  end

  always_comb begin
    ahb_hrdata = '0;
    if (pending && !write && legal) begin
      ahb_hrdata = window_access ? win_rdata : register_data;
    end
  end

  // control register
  assign register_write = done && !shifted && write && legal && register_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_en <= 1'b1;
    end else if (register_write && addr[4:2] == 3'd1) begin
      link_en <= ahb_hwdata[0];
    end
  end

  // counters, saturating, cleared by a write
  always_comb begin
    stale_sum = '0;
    unexpected_sum = '0;
    for (int s = 0; s < 8; s++) begin
      stale_sum = stale_sum + 4'(stale[s]);
      unexpected_sum = unexpected_sum + 4'(unexpected[s]);
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [11:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      err_hash <= '0;
      err_stale <= '0;
      err_unexpected <= '0;
      link_drops <= '0;
      link_restarts <= '0;
    end else begin
      err_hash <= saturate(err_hash, 12'(hash_error));
      err_stale <= saturate(err_stale, 12'(stale_sum));
      err_unexpected <= saturate(err_unexpected, 12'(unexpected_sum));
      link_drops <= saturate(link_drops, 12'(phy_end_drops) + 12'(ingress_drops));
      link_restarts <= saturate(link_restarts, 12'(link_fall));
      if (register_write) begin
        case (addr[4:2])
          3'd3: err_hash <= '0;
          3'd4: err_stale <= '0;
          3'd5: err_unexpected <= '0;
          3'd6: link_drops <= '0;
          3'd7: link_restarts <= '0;
          default: ;
        endcase
      end
    end
  end

endmodule
