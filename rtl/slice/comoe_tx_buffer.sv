// Transmit buffer

module comoe_tx_buffer (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic [2:0]      slice_index,
  input  logic            epoch,
  input  logic            accept,
  input  logic            draining,
  input  logic            reserve_enable,
  input  logic            clear,

  // ingress write
  input  logic            write_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]    write_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // grant nets
  input  logic            gnt_valid,
  input  logic [2:0]      gnt_slice,
  input  logic [2:0]      gnt_chan,

  // way reservation
  output logic [13:0]     walk_set,
  input  logic [3:0]      walk_free,
  output logic [1:0]      reserve_valid,
  output logic [1:0]      reserve_way,

  // allocation
  output logic            alloc_valid,
  output logic [6:0]      alloc_set,
  output logic            alloc_way,
  output logic [9:0]      alloc_ptag,
  output logic [63:0]     alloc_word,

  // TX bus insertion
  output logic            insert_valid,
  output logic [255:0]    insert_flit,

  // notices and credits
  output logic [7:0]      ntc_tx,
  output logic            txc_ret_valid,
  output logic [2:0]      txc_ret_chan
);

  // Checks wait for the first reset, since gate-level runs start from random values.
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd3;
  localparam logic [1:0] CLASS_SNOOP = 2'd1;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;
  localparam logic [1:0] CLASS_DATA = 2'd3;

  logic [3:0] alloc_pointer [8];
  logic [3:0] write_pointer [8];
  logic [3:0] read_pointer [8];
  logic [3:0] reserve_pointer [2];
  logic [6:0] side_set [16];
  logic       side_way [16];

  // arrival decode
  logic [2:0]   arrival_chan;
  logic [3:0]   arrival_entry;
  logic         arrival_full;
  logic [238:0] arrival_flit;

  assign arrival_chan = write_flit[253:251];
  assign arrival_entry = alloc_pointer[arrival_chan];
  assign arrival_full = (arrival_entry ^ read_pointer[arrival_chan]) == 4'b1000;

  // Keep only the bits that the SRAM word takes from the flit, since the slice and the cleared credit fields are
  // put back at the write.
  assign arrival_flit = {write_flit[255:251], write_flit[233:0]};

  // grant input register
  logic       grant_valid_q;
  logic [2:0] grant_slice_q;
  logic [2:0] grant_chan_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= 1'b0;
    end
    else begin
      grant_valid_q <= gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_slice_q <= gnt_slice;
    grant_chan_q <= gnt_chan;
  end

  // Delay each grant by the slice index, so that every grant reaches the PHY ten cycles after it is issued.
  logic [7:0] tap_valid;
  logic [2:0] tap_chan [8];
  logic [7:1] delay_valid;

  assign tap_valid = {delay_valid, grant_valid_q & (grant_slice_q == slice_index)};
  assign tap_chan[0] = grant_chan_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end
    else begin
      delay_valid <= tap_valid[6:0];
    end
  end

  for (genvar stage = 1; stage < 8; stage++) begin : g_delay
    logic [2:0] chan_q;

    always_ff @(posedge clk) begin
      chan_q <= tap_chan[stage - 1];
    end

    assign tap_chan[stage] = chan_q;
  end

  // read decode
  logic       read_request;
  logic [2:0] read_chan;
  logic       read_is_request;
  logic [3:0] read_entry;
  logic [3:0] read_limit;
  logic       read_found;
  logic       read_taken;

  assign read_request = tap_valid[slice_index];
  assign read_chan = tap_chan[slice_index];
  assign read_is_request = read_chan[2:1] == 2'd0;
  assign read_entry = read_pointer[read_chan];
  assign read_limit = read_is_request ? reserve_pointer[read_chan[0]] : write_pointer[read_chan];
  assign read_found = read_entry != read_limit;
  assign read_taken = read_request & read_found;

  // holding entries
  logic         held_valid [2];
  logic [238:0] held_flit [2];
  logic [5:0]   held_address [2];
  logic         held_oldest;
  logic         held_any;
  logic         held_both;
  logic         arrival_held;
  logic         arrival_slot;

  assign held_any = held_valid[0] | held_valid[1];
  assign held_both = held_valid[0] & held_valid[1];

  // Hold an arriving flit while a grant's read takes the SRAM or older flits wait. With both entries full, the
  // head is written in this cycle and its entry takes the arrival.
  assign arrival_held = write_valid & (read_request | held_any);
  assign arrival_slot = held_both ? held_oldest : held_oldest ^ held_valid[held_oldest];

  // SRAM write, oldest flit first
  logic         store_valid;
  logic [238:0] store_flit;
  logic [2:0]   store_chan;
  logic [3:0]   store_entry;
  logic [5:0]   store_address;
  logic [6:0]   store_set;
  logic [1:0]   store_kind;
  logic [1:0]   store_class;
  logic         store_last;
  logic [255:0] store_data;

  assign store_valid = ~read_request & (held_any | write_valid);
  assign store_flit = held_any ? held_flit[held_oldest] : arrival_flit;
  assign store_address = held_any ? held_address[held_oldest] : {arrival_chan, arrival_entry[2:0]};
  assign store_chan = store_address[5:3];
  assign store_entry = write_pointer[store_chan];
  assign store_set = store_flit[172:166];
  assign store_kind = store_flit[238:237];
  assign store_class = store_flit[236:235];

  always_comb begin
    store_last = 1'b0;
    if (store_kind == KIND_HEAD) begin
      store_last = (store_class == CLASS_SNOOP) | (store_class == CLASS_RESPONSE);
    end
    if (store_kind == KIND_TAIL) begin
      store_last = store_class == CLASS_DATA;
    end
  end

  // Write the slice into the header and clear the credit fields, so the read path stays short.
  assign store_data = {store_flit[238:234], slice_index, 14'd0, store_flit[233:0]};

  // holding entry state
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      held_valid[0] <= 1'b0;
      held_valid[1] <= 1'b0;
      held_oldest <= 1'b0;
    end
    else begin
      if (store_valid && held_any) begin
        held_valid[held_oldest] <= 1'b0;
        held_oldest <= ~held_oldest;
      end
      if (arrival_held) begin
        held_valid[arrival_slot] <= 1'b1;
      end
    end
  end

  // holding entry contents, gated per entry
  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    logic         held_load;
    logic         held_clk;
    logic [238:0] flit_q;
    logic [5:0]   address_q;

    assign held_load = arrival_held & (arrival_slot == 1'(slot));

    comoe_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (held_load),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      flit_q <= arrival_flit;
      address_q <= {arrival_chan, arrival_entry[2:0]};
    end

    assign held_flit[slot] = flit_q;
    assign held_address[slot] = address_q;
  end

  // queue pointers
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      for (int chan = 0; chan < 8; chan++) begin
        alloc_pointer[chan] <= '0;
        write_pointer[chan] <= '0;
        read_pointer[chan] <= '0;
      end
    end
    else begin
      if (write_valid) begin
        alloc_pointer[arrival_chan] <= arrival_entry + 4'd1;
      end
      if (store_valid) begin
        write_pointer[store_chan] <= store_entry + 4'd1;
      end
      if (read_taken) begin
        read_pointer[read_chan] <= read_entry + 4'd1;
      end
    end
  end

  // request sets, gated per entry
  for (genvar chan = 0; chan < 2; chan++) begin : g_side
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic       set_load;
      logic       set_clk;
      logic [6:0] set_q;

      assign set_load = store_valid & (store_chan == 3'(chan)) & (store_entry[2:0] == 3'(entry));

      comoe_clock_gate u_set_gate (
        .clk       (clk),
        .enable    (set_load),
        .test_mode (test_mode),
        .gated_clk (set_clk)
      );

      always_ff @(posedge set_clk) begin
        set_q <= store_set;
      end

      assign side_set[{1'(chan), 3'(entry)}] = set_q;
    end
  end

  // way reservation walk
  logic [3:0] walk_entry [2];
  logic [1:0] walk_pending;
  logic [1:0] walk_want;
  logic       same_set;
  logic       escape_first;
  logic [1:0] first_free;
  logic [1:0] second_free;
  logic       first_take;
  logic       first_way;
  logic       second_take;
  logic       second_way;
  logic [1:0] walk_blocked;

  // Keep the set at each walk pointer in a register, so that the walk starts from a flop.
  for (genvar chan = 0; chan < 2; chan++) begin : g_walk
    logic [2:0] next_entry;
    logic       write_here;
    logic       write_next;
    logic [6:0] set_here;
    logic [6:0] set_next;
    logic [6:0] walk_set_q;

    assign walk_entry[chan] = reserve_pointer[chan];
    assign walk_pending[chan] = walk_entry[chan] != write_pointer[chan];
    assign next_entry = walk_entry[chan][2:0] + 3'd1;
    assign write_here = store_valid & (store_chan == 3'(chan)) & (store_entry[2:0] == walk_entry[chan][2:0]);
    assign write_next = store_valid & (store_chan == 3'(chan)) & (store_entry[2:0] == next_entry);
    assign set_here = write_here ? store_set : walk_set_q;
    assign set_next = write_next ? store_set : side_set[{1'(chan), next_entry}];

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        walk_set_q <= side_set[{1'(chan), 3'd0}];
      end
      else if (reserve_valid[chan]) begin
        walk_set_q <= set_next;
      end
      else begin
        walk_set_q <= set_here;
      end
    end

    assign walk_set[chan * 7 +: 7] = walk_set_q;
  end

  assign walk_want = {2{reserve_enable}} & walk_pending;
  assign same_set = walk_set[6:0] == walk_set[13:7];

  // Let the channel whose head has waited longer pick first. When both heads are in one set, only the first takes
  // a way in that cycle, which keeps the choice shallow, and the other gets the next turn.
  assign first_free = escape_first ? walk_free[3:2] : walk_free[1:0];
  assign first_take = (escape_first ? walk_want[1] : walk_want[0]) & (first_free != 2'b00);
  assign first_way = ~first_free[0];
  assign second_free = escape_first ? walk_free[1:0] : walk_free[3:2];
  assign second_take = (escape_first ? walk_want[0] : walk_want[1]) & (second_free != 2'b00) & ~(same_set & first_take);
  assign second_way = ~second_free[0];

  assign reserve_valid = escape_first ? {first_take, second_take} : {second_take, first_take};
  assign reserve_way = escape_first ? {first_way, second_way} : {second_way, first_way};
  assign walk_blocked = walk_want & ~reserve_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      escape_first <= 1'b0;
    end
    else if (walk_blocked == 2'b10) begin
      escape_first <= 1'b1;
    end
    else if (walk_blocked == 2'b01) begin
      escape_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      reserve_pointer[0] <= '0;
      reserve_pointer[1] <= '0;
    end
    else begin
      if (reserve_valid[0]) begin
        reserve_pointer[0] <= walk_entry[0] + 4'd1;
      end
      if (reserve_valid[1]) begin
        reserve_pointer[1] <= walk_entry[1] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid[0]) begin
      side_way[{1'b0, walk_entry[0][2:0]}] <= reserve_way[0];
    end
    if (reserve_valid[1]) begin
      side_way[{1'b1, walk_entry[1][2:0]}] <= reserve_way[1];
    end
  end

  // read stage
  logic       read_valid_q;
  logic [2:0] read_chan_q;
  logic [6:0] read_set_q;
  logic       read_way_q;
  logic       read_request_q;

  // Leave this flop without a reset, unlike txc_ret_valid, so that synthesis does not merge the two and load the
  // credit port with the allocation logic. Its input is 0 from the first cycle of reset.
  always_ff @(posedge clk) begin
    read_valid_q <= read_taken;
  end

  always_ff @(posedge clk) begin
    read_chan_q <= read_chan;
    read_set_q <= side_set[{read_chan[0], read_entry[2:0]}];
    read_way_q <= side_way[{read_chan[0], read_entry[2:0]}];
  end

  assign read_request_q = read_chan_q[2:1] == 2'd0;

  logic [255:0] read_data;

  comoe_sram_64x256 u_sram (
    .clk           (clk),
    .reset         (reset),
    .read_valid    (read_taken),
    .read_address  ({read_chan, read_entry[2:0]}),
    .write_valid   (store_valid),
    .write_address (store_address),
    .write_data    (store_data),
    .read_data     (read_data)
  );

  // rename a request to its scoreboard way
  logic [15:0] renamed_id;

  assign renamed_id = {4'd0, slice_index, read_set_q, read_way_q, epoch};
  assign insert_valid = read_valid_q;
  assign insert_flit = read_request_q ? {read_data[255:228], renamed_id, read_data[211:0]} : read_data;

  // allocation
  assign alloc_valid = read_valid_q & read_request_q;
  assign alloc_set = read_set_q;
  assign alloc_way = read_way_q;
  assign alloc_ptag = read_data[182:173];
  assign alloc_word = {7'd0, epoch, read_chan_q[0], read_data[227:212], read_data[211:173]};

  // notices and credit returns
  always_ff @(posedge clk) begin
    if (reset) begin
      ntc_tx <= '0;
      txc_ret_valid <= 1'b0;
      txc_ret_chan <= '0;
    end
    else begin
      for (int chan = 0; chan < 8; chan++) begin
        if (chan < 2) begin
          ntc_tx[chan] <= reserve_valid[chan];
        end
        else begin
          ntc_tx[chan] <= accept & store_valid & store_last & (store_chan == 3'(chan));
        end
      end
      txc_ret_valid <= read_taken;
      txc_ret_chan <= read_chan;
    end
  end

  // invariants
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!(write_valid && arrival_full))
        else $error("comoe_tx_buffer: write into a full channel");
      assert (!(read_request && !read_found))
        else $error("comoe_tx_buffer: grant for a channel with no ready message");
      assert (!(read_taken && read_entry == write_pointer[read_chan]))
        else $error("comoe_tx_buffer: read of an entry not yet written");
      assert (!(write_valid && !accept && !draining))
        else $error("comoe_tx_buffer: write while the link is down");
      assert (!(arrival_held && held_both && read_request))
        else $error("comoe_tx_buffer: a third flit to hold");
      assert (!(store_valid && store_address[2:0] != store_entry[2:0]))
        else $error("comoe_tx_buffer: held flit written out of order");
      assert (!(held_valid[held_oldest ^ 1'b1] && !held_valid[held_oldest]))
        else $error("comoe_tx_buffer: held flit behind an empty head");
    end
  end

  // held flits against the pointers
  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      logic [3:0] behind;
      behind = '0;
      for (int chan = 0; chan < 8; chan++) begin
        behind = behind + (alloc_pointer[chan] - write_pointer[chan]);
      end
      assert (behind <= 4'd2)
        else $error("comoe_tx_buffer: more than two flits held");
      assert (behind == 4'(held_valid[0]) + 4'(held_valid[1]))
        else $error("comoe_tx_buffer: holding entries out of step with the pointers");
    end
  end

endmodule
