// Mesh ingress

module comoe_mesh_ingress (
  input  logic            clk,
  input  logic            rst,
  input  logic            port_rst,
  input  logic            test_mode,
  input  logic            mesh_ready,
  input  logic            link_active,

  // mesh stop
  input  logic            mesh_in_valid,
  input  logic [255:0]    mesh_in_flit,
  output logic            mesh_in_crd_valid,
  output logic [2:0]      mesh_in_crd_chan,
  output logic            mesh_in_crd_shared,

  // ingress bus into slice 0
  output logic            igb_valid,
  output logic [2:0]      igb_slice,
  output logic [255:0]    igb_flit,

  // write announcement to the PHY end
  output logic            ann_valid,
  output logic [2:0]      ann_slice,

  // TX-buffer reads, as returned by the slices and as granted
  input  logic [7:0]      txc_ret_valid,
  input  logic [7:0][2:0] txc_ret_chan,
  input  logic            gnt_valid,
  input  logic [2:0]      gnt_slice,
  input  logic [2:0]      gnt_chan,

  // slice that takes no new message for now
  input  logic            pause_valid,
  input  logic [2:0]      pause_slice,

  // far-die requests delivered at the mesh egress
  input  logic            far_request,
  output logic            far_clear,

  // flits lost to link restarts
  output logic [9:0]      drop_add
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

  localparam int ENTRIES = 12;
  localparam int SHARED_BASE = 4;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_TAIL = 2'd3;
  localparam logic [1:0] CLASS_DATA = 2'd3;
  localparam logic [3:0] PARTITION_ENTRIES = 4'd8;

  // Restore the TX-partition credits this long after the link falls, once
  // every flit on the ingress bus has landed and the slices have flushed.
  localparam logic [4:0] RESTORE_CYCLES = 5'd24;

  logic                    arrive;
  logic [1:0]              in_kind;
  logic [1:0]              in_class;
  logic                    in_vc;
  logic [2:0]              in_chan;
  logic [45:0]             in_line;
  logic [2:0]              in_hash;
  logic [2:0]              in_slice;
  logic                    in_first;
  logic                    in_last;
  logic                    in_answer;
  logic [7:0][2:0]         arrival_slice;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      write_entry;
  logic [ENTRIES-1:0]      entry_clk;
  logic [255:0]            entry_flit [ENTRIES];
  logic [ENTRIES-1:0][2:0] entry_slice;
  logic [ENTRIES-1:0]      entry_first;
  logic [ENTRIES-1:0]      entry_last;
  logic [ENTRIES-1:0]      entry_answer;
  logic [7:0]              free_shared;
  logic                    free_found;
  logic [2:0]              free_index;

  logic [7:0]              shared_valid;
  logic [7:0]              shared_write;
  logic [1:0]              shared_class [8];
  logic [7:0]              older [8];
  logic [7:0]              same_stream [8];
  logic [7:0]              stream_first;
  logic [7:0]              shared_go [4];
  logic [7:0]              shared_head [4];
  logic [7:0]              shared_discard [4];
  logic [3:0]              packet_open;
  logic [2:0]              packet_slice [4];

  logic [7:0][3:0]         chan_entry;
  logic [7:0][2:0]         chan_slice;
  logic [7:0]              chan_first;
  logic [7:0]              chan_last;
  logic [7:0]              chan_answer;
  logic [7:0]              chan_discard;
  logic [7:0]              chan_ready;
  logic [7:0]              dropping [8];
  logic [3:0]              partition_credit [8][8];
  logic [7:0]              partition_avail [8];
  logic [7:0]              partition_room [2];
  logic [2:0]              chan_pointer;
  logic                    pick_found;
  logic [7:0]              pick_onehot;
  logic [2:0]              pick_chan;
  logic [3:0]              pick_entry;
  logic                    pick_discard;
  logic                    pick_send;
  logic [2:0]              pick_slice;
  logic                    pick_last;
  logic                    pick_answer;
  logic [ENTRIES-1:0]      pick_free;
  logic [7:0]              spend [8];
  logic [7:0]              paused;

  logic [1:0]              stage_valid;
  logic [3:0]              stage_entry;
  logic [ENTRIES-1:0]      stage_select;
  logic [1:0][2:0]         stage_slice;
  logic                    stage_freed;
  logic                    read_valid;
  logic [2:0]              read_slice;
  logic [255:0]            read_data;
  logic [255:0]            read_flit;
  logic                    hold_valid;
  logic [2:0]              hold_slice;
  logic [255:0]            hold_flit;

  logic [3:0]              owed_escape;
  logic [3:0]              owed_shared;
  logic [3:0]              escape_due;
  logic                    shared_pick;
  logic                    credit_valid;
  logic [2:0]              credit_chan;
  logic                    credit_shared;
  logic [3:0]              escape_next;
  logic [3:0]              shared_next;
  logic                    link_was_active;
  logic [4:0]              restore_timer;
  logic [9:0]              tx_total;
  logic [3:0]              return_sum;
  logic [11:0]             far_count;
  logic                    late_mode;

  // Write the mesh port straight into the buffer. The entry is the input
  // register, so a flit is picked in the cycle after it is offered.
  assign arrive = mesh_in_valid && mesh_ready;
  assign in_kind = mesh_in_flit[255:254];
  assign in_class = mesh_in_flit[253:252];
  assign in_vc = mesh_in_flit[251];
  assign in_chan = {in_class, in_vc};
  assign in_line = mesh_in_flit[211:166];

  // slice of the line, body and tail following their head
  always_comb begin
    in_hash = '0;
    for (int i = 0; i < 15; i++) begin
      in_hash = in_hash ^ in_line[3*i +: 3];
    end
    in_hash = in_hash ^ {2'b00, in_line[45]};
  end

  assign in_first = in_kind == KIND_HEAD;
  assign in_last = in_kind == KIND_TAIL || (in_first && in_class != CLASS_DATA);
  assign in_answer = in_first && in_class[1] && !mesh_in_flit[231];
  assign in_slice = in_first ? in_hash : arrival_slice[in_chan];

  always_ff @(posedge clk) begin
    if (arrive && in_first) begin
      arrival_slice[in_chan] <= in_hash;
    end
  end

  // Take the lowest free shared entry, but not the one that the last pick
  // freed, because its flit is read for the ingress bus in this cycle. The
  // mesh stop cannot have spent that entry's credit yet, so another entry is
  // always free.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      free_shared[i] = !entry_valid[SHARED_BASE + i]
                       && !(stage_freed && stage_entry == 4'(SHARED_BASE + i));
    end
    free_found = |free_shared;
    free_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (free_shared[i]) begin
        free_index = 3'(i);
      end
    end
  end

  always_comb begin
    write_entry = '0;
    if (arrive) begin
      if (in_vc) begin
        write_entry[{2'b00, in_class}] = 1'b1;
      end else if (free_found) begin
        write_entry[SHARED_BASE + int'(free_index)] = 1'b1;
      end
    end
  end

  // entries, clock gated
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    comoe_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_entry[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk[e])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= mesh_in_flit;
    end

    assign entry_flit[e] = stored;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_entry[e]) begin
        entry_slice[e] <= in_slice;
        entry_first[e] <= in_first;
        entry_last[e] <= in_last;
        entry_answer[e] <= in_answer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_entry[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (pick_free[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Keep the arrival order of the shared entries as an age matrix, so that
  // a channel can pass a head whose slice has no TX-partition credit.
  // older[i][j] is set when entry j came before entry i, and same_stream[i][j]
  // when both also hold the same channel and slice. Only the first entry of
  // each stream may go, which keeps every slice's flits in order.
  assign shared_valid = entry_valid[ENTRIES-1:SHARED_BASE];
  assign shared_write = write_entry[ENTRIES-1:SHARED_BASE];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (shared_write[i]) begin
        older[i] <= shared_valid;
        shared_class[i] <= in_class;
        for (int j = 0; j < 8; j++) begin
          same_stream[i][j] <= shared_valid[j] && shared_class[j] == in_class
                               && entry_slice[SHARED_BASE + j] == in_slice;
        end
      end else begin
        older[i] <= older[i] & ~shared_write;
        same_stream[i] <= same_stream[i] & ~shared_write;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stream_first[i] = !(|(same_stream[i] & shared_valid));
    end
  end

  // Hold back new messages for a paused slice. The body and tail of a data
  // packet already begun still go, so that the channel is not held up.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      paused[s] = pause_valid && pause_slice == 3'(s);
    end
  end

  // shared entries that can go, and the oldest of each adaptive channel
  for (genvar k = 0; k < 4; k++) begin : g_adaptive
    for (genvar i = 0; i < 8; i++) begin : g_entry
      localparam int E = SHARED_BASE + i;

      logic discard;
      logic credit_ok;

      always_comb begin
        if (entry_first[E]) begin
          discard = !link_active || (late_mode && entry_answer[E]);
        end else begin
          discard = !link_active || dropping[2*k][entry_slice[E]];
        end
      end

      assign shared_discard[k][i] = discard;

      if (2'(k) == CLASS_DATA) begin : g_data
        assign credit_ok = entry_first[E] ? !paused[entry_slice[E]] && partition_room[0][entry_slice[E]]
                                          : partition_avail[2*k][entry_slice[E]];
      end else begin : g_single
        assign credit_ok = !paused[entry_slice[E]] && partition_avail[2*k][entry_slice[E]];
      end

      assign shared_go[k][i] = shared_valid[i] && shared_class[i] == 2'(k) && stream_first[i]
                               && (!packet_open[k] || entry_slice[E] == packet_slice[k])
                               && (discard || credit_ok);
      assign shared_head[k][i] = shared_go[k][i] && !(|(older[i] & shared_go[k]));
    end
  end

  // channel heads, escape channels straight from their entries
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chan_entry[2*k] = '0;
      chan_slice[2*k] = '0;
      chan_first[2*k] = 1'b0;
      chan_last[2*k] = 1'b0;
      chan_answer[2*k] = 1'b0;
      chan_discard[2*k] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (shared_head[k][i]) begin
          chan_entry[2*k] = chan_entry[2*k] | 4'(SHARED_BASE + i);
          chan_slice[2*k] = chan_slice[2*k] | entry_slice[SHARED_BASE + i];
          chan_first[2*k] = chan_first[2*k] | entry_first[SHARED_BASE + i];
          chan_last[2*k] = chan_last[2*k] | entry_last[SHARED_BASE + i];
          chan_answer[2*k] = chan_answer[2*k] | entry_answer[SHARED_BASE + i];
          chan_discard[2*k] = chan_discard[2*k] | shared_discard[k][i];
        end
      end
      chan_ready[2*k] = |shared_go[k];
      chan_entry[2*k + 1] = 4'(k);
      chan_slice[2*k + 1] = entry_slice[k];
      chan_first[2*k + 1] = entry_first[k];
      chan_last[2*k + 1] = entry_last[k];
      chan_answer[2*k + 1] = entry_answer[k];
      if (entry_first[k]) begin
        chan_discard[2*k + 1] = !link_active || (late_mode && entry_answer[k]);
      end else begin
        chan_discard[2*k + 1] = !link_active || dropping[2*k + 1][entry_slice[k]];
      end
      if (2'(k) == CLASS_DATA && entry_first[k]) begin
        chan_ready[2*k + 1] = entry_valid[k] && (chan_discard[2*k + 1]
                                                 || (!paused[entry_slice[k]] && partition_room[1][entry_slice[k]]));
      end else if (entry_first[k]) begin
        chan_ready[2*k + 1] = entry_valid[k] && (chan_discard[2*k + 1]
                                                 || (!paused[entry_slice[k]] && partition_avail[2*k + 1][entry_slice[k]]));
      end else begin
        chan_ready[2*k + 1] = entry_valid[k] && (chan_discard[2*k + 1] || partition_avail[2*k + 1][entry_slice[k]]);
      end
    end
  end

  comoe_rr_pick #(.WIDTH(8)) u_chan_pick (
    .request (chan_ready),
    .pointer (chan_pointer),
    .valid   (pick_found),
    .grant   (pick_onehot),
    .index   (pick_chan)
  );

  always_comb begin
    pick_entry = '0;
    pick_slice = '0;
    pick_discard = 1'b0;
    pick_last = 1'b0;
    pick_answer = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (pick_onehot[c]) begin
        pick_entry = pick_entry | chan_entry[c];
        pick_slice = pick_slice | chan_slice[c];
        pick_discard = pick_discard | chan_discard[c];
        pick_last = pick_last | chan_last[c];
        pick_answer = pick_answer | chan_answer[c];
      end
    end
  end

  assign pick_send = pick_found && !pick_discard;

  always_comb begin
    pick_free = '0;
    for (int c = 0; c < 8; c++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (pick_onehot[c] && chan_entry[c] == 4'(e)) begin
          pick_free[e] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chan_pointer <= '0;
    end else if (pick_found) begin
      chan_pointer <= pick_chan + 3'd1;
    end
  end

  // Keep a data packet whole on the ingress bus. Once its head has gone, the
  // channel takes only flits of the same slice until the tail.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rst) begin
        packet_open[k] <= 1'b0;
      end else if (pick_onehot[2*k]) begin
        packet_open[k] <= !chan_last[2*k];
        packet_slice[k] <= chan_slice[2*k];
      end
    end
  end

  // a dropped data head takes its body and tail with it
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst) begin
        dropping[c] <= '0;
      end else if (pick_onehot[c]) begin
        dropping[c][chan_slice[c]] <= !chan_last[c] && chan_discard[c];
      end
    end
  end

  // Announce the pick, read its entry in the next cycle and drive the
  // ingress bus four cycles after the announcement. The entry is freed at the
  // pick, so its credit returns as early as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_freed <= 1'b0;
      read_valid <= 1'b0;
      hold_valid <= 1'b0;
      igb_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[0], pick_send};
      stage_freed <= pick_found && pick_entry >= 4'(SHARED_BASE);
      read_valid <= stage_valid[1];
      hold_valid <= read_valid;
      igb_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= pick_entry;
    stage_select <= stage_entry < 4'(ENTRIES) ? ENTRIES'(1) << stage_entry : '0;
    stage_slice <= {stage_slice[0], pick_slice};
    read_slice <= stage_slice[1];
    hold_slice <= read_slice;
    igb_slice <= hold_slice;
  end

  // read the entry, set the slice and clear the credit fields
  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (stage_select[e]) begin
        read_data = read_data | entry_flit[e];
      end
    end
    read_data[250:248] = stage_slice[1];
    read_data[247:232] = '0;
  end

  always_ff @(posedge clk) begin
    read_flit <= read_data;
    hold_flit <= read_flit;
    igb_flit <= hold_flit;
  end

  assign ann_valid = stage_valid[0];
  assign ann_slice = stage_slice[0];

  // link fall and credit restore
  always_ff @(posedge clk) begin
    if (rst) begin
      link_was_active <= 1'b0;
      restore_timer <= '0;
    end else begin
      link_was_active <= link_active;
      if (link_was_active && !link_active) begin
        restore_timer <= RESTORE_CYCLES;
      end else if (restore_timer != '0) begin
        restore_timer <= restore_timer - 5'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        spend[s][c] = pick_onehot[c] && !chan_discard[c] && chan_slice[c] == 3'(s);
      end
    end
  end

  // Return a TX-partition credit from the grant register, one cycle after
  // the grant, instead of from the slice's read, which comes k + 4 cycles
  // after it. A data head needs room for three, and the slice's own return
  // left slices 4 to 7 short of credits. A flit picked now is written at
  // least six cycles after the granted read.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 8; c++) begin
        logic returned;
        returned = gnt_valid && gnt_slice == 3'(s) && gnt_chan == 3'(c);
        if (rst || restore_timer == 5'd1) begin
          partition_credit[s][c] <= PARTITION_ENTRIES;
          partition_avail[c][s] <= 1'b1;
        end else begin
          partition_credit[s][c] <= partition_credit[s][c] + 4'(returned) - 4'(spend[s][c]);
          if (spend[s][c]) begin
            partition_avail[c][s] <= returned || partition_credit[s][c] > 4'd1;
          end else begin
            partition_avail[c][s] <= returned || partition_credit[s][c] != '0;
          end
        end
      end
    end
  end

  // A data head goes only with room for its whole packet, so that its body
  // and tail never hold the channel for want of a credit.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      for (int v = 0; v < 2; v++) begin
        logic returned;
        returned = gnt_valid && gnt_slice == 3'(s) && gnt_chan == {CLASS_DATA, 1'(v)};
        if (rst || restore_timer == 5'd1) begin
          partition_room[v][s] <= 1'b1;
        end else if (spend[s][6 + v]) begin
          partition_room[v][s] <= partition_credit[s][6 + v] >= (returned ? 4'd3 : 4'd4);
        end else begin
          partition_room[v][s] <= partition_credit[s][6 + v] >= (returned ? 4'd2 : 4'd3);
        end
      end
    end
  end

  always_comb begin
    return_sum = '0;
    for (int s = 0; s < 8; s++) begin
      return_sum = return_sum + 4'(txc_ret_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restore_timer == 5'd1) begin
      tx_total <= '0;
    end else begin
      tx_total <= tx_total + 10'(pick_send) - 10'(return_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_add <= '0;
    end else if (restore_timer == 5'd1) begin
      drop_add <= tx_total + 10'(pick_found && !link_active);
    end else begin
      drop_add <= 10'(pick_found && !link_active);
    end
  end

  // Return one ingress credit per cycle, escape ones first, with this
  // cycle's pick already counted, so that a credit leaves in the cycle after
  // its pick. An escape entry is never picked while its credit is owed.
  assign escape_due = owed_escape | {pick_onehot[7], pick_onehot[5], pick_onehot[3], pick_onehot[1]};
  assign shared_pick = |(pick_onehot & 8'h55);

  always_comb begin
    credit_valid = 1'b0;
    credit_chan = '0;
    credit_shared = 1'b0;
    escape_next = escape_due;
    shared_next = owed_shared + 4'(shared_pick);
    if (escape_due != '0) begin
      for (int k = 3; k >= 0; k--) begin
        if (escape_due[k]) begin
          credit_chan = {2'(k), 1'b1};
        end
      end
      escape_next = escape_due & (escape_due - 4'd1);
      credit_valid = 1'b1;
    end else if (owed_shared != '0 || shared_pick) begin
      shared_next = shared_pick ? owed_shared : owed_shared - 4'd1;
      credit_valid = 1'b1;
      credit_shared = 1'b1;
    end
  end

  // initial credits from reset
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_escape <= '1;
      owed_shared <= 4'd8;
    end else if (mesh_ready) begin
      owed_escape <= escape_next;
      owed_shared <= shared_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst || !mesh_ready) begin
      mesh_in_crd_valid <= 1'b0;
      mesh_in_crd_chan <= '0;
      mesh_in_crd_shared <= 1'b0;
    end else begin
      mesh_in_crd_valid <= credit_valid;
      mesh_in_crd_chan <= credit_chan;
      mesh_in_crd_shared <= credit_shared;
    end
  end

  // Count far-die requests delivered and answers taken. The answers still due
  // at a link fall are late and are discarded, and far_clear stays low until
  // the last of them has been taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      far_count <= '0;
      late_mode <= 1'b0;
      far_clear <= 1'b1;
    end else begin
      logic answer_taken;
      answer_taken = pick_found && pick_answer && far_count != '0;
      far_count <= far_count + 12'(far_request) - 12'(answer_taken);
      if (link_was_active && !link_active) begin
        late_mode <= 1'b1;
      end else if (far_count == '0 && restore_timer == '0) begin
        late_mode <= 1'b0;
      end
      far_clear <= !late_mode;
    end
  end

  // counter limits
  always_ff @(posedge clk) begin
    if (!rst && checks_on) begin
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 8; c++) begin
          assert (partition_credit[s][c] <= PARTITION_ENTRIES) else $error("TX-partition credit over eight");
          assert (c < 6 || partition_room[c - 6][s] == (partition_credit[s][c] >= 4'd3))
            else $error("TX-partition room flag out of step with its credit");
          assert (partition_avail[c][s] == (partition_credit[s][c] != '0))
            else $error("TX-partition flag out of step with its credit");
        end
      end
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 8; j++) begin
          assert (!(shared_valid[i] && shared_valid[j] && i != j) || older[i][j] != older[j][i])
            else $error("ingress age order broken");
        end
      end
      assert (owed_shared <= 4'd8) else $error("shared ingress credits over eight");
      assert (!(|(owed_escape & {pick_onehot[7], pick_onehot[5], pick_onehot[3], pick_onehot[1]})))
        else $error("escape entry picked while its credit was owed");
      assert (!(arrive && !in_vc && !free_found)) else $error("adaptive flit arrived without a free entry");
      assert (!(arrive && in_vc && entry_valid[{2'b00, in_class}])) else $error("escape flit arrived into a full entry");
      assert (!(arrive && in_vc && stage_valid[0] && stage_entry == {2'b00, in_class}))
        else $error("escape flit arrived before its entry was read");
    end
  end

endmodule
