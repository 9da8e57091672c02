// Mesh-stop model

module comoe_mesh_stop (
  input  logic         clk,
  output logic         mesh_in_valid,
  output logic [255:0] mesh_in_flit,
  input  logic         mesh_in_crd_valid,
  input  logic [2:0]   mesh_in_crd_chan,
  input  logic         mesh_in_crd_shared,
  input  logic         mesh_ready,
  input  logic         mesh_out_valid,
  input  logic [255:0] mesh_out_flit,
  output logic         mesh_out_crd_valid,
  output logic [2:0]   mesh_out_crd_chan
);

  import comoe_tb_pkg::*;

  typedef struct packed {
    longint   due;
    message_t msg;
  } timed_t;

  typedef struct packed {
    longint due;
    int     chan;
  } free_t;

  // an ingress credit not yet usable, chan 8 for the shared pool
  typedef struct packed {
    longint due;
    int     chan;
  } lagged_t;

  lagged_t  lagged[$];

  message_t outq [8][$];
  int       progress [8];
  timed_t   timed[$];
  free_t    frees[$];
  int       initial_left [8];
  int       initial_pointer = 0;
  logic [45:0] snoops[int];
  bit       old_snoops[int];
  int       next_id = 0;
  int       snoop_count = 0;
  int       slice_turn = 0;
  bit       was_ready = 1'b0;
  int       shift_left = 0;
  bit       was_up = 1'b0;
  bit       credit_driven = 1'b0;
  int       credit_chan = 0;
  longint   maybe_deadline = 0;

  // egress packet state per channel
  int       out_packet [8];
  longint   packet_stamp [8];
  int       answer_tail [8];
  longint   packet_due_at [8];

  typedef enum int {SEND_HOLD, SEND_UP, SEND_DOWN} send_state_t;

  initial begin
    mesh_in_valid = 1'b0;
    mesh_in_flit = '0;
    mesh_out_crd_valid = 1'b0;
    mesh_out_crd_chan = '0;
    for (int c = 0; c < 8; c++) begin
      progress[c] = 0;
      initial_left[c] = 0;
      out_packet[c] = 0;
      packet_stamp[c] = 0;
      answer_tail[c] = -1;
      packet_due_at[c] = 0;
      mesh_held_credits[c] = 0;
    end
    for (int i = 0; i < 4; i++)
      mesh_in_escape[i] = 0;
  end

  function automatic send_state_t send_state();
    if (link_up && link_up_for >= 8)
      return SEND_UP;
    if (!link_up && link_down_for >= 4 && train_left > 4)
      return SEND_DOWN;
    return SEND_HOLD;
  endfunction

  function automatic int queued_flits();
    int total;
    total = 0;
    for (int c = 0; c < 8; c++)
      foreach (outq[c][i])
        total += int'(outq[c][i].count);
    return total;
  endfunction

  function automatic bit is_far_request_answer(message_t m);
    return is_answer(m.head) && !answers_snoop(m.head) && !m.restore;
  endfunction

  function automatic bit is_late(message_t m);
    return is_far_request_answer(m) && m.gen != link_gen;
  endfunction

  function automatic int count_late();
    int total;
    total = 0;
    foreach (timed[i])
      if (is_late(timed[i].msg))
        total++;
    for (int c = 0; c < 8; c++)
      foreach (outq[c][i])
        if (is_late(outq[c][i]) && !(i == 0 && progress[c] > 0))
          total++;
    return total;
  endfunction

  // channels whose data packet has left at the mesh egress without its tail, reported and then closed
  function automatic int open_packets();
    int open;
    open = 0;
    for (int c = 0; c < 8; c++) begin
      if (out_packet[c] == 2)
        fail($sformatf("mesh stop: data packet on channel %0d left at the mesh egress without its body and tail", c));
      if (out_packet[c] == 3)
        fail($sformatf("mesh stop: data packet on channel %0d left at the mesh egress without its tail", c));
      if (out_packet[c] != 0)
        open++;
      out_packet[c] = 0;
    end
    return open;
  endfunction

  // every initial egress credit has been driven on mesh_out_crd
  function automatic bit initial_credits_done();
    for (int c = 0; c < 8; c++)
      if (initial_left[c] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // A reset of the block loses everything in flight, and the mesh times out its own requests.
  function automatic void block_reset();
    for (int c = 0; c < 8; c++) begin
      outq[c].delete();
      progress[c] = 0;
      out_packet[c] = 0;
      answer_tail[c] = -1;
      mesh_held_credits[c] = 0;
      initial_left[c] = EGRESS_CREDITS;
    end
    for (int i = 0; i < 4; i++)
      mesh_in_escape[i] = 0;
    mesh_in_shared = 0;
    lagged.delete();
    timed.delete();
    frees.delete();
    mesh_reqs.delete();
    foreach (snoops[id])
      old_snoops[id] = 1'b1;
    snoops.delete();
    mesh_directed.delete();
    mesh_pending_answers = 0;
  endfunction

  // requests of this die that a restart leaves without a far answer
  function automatic void link_fell();
    int must;
    int may;
    must = 0;
    may = 0;
    // Error responses share the free egress slots with new traffic, so they get no bound.
    foreach (mesh_reqs[id])
      if (mesh_reqs[id].gen < link_gen) begin
        if (mesh_reqs[id].received) begin
          mesh_reqs[id].must_answer = 1'b1;
          must++;
        end else begin
          mesh_reqs[id].lost_ok = 1'b1;
          mesh_reqs[id].deadline = cycle + 2000;
          may++;
        end
      end

    // an answer already inside the block when the epoch toggles is dropped as stale
    for (int s = 0; s < 8; s++)
      for (int c = 4; c < 8; c++)
        foreach (rx_expect[s][c][i])
          if (kind_of(rx_expect[s][c][i].flit) == KIND_HEAD && !answers_snoop(rx_expect[s][c][i].flit))
            stale_slack++;
    queues::mark_rx_maybe();
    maybe_deadline = cycle + 80;
    note($sformatf("mesh stop: link down, %0d requests need an error response, %0d may get one", must, may));
  endfunction

  function automatic void new_traffic();
    while (mesh_directed.size() > 0) begin
      automatic message_t m = mesh_directed.pop_front();
      if (class_of(m.head) == CLASS_REQ)
        m.orig_id = txn_of(m.head);
      outq[chan_of(m.head)].push_back(m);
    end

    for (int attempt = 0; attempt < 3; attempt++)
      if (mesh_slices.size() > 0 && (open_loop ? queued_new() : queued_flits()) < mesh_backlog)
        new_message();
  endfunction

  function automatic int queued_new();
    int total;
    total = 0;
    for (int c = 0; c < 4; c++)
      total += outq[c].size();
    return total;
  endfunction

  // requests of this die on one scoreboard set, sent or still queued here
  function automatic int set_load(logic [45:0] line);
    int total;
    total = 0;
    foreach (mesh_reqs[id])
      if (mesh_reqs[id].line[6:0] == line[6:0] && line_slice(mesh_reqs[id].line) == line_slice(line))
        total++;
    for (int c = 0; c < 2; c++)
      foreach (outq[c][i])
        if (line_of(outq[c][i].head) [6:0] == line[6:0] && line_slice(line_of(outq[c][i].head)) == line_slice(line))
          total++;
    return total;
  endfunction

  function automatic void new_message();
    int slice;
    logic [45:0] line;
    logic vc;
    flit_t head;
    logic [165:0] payload;
    int id;

    if (random_slices)
      slice = mesh_slices[$urandom_range(mesh_slices.size() - 1)];
    else
      slice = mesh_slices[slice_turn % mesh_slices.size()];
    vc = chance(mesh_escape_pct);
    line = random_line(slice);

    if (chance(mesh_req_pct)) begin
      if (mesh_reqs.size() >= mesh_max_requests)
        return;

      // The workload keeps within two requests per set, so that it measures the link and not a full set.
      for (int attempt = 0; mesh_spread_sets && attempt < 8 && set_load(line) >= 2; attempt++)
        line = random_line(slice);
      if (mesh_spread_sets && set_load(line) >= 2)
        return;
      id = new_request_id();
      head = head_flit(CLASS_REQ, vc, 3'(pick(0, 7)), chance(mesh_read_pct) ? OP_READ : OP_UPGRADE, 16'(id), line,
                       random_payload());
      outq[chan_of(head)].push_back(single_message(head));
      slice_turn++;
    end else if (chance(mesh_snp_pct)) begin
      do begin
        snoop_count = (snoop_count + 1) % 8192;
        id = 49152 + snoop_count;
      end while (snoops.exists(id));
      payload = random_payload();
      head = head_flit(CLASS_SNP, vc, 3'(slice), OP_SNOOP, 16'(id), line, payload);
      outq[chan_of(head)].push_back(single_message(head));
      slice_turn++;
    end
  endfunction

  // Directed requests use ids from 28000 up.
  function automatic int new_request_id();
    do
      next_id = (next_id + 1) % 28000;
    while (mesh_reqs.exists(next_id));
    return next_id;
  endfunction

  // the flit as the mesh stop drives it: slice and credit fields are ignored by the block
  function automatic flit_t ingress_form(flit_t f);
    f[250:248] = 3'($urandom_range(7));
    f[247:234] = 14'($urandom());
    return f;
  endfunction

  function automatic void sent_flit(message_t m, int index, send_state_t state);
    flit_t f;
    int s;
    int c;
    f = message_flit(m, index);
    s = int'(line_slice(line_of(m.head)));
    c = int'(chan_of(m.head));

    // late answers and flits sent while the link is down are discarded by the block
    if (index == 0 && is_far_request_answer(m) && is_late(m)) begin
      late_offered = cycle + 1;
      return;
    end
    if (state == SEND_DOWN) begin
      drops_min++;
      return;
    end
    if (m.gen != link_gen && index > 0)
      return;

    f[250:248] = 3'(s);
    f[247:232] = '0;
    tx_expect[s][c].push_back('{flit: f, stamp: cycle + 1, maybe: 1'b0,
                                orig_id: class_of(m.head) == CLASS_REQ ? txn_of(m.head) : m.orig_id});
    if (index == 0 && class_of(f) == CLASS_REQ)
      mesh_reqs[int'(txn_of(f))] = '{line: line_of(f), vc: vc_of(f), opcode: opcode_of(f), sent: cycle + 1,
                                     tx_pin: -1, gen: link_gen, received: 1'b0, renamed: 16'h0, lost_ok: 1'b0,
                                     must_answer: 1'b0, deadline: 0};
    if (index == 0 && class_of(f) == CLASS_SNP)
      snoops[int'(txn_of(f))] = line_of(f);
  endfunction

  // one flit into mesh_in, if a channel has one and a credit
  function automatic flit_t send_one(send_state_t state, output bit valid);
    int start;
    valid = 1'b0;
    start = pick(0, 7);
    for (int step = 0; step < 8; step++) begin
      automatic int c = (start + step) % 8;
      automatic message_t m;
      automatic flit_t f;
      if (outq[c].size() == 0)
        continue;
      m = outq[c][0];
      if (progress[c] == 0) begin
        if (state == SEND_DOWN && ((m.count != 1 && !mesh_down_data) || is_far_request_answer(m)))
          continue;
        outq[c][0].gen = is_far_request_answer(m) ? m.gen : link_gen;
        m = outq[c][0];
      end
      if (c % 2 == 0 ? mesh_in_shared == 0 : mesh_in_escape[c / 2] == 0)
        continue;
      if (c % 2 == 0)
        mesh_in_shared--;
      else
        mesh_in_escape[c / 2]--;
      f = message_flit(m, progress[c]);
      if (log_offers && progress[c] == 0)
        offered_at[int'(txn_of(m.head))] = cycle + 1;
      if (acct_on)
        acct_offers.push_back('{at: cycle, slice: line_slice(line_of(m.head)), chan: 3'(c),
                                data_head: m.count == 2'd3 && progress[c] == 0, last: progress[c] + 1 == int'(m.count)});
      sent_flit(m, progress[c], state);
      progress[c]++;
      if (progress[c] == int'(m.count)) begin
        void'(outq[c].pop_front());
        progress[c] = 0;
      end
      valid = 1'b1;
      return ingress_form(f);
    end
    return '0;
  endfunction

  // snoop ordering against this die's outstanding requests
  function automatic void check_snoop(flit_t f, expect_t item);
    foreach (mesh_reqs[id])
      if (mesh_reqs[id].line == line_of(f) && mesh_reqs[id].received && mesh_reqs[id].tx_pin < item.stamp)
        fail($sformatf("mesh stop: snoop %h for line %h left before the answer of request %h (sent at tx pins in cycle %0d, snoop at rx pins in cycle %0d)",
                       txn_of(f), line_of(f), id, mesh_reqs[id].tx_pin, item.stamp));
  endfunction

  function automatic void answer_done(int id);
    if (!mesh_reqs.exists(id))
      return;
    mesh_reqs.delete(id);
    delivered_at[id] = cycle;
  endfunction

  // an error response for a request outstanding at a restart
  function automatic bit error_response(flit_t f);
    int id;
    id = int'(txn_of(f));
    if (kind_of(f) != KIND_HEAD || class_of(f) != CLASS_RSP || opcode_of(f) != OP_ERROR)
      return 1'b0;
    if (!mesh_reqs.exists(id)) begin
      fail($sformatf("mesh stop: error response for no outstanding request, %s", flit_text(f)));
      return 1'b1;
    end
    if (mesh_reqs[id].gen >= link_gen)
      fail($sformatf("mesh stop: error response without a link restart, %s", flit_text(f)));
    if (mesh_reqs[id].line != line_of(f) || mesh_reqs[id].vc != vc_of(f) || slice_of(f) != line_slice(line_of(f)))
      fail($sformatf("mesh stop: error response fields differ from request, %s", flit_text(f)));
    answer_done(id);
    return 1'b1;
  endfunction

  function automatic void receive(flit_t f);
    int s;
    int c;
    expect_t item;
    bit found;
    s = slice_of(f);
    c = chan_of(f);
    found = 1'b0;

    if (f[247:232] != '0)
      fail($sformatf("mesh stop: credit or reserved fields set at the mesh egress, %s", flit_text(f)));

    // data packets whole within a channel
    if (kind_of(f) == KIND_IDLE)
      fail("mesh stop: idle flit at the mesh egress");
    else if (kind_of(f) == KIND_HEAD) begin
      if (out_packet[c] != 0 && packet_stamp[c] <= last_fall && strict_packets)
        fail($sformatf("mesh stop: head on channel %0d before the tail of a data packet that the link restart in cycle %0d cut, %s",
                       c, last_fall, flit_text(f)));
      else if (out_packet[c] != 0 && packet_stamp[c] < last_fall)
        note($sformatf("mesh stop: data packet on channel %0d cut by the link restart", c));
      else if (out_packet[c] != 0)
        fail($sformatf("mesh stop: head on channel %0d inside a data packet", c));
      out_packet[c] = class_of(f) == CLASS_DAT ? 2 : 0;
      packet_stamp[c] = rx_expect[s][c].size() > 0 ? rx_expect[s][c][0].stamp : cycle;
    end else begin
      if (class_of(f) != CLASS_DAT || out_packet[c] != int'(kind_of(f)))
        fail($sformatf("mesh stop: %s out of packet order at the mesh egress", flit_text(f)));
      out_packet[c] = kind_of(f) == KIND_BODY ? 3 : 0;
    end

    if (error_response(f))
      return;

    // A snoop may pass snoops of other lines that wait in the hazard queue, so it is found by value.
    if (kind_of(f) == KIND_HEAD && class_of(f) == CLASS_SNP) begin
      automatic int index = -1;
      foreach (rx_expect[s][c][i])
        if (index < 0 && rx_expect[s][c][i].flit == f)
          index = i;
      if (index < 0) begin
        fail($sformatf("mesh stop: unexpected %s", flit_text(f)));
        return;
      end
      for (int i = 0; i < index; i++)
        if (!rx_expect[s][c][i].maybe && line_of(rx_expect[s][c][i].flit) == line_of(f))
          fail($sformatf("mesh stop: snoop %h for line %h overtook snoop %h of the same line and channel",
                         txn_of(f), line_of(f), txn_of(rx_expect[s][c][i].flit)));
      item = rx_expect[s][c][index];
      rx_expect[s][c].delete(index);
      found = 1'b1;
    end

    // expected flit, skipping what a restart lost
    while (rx_expect[s][c].size() > 0 && !found) begin
      item = rx_expect[s][c].pop_front();
      if (item.flit == f)
        found = 1'b1;
      else if (!item.maybe) begin
        fail($sformatf("mesh stop: on %s got %s, want %s (at the receive pins in cycle %0d)", chan_name(s, c),
                       flit_text(f), flit_text(item.flit), item.stamp));
        if (f[231:0] != item.flit[231:0] && f[255:232] == item.flit[255:232] && kind_of(f) != KIND_HEAD)
          $display("  body got %h\n  body want %h", f[231:0], item.flit[231:0]);
        return;
      end
    end
    if (!found) begin
      fail($sformatf("mesh stop: unexpected %s", flit_text(f)));
      return;
    end

    if (log_egress)
      egress_log.push_back('{at: cycle, stamp: item.stamp, slice: 3'(s), chan: 3'(c), kind: kind_of(f)});

    // data head only after its tail
    if (kind_of(f) == KIND_HEAD && class_of(f) == CLASS_DAT) begin
      automatic bit tail_in = rx_expect[s][c].size() >= 2;
      if (tail_in)
        tail_in = kind_of(rx_expect[s][c][1].flit) == KIND_TAIL && rx_expect[s][c][1].stamp < cycle;
      if (!tail_in)
        fail($sformatf("mesh stop: %s left before its tail was received", flit_text(f)));
      else
        packet_due_at[c] = queues::packet_due(item.stamp, rx_expect[s][c][0].stamp, rx_expect[s][c][1].stamp);
    end

    // latency from the PHY receive pins
    begin
      automatic int latency = int'(cycle - item.stamp);
      automatic longint due = item.stamp + RX_LATENCY;
      if (class_of(f) == CLASS_DAT)
        due = packet_due_at[c] + (kind_of(f) == KIND_HEAD ? 0 : (kind_of(f) == KIND_BODY ? 1 : 2));
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency_strict && queues::contended(due, cycle))
        latency_unjudged++;
      else if (latency_strict && cycle != due)
        fail($sformatf("mesh stop: %s left %0d cycles after the receive pins, want %0d", flit_text(f), latency,
                       due - item.stamp));
    end

    if (kind_of(f) == KIND_TAIL && answer_tail[c] >= 0) begin
      answer_done(answer_tail[c]);
      answer_tail[c] = -1;
    end
    if (kind_of(f) != KIND_HEAD)
      return;

    case (class_of(f))
      CLASS_REQ: home_answer(f);
      CLASS_SNP: begin
        delivered_at[int'(txn_of(f))] = cycle;
        check_snoop(f, item);
        cache_answer(f);
      end
      default: begin
        if (!answers_snoop(f)) begin
          if (!mesh_reqs.exists(int'(txn_of(f))))
            fail($sformatf("mesh stop: answer to no outstanding request, %s", flit_text(f)));
          else if (mesh_reqs[int'(txn_of(f))].line != line_of(f))
            fail($sformatf("mesh stop: answer line differs from its request, %s", flit_text(f)));
          else if (class_of(f) == CLASS_DAT)
            answer_tail[c] = int'(txn_of(f));
          else
            answer_done(int'(txn_of(f)));
        end else if (snoops.exists(int'(txn_of(f)))) begin
          if (snoops[int'(txn_of(f))] != line_of(f))
            fail($sformatf("mesh stop: snoop answer line differs, %s", flit_text(f)));
          snoops.delete(int'(txn_of(f)));
        end else if (!old_snoops.exists(int'(txn_of(f))))
          fail($sformatf("mesh stop: answer to no snoop of this die, %s", flit_text(f)));
      end
    endcase
  endfunction

  // this die's home answers far requests
  function automatic void home_answer(flit_t f);
    message_t m;
    flit_t head;
    if (opcode_of(f) == OP_READ) begin
      head = head_flit(CLASS_DAT, vc_of(f), line_slice(line_of(f)), OP_DATA, txn_of(f), line_of(f), random_payload());
      m = data_message(head);
    end else begin
      head = head_flit(CLASS_RSP, vc_of(f), line_slice(line_of(f)), OP_DONE, txn_of(f), line_of(f), random_payload());
      m = single_message(head);
    end
    m.gen = link_up ? link_gen : -1;
    timed.push_back('{due: cycle + pick(mesh_answer_min, mesh_answer_max), msg: m});
  endfunction

  // this die's caches answer far snoops
  function automatic void cache_answer(flit_t f);
    message_t m;
    flit_t head;
    if (chance(mesh_snoop_data_pct)) begin
      head = head_flit(CLASS_DAT, vc_of(f), line_slice(line_of(f)), OP_SNP_DATA, txn_of(f), line_of(f), random_payload());
      m = data_message(head);
    end else begin
      head = head_flit(CLASS_RSP, vc_of(f), line_slice(line_of(f)), OP_SNP_DONE, txn_of(f), line_of(f), random_payload());
      m = single_message(head);
    end
    m.gen = link_gen;
    timed.push_back('{due: cycle + pick(mesh_answer_min, mesh_answer_max), msg: m});
  endfunction

  always @(posedge clk) begin
    // For the first edges after power-up the block's ports are not yet reset, so the block counts as in reset.
    // A netlist with scan flops shifts its port registers while scan_en is high, and the reset asserted with it
    // reaches them two edges after scan_en falls, so the port is not judged until then either.
    automatic bit shifted = scan_shift || shift_left > 0;
    automatic bit ready = mesh_ready === 1'b1 && cycle >= POWER_UP_EDGES && !shifted;
    automatic send_state_t state = send_state();
    automatic bit valid;
    automatic flit_t f;

    // settle this cycle's egress claims
    queues::settle_egress(cycle);

    // reset of the block
    if (!ready) begin
      if (was_ready)
        note("mesh stop: mesh_ready low, counters cleared");
      block_reset();
      if (mesh_out_valid === 1'b1 && cycle >= POWER_UP_EDGES && !shifted)
        fail("mesh stop: mesh_out_valid while mesh_ready is low");
      if (mesh_in_crd_valid === 1'b1 && cycle >= POWER_UP_EDGES && !shifted)
        fail("mesh stop: ingress credit while mesh_ready is low");
    end
    was_ready = ready;
    shift_left = scan_shift ? 2 : (shift_left > 0 ? shift_left - 1 : 0);

    // link restart
    if (was_up && !link_up)
      link_fell();
    was_up = link_up;

    // egress flit, then the credit driven in the same cycle
    if (ready && mesh_out_valid === 1'b1) begin
      automatic int c = int'(chan_of(mesh_out_flit));
      if (mesh_held_credits[c] <= 0)
        fail($sformatf("mesh stop: egress flit on channel %0d without a credit", c));
      mesh_held_credits[c]--;
      if (mesh_freeze_credits)
        frozen_flits[c]++;
      frees.push_back('{due: cycle + mesh_credit_delay, chan: c});
      if (measuring) begin
        rx_msg_flits++;
      end
      if (acct_on && kind_of(mesh_out_flit) == KIND_HEAD)
        rx_slice_seen[slice_of(mesh_out_flit)] = 1'b1;
      if (acct_on)
        acct_mesh_out.push_back('{at: cycle, slice: slice_of(mesh_out_flit), chan: chan_of(mesh_out_flit),
                                  data_head: kind_of(mesh_out_flit) == KIND_HEAD && class_of(mesh_out_flit) == CLASS_DAT});
      receive(mesh_out_flit);
    end
    if (credit_driven && ready)
      mesh_held_credits[credit_chan]++;

    // ingress credits, kept back from the sends when the run sets a lag
    if (ready && mesh_in_crd_valid === 1'b1 && mesh_in_credit_lag > 1) begin
      if (mesh_in_crd_shared === 1'b1)
        lagged.push_back('{due: cycle + mesh_in_credit_lag - 1, chan: 8});
      else
        lagged.push_back('{due: cycle + mesh_in_credit_lag - 1, chan: int'(mesh_in_crd_chan)});
    end else if (ready && mesh_in_crd_valid === 1'b1) begin
      if (acct_on)
        acct_ingress_credits.push_back('{at: cycle, shared: mesh_in_crd_shared === 1'b1, chan: mesh_in_crd_chan});
      if (mesh_in_crd_shared === 1'b1) begin
        mesh_in_shared++;
        if (mesh_in_shared > 8)
          fail("mesh stop: more than 8 shared ingress credits");
      end else if (mesh_in_crd_chan[0] !== 1'b1) begin
        fail($sformatf("mesh stop: escape credit for adaptive channel %0d", mesh_in_crd_chan));
      end else begin
        mesh_in_escape[mesh_in_crd_chan / 2]++;
        if (mesh_in_escape[mesh_in_crd_chan / 2] > 1)
          fail($sformatf("mesh stop: more than one credit for escape channel %0d", mesh_in_crd_chan));
      end
    end

    // answers that are due
    if (ready) begin
      for (int i = 0; i < timed.size(); i++)
        if (timed[i].due <= cycle) begin
          outq[chan_of(timed[i].msg.head)].push_back(timed[i].msg);
          timed.delete(i);
          i--;
        end
      new_traffic();
    end
    mesh_new_queued = queued_new();
    late_answers_owed = count_late();
    mesh_pending_answers = timed.size();
    mesh_queued = queued_flits();
    if (acct_on)
      acct_mesh_queued[cycle] = mesh_queued;

    // requests that a restart may leave unanswered
    if (cycle >= maybe_deadline && maybe_deadline > 0) begin
      automatic int lost = queues::drop_rx_maybe();
      if (lost > 0)
        note($sformatf("mesh stop: %0d far-die flits lost in the restart", lost));
      maybe_deadline = 0;
    end
    begin
      automatic int expired[$];
      foreach (mesh_reqs[id])
        if (mesh_reqs[id].lost_ok && cycle > mesh_reqs[id].deadline)
          expired.push_back(id);
      foreach (expired[i])
        mesh_reqs.delete(expired[i]);
    end

    // lagged ingress credits that are due
    while (lagged.size() > 0 && lagged[0].due <= cycle) begin
      automatic lagged_t entry = lagged.pop_front();
      if (entry.chan == 8)
        mesh_in_shared++;
      else if (entry.chan % 2 == 1)
        mesh_in_escape[entry.chan / 2]++;
      else
        fail($sformatf("mesh stop: escape credit for adaptive channel %0d", entry.chan));
      if (mesh_in_shared > 8 || (entry.chan < 8 && mesh_in_escape[entry.chan / 2] > 1))
        fail("mesh stop: more ingress credits than entries");
    end

    // ingress flit
    f = '0;
    valid = 1'b0;
    if (ready && state != SEND_HOLD && !(offers_paused && progress.sum() == 0))
      f = send_one(state, valid);
    if (measuring && !valid && queued_flits() > 0)
      mesh_idle_cycles++;
    if (measuring && !valid && queued_flits() == 0)
      mesh_empty_cycles++;
    mesh_in_valid <= valid;
    mesh_in_flit <= f;

    // egress credit return, initial ones first
    credit_driven = 1'b0;
    if (ready) begin
      for (int step = 0; step < 8 && !credit_driven; step++) begin
        automatic int c = (initial_pointer + step) % 8;
        if (initial_left[c] > 0) begin
          initial_left[c]--;
          credit_driven = 1'b1;
          credit_chan = c;
          initial_pointer = (c + 1) % 8;
        end
      end
      if (!credit_driven && !mesh_freeze_credits && frees.size() > 0 && frees[0].due <= cycle) begin
        automatic free_t entry = frees.pop_front();
        credit_chan = entry.chan;
        credit_driven = 1'b1;
      end
    end
    if (acct_on && credit_driven)
      acct_egress_credits.push_back('{at: cycle, slice: 3'd0, chan: 3'(credit_chan), data_head: 1'b0});
    mesh_out_crd_valid <= credit_driven;
    mesh_out_crd_chan <= 3'(credit_chan);
  end

endmodule
