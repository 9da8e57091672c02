// Egress scheduler

module comoe_egress_sched
  import comoe_pkg::HQ_DEPTH;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            link_active,
  input  logic            flush_start,

  // word from steering
  input  logic            st_valid,
  input  logic [2:0]      st_slice,
  input  logic [2:0]      st_chan,
  input  logic            st_head,
  input  logic            st_tail,
  input  logic            st_whole,
  input  logic            st_bypass,
  input  logic [1:0]      bypass_hold,
  output logic            bypass_ok,

  // data packets whose tail has not arrived
  input  logic [1:0]      open_valid,
  input  logic [1:0][2:0] open_slice,
  input  logic [1:0]      open_body,

  // egress grant of the same word
  output logic            grant_valid,
  output logic [2:0]      grant_slice,
  output logic [1:0]      grant_src,
  output logic [2:0]      grant_chan,

  // mesh egress credits and slot refunds
  input  logic            crd_valid,
  input  logic [2:0]      crd_chan,
  input  logic            rf_valid,
  input  logic [2:0]      rf_chan,

  // slice notices
  input  logic [7:0][1:0] hq_ready,
  input  logic [7:0][1:0] err_ready,

  // hazard-queue reservations
  input  logic [7:0][1:0] hq_avail,
  input  logic [7:0][1:0] hq_spare,
  output logic            hq_take_valid,
  output logic [2:0]      hq_take_slice,
  output logic            hq_take_pool,
  output logic            hq_release_valid,
  output logic [2:0]      hq_release_slice,
  output logic            hq_release_pool,

  // far-die credit return
  output logic            ret_valid,
  output logic [2:0]      ret_slice,
  output logic [2:0]      ret_chan,

  // flits lost at a link fall
  output logic [9:0]      drop_count
);

  // Simulation checks start at the first reset: a run from random register
  // values, as gate-level simulation starts, is not a state of the design until
  // then. Synthesis removes the checks and with them this flag.
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  localparam int HQ_WIDTH = $clog2(HQ_DEPTH + 1);
  localparam int HISTORY = 8;
  localparam logic [1:0] CLASS_SNOOP = 2'd1;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;
  localparam logic [1:0] CLASS_DATA = 2'd3;
  localparam logic [1:0] SRC_READ = 2'd0;
  localparam logic [1:0] SRC_RELEASE = 2'd1;
  localparam logic [1:0] SRC_ERROR = 2'd2;

  logic [6:0]               mesh_credit [8];
  logic [3:0]               occupancy [8][8];
  logic [9:0]               rx_total;
  logic [HISTORY-1:0]       history_valid;
  logic [5:0]               history_entry [HISTORY];
  logic [1:0]               read_hold;
  logic [2:0]               read_slice [2];
  logic [1:0]               read_tail;
  logic [HQ_WIDTH-1:0]      hq_count [8][2];
  logic [8:0]               err_count [8][2];
  logic [2:0]               slice_pointer;
  logic [3:0]               source_pointer;

  logic [1:0]               choice_valid;
  logic [2:0]               choice_slice [2];
  logic [3:0]               choice_source [2];
  logic [7:0]               choice_slice_onehot [2];
  logic [11:0]              choice_source_onehot [2];
  logic [1:0]               choice_read;
  logic [1:0]               choice_release;
  logic [1:0]               choice_vc;
  logic [2:0]               choice_chan [2];
  logic [1:0]               choice_data;
  logic [1:0]               choice_snoop;
  logic [1:0]               choice_head;
  logic [2:0]               choice_spend [2];
  logic [1:0]               choice_ok;
  logic                     use_alternate;
  logic                     lend_slot;

  logic [2:0]               proposal_slice;

  logic [7:0]               credit_one;
  logic [7:0]               credit_three;
  logic                     st_data;
  logic                     st_snoop;
  logic                     in_flight;
  logic                     bypass;
  logic                     write;
  logic [1:0]               st_pools;

  logic                     finishing;
  logic                     finish_vc;
  logic [2:0]               finish_count;
  logic [1:0]               open_flits [2];

  logic                     proposal_read;
  logic                     proposal_release;
  logic [2:0]               proposal_chan;
  logic                     proposal_vc;
  logic                     proposal_data;
  logic                     proposal_snoop;
  logic                     proposal_head;
  logic [2:0]               proposal_spend;
  logic                     proposal_granted;
  logic                     proposal_read_grant;
  logic                     read;
  logic                     read_data;
  logic                     read_vc;
  logic                     release_grant;
  logic                     error_grant;
  logic [2:0]               consume [8];

  logic [2:0]               slice_start;
  logic [3:0]               source_start;
  logic [1:0]               arriving [8];
  logic [11:0]              taken [8];
  logic [7:0]               spent_before;
  logic [7:0]               room_one;
  logic [7:0]               room_three;
  logic [1:0]               hold_after;
  logic [2:0]               hold_slice_after [2];
  logic [7:0]               read_candidate [8];
  logic [1:0]               release_candidate [8];
  logic [1:0]               error_candidate [8];
  logic [7:0]               any_source;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]               source_found;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0]              source_onehot [8];
  logic [3:0]               source_index [8];
  logic                     next_found;
  logic [7:0]               next_slice_onehot;
  logic [2:0]               next_slice;
  logic [11:0]              next_source_onehot;
  logic [3:0]               next_source;
  logic [7:0]               upper_slice;
  logic [7:0]               upper_one_below;
  logic [7:0]               upper_two_below;
  logic [7:0]               any_one_below;
  logic [7:0]               any_two_below;
  logic                     upper_any;
  logic                     upper_several;
  logic [7:0]               alternate_slice_onehot;
  logic                     alternate_found;
  logic [2:0]               alternate_slice;
  logic [11:0]              alternate_source_onehot;
  logic [3:0]               alternate_source;

  // credit levels
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      credit_one[c] = mesh_credit[c] != '0;
      credit_three[c] = mesh_credit[c] >= 7'd3;
    end
  end

  // bypass check for a head
  assign st_data = st_chan[2:1] == CLASS_DATA;
  assign st_snoop = st_chan[2:1] == CLASS_SNOOP;

  always_comb begin
    in_flight = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      if (history_valid[i] && history_entry[i] == {st_slice, st_chan}) begin
        in_flight = 1'b1;
      end
    end
  end

  assign st_pools = hq_avail[st_slice];

  // Buffer a single-flit message that could bypass while only one other slice
  // has a waiting source, and give its slot to that slice. A backlog held in
  // one slice otherwise drains only in idle words, because a word that writes
  // a slice's RX buffer cannot read it.
  assign lend_slot = choice_ok[0] && !choice_valid[1] && st_slice != choice_slice[0];

  // A data head bypasses only with its body and tail in view. Any other data
  // packet is read out of the RX buffer once its tail is there.
  always_comb begin
    bypass_ok = occupancy[st_slice][st_chan] == '0 && !in_flight;
    if (st_data) begin
      bypass_ok = bypass_ok && st_whole && credit_three[st_chan] && !read_hold[st_chan[0]];
    end else begin
      bypass_ok = bypass_ok && credit_one[st_chan] && !lend_slot;
    end
    if (st_snoop) begin
      bypass_ok = bypass_ok && st_pools[st_chan[0]];
    end
  end

  assign bypass = st_valid && st_bypass;
  assign write = st_valid && !st_bypass;

  // Sources: 0 to 7 read that RX-buffer channel, 8 and 9 release a snoop of
  // vc 0 or 1, 10 and 11 send an error response of vc 0 or 1.
  for (genvar k = 0; k < 2; k++) begin : g_choice
    logic [1:0] pools;

    assign choice_read[k] = !choice_source[k][3];
    assign choice_release[k] = choice_source[k][3:1] == 3'b100;
    assign choice_vc[k] = choice_source[k][0];

    always_comb begin
      if (choice_read[k]) begin
        choice_chan[k] = choice_source[k][2:0];
      end else if (choice_release[k]) begin
        choice_chan[k] = {CLASS_SNOOP, choice_vc[k]};
      end else begin
        choice_chan[k] = {CLASS_RESPONSE, choice_vc[k]};
      end
    end

    assign choice_data[k] = choice_read[k] && choice_chan[k][2:1] == CLASS_DATA;
    assign choice_snoop[k] = choice_read[k] && choice_chan[k][2:1] == CLASS_SNOOP;
    assign choice_head[k] = choice_data[k] && !read_hold[choice_vc[k]];

    always_comb begin
      if (choice_head[k]) begin
        choice_spend[k] = 3'd3;
      end else if (choice_data[k]) begin
        choice_spend[k] = 3'd0;
      end else begin
        choice_spend[k] = 3'd1;
      end
    end

    // The proposals were made a cycle ago, so check them again against the
    // state that the previous word left.
    assign pools = hq_avail[choice_slice[k]];

    always_comb begin
      choice_ok[k] = choice_valid[k];
      if (choice_data[k]) begin
        if (read_hold[choice_vc[k]]) begin
          choice_ok[k] = choice_ok[k] && read_slice[choice_vc[k]] == choice_slice[k];
        end else begin
          choice_ok[k] = choice_ok[k] && credit_three[choice_chan[k]] && !bypass_hold[choice_vc[k]];
        end
      end else begin
        choice_ok[k] = choice_ok[k] && credit_one[choice_chan[k]];
      end
      if (choice_snoop[k]) begin
        choice_ok[k] = choice_ok[k] && pools[choice_vc[k]];
      end
      if (choice_read[k] || choice_release[k]) begin
        choice_ok[k] = choice_ok[k] && link_active;
      end
    end
  end

  // The first choice is the next source in round-robin order over slices and
  // the alternate the next one in another slice. Take the alternate when the
  // word writes the first choice's slice, because that RX buffer cannot be
  // read in the same cycle.
  assign use_alternate = st_valid && st_slice == choice_slice[0];

  assign proposal_slice = use_alternate ? choice_slice[1] : choice_slice[0];
  assign proposal_read = use_alternate ? choice_read[1] : choice_read[0];
  assign proposal_release = use_alternate ? choice_release[1] : choice_release[0];
  assign proposal_vc = use_alternate ? choice_vc[1] : choice_vc[0];
  assign proposal_chan = use_alternate ? choice_chan[1] : choice_chan[0];
  assign proposal_data = use_alternate ? choice_data[1] : choice_data[0];
  assign proposal_snoop = use_alternate ? choice_snoop[1] : choice_snoop[0];
  assign proposal_head = use_alternate ? choice_head[1] : choice_head[0];
  assign proposal_spend = use_alternate ? choice_spend[1] : choice_spend[0];

  // Finish a data packet whose head was read before the link fell, one flit
  // per cycle, ahead of every proposal. The link is down, so no flit takes
  // these slots, and the packet is whole in the RX buffer, since its read
  // started only after its tail was written.
  assign finishing = !link_active && read_hold != '0;
  assign finish_vc = !read_hold[0];

  // grant into a free slot, never to the slice that the word writes
  always_comb begin
    if (finishing || (st_valid && st_bypass)) begin
      proposal_granted = 1'b0;
    end else if (use_alternate) begin
      proposal_granted = choice_ok[1];
    end else begin
      proposal_granted = choice_ok[0];
    end
  end
  assign grant_valid = proposal_granted || finishing;
  assign grant_slice = finishing ? read_slice[finish_vc] : proposal_slice;
  assign grant_chan = finishing ? {CLASS_DATA, finish_vc} : proposal_chan;

  always_comb begin
    if (finishing || proposal_read) begin
      grant_src = SRC_READ;
    end else if (proposal_release) begin
      grant_src = SRC_RELEASE;
    end else begin
      grant_src = SRC_ERROR;
    end
  end

  assign proposal_read_grant = proposal_granted && proposal_read;
  assign read = proposal_read_grant || finishing;
  assign read_data = finishing || (proposal_read_grant && proposal_data);
  assign read_vc = finishing ? finish_vc : proposal_vc;
  assign release_grant = proposal_granted && proposal_release;
  assign error_grant = proposal_granted && !proposal_read && !proposal_release;

  // mesh egress credits spent by this word
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      consume[c] = '0;
    end
    if (bypass && st_head) begin
      consume[st_chan] = st_data ? 3'd3 : 3'd1;
    end else if (proposal_granted) begin
      consume[proposal_chan] = proposal_spend;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        mesh_credit[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        logic [6:0] base;
        base = mesh_credit[c]
               + 7'(crd_valid && crd_chan == 3'(c))
               + 7'(rf_valid && rf_chan == 3'(c));
        case (consume[c])
          3'd1: mesh_credit[c] <= base - 7'd1;
          3'd3: mesh_credit[c] <= base - 7'd3;
          default: mesh_credit[c] <= base;
        endcase
      end
    end
  end

  // RX-buffer occupancy
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        if (rst || flush_start) begin
          occupancy[s][c] <= '0;
        end else if (proposal_read_grant && proposal_slice == 3'(s) && proposal_chan == 3'(c)) begin
          occupancy[s][c] <= occupancy[s][c] - 4'd1;
        end else if (write && st_slice == 3'(s) && st_chan == 3'(c)) begin
          occupancy[s][c] <= occupancy[s][c] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      rx_total <= '0;
    end else begin
      rx_total <= rx_total + 10'(write) - 10'(proposal_read_grant);
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], read};
    end
  end

  always_ff @(posedge clk) begin
    history_entry[0] <= {grant_slice, grant_chan};
    for (int i = 1; i < HISTORY; i++) begin
      history_entry[i] <= history_entry[i - 1];
    end
  end

  // Hold a data channel from head to tail of a read packet. The hold stays
  // over a link fall, so that the packet is finished.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_hold <= '0;
      read_tail <= '0;
    end else if (read_data) begin
      if (!read_hold[read_vc]) begin
        read_hold[read_vc] <= 1'b1;
        read_tail[read_vc] <= 1'b0;
      end else if (!read_tail[read_vc]) begin
        read_tail[read_vc] <= 1'b1;
      end else begin
        read_hold[read_vc] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (proposal_read_grant && proposal_head) begin
      read_slice[proposal_vc] <= proposal_slice;
    end
  end

  // ready snoops and error responses per slice
  for (genvar s = 0; s < 8; s++) begin : g_count
    for (genvar v = 0; v < 2; v++) begin : g_vc
      logic [HQ_WIDTH-1:0] hq_base;
      logic [8:0]          err_base;

      assign hq_base = hq_count[s][v] + HQ_WIDTH'(hq_ready[s][v]);
      assign err_base = err_count[s][v] + 9'(err_ready[s][v]);

      always_ff @(posedge clk) begin
        if (rst || flush_start || !link_active) begin
          hq_count[s][v] <= '0;
        end else if (release_grant && proposal_slice == 3'(s) && proposal_vc == 1'(v)) begin
          hq_count[s][v] <= hq_base - HQ_WIDTH'(1);
        end else begin
          hq_count[s][v] <= hq_base;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          err_count[s][v] <= '0;
        end else if (error_grant && proposal_slice == 3'(s) && proposal_vc == 1'(v)) begin
          err_count[s][v] <= err_base - 9'd1;
        end else begin
          err_count[s][v] <= err_base;
        end
      end
    end
  end

  // Propose the grants of the next word from registered state only, with
  // both current proposals counted as granted and the mesh credits of this
  // cycle counted as arrived. At most one of the two is granted, so a mesh
  // credit that both would spend is counted once. A proposal that this
  // leaves too optimistic is caught by the check above. The one-hot copies
  // of the proposals keep these discounts to a gate or two.
  // credits at or above a level once this cycle's arrivals are counted
  function automatic logic credit_at_least(input logic [6:0] credit, input logic [1:0] incoming,
                                           input logic [2:0] level);
    return credit >= 7'(level)
           || (incoming != '0 && credit >= 7'(level) - 7'd1)
           || (incoming == 2'd2 && credit >= 7'(level) - 7'd2);
  endfunction

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      arriving[c] = 2'(crd_valid && crd_chan == 3'(c)) + 2'(rf_valid && rf_chan == 3'(c));
      spent_before[c] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        spent_before[c] = spent_before[c] || (choice_valid[k] && choice_source_onehot[k][c]);
        if (c >= 2 && c < 6) begin
          spent_before[c] = spent_before[c] || (choice_valid[k] && choice_source_onehot[k][6 + c]);
        end
      end
      if (!spent_before[c] || (c >= 6 && read_hold[c % 2])) begin
        room_one[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd1);
        room_three[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd3);
      end else if (c < 6) begin
        room_one[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd2);
        room_three[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd4);
      end else begin
        room_one[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd4);
        room_three[c] = credit_at_least(mesh_credit[c], arriving[c], 3'd6);
      end
    end
    // A held packet is taken to go on, even past its tail, because the read
    // that would end it may lose its slot. Without a hold, a proposed head
    // is taken to start a packet, the first choice's when both would, and a
    // wrong guess only costs a proposal that the check turns down.
    for (int v = 0; v < 2; v++) begin
      hold_after[v] = read_hold[v];
      hold_slice_after[v] = read_slice[v];
      for (int k = 1; k >= 0; k--) begin
        if (!read_hold[v] && choice_valid[k] && choice_source_onehot[k][6 + v]) begin
          hold_after[v] = 1'b1;
          hold_slice_after[v] = choice_slice[k];
        end
      end
    end
  end

  // sources named by either proposal, per slice
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      taken[s] = '0;
      for (int k = 0; k < 2; k++) begin
        if (choice_valid[k] && choice_slice_onehot[k][s]) begin
          taken[s] = taken[s] | choice_source_onehot[k];
        end
      end
    end
  end

  // Count the flits of a packet still open on the link, unless its tail is
  // written by this word, so that no read starts on a packet without its tail.
  always_comb begin
    for (int v = 0; v < 2; v++) begin
      if (!open_valid[v] || (st_valid && st_tail && st_chan == {CLASS_DATA, 1'(v)})) begin
        open_flits[v] = 2'd0;
      end else if (open_body[v]) begin
        open_flits[v] = 2'd2;
      end else begin
        open_flits[v] = 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_candidate
    always_comb begin
      for (int c = 0; c < 8; c++) begin
        logic [3:0] waiting;
        logic       left;
        waiting = occupancy[s][c];
        if (c >= 6 && open_slice[c % 2] == 3'(s)) begin
          waiting = waiting - 4'(open_flits[c % 2]);
        end
        if (taken[s][c]) begin
          left = waiting > 4'd1;
        end else begin
          left = waiting != '0;
        end
        read_candidate[s][c] = link_active && left;
        case (2'(c >> 1))
          CLASS_SNOOP: begin
            if (taken[s][c]) begin
              read_candidate[s][c] = read_candidate[s][c] && room_one[c] && hq_spare[s][c % 2];
            end else begin
              read_candidate[s][c] = read_candidate[s][c] && room_one[c] && hq_avail[s][c % 2];
            end
          end
          CLASS_DATA: begin
            if (hold_after[c % 2]) begin
              read_candidate[s][c] = read_candidate[s][c] && hold_slice_after[c % 2] == 3'(s);
            end else begin
              read_candidate[s][c] = read_candidate[s][c] && room_three[c] && !bypass_hold[c % 2];
            end
          end
          default: begin
            read_candidate[s][c] = read_candidate[s][c] && room_one[c];
          end
        endcase
      end
      for (int v = 0; v < 2; v++) begin
        if (taken[s][8 + v]) begin
          release_candidate[s][v] = hq_count[s][v] > HQ_WIDTH'(1);
        end else begin
          release_candidate[s][v] = hq_count[s][v] != '0;
        end
        release_candidate[s][v] = release_candidate[s][v] && link_active && room_one[2 + v];
        if (taken[s][10 + v]) begin
          error_candidate[s][v] = err_count[s][v] > 9'd1;
        end else begin
          error_candidate[s][v] = err_count[s][v] != '0;
        end
        error_candidate[s][v] = error_candidate[s][v] && room_one[4 + v];
      end
    end

    assign any_source[s] = (|read_candidate[s]) || (|release_candidate[s]) || (|error_candidate[s]);
  end

  // The pointers hold the last proposal, and the search starts past it.
  assign slice_start = slice_pointer + 3'd1;
  assign source_start = (source_pointer == 4'd11) ? 4'd0 : source_pointer + 4'd1;

  // round robin over sources within each slice, then over slices
  for (genvar s = 0; s < 8; s++) begin : g_source
    comoe_rr_pick #(.WIDTH(12)) u_source_pick (
      .request ({error_candidate[s], release_candidate[s], read_candidate[s]}),
      .pointer (source_start),
      .valid   (source_found[s]),
      .grant   (source_onehot[s]),
      .index   (source_index[s])
    );
  end

  comoe_rr_pick #(.WIDTH(8)) u_slice_pick (
    .request (any_source),
    .pointer (slice_start),
    .valid   (next_found),
    .grant   (next_slice_onehot),
    .index   (next_slice)
  );

  // The alternate is the second slice in the same order. Find it beside the
  // first: the second request at or above the start, else the lowest below
  // it when only one lies above, else the second of all.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      upper_slice[i] = any_source[i] && i >= int'(slice_start);
    end
    for (int i = 0; i < 8; i++) begin
      upper_one_below[i] = 1'b0;
      upper_two_below[i] = 1'b0;
      any_one_below[i] = 1'b0;
      any_two_below[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        upper_two_below[i] = upper_two_below[i] || (upper_one_below[i] && upper_slice[j]);
        upper_one_below[i] = upper_one_below[i] || upper_slice[j];
        any_two_below[i] = any_two_below[i] || (any_one_below[i] && any_source[j]);
        any_one_below[i] = any_one_below[i] || any_source[j];
      end
    end
    upper_any = |upper_slice;
    upper_several = |(upper_slice & upper_one_below);
    for (int i = 0; i < 8; i++) begin
      if (upper_several) begin
        alternate_slice_onehot[i] = upper_slice[i] && upper_one_below[i] && !upper_two_below[i];
      end else if (upper_any) begin
        alternate_slice_onehot[i] = any_source[i] && !upper_slice[i] && !any_one_below[i];
      end else begin
        alternate_slice_onehot[i] = any_source[i] && any_one_below[i] && !any_two_below[i];
      end
    end
    alternate_found = |alternate_slice_onehot;
    alternate_slice = '0;
    for (int i = 0; i < 8; i++) begin
      if (alternate_slice_onehot[i]) begin
        alternate_slice = alternate_slice | 3'(i);
      end
    end
  end

  always_comb begin
    next_source_onehot = '0;
    next_source = '0;
    alternate_source_onehot = '0;
    alternate_source = '0;
    for (int s = 0; s < 8; s++) begin
      if (next_slice_onehot[s]) begin
        next_source_onehot = next_source_onehot | source_onehot[s];
        next_source = next_source | source_index[s];
      end
      if (alternate_slice_onehot[s]) begin
        alternate_source_onehot = alternate_source_onehot | source_onehot[s];
        alternate_source = alternate_source | source_index[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush_start) begin
      choice_valid <= '0;
    end else begin
      choice_valid <= {alternate_found, next_found};
    end
  end

  always_ff @(posedge clk) begin
    choice_slice[0] <= next_slice;
    choice_source[0] <= next_source;
    choice_slice_onehot[0] <= next_slice_onehot;
    choice_source_onehot[0] <= next_source_onehot;
    choice_slice[1] <= alternate_slice;
    choice_source[1] <= alternate_source;
    choice_slice_onehot[1] <= alternate_slice_onehot;
    choice_source_onehot[1] <= alternate_source_onehot;
  end

  // Move the pointers past every first choice, so that a proposal that finds
  // its slot taken does not hold the others back.
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_pointer <= 3'd7;
      source_pointer <= 4'd11;
    end else if (next_found) begin
      slice_pointer <= next_slice;
      source_pointer <= next_source;
    end
  end

  // hazard-queue reservations taken and released
  always_comb begin
    hq_take_valid = 1'b0;
    hq_take_slice = st_slice;
    hq_take_pool = st_chan[0];
    if (bypass && st_head && st_snoop) begin
      hq_take_valid = 1'b1;
    end else if (proposal_read_grant && proposal_snoop) begin
      hq_take_valid = 1'b1;
      hq_take_slice = proposal_slice;
      hq_take_pool = proposal_vc;
    end
  end

  assign hq_release_valid = release_grant;
  assign hq_release_slice = proposal_slice;
  assign hq_release_pool = proposal_vc;

  // Put the far-die credit of a bypassing or read flit into this cycle's TX
  // word, registered only by the PHY transmit register, so that a bypassing
  // flit's credit is on the transmit pins 3 cycles after the flit was on the
  // receive pins.
  assign ret_valid = bypass || read;
  assign ret_slice = bypass ? st_slice : grant_slice;
  assign ret_chan = bypass ? st_chan : grant_chan;

  // Count the flits left in the RX buffers at a link fall, less those of a
  // packet that is still finished.
  always_comb begin
    finish_count = '0;
    for (int v = 0; v < 2; v++) begin
      if (read_hold[v]) begin
        finish_count = finish_count + (read_tail[v] ? 3'd1 : 3'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (flush_start && rx_total > 10'(finish_count)) begin
      drop_count <= rx_total - 10'(finish_count);
    end else begin
      drop_count <= '0;
    end
  end

  // counter limits
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 8; c++) begin
          assert (occupancy[s][c] <= 4'd8) else $error("RX-buffer occupancy over eight");
          assert (!(proposal_read_grant && proposal_slice == 3'(s) && proposal_chan == 3'(c) && occupancy[s][c] == '0))
            else $error("RX-buffer read of an empty channel");
        end
      end
      for (int c = 0; c < 8; c++) begin
        assert (mesh_credit[c] >= 7'(consume[c])) else $error("mesh egress credit below zero");
      end
    end
  end

endmodule
