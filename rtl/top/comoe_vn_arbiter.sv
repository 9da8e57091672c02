// VN arbiter

module comoe_vn_arbiter #(
  parameter int BACKLOG_CYCLES = 24
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            link_active,
  input  logic            rx_link_up,
  input  logic            flush_end,

  // slice notices
  input  logic [7:0][7:0] msg_ready,
  input  logic [7:0]      pend_refund,

  // credit returns of the received flit
  input  logic [6:0]      return0,
  input  logic [6:0]      return1,

  // announced TX-buffer writes, registered one cycle after the inner end
  input  logic            ann_valid,
  input  logic [2:0]      ann_slice,

  output logic            gnt_valid,
  output logic [2:0]      gnt_slice,
  output logic [2:0]      gnt_chan,

  // TX-buffer writes held back from one slice, to the inner end
  output logic            pause_valid,
  output logic [2:0]      pause_slice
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

  localparam logic [1:0] CLASS_REQUEST = 2'd0;
  localparam logic [1:0] CLASS_DATA = 2'd3;
  localparam logic [2:0] PENDING_ENTRIES = 3'd4;
  localparam int BACKLOG_WIDTH = $clog2(BACKLOG_CYCLES + 1);
  localparam logic [BACKLOG_WIDTH - 1:0] BACKLOG_LAST = BACKLOG_WIDTH'(BACKLOG_CYCLES - 1);
  localparam logic [3:0] QUIET_LAST = 4'd15;

  logic [7:0][7:0][3:0] msg_count;
  logic [7:0][7:0][3:0] far_credit;
  logic [7:0][7:0]      has_msg;
  logic [7:0][7:0]      short_one;
  logic [7:0][7:0]      short_two;
  logic [7:0][7:0]      return_hit0;
  logic [7:0][7:0]      return_hit1;
  logic [7:0][7:0]      has_now;
  logic [7:0]           has_data;
  logic [7:0][3:0]      last_vc;
  logic [7:0][2:0]      pend_credit;
  logic [1:0]           ann_valid_late;
  logic [1:0][2:0]      ann_slice_late;
  logic [7:0][1:0]      held_flits;
  logic [1:0]           hold_count;
  logic [4:0]           pointer;
  logic [BACKLOG_WIDTH - 1:0] backlog_count;
  logic                 backlog_done;
  logic                 backlog_started;
  logic                 any_ready;
  logic                 any_notice;
  logic                 pick_lull;
  logic [3:0]           ready_quiet;
  logic                 rearm;

  logic [7:0][3:0]      vc_choice;
  logic [7:0]           single_blocked;
  logic [7:0]           data_blocked;
  logic [31:0]          request;
  logic                 found;
  logic [31:0]          onehot;
  logic [4:0]           winner;
  logic                 winner_vc;
  logic                 holding;
  logic                 issue;
  logic [7:0][7:0]      granted;
  logic [7:0]           data_present;
  logic [7:0]           data_passed;
  logic [7:0]           data_next;
  logic [7:0]           data_waiting;
  logic                 turn_found;
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]           turn_onehot;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]           turn_pick;
  logic                 turn_start;
  logic                 turn_ready;
  logic                 turn_done;

  // announcement delay line
  always_ff @(posedge clk) begin
    if (rst) begin
      ann_valid_late <= '0;
    end else begin
      ann_valid_late <= {ann_valid_late[0], ann_valid};
    end
  end

  always_ff @(posedge clk) begin
    ann_slice_late <= {ann_slice_late[0], ann_slice};
  end

  // Flits that each slice will hold, counted in the read cycle of a grant
  // issued now. That cycle writes the flit announced two cycles ago, and a
  // data grant's next two reads meet the later announcements. A flit that
  // meets a read stays held, and a cycle without a read writes one out.
  logic [7:0] write_now;
  logic [7:0] write_next;
  logic [7:0] write_last;
  logic [7:0] read_now;
  logic [7:0][1:0] held_at_read;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      write_now[s] = ann_valid_late[1] && ann_slice_late[1] == 3'(s);
      write_next[s] = ann_valid_late[0] && ann_slice_late[0] == 3'(s);
      write_last[s] = ann_valid && ann_slice == 3'(s);
      read_now[s] = (issue && winner[4:2] == 3'(s)) || (holding && link_active && gnt_slice == 3'(s));
      held_at_read[s] = held_flits[s] + 2'(write_now[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_flits <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (read_now[s] || held_at_read[s] == '0) begin
          held_flits[s] <= held_at_read[s];
        end else begin
          held_flits[s] <= held_at_read[s] - 2'd1;
        end
      end
    end
  end

  // Block a grant whose reads would leave a third flit to hold, or two held
  // with a write in the cycle after the last read. A data grant's last read
  // meets an announcement that has not arrived yet, so that write is taken
  // as certain.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      single_blocked[s] = held_at_read[s] == 2'd3
                          || (held_at_read[s] == 2'd2 && write_next[s]);
      data_blocked[s] = 3'(held_at_read[s]) + 3'(write_next[s]) + 3'(write_last[s]) > 3'd1;
    end
  end

  // requests per (slice, class), each with its vc chosen beforehand
  for (genvar s = 0; s < 8; s++) begin : g_request
    for (genvar k = 0; k < 4; k++) begin : g_class
      logic blocked;
      logic pending_ok;

      assign blocked = (2'(k) == CLASS_DATA) ? data_blocked[s]
                       : single_blocked[s] || (pause_valid && pause_slice == 3'(s));
      assign pending_ok = 2'(k) != CLASS_REQUEST || pend_credit[s] != '0;

      always_comb begin
        if (has_now[s][2*k] && has_now[s][2*k + 1]) begin
          vc_choice[s][k] = !last_vc[s][k];
        end else begin
          vc_choice[s][k] = has_now[s][2*k + 1];
        end
      end

      assign request[4*s + k] = link_active && (has_now[s][2*k] || has_now[s][2*k + 1]) && !blocked && pending_ok;

      always_ff @(posedge clk) begin
        if (rst) begin
          last_vc[s][k] <= 1'b0;
        end else if (issue && onehot[4*s + k]) begin
          last_vc[s][k] <= vc_choice[s][k];
        end
      end
    end
  end

  comoe_rr_pick #(.WIDTH(32)) u_pick (
    .request (request),
    .pointer (pointer),
    .valid   (found),
    .grant   (onehot),
    .index   (winner)
  );

  assign holding = hold_count != '0;
  assign issue = found && !holding && backlog_done;
  assign winner_vc = |(onehot & vc_choice);

  // grant per (slice, channel), one-hot
  for (genvar s = 0; s < 8; s++) begin : g_granted
    for (genvar c = 0; c < 8; c++) begin : g_chan
      assign granted[s][c] = issue && onehot[4*s + c/2] && vc_choice[s][c/2] == 1'(c % 2);
    end
  end

  // grant register, held three cycles for data
  always_ff @(posedge clk) begin
    if (rst || !link_active) begin
      gnt_valid <= 1'b0;
      hold_count <= '0;
    end else if (holding) begin
      gnt_valid <= 1'b1;
      hold_count <= hold_count - 2'd1;
    end else begin
      gnt_valid <= issue;
      hold_count <= (issue && winner[1:0] == CLASS_DATA) ? 2'd2 : 2'd0;
    end
  end

  // Hold back grants until messages have been ready for BACKLOG_CYCLES, so
  // that the arbiter keeps a backlog to choose from when a slice is blocked.
  // The wait ends at once when ingress has picked nothing for two cycles,
  // since no backlog is coming and a lone message would only be delayed. A
  // notice in that cycle counts as ready, so the message is granted in its
  // first cycle.
  assign any_ready = |msg_count;
  assign any_notice = |msg_ready;
  assign backlog_started = backlog_count != '0 || any_ready;
  assign pick_lull = !ann_valid && !ann_valid_late[0];

  always_ff @(posedge clk) begin
    if (rst || !link_active || rearm) begin
      backlog_count <= '0;
      backlog_done <= 1'b0;
    end else if (!backlog_done && (backlog_started || any_notice) && pick_lull) begin
      backlog_done <= 1'b1;
    end else if (!backlog_done && backlog_started) begin
      backlog_count <= backlog_count + 1'b1;
      backlog_done <= backlog_count == BACKLOG_LAST;
    end
  end

  // Arm the hold-back again after 16 cycles without a ready message
  assign rearm = backlog_done && !any_ready && ready_quiet == QUIET_LAST;

  always_ff @(posedge clk) begin
    if (rst || !link_active || !backlog_done || any_ready || rearm) begin
      ready_quiet <= '0;
    end else begin
      ready_quiet <= ready_quiet + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gnt_slice <= winner[4:2];
      gnt_chan <= {winner[1:0], winner_vc};
    end
  end

  // one flag a slice, so that the loop below reads no bit of has_now by
  // its loop index
  for (genvar s = 0; s < 8; s++) begin : g_has_data
    assign has_data[s] = has_now[s][6] || has_now[s][7];
  end

  // Give a data message its turn. A data request is refused while its
  // slice holds flits or is written at the grant's reads, and a stream of
  // single-flit writes into the slice keeps it so without end. When the
  // round robin passes a refused data request, the slice is paused: the
  // inner end writes no new message into its TX buffer and its single-flit
  // messages wait, until the held flits are written out. The pointer then
  // goes back to the data request, which is granted next. The passed
  // requests are registered first, to keep the pause off the pick's path.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [4:0] index;
      index = 5'(4 * s + 3);
      data_present[s] = link_active && has_data[s];
      if (!found) begin
        data_passed[s] = 1'b1;
      end else if (pointer <= winner) begin
        data_passed[s] = index >= pointer && index < winner;
      end else begin
        data_passed[s] = index >= pointer || index < winner;
      end
      data_next[s] = data_present[s] && data_blocked[s] && data_passed[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_active || holding || !backlog_done) begin
      data_waiting <= '0;
    end else begin
      data_waiting <= data_next;
    end
  end

  comoe_rr_pick #(.WIDTH(8)) u_turn_pick (
    .request (data_waiting & data_present & data_blocked),
    .pointer (pointer[4:2]),
    .valid   (turn_found),
    .grant   (turn_onehot),
    .index   (turn_pick)
  );

  assign turn_start = !pause_valid && turn_found;
  assign turn_ready = request[{pause_slice, CLASS_DATA}];
  assign turn_done = (issue && winner == {pause_slice, CLASS_DATA}) || !data_present[pause_slice];

  always_ff @(posedge clk) begin
    if (rst || !link_active) begin
      pause_valid <= 1'b0;
    end else if (turn_start) begin
      pause_valid <= 1'b1;
    end else if (turn_done) begin
      pause_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_start) begin
      pause_slice <= turn_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (pause_valid && turn_ready && !turn_done) begin
      pointer <= {pause_slice, CLASS_DATA};
    end else if (issue) begin
      pointer <= winner + 5'd1;
    end
  end

  // Message counts and far-die credits, with registered flags per channel
  // that allow a grant. The flags' next values are chosen by the grant from
  // levels worked out beforehand, to keep the counters off the pick.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar c = 0; c < 8; c++) begin : g_chan
      localparam logic DATA = (c / 2) == 3;
      localparam logic [4:0] NEED = DATA ? 5'd3 : 5'd1;

      logic [3:0] count_base;
      logic [4:0] credit_base;
      logic       count_left;
      logic [4:0] credit_next;

      assign return_hit0[s][c] = return0[6] && return0[5:0] == 6'(8 * s + c);
      assign return_hit1[s][c] = return1[6] && return1[5:0] == 6'(8 * s + c);

      // Let a channel that waits only for the credit in the received flit
      // bid in that same cycle. Taking the return straight from the PHY
      // receive register shortens the far-die loop by one cycle, which three
      // credits per data message otherwise leave without slack at L = 4.
      assign has_now[s][c] = has_msg[s][c]
                             || (short_one[s][c] && (return_hit0[s][c] || return_hit1[s][c]))
                             || (short_two[s][c] && return_hit0[s][c] && return_hit1[s][c]);

      assign count_base = msg_count[s][c] + 4'(msg_ready[s][c]);
      assign credit_base = 5'(far_credit[s][c]) + 5'(return_hit0[s][c]) + 5'(return_hit1[s][c]);

      always_comb begin
        if (granted[s][c]) begin
          count_left = msg_ready[s][c] || msg_count[s][c] > 4'd1;
          credit_next = credit_base - NEED;
        end else begin
          count_left = count_base != '0;
          credit_next = credit_base;
        end
      end

      // Clear the counts as soon as the link falls, with the far-die credits,
      // because link_active falls only once the received words before the
      // fall have been steered, and every fall flushes the TX buffers.
      always_ff @(posedge clk) begin
        if (rst || !link_active || !rx_link_up) begin
          msg_count[s][c] <= '0;
        end else if (granted[s][c]) begin
          msg_count[s][c] <= count_base - 4'd1;
        end else begin
          msg_count[s][c] <= count_base;
        end
      end

      // far-die credits, zero while the link is down
      always_ff @(posedge clk) begin
        if (rst || !rx_link_up) begin
          far_credit[s][c] <= '0;
        end else begin
          far_credit[s][c] <= 4'(credit_next);
        end
      end

      always_ff @(posedge clk) begin
        if (rst || !link_active || !rx_link_up) begin
          has_msg[s][c] <= 1'b0;
          short_one[s][c] <= 1'b0;
          short_two[s][c] <= 1'b0;
        end else begin
          has_msg[s][c] <= count_left && credit_next >= NEED;
          short_one[s][c] <= count_left && credit_next == NEED - 5'd1;
          short_two[s][c] <= DATA && count_left && credit_next == NEED - 5'd2;
        end
      end

      // counter limits
      always_ff @(posedge clk) begin
        if (!rst && checks_on) begin
          assert (far_credit[s][c] <= 4'd8) else $error("far-die credit over eight");
          assert (msg_count[s][c] <= 4'd8) else $error("TX message count over eight");
          assert (has_msg[s][c] == (msg_count[s][c] != '0 && 5'(far_credit[s][c]) >= NEED))
            else $error("grant flag out of step with its counters");
          assert (!link_active || short_one[s][c] == (msg_count[s][c] != '0 && 5'(far_credit[s][c]) == NEED - 5'd1))
            else $error("early-bid flag out of step with its counters");
          assert (!granted[s][c] || credit_base >= NEED) else $error("grant without its far-die credits");
        end
      end
    end
  end

  // pending-allocation credits
  always_ff @(posedge clk) begin
    if (rst || flush_end) begin
      pend_credit <= {8{PENDING_ENTRIES}};
    end else begin
      for (int s = 0; s < 8; s++) begin
        logic [2:0] base;
        base = pend_credit[s] + 3'(pend_refund[s]);
        pend_credit[s] <= (issue && onehot[4*s]) ? base - 3'd1 : base;
      end
    end
  end

  // pending-allocation and holding limits
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int s = 0; s < 8; s++) begin
        assert (pend_credit[s] <= PENDING_ENTRIES) else $error("pending-allocation credit over four");
        assert (held_flits[s] <= 2'd2) else $error("more than two flits held in a TX buffer");
        assert (!(read_now[s] && held_at_read[s] > 2'd2)) else $error("grant read into full holding entries");
      end
    end
  end

  // Keep the last 15 cycles of any_ready for the re-arm check. Only the
  // assertion reads it, so synthesis removes it.
  logic [14:0] ready_history;

  always_ff @(posedge clk) begin
    ready_history <= {ready_history[13:0], any_ready};
  end

  // hold-back checks
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      assert (backlog_done || !gnt_valid) else $error("grant while the hold-back is armed");
      assert (!(rearm && ready_history != '0)) else $error("hold-back armed again within 16 cycles of a ready message");
    end
  end

endmodule
