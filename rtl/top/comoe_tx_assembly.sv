// TX assembly

module comoe_tx_assembly (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_active,
  input  logic         far_clear,

  // TX bus out of slice 7
  input  logic         txb_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0] txb_flit,
  // verilator lint_on UNUSEDSIGNAL

  // credit released by steering or an RX-buffer read, at most one per cycle
  input  logic         ret_valid,
  input  logic [2:0]   ret_slice,
  input  logic [2:0]   ret_chan,

  // next value of the transmit register
  output logic [255:0] tx_flit
);

  // walk modes: every channel, all but the request channels, only those
  localparam logic [1:0] WALK_ALL = 2'd0;
  localparam logic [1:0] WALK_OTHERS = 2'd1;
  localparam logic [1:0] WALK_REQUESTS = 2'd2;

  logic       link_was_active;
  logic       walking;
  logic [1:0] walk_mode;
  logic       request_due;  // the request channels' credits are still due
  logic [9:0] walk_position;

  logic [9:0] walk_second;
  logic [9:0] walk_third;
  logic       first_valid;
  logic       second_valid;
  logic [6:0] field0;
  logic [6:0] field1;

  // Step through the initial credits, one for every slice, then the next
  // channel, eight rounds in all. A position is {done, round, chan, slice}.
  function automatic logic [9:0] step(input logic [9:0] position, input logic [1:0] mode);
    logic [2:0] slice;
    logic [2:0] chan;
    logic [3:0] round;
    logic [2:0] first_chan;
    logic [2:0] last_chan;
    {round, chan, slice} = position;
    first_chan = (mode == WALK_OTHERS) ? 3'd2 : 3'd0;
    last_chan = (mode == WALK_REQUESTS) ? 3'd1 : 3'd7;
    slice = slice + 3'd1;
    if (slice == '0) begin
      if (chan == last_chan) begin
        chan = first_chan;
        round = round + 4'd1;
      end else begin
        chan = chan + 3'd1;
      end
    end
    return {round, chan, slice};
  endfunction

  // The request channels are due exactly while the walk leaves them out. A
  // register of its own would hold the same value from reset in every cycle,
  // and synthesis merged the two, which left the netlist's registers one short
  // of the RTL's.
  assign request_due = (walk_mode == WALK_OTHERS);

  assign walk_second = step(walk_position, walk_mode);
  assign walk_third = step(walk_second, walk_mode);
  assign first_valid = walking && !walk_position[9];
  assign second_valid = walking && !walk_second[9];

  // The released credit goes into this cycle's word. The walk fills the other
  // field, and both fields while nothing is released.
  assign field1 = first_valid ? {1'b1, walk_position[2:0], walk_position[5:3]} : 7'd0;

  always_comb begin
    if (ret_valid && link_active) begin
      field0 = {1'b1, ret_slice, ret_chan};
    end else if (second_valid) begin
      field0 = {1'b1, walk_second[2:0], walk_second[5:3]};
    end else begin
      field0 = 7'd0;
    end
  end

  // initial credits after the link comes up, request channels once far_clear
  always_ff @(posedge clk) begin
    if (rst) begin
      link_was_active <= 1'b0;
    end else begin
      link_was_active <= link_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_active) begin
      walking <= 1'b0;
      walk_mode <= WALK_ALL;
      walk_position <= '0;
    end else if (!link_was_active) begin
      walking <= 1'b1;
      walk_mode <= far_clear ? WALK_ALL : WALK_OTHERS;
      walk_position <= far_clear ? 10'd0 : 10'b0000_010_000;
    end else if (first_valid) begin
      if (ret_valid || !second_valid) begin
        walk_position <= walk_second;
      end else begin
        walk_position <= walk_third;
      end
    end else if (request_due && far_clear) begin
      walk_mode <= WALK_REQUESTS;
      walk_position <= '0;
    end
  end

  // flit or idle flit with two credit returns
  always_comb begin
    tx_flit = '0;
    if (txb_valid) begin
      tx_flit[255:248] = txb_flit[255:248];
      tx_flit[231:0] = txb_flit[231:0];
    end
    tx_flit[247:241] = field0;
    tx_flit[240:234] = field1;
  end

endmodule
