// RX steering

module comoe_rx_steer (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_active,
  input  logic         flush_start,

  // receive register, and the header bits and link state on the PHY pins
  input  logic [255:0] rx_flit,
  input  logic         rx_link_up,
  input  logic [4:0]   pin_header,
  input  logic         pin_link_up,
  output logic         steer_link_up,

  // decision shared with the egress scheduler
  output logic         st_valid,
  output logic [2:0]   st_slice,
  output logic [2:0]   st_chan,
  output logic         st_head,
  output logic         st_tail,
  output logic         st_whole,
  output logic         st_bypass,
  output logic [1:0]   bypass_hold,
  input  logic         bypass_ok,

  // data packets whose tail has not arrived, per vc
  output logic [1:0]   open_valid,
  output logic [1:0][2:0] open_slice,
  output logic [1:0]   open_body,

  // egress grant of the same word
  input  logic         grant_valid,
  input  logic [2:0]   grant_slice,
  input  logic [1:0]   grant_src,
  input  logic [2:0]   grant_chan,

  // RX bus into slice 7
  output logic         rxb_fvalid,
  output logic [2:0]   rxb_fslice,
  output logic         rxb_fbuf,
  output logic [255:0] rxb_flit,
  output logic         rxb_gvalid,
  output logic [2:0]   rxb_gslice,
  output logic [1:0]   rxb_gsrc,
  output logic [2:0]   rxb_gchan,

  // error and drop pulses
  output logic         hash_error,
  output logic         lost
);

  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;
  localparam logic [1:0] KIND_TAIL = 2'd3;
  localparam logic [1:0] CLASS_SNOOP = 2'd1;
  localparam logic [1:0] CLASS_DATA = 2'd3;

  logic [255:0] steer_flit;

  logic [1:0]   kind;
  logic [1:0]   class_field;
  logic         vc;
  logic [2:0]   header_slice;
  logic [45:0]  line;
  logic         accept;
  logic         message;
  logic         data_flit;
  logic [2:0]   line_slice;
  logic [255:0] flit_out;

  logic [1:0]   packet_active;
  logic [1:0]   packet_bypass;
  logic [1:0]   packet_body;
  logic [2:0]   packet_slice [2];

  // Delay every word one cycle, with the link state of its arrival, so that
  // a data head is steered while its body is in the receive register and its
  // tail on the PHY pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      steer_link_up <= 1'b0;
    end else begin
      steer_link_up <= rx_link_up;
    end
  end

  always_ff @(posedge clk) begin
    steer_flit <= rx_flit;
  end

  // header fields
  assign kind = steer_flit[255:254];
  assign class_field = steer_flit[253:252];
  assign vc = steer_flit[251];
  assign header_slice = steer_flit[250:248];
  assign line = steer_flit[211:166];

  assign accept = steer_link_up && link_active;
  assign message = kind != 2'd0;
  assign data_flit = class_field == CLASS_DATA;

  // A data head is whole when its body and tail are the next two words, both
  // received with the link up. The link state is taken from the steered
  // word, so both are then steered before any flush. The tail is judged on
  // the PHY pins, which the PHY drives from its own registers, so keep this
  // cone to the compare of its six bits.
  assign st_whole = rx_link_up && pin_link_up
                    && rx_flit[255:251] == {KIND_BODY, CLASS_DATA, vc}
                    && pin_header == {KIND_TAIL, CLASS_DATA, vc};

  // body and tail follow their head
  assign st_head = kind == KIND_HEAD;
  assign st_tail = kind == KIND_TAIL;
  assign st_valid = accept && message && (st_head || (data_flit && packet_active[vc]));
  assign st_slice = st_head ? header_slice : packet_slice[vc];
  assign st_chan = {class_field, vc};
  assign st_bypass = st_head ? bypass_ok : packet_bypass[vc];
  assign bypass_hold = packet_active & packet_bypass;

  assign open_valid = packet_active & ~packet_bypass;
  assign open_slice[0] = packet_slice[0];
  assign open_slice[1] = packet_slice[1];
  assign open_body = packet_body;

  // Track data packets per vc. A restart forgets a packet cut short, and the
  // flush drops its flits from the RX buffer.
  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      packet_active <= '0;
      packet_bypass <= '0;
      packet_body <= '0;
    end else if (st_valid && data_flit) begin
      if (st_head) begin
        packet_active[vc] <= 1'b1;
        packet_bypass[vc] <= bypass_ok;
        packet_body[vc] <= 1'b0;
      end else if (st_tail) begin
        packet_active[vc] <= 1'b0;
      end else begin
        packet_body[vc] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid && data_flit && st_head) begin
      packet_slice[vc] <= header_slice;
    end
  end

  // slice hash of the line
  always_comb begin
    line_slice = '0;
    for (int i = 0; i < 15; i++) begin
      line_slice = line_slice ^ line[3*i +: 3];
    end
    line_slice = line_slice ^ {2'b00, line[45]};
  end

  // A snoop carries only payload bits [165:128].
  always_comb begin
    flit_out = steer_flit;
    if (st_head && class_field == CLASS_SNOOP) begin
      flit_out[127:0] = '0;
    end
  end

  // RX bus word
  always_ff @(posedge clk) begin
    if (rst) begin
      rxb_fvalid <= 1'b0;
      rxb_gvalid <= 1'b0;
    end else begin
      rxb_fvalid <= st_valid;
      rxb_gvalid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    rxb_fslice <= st_slice;
    rxb_fbuf <= !st_bypass;
    rxb_flit <= flit_out;
    rxb_gslice <= grant_slice;
    rxb_gsrc <= grant_src;
    rxb_gchan <= grant_chan;
  end

  // error and drop pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      hash_error <= 1'b0;
      lost <= 1'b0;
    end else begin
      hash_error <= accept && st_head && line_slice != header_slice;
      lost <= !accept && message;
    end
  end

endmodule
