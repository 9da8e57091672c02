// Far-die model

module comoe_far_die (
  input logic clk
);

  import comoe_tb_pkg::*;

  // our requests held by the far home, keyed by renamed id
  typedef struct packed {
    logic [15:0] orig_id;
    logic [45:0] line;
    logic        vc;
    logic [3:0]  opcode;
    logic        held;
  } home_entry_t;

  // far requests and snoops waiting for this die's answers
  typedef struct packed {
    logic [45:0] line;
    logic        vc;
    logic [1:0]  way;
  } far_entry_t;

  typedef struct packed {
    longint   due;
    message_t msg;
  } timed_t;

  home_entry_t home[int];
  far_entry_t  requests[int];
  far_entry_t  snoops[int];
  bit          old_snoops[int];
  bit          way_busy [8][128][2];
  timed_t      timed[$];
  message_t    sendq [8][8][$];

  int given [8][8];
  int taken [8][8];
  int sent [8][8];
  int returned [8][8];
  int return_ready [8][8][$];
  int owed_pointer = 0;
  int send_pointer = 0;
  bit epoch = 1'b0;
  int snoop_count = 0;
  int slice_turn = 0;
  bit was_up = 1'b0;

  // packet state, receive and send
  int          rx_packet_kind [8];
  longint      rx_packet_cycle [8];
  logic [2:0]  rx_packet_slice [8];
  message_t    current;
  int          current_index = 0;
  int          current_chan = 0;
  bit          interleaved = 1'b0;
  longint      last_head = -1000;
  longint      directed_ready = 0;

  initial begin
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++) begin
        given[s][c] = 0;
        taken[s][c] = 0;
        sent[s][c] = 0;
        returned[s][c] = 0;
        far_credits[s][c] = 0;
        far_owed[s][c] = 0;
      end
    for (int c = 0; c < 8; c++) begin
      rx_packet_kind[c] = 0;
      rx_packet_cycle[c] = 0;
      rx_packet_slice[c] = 0;
    end
    for (int s = 0; s < 8; s++)
      for (int set = 0; set < 128; set++) begin
        way_busy[s][set][0] = 1'b0;
        way_busy[s][set][1] = 1'b0;
      end
    current = '0;
  end

  function automatic int queued_flits();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        total += sendq[s][c].size();
    return total;
  endfunction

  // Every initial credit has been handed over: the far die has sent its eight per slice and channel, and has
  // received at least the block's eight per slice and channel.
  function automatic bit initial_credits_done();
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        if (given[s][c] < FAR_ENTRIES || returned[s][c] < FAR_ENTRIES)
          return 1'b0;
    return 1'b1;
  endfunction

  // forget the link state, as a peer does when link_up falls
  function automatic void link_fell();
    int lost;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++) begin
        given[s][c] = 0;
        taken[s][c] = 0;
        sent[s][c] = 0;
        returned[s][c] = 0;
        far_credits[s][c] = 0;
        far_owed[s][c] = 0;
        return_ready[s][c].delete();
        sendq[s][c].delete();
      end
    for (int c = 0; c < 8; c++)
      rx_packet_kind[c] = 0;
    current_index = 0;
    interleaved = 1'b0;

    // Our requests held here are answered late by the far home and discarded by
    // the peer's own mesh ingress, so they never reach the link again.
    foreach (home[id])
      stale_ids.push_back(16'(id));
    home.delete();
    timed.delete();
    far_held_count = 0;
    far_home_count = 0;

    requests.delete();
    foreach (snoops[id])
      old_snoops[id] = 1'b1;
    snoops.delete();
    for (int s = 0; s < 8; s++)
      for (int set = 0; set < 128; set++) begin
        way_busy[s][set][0] = 1'b0;
        way_busy[s][set][1] = 1'b0;
      end
    far_outstanding = 0;
    epoch = ~epoch;
    far_directed.delete();

    lost = queues::clear_tx_expect();
    queues::mark_rx_maybe();
    note($sformatf("far die: link down, %0d expected transmit flits dropped", lost));

    // Count the lost flits that were still in the block. A grant of the last 11 + L cycles was on its way to the
    // pins, and the block sees the fall up to LINK_SEEN cycles after the PHY, so those flits may go uncounted.
    if (!block_in_reset && lost > 11 + phy_latency + LINK_SEEN) begin
      drops_min += lost - 11 - phy_latency - LINK_SEEN;
      note($sformatf("far die: at least %0d of them were still in the block", lost - 11 - phy_latency - LINK_SEEN));
    end
  endfunction

  // expected form of a far-die flit at the mesh egress
  function automatic flit_t egress_form(message_t m, int index);
    flit_t f;
    f = message_flit(m, index);
    f[247:232] = '0;
    if (index == 0 && m.restore)
      f[227:212] = m.orig_id;
    if (index == 0 && class_of(f) == CLASS_SNP)
      f[127:0] = '0;
    return f;
  endfunction

  // an answer of the far home to one of our requests
  function automatic message_t home_answer(int id);
    home_entry_t entry;
    flit_t head;
    message_t m;
    entry = home[id];
    if (entry.opcode == OP_READ) begin
      head = head_flit(CLASS_DAT, entry.vc, line_slice(entry.line), OP_DATA, 16'(id), entry.line, random_payload());
      m = data_message(head);
    end else begin
      head = head_flit(CLASS_RSP, entry.vc, line_slice(entry.line), OP_DONE, 16'(id), entry.line, random_payload());
      m = single_message(head);
    end
    m.restore = 1'b1;
    m.orig_id = entry.orig_id;
    home.delete(id);
    far_home_count = home.size();
    return m;
  endfunction

  function automatic void queue_message(message_t m);
    sendq[slice_of(m.head)][chan_of(m.head)].push_back(m);
  endfunction

  function automatic int queued_new();
    int total;
    total = 0;
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 4; c++)
        total += sendq[s][c].size();
    return total;
  endfunction

  // new far requests and snoops
  function automatic void generate_traffic();
    for (int attempt = 0; attempt < 3; attempt++)
      if (far_slices.size() > 0 && (open_loop ? queued_new() : queued_flits()) < far_backlog
          && far_outstanding < far_max_outstanding)
        new_message();
  endfunction

  function automatic void new_message();
    int slice;
    logic [45:0] line;
    logic vc;
    int set;
    int way;
    int id;
    flit_t head;
    logic [165:0] payload;

    if (random_slices)
      slice = far_slices[$urandom_range(far_slices.size() - 1)];
    else
      slice = far_slices[slice_turn % far_slices.size()];
    vc = chance(far_escape_pct);

    if (chance(far_req_pct)) begin
      line = random_line(slice);
      set = int'(line[6:0]);
      way = way_busy[slice][set][0] ? (way_busy[slice][set][1] ? -1 : 1) : 0;
      if (way < 0)
        return;
      id = int'({4'b0, 3'(slice), 7'(set), 1'(way), epoch});
      way_busy[slice][set][way] = 1'b1;
      requests[id] = '{line: line, vc: vc, way: 2'(way)};
      far_outstanding++;
      head = head_flit(CLASS_REQ, vc, 3'(slice), chance(far_read_pct) ? OP_READ : OP_UPGRADE, 16'(id), line,
                       random_payload());
      queue_message(single_message(head));
      slice_turn++;
    end else if (chance(far_snp_pct)) begin
      line = random_line(slice);
      do begin
        snoop_count = (snoop_count + 1) % 32768;
        id = 32768 + snoop_count;
      end while (snoops.exists(id));
      old_snoops.delete(id);
      snoops[id] = '{line: line, vc: vc, way: 2'd0};
      far_outstanding++;
      payload = random_payload();
      head = head_flit(CLASS_SNP, vc, 3'(slice), OP_SNOOP, 16'(id), line, payload);
      queue_message(single_message(head));
      slice_turn++;
    end
  endfunction

  // messages for directed sends
  function automatic message_t make_request(int slice, logic vc, logic [3:0] opcode);
    logic [45:0] line;
    int set;
    int way;
    int id;
    message_t m;
    m = '0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      line = random_line(slice);
      set = int'(line[6:0]);
      way = way_busy[slice][set][0] ? (way_busy[slice][set][1] ? -1 : 1) : 0;
      if (way >= 0) begin
        id = int'({4'b0, 3'(slice), 7'(set), 1'(way), epoch});
        way_busy[slice][set][way] = 1'b1;
        requests[id] = '{line: line, vc: vc, way: 2'(way)};
        far_outstanding++;
        return single_message(head_flit(CLASS_REQ, vc, 3'(slice), opcode, 16'(id), line, random_payload()));
      end
    end
    fail("far die: no free way for a directed request");
    return m;
  endfunction

  function automatic message_t make_snoop(logic [45:0] line, logic vc, logic [2:0] slice);
    int id;
    do begin
      snoop_count = (snoop_count + 1) % 32768;
      id = 32768 + snoop_count;
    end while (snoops.exists(id));
    old_snoops.delete(id);
    snoops[id] = '{line: line, vc: vc, way: 2'd0};
    far_outstanding++;
    return single_message(head_flit(CLASS_SNP, vc, slice, OP_SNOOP, 16'(id), line, random_payload()));
  endfunction

  // credit returns for two fields of the next flit
  function automatic logic [13:0] take_returns();
    logic [13:0] fields;
    int found;
    fields = '0;
    found = 0;
    for (int step = 0; step < 64 && found < 2; step++) begin
      automatic int pair = (owed_pointer + step) % 64;
      automatic int s = pair / 8;
      automatic int c = pair % 8;
      if (far_owed[s][c] > 0 && !(far_withhold_adaptive && c % 2 == 0) && !far_withhold[s][c]) begin
        far_owed[s][c]--;
        given[s][c]++;
        if (found == 0)
          fields[13:7] = credit_field(3'(s), 3'(c));
        else
          fields[6:0] = credit_field(3'(s), 3'(c));
        found++;
        owed_pointer = (pair + 1) % 64;
      end
    end
    return fields;
  endfunction

  // start one message: directed first, then the queues in round-robin order
  function automatic bit start_message(bit single_only, int avoid_chan);
    message_t m;
    int s;
    int c;
    if (!single_only && far_directed.size() > 0 && cycle + 1 >= directed_ready) begin
      automatic directed_t d = far_directed[0];
      automatic bit ready = 1'b0;
      if (d.held_answer) begin
        automatic int found = -1;
        foreach (home[id])
          if (found < 0 && home[id].line == d.line)
            found = id;
        if (found < 0) begin
          fail($sformatf("far die: no held request for line %h", d.line));
          void'(far_directed.pop_front());
          return 1'b0;
        end
        s = line_slice(d.line);
        c = home[found].opcode == OP_READ ? {CLASS_DAT, home[found].vc} : {CLASS_RSP, home[found].vc};
        if (far_credits[s][c] >= (home[found].opcode == OP_READ ? 3 : 1)) begin
          far_held_count--;
          m = home_answer(found);
          ready = 1'b1;
        end
      end else begin
        m = d.msg;
        s = slice_of(m.head);
        c = chan_of(m.head);
        ready = far_credits[s][c] >= m.count;
      end

      // A directed message without credits lets the queues go first.
      if (ready) begin
        void'(far_directed.pop_front());
        if (far_directed.size() > 0)
          directed_ready = cycle + 1 + m.count + far_directed[0].gap;
        begin_message(m, s, c);
        return 1'b1;
      end
    end

    if (!single_only && cycle + 1 < last_head + far_gap)
      return 1'b0;
    for (int step = 0; step < 64; step++) begin
      automatic int pair = (send_pointer + step) % 64;
      s = pair / 8;
      c = pair % 8;
      if (sendq[s][c].size() == 0 || c == avoid_chan)
        continue;
      m = sendq[s][c][0];
      if (single_only && m.count != 1)
        continue;
      if (far_credits[s][c] < m.count)
        continue;
      void'(sendq[s][c].pop_front());
      send_pointer = (pair + 1) % 64;
      begin_message(m, s, c);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void begin_message(message_t m, int s, int c);
    far_credits[s][c] -= m.count;
    sent[s][c] += m.count;
    if (m.wrong_slice)
      exp_err_hash++;
    if (m.drop == DROP_STALE)
      exp_err_stale++;
    if (m.drop == DROP_UNEXPECTED)
      exp_err_unexpected++;
    if (m.count == 3) begin
      current = m;
      current_index = 0;
      current_chan = c;
    end
    last_head = cycle + 1;
    emit(m, 0);
  endfunction

  flit_t outgoing;

  function automatic void emit(message_t m, int index);
    outgoing = message_flit(m, index);
    if (m.drop == DROP_NONE) begin
      rx_expect[slice_of(m.head)][chan_of(m.head)].push_back(
        '{flit: egress_form(m, index), stamp: cycle + 1 + phy_latency, maybe: 1'b0, orig_id: m.orig_id});
      queues::claim_egress(slice_of(m.head), chan_of(m.head));
    end
    if (m.count == 3)
      current_index = index + 1;
  endfunction

  // one received message flit
  function automatic void receive(flit_t f);
    int s;
    int c;
    expect_t item;
    flit_t want;
    s = slice_of(f);
    c = chan_of(f);

    if (f[233:232] != 2'b00)
      fail($sformatf("far die: reserved header bits set, %s", flit_text(f)));

    // occupancy of the far receive buffer
    taken[s][c]++;
    if (taken[s][c] > given[s][c])
      fail($sformatf("far die: flit without a credit, more than %0d outstanding on %s",
                     FAR_ENTRIES, chan_name(s, c)));
    return_ready[s][c].push_back(int'(cycle) + 3);

    // data packet form
    if (kind_of(f) == KIND_HEAD) begin
      if (rx_packet_kind[c] != 0)
        fail($sformatf("far die: head inside a data packet on channel %0d", c));
      if (class_of(f) == CLASS_DAT) begin
        rx_packet_kind[c] = 2;
        rx_packet_cycle[c] = cycle;
        rx_packet_slice[c] = 3'(s);
      end
      if (line_slice(line_of(f)) != 3'(s))
        fail($sformatf("far die: head slice is not the hash of its line, %s", flit_text(f)));
    end else begin
      if (class_of(f) != CLASS_DAT || rx_packet_kind[c] != int'(kind_of(f)))
        fail($sformatf("far die: %s out of packet order", flit_text(f)));
      else if (cycle != rx_packet_cycle[c] + 1 || rx_packet_slice[c] != 3'(s))
        fail($sformatf("far die: data flits of channel %0d not in consecutive cycles", c));
      rx_packet_kind[c] = kind_of(f) == KIND_BODY ? 3 : 0;
      rx_packet_cycle[c] = cycle;
    end

    if (far_first_flit < 0)
      far_first_flit = cycle;

    // requests are logged by their original id
    if (kind_of(f) == KIND_HEAD && class_of(f) != CLASS_REQ)
      far_arrival[int'(txn_of(f))] = cycle;

    // expected flit
    if (tx_expect[s][c].size() == 0) begin
      fail($sformatf("far die: unexpected %s", flit_text(f)));
      return;
    end
    item = tx_expect[s][c].pop_front();
    want = item.flit;
    if (f[255:248] != want[255:248])
      fail($sformatf("far die: header differs on %s: got %s, want %s (sent at the mesh ingress in cycle %0d)",
                     chan_name(s, c), flit_text(f), flit_text(want), item.stamp));
    else if (kind_of(f) == KIND_HEAD && class_of(f) == CLASS_REQ) begin
      if (f[231:228] != want[231:228] || f[211:0] != want[211:0])
        fail($sformatf("far die: request body differs: got %s, want %s", flit_text(f), flit_text(want)));
      else
        accept_request(f, item);
    end else if (f[231:0] != want[231:0])
      fail($sformatf("far die: body differs on %s: got %s, want %s", chan_name(s, c), flit_text(f), flit_text(want)));
    else if (kind_of(f) == KIND_HEAD)
      accept_other(f);
  endfunction

  // one of our requests, renamed
  function automatic void accept_request(flit_t f, expect_t item);
    logic [15:0] id;
    logic [45:0] line;
    id = txn_of(f);
    line = line_of(f);
    if (id[15:12] != 4'b0 || id[11:9] != slice_of(f) || id[8:2] != line[6:0] || id[0] != epoch_now)
      fail($sformatf("far die: renamed id %h is not {0, slice, set, way, epoch %0d} for %s", id, epoch_now, flit_text(f)));
    if (home.exists(int'(id)))
      fail($sformatf("far die: renamed id %h is already outstanding", id));
    far_arrival[int'(item.orig_id)] = cycle;
    home[int'(id)] = '{orig_id: item.orig_id, line: line, vc: vc_of(f), opcode: opcode_of(f), held: 1'b0};
    far_home_count = home.size();
    if (mesh_reqs.exists(int'(item.orig_id))) begin
      mesh_reqs[int'(item.orig_id)].received = 1'b1;
      mesh_reqs[int'(item.orig_id)].renamed = id;
      mesh_reqs[int'(item.orig_id)].tx_pin = cycle - phy_latency;
    end
    if (far_hold_all || far_hold_line.exists(line)) begin
      home[int'(id)].held = 1'b1;
      far_held_count++;
    end else begin
      timed.push_back('{due: cycle + pick(far_answer_min, far_answer_max), msg: home_answer_later(int'(id))});
    end
  endfunction

  // The answer is built when it is due, so keep the id only.
  function automatic message_t home_answer_later(int id);
    message_t m;
    m = '0;
    m.orig_id = 16'(id);
    m.count = 2'd0;
    return m;
  endfunction

  function automatic void accept_other(flit_t f);
    int id;
    flit_t head;
    id = int'(txn_of(f));
    // draw only when data answers are asked for, so that other runs keep their sequences
    if (class_of(f) == CLASS_SNP && (far_snoop_data || (far_snoop_data_pct > 0 && chance(far_snoop_data_pct)))) begin
      head = head_flit(CLASS_DAT, vc_of(f), slice_of(f), OP_SNP_DATA, txn_of(f), line_of(f), random_payload());
      timed.push_back('{due: cycle + pick(far_answer_min, far_answer_max), msg: data_message(head)});
    end else if (class_of(f) == CLASS_SNP) begin
      head = head_flit(CLASS_RSP, vc_of(f), slice_of(f), OP_SNP_DONE, txn_of(f), line_of(f), random_payload());
      timed.push_back('{due: cycle + pick(far_answer_min, far_answer_max), msg: single_message(head)});
    end else if (!answers_snoop(f)) begin
      if (!requests.exists(id))
        fail($sformatf("far die: answer to no far request, %s", flit_text(f)));
      else begin
        if (requests[id].line != line_of(f))
          fail($sformatf("far die: answer line differs from request, %s", flit_text(f)));
        way_busy[id[11:9]][id[8:2]][id[1]] = 1'b0;
        requests.delete(id);
        far_outstanding--;
      end
    end else begin
      if (snoops.exists(id)) begin
        if (snoops[id].line != line_of(f))
          fail($sformatf("far die: snoop answer line differs, %s", flit_text(f)));
        snoops.delete(id);
        far_outstanding--;
      end else if (!old_snoops.exists(id))
        fail($sformatf("far die: answer to no far snoop, %s", flit_text(f)));
    end
  endfunction

  function automatic void take_credits(flit_t f);
    for (int field = 0; field < 2; field++) begin
      automatic logic [6:0] value = field == 0 ? f[247:241] : f[240:234];
      if (value[6]) begin
        automatic int s = int'(value[5:3]);
        automatic int c = int'(value[2:0]);
        returned[s][c]++;
        far_credits[s][c]++;
        if (returned[s][c] > sent[s][c] + FAR_ENTRIES)
          fail($sformatf("far die: %0d credits returned for %0d flits on %s", returned[s][c], sent[s][c], chan_name(s, c)));
        if (value[2:1] == CLASS_REQ && late_answers_owed > 0)
          fail($sformatf("far die: request credit on %s while %0d late answers are not yet sent",
                         chan_name(s, c), late_answers_owed));
      end
    end
  endfunction

  always @(posedge clk) begin
    automatic flit_t f = far_rx_data;
    automatic bit up = comoe_tb_pkg::link_up;
    automatic logic [13:0] fields;

    // link state
    if (was_up && !up)
      link_fell();
    if (!was_up && up)
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          far_owed[s][c] = FAR_ENTRIES;
    was_up = up;

    // receive, unless the far die is held in reset
    if (far_reset)
      up = 1'b0;
    if (up) begin
      take_credits(f);
      if (kind_of(f) == KIND_IDLE) begin
        if (f[253:248] != 6'b0 || f[233:232] != 2'b0)
          fail($sformatf("far die: idle flit with fields set, %s", flit_text(f)));
        if (acct_on)
          acct_far_rx_idle[cycle] = 1'b1;
      end else begin
        if (acct_on && kind_of(f) == KIND_HEAD)
          tx_slice_seen[slice_of(f)] = 1'b1;
        if (acct_on)
          acct_far_rx.push_back('{at: cycle, slice: slice_of(f), chan: chan_of(f),
                                  data_head: kind_of(f) == KIND_HEAD && class_of(f) == CLASS_DAT});
        receive(f);
        if (measuring) begin
          tx_msg_flits++;
          if (class_of(f) == CLASS_DAT)
            tx_data_flits++;
        end
      end
    end

    // credits due back to this die
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        while (return_ready[s][c].size() > 0 && return_ready[s][c][0] <= int'(cycle) + 1) begin
          void'(return_ready[s][c].pop_front());
          far_owed[s][c]++;
        end

    // answers that are due, and held answers that were released
    if (up) begin
      for (int i = timed.size() - 1; i >= 0; i--)
        if (timed[i].due <= cycle) begin
          automatic message_t m = timed[i].msg;
          timed.delete(i);
          if (m.count == 0) begin
            if (home.exists(int'(m.orig_id)))
              queue_message(home_answer(int'(m.orig_id)));
          end else
            queue_message(m);
        end
      if (far_held_count > 0 && !far_hold_all)
        foreach (home[id])
          if (home[id].held && !far_hold_line.exists(home[id].line)) begin
            home[id].held = 1'b0;
            far_held_count--;
            timed.push_back('{due: cycle + 1, msg: home_answer_later(id)});
          end
      generate_traffic();
    end
    far_queued = queued_flits();
    far_new_queued = queued_new();

    // send
    outgoing = '0;
    if (up) begin
      if (current_index == 2 && far_tail_hold) begin
        // tail held back: other channels' single flits, else idle
        void'(start_message(1'b1, current_chan));
      end else if (current_index > 0 && current_index < 3) begin
        if (!interleaved && chance(far_interleave_pct) && start_message(1'b1, current_chan)) begin
          interleaved = 1'b1;
        end else begin
          emit(current, current_index);
          interleaved = 1'b0;
        end
      end else begin
        current_index = 0;
        if (!offers_paused)
          void'(start_message(1'b0, -1));
      end
      if (current_index >= 3)
        current_index = 0;
      fields = take_returns();
      outgoing[247:234] = fields;
      if (acct_on) begin
        if (fields[13])
          acct_far_returns.push_back('{at: cycle, slice: fields[12:10], chan: fields[9:7], data_head: 1'b0});
        if (fields[6])
          acct_far_returns.push_back('{at: cycle, slice: fields[5:3], chan: fields[2:0], data_head: 1'b0});
        if (kind_of(outgoing) != KIND_IDLE)
          acct_far_tx.push_back('{at: cycle, slice: slice_of(outgoing), chan: chan_of(outgoing),
                                  data_head: kind_of(outgoing) == KIND_HEAD && class_of(outgoing) == CLASS_DAT});
        else begin
          acct_far_sent_idle[cycle] = 1'b1;
          if (queued_flits() > 0)
            acct_far_queued[cycle] = 1'b1;
        end
      end
      if (measuring && kind_of(outgoing) == KIND_IDLE && current_index == 0) begin
        if (queued_flits() > 0)
          far_idle_cycles++;
        else
          far_empty_cycles++;
      end
    end
    far_tx_data <= outgoing;
  end

endmodule
