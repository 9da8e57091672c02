// Comoe-D2D top-level testbench

module comoe_d2d_tb;

  import comoe_tb_pkg::*;

  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_STATUS         = 16'h0008;
  localparam logic [15:0] REG_ERR_HASH       = 16'h000c;
  localparam logic [15:0] REG_ERR_STALE      = 16'h0010;
  localparam logic [15:0] REG_ERR_UNEXPECTED = 16'h0014;
  localparam logic [15:0] REG_LINK_DROPS     = 16'h0018;
  localparam logic [15:0] REG_LINK_RESTARTS  = 16'h001c;
  localparam logic [15:0] PHY_WINDOW         = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h0d2d_0001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  period_ns = 1.176;
  string test = "workload";
  int   max_cycles = 40000;

  logic         mesh_in_valid;
  logic [255:0] mesh_in_flit;
  logic         mesh_in_crd_valid;
  logic [2:0]   mesh_in_crd_chan;
  logic         mesh_in_crd_shared;
  logic         mesh_ready;
  logic         mesh_out_valid;
  logic [255:0] mesh_out_flit;
  logic         mesh_out_crd_valid;
  logic [2:0]   mesh_out_crd_chan;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  // The bus's default slave keeps HREADY high unless this slave owns the data phase. The data phase of an IDLE
  // transfer with ahb_hsel high goes to this slave only while ahb_route_idle is set.
  logic ahb_data_phase = 1'b0;
  logic ahb_idle_phase = 1'b0;
  bit   ahb_route_idle = 1'b0;

  always @(posedge clk)
    if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
      ahb_idle_phase <= ahb_route_idle && ahb_hsel && !ahb_htrans[1];
    end

  assign ahb_hready = ahb_data_phase || ahb_idle_phase ? ahb_hreadyout === 1'b1 : 1'b1;

  comoe_d2d dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_flit       (mesh_in_flit),
    .mesh_in_crd_valid  (mesh_in_crd_valid),
    .mesh_in_crd_chan   (mesh_in_crd_chan),
    .mesh_in_crd_shared (mesh_in_crd_shared),
    .mesh_ready         (mesh_ready),
    .mesh_out_valid     (mesh_out_valid),
    .mesh_out_flit      (mesh_out_flit),
    .mesh_out_crd_valid (mesh_out_crd_valid),
    .mesh_out_crd_chan  (mesh_out_crd_chan),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (scan_shift),
    .test_mode          (1'b0),
    .scan_in            (8'h00),
    .scan_out           (scan_out)
  );

  comoe_mesh_stop mesh (
    .clk                (clk),
    .mesh_in_valid      (mesh_in_valid),
    .mesh_in_flit       (mesh_in_flit),
    .mesh_in_crd_valid  (mesh_in_crd_valid),
    .mesh_in_crd_chan   (mesh_in_crd_chan),
    .mesh_in_crd_shared (mesh_in_crd_shared),
    .mesh_ready         (mesh_ready),
    .mesh_out_valid     (mesh_out_valid),
    .mesh_out_flit      (mesh_out_flit),
    .mesh_out_crd_valid (mesh_out_crd_valid),
    .mesh_out_crd_chan  (mesh_out_crd_chan)
  );

  comoe_far_die far (
    .clk (clk)
  );

  comoe_ahb_master ahb (
    .clk    (clk),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hready),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  comoe_port_checker ports (
    .clk               (clk),
    .rst_n             (rst_n),
    .mesh_ready        (mesh_ready),
    .mesh_out_valid    (mesh_out_valid),
    .mesh_in_crd_valid (mesh_in_crd_valid),
    .ahb_waiting       (ahb_data_phase),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  // clock and cycle count
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    repeat (max_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test, max_cycles));
    finish_run();
  end

  // answer heads to this die's requests at the mesh egress, by original id
  int answers_out[int];

  always @(posedge clk)
    if (mesh_ready === 1'b1 && mesh_out_valid === 1'b1 && kind_of(mesh_out_flit) == KIND_HEAD
        && is_answer(mesh_out_flit) && !answers_snoop(mesh_out_flit)) begin
      automatic int id = int'(txn_of(mesh_out_flit));
      if (answers_out.exists(id))
        answers_out[id] = answers_out[id] + 1;
      else
        answers_out[id] = 1;
    end

  // ingress offers and credit pulses, by the cycle in which they are on the port
  typedef struct packed {
    longint     at;
    logic [2:0] chan;
    logic       shared;
  } port_event_t;

  bit          ingress_watch = 1'b0;
  port_event_t ingress_offers[$];
  port_event_t ingress_credits[$];

  always @(negedge clk)
    if (ingress_watch) begin
      if (mesh_in_valid === 1'b1)
        ingress_offers.push_back('{at: cycle, chan: chan_of(mesh_in_flit), shared: !vc_of(mesh_in_flit)});
      if (mesh_in_crd_valid === 1'b1)
        ingress_credits.push_back('{at: cycle, chan: mesh_in_crd_chan, shared: mesh_in_crd_shared === 1'b1});
    end

  // First grant after each link up against the hold-back. Picks are read from the ingress credits, two cycles
  // after each pick. A message picked at t is ready no earlier than t + 8, and the hold-back keeps its grant 16
  // cycles after that, unless ingress has picked nothing for two cycles, after which a grant can follow at once.
  // A late answer that ingress discards returns its credit without a write, so such a link up is not judged.
  bit     holdback_check = 1'b0;
  bit     holdback_armed = 1'b0;
  bit     holdback_was_up = 1'b0;
  longint holdback_up;
  longint holdback_pick;
  longint holdback_last_pick;
  longint holdback_lull;

  always @(posedge clk) begin
    if (link_up && !holdback_was_up) begin
      holdback_armed = holdback_check;
      holdback_up = cycle;
      holdback_pick = -1;
      holdback_lull = -1;
      far_first_flit = -1;
    end
    holdback_was_up = link_up;

    if (holdback_armed && !link_up)
      holdback_armed = 1'b0;
    if (holdback_armed && far_first_flit < 0 && mesh_in_crd_valid === 1'b1 && cycle > holdback_up) begin
      if (holdback_pick < 0)
        holdback_pick = cycle - 2;
      else if (holdback_lull < 0 && cycle - 2 > holdback_last_pick + 2)
        holdback_lull = holdback_last_pick + 3;
      holdback_last_pick = cycle - 2;
    end
    if (holdback_armed && far_first_flit >= 0) begin
      automatic longint grant = far_first_flit - 11 - phy_latency;
      automatic longint earliest;
      holdback_armed = 1'b0;
      if (holdback_pick >= 0 && holdback_lull < 0 && cycle - 2 > holdback_last_pick + 2)
        holdback_lull = holdback_last_pick + 3;
      if (late_offered > holdback_up) begin
        note($sformatf("hold-back: link up in cycle %0d not judged, late answers were discarded at ingress",
                       holdback_up));
      end else if (holdback_pick < 0) begin
        fail($sformatf("hold-back: a flit reached the far die in cycle %0d before any pick after the link came up",
                       far_first_flit));
      end else begin
        earliest = holdback_pick + 8 + 16;
        if (holdback_lull >= 0 && holdback_lull < earliest)
          earliest = holdback_lull;
        note($sformatf("hold-back: link up in cycle %0d, first pick %0d, first grant %0d, %0s",
                       holdback_up, holdback_pick, grant,
                       holdback_lull >= 0 && holdback_lull < holdback_pick + 24
                         ? $sformatf("ingress paused in cycle %0d", holdback_lull)
                         : "ingress busy throughout"));
        if (grant < earliest)
          fail($sformatf("hold-back: first grant after the link came up in cycle %0d, before cycle %0d (first pick %0d)",
                         grant, earliest, holdback_pick));
      end
    end
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("test %s: no errors", test);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // common steps
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_block(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    reset_counts();
  endtask

  // a reset clears the counters that the end checks compare
  function automatic void reset_counts();
    exp_err_hash = 0;
    exp_err_stale = 0;
    exp_err_unexpected = 0;
    drops_min = 0;
    stale_slack = 0;
  endfunction

  task automatic wait_link(int settle);
    int guard;
    guard = 0;
    while (!(link_up && link_up_for >= 8) && guard < 3000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 3000)
      fail("link did not come up");
    cycles(settle);
  endtask

  task automatic traffic_off();
    far_req_pct = 0;
    far_snp_pct = 0;
    mesh_req_pct = 0;
    mesh_snp_pct = 0;
  endtask

  task automatic traffic_on(int slices[$], int request_pct, int snoop_pct, int escape_pct);
    far_slices = slices;
    mesh_slices = slices;
    far_req_pct = request_pct;
    far_snp_pct = snoop_pct;
    mesh_req_pct = request_pct;
    mesh_snp_pct = snoop_pct;
    far_escape_pct = escape_pct;
    mesh_escape_pct = escape_pct;
  endtask

  function automatic int open_requests();
    int count;
    count = 0;
    foreach (mesh_reqs[id])
      if (!mesh_reqs[id].lost_ok)
        count++;
    return count;
  endfunction

  function automatic bit idle_now();
    return queues::pending_tx() == 0 && queues::pending_rx() == 0 && open_requests() == 0 && far_outstanding == 0
           && far_home_count == 0 && mesh_pending_answers == 0 && mesh_queued == 0 && far_queued == 0
           && far_directed.size() == 0 && mesh_directed.size() == 0;
  endfunction

  task automatic drain(int limit);
    int waited;
    traffic_off();
    far_hold_all = 1'b0;
    far_hold_line.delete();
    waited = 0;
    while (!idle_now() && waited < limit) begin
      @(posedge clk);
      waited++;
      if (waited % 500 == 0)
        note($sformatf("draining: %0d transmit and %0d receive flits, %0d requests of this die, %0d far messages, %0d at the far home, %0d and %0d queued",
                       queues::pending_tx(), queues::pending_rx(), open_requests(), far_outstanding, far_home_count,
                       mesh_queued, far_queued));
    end
    if (!idle_now()) begin
      fail($sformatf("not drained after %0d cycles: %0d transmit and %0d receive flits missing, %0d requests of this die and %0d far messages open, %0d far answers held",
                     limit, queues::pending_tx(), queues::pending_rx(), mesh_reqs.size(), far_outstanding, far_home_count));
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++) begin
          if (tx_expect[s][c].size() > 0)
            $display("  missing at the far die on %s: %s", chan_name(s, c), flit_text(tx_expect[s][c][0].flit));
          if (rx_expect[s][c].size() > 0)
            $display("  missing at the mesh egress on %s: %s", chan_name(s, c), flit_text(rx_expect[s][c][0].flit));
        end
      foreach (mesh_reqs[id])
        $display("  request %h line %h received %0d", id, mesh_reqs[id].line, mesh_reqs[id].received);
    end else begin
      note($sformatf("drained in %0d cycles", waited));
    end
  endtask

  // AHB helpers
  task automatic expect_read(logic [15:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    bit error;
    ahb.read(addr, data, error);
    if (error || data !== want)
      fail($sformatf("AHB read of %s (%h): got %h%s, want %h", what, addr, data, error ? " with ERROR" : "", want));
  endtask

  task automatic write_ok(logic [15:0] addr, logic [31:0] data);
    bit error;
    ahb.write(addr, data, error);
    if (error)
      fail($sformatf("AHB write of %h to %h got ERROR", data, addr));
  endtask

  task automatic read_value(logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb.read(addr, data, error);
    if (error)
      fail($sformatf("AHB read of %h got ERROR", addr));
  endtask

  task automatic expect_error(logic write, logic [15:0] addr, logic [2:0] size);
    transfer_t list[$];
    result_t out[$];
    int log_size;
    log_size = phy_reg_log.size();
    list.push_back('{write: write, addr: addr, size: size, wdata: 32'hdead_beef});
    ahb.run(list, out);
    if (!out[0].error)
      fail($sformatf("AHB %s of size %0d at %h was not answered with ERROR", write ? "write" : "read", size, addr));
    if (phy_reg_log.size() != log_size)
      fail($sformatf("AHB transfer at %h with ERROR reached the PHY register port", addr));
  endtask

  // line helpers
  function automatic logic [45:0] line_in_set(int slice, int set);
    logic [45:0] line;
    line = {$urandom(), $urandom()};
    line[6:0] = 7'(set);
    line[11:9] = line[11:9] ^ line_slice(line) ^ 3'(slice);
    return line;
  endfunction

  int directed_id = 28000;
  int directed_snoop = 60000;

  function automatic int mesh_request(logic [45:0] line, logic vc, logic [3:0] opcode);
    directed_id++;
    mesh_directed.push_back(single_message(head_flit(CLASS_REQ, vc, 3'd0, opcode, 16'(directed_id), line,
                                                     random_payload())));
    return directed_id;
  endfunction

  function automatic int mesh_snoop(logic [45:0] line, logic vc);
    logic [165:0] payload;
    directed_snoop++;
    payload = random_payload();
    mesh_directed.push_back(single_message(head_flit(CLASS_SNP, vc, 3'd0, OP_SNOOP, 16'(directed_snoop), line,
                                                     payload)));
    return directed_snoop;
  endfunction

  function automatic void far_send(message_t m, int gap);
    far_directed.push_back('{held_answer: 1'b0, line: '0, gap: gap, msg: m});
  endfunction

  function automatic void far_release(logic [45:0] line, int gap);
    far_directed.push_back('{held_answer: 1'b1, line: line, gap: gap, msg: '0});
  endfunction

  // Read an entry only after its existence test, in its own statement. Verilator reads a wide entry ahead of the
  // test in an && or ?:, and that read inserts a missing entry with the array's default, random under --x-initial.
  function automatic bit request_received(int id);
    if (!mesh_reqs.exists(id))
      return 1'b0;
    return mesh_reqs[id].received;
  endfunction

  task automatic wait_received(int id, int limit);
    int waited;
    waited = 0;
    while (!request_received(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("request %h did not reach the far die", id));
  endtask

  task automatic wait_held(int count, int limit);
    int waited;
    waited = 0;
    while (far_held_count < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (far_held_count < count)
      fail($sformatf("only %0d of %0d requests reached the far home", far_held_count, count));
  endtask

  task automatic wait_directed(int limit);
    int waited;
    waited = 0;
    while ((far_directed.size() > 0 || mesh_directed.size() > 0 || mesh_queued > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("directed messages were not sent");
  endtask

  task automatic wait_far_credits(int slice, int chan, int count);
    int waited;
    waited = 0;
    while (far_credits[slice][chan] < count && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 300)
      fail($sformatf("far die holds only %0d credits for %s", far_credits[slice][chan], chan_name(slice, chan)));
  endtask

  function automatic bit received(int id);
    return far_arrival.exists(id);
  endfunction

  // end of run: drain, credit conservation and counters
  task automatic egress_credit_check();
    int want;
    int waited;

    // requests first, held at the far home, so that only the answers meet the stopped credits
    far_hold_all = 1'b1;
    // each request in a set of its own, so that none waits for a way
    for (int i = 0; i < EGRESS_CREDITS + 1; i++) begin
      void'(mesh_request(line_in_set(i % 8, 64 + i / 8), 1'b0, OP_UPGRADE));
      void'(mesh_request(line_in_set(i % 8, 72 + i / 8), 1'b1, OP_UPGRADE));
    end
    for (int i = 0; i < EGRESS_CREDITS / 3 + 1; i++) begin
      void'(mesh_request(line_in_set(i % 8, 80 + i / 8), 1'b0, OP_READ));
      void'(mesh_request(line_in_set(i % 8, 88 + i / 8), 1'b1, OP_READ));
    end
    wait_held(2 * (EGRESS_CREDITS + 1) + 2 * (EGRESS_CREDITS / 3 + 1), 600);

    waited = 0;
    while (waited < 200) begin
      automatic bit full = 1'b1;
      for (int c = 0; c < 8; c++)
        if (mesh_held_credits[c] != EGRESS_CREDITS)
          full = 1'b0;
      if (full)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 200)
      fail("mesh egress credits did not all return to the block");
    for (int c = 0; c < 8; c++)
      frozen_flits[c] = 0;
    mesh_freeze_credits = 1'b1;

    // one flit more than the credits on each snoop and response channel, one packet more on each data channel
    far_hold_all = 1'b0;
    for (int i = 0; i < EGRESS_CREDITS + 1; i++) begin
      far_send(far.make_snoop(random_line(i % 8), 1'b0, 3'(i % 8)), 0);
      far_send(far.make_snoop(random_line((i + 3) % 8), 1'b1, 3'((i + 3) % 8)), 0);
    end
    cycles(160);
    for (int c = 2; c < 8; c++) begin
      want = c < 6 ? EGRESS_CREDITS : EGRESS_CREDITS / 3 * 3;
      if (frozen_flits[c] != want)
        fail($sformatf("mesh egress credits: %0d flits left on channel %0d with credit returns stopped, want %0d",
                       frozen_flits[c], c, want));
    end
    mesh_freeze_credits = 1'b0;
    note("egress credits checked with returns stopped");
  endtask

  task automatic end_checks();
    logic [31:0] value;
    drain(4000);

    // credit returns ride on idle flits, two per flit
    cycles(60);
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        if (far_credits[s][c] != FAR_ENTRIES)
          fail($sformatf("credit conservation: far die holds %0d credits for %s after the run", far_credits[s][c],
                         chan_name(s, c)));
    if (mesh_in_shared != 8)
      fail($sformatf("credit conservation: mesh stop holds %0d shared ingress credits, want 8", mesh_in_shared));
    for (int i = 0; i < 4; i++)
      if (mesh_in_escape[i] != 1)
        fail($sformatf("credit conservation: mesh stop holds %0d credits for escape channel %0d", mesh_in_escape[i],
                       2 * i + 1));

    note($sformatf("worst latency from the receive pins %0d cycles", worst_latency));
    if (test inside {"hazard", "ahb", "reset_near", "reset_far", "escape_link", "data_packets"}) begin
      egress_credit_check();
      drain(2000);
    end

    // error counters against the expected drops
    expect_read(REG_ERR_HASH, 32'(exp_err_hash), "ERR_HASH");
    read_value(REG_ERR_STALE, value);
    if (int'(value) < exp_err_stale || int'(value) > exp_err_stale + stale_slack)
      fail($sformatf("ERR_STALE is %0d, want %0d plus at most %0d answers caught by a restart", value, exp_err_stale,
                     stale_slack));
    expect_read(REG_ERR_UNEXPECTED, 32'(exp_err_unexpected), "ERR_UNEXPECTED");
    expect_read(REG_LINK_RESTARTS, 32'(restarts_expected), "LINK_RESTARTS");
    read_value(REG_LINK_DROPS, value);
    if (restarts_expected == 0 && drops_min == 0 && value != 0)
      fail($sformatf("LINK_DROPS is %0d without a restart", value));
    if (int'(value) < drops_min && drops_min < 65535)
      fail($sformatf("LINK_DROPS is %0d, but %0d flits arrived while the link was down or were left in the block at a fall",
                     value, drops_min));
    note($sformatf("LINK_DROPS %0d, at least %0d expected", value, drops_min));
  endtask

  // measurement helpers
  localparam int WINDOW = 2000;

  task automatic measure(int window, output real tx_rate, output real rx_rate, output real tx_data_rate);
    tx_msg_flits = 0;
    rx_msg_flits = 0;
    far_idle_cycles = 0;
    mesh_idle_cycles = 0;
    far_empty_cycles = 0;
    mesh_empty_cycles = 0;
    tx_data_flits = 0;
    @(posedge clk);
    measuring = 1'b1;
    cycles(window);
    measuring = 1'b0;
    tx_rate = real'(tx_msg_flits) / real'(window);
    rx_rate = real'(rx_msg_flits) / real'(window);
    tx_data_rate = real'(tx_data_flits) / real'(window);
    note($sformatf("%0d cycles without a far-die flit and %0d without a mesh flit while one was queued",
                   far_idle_cycles, mesh_idle_cycles));
    note($sformatf("%0d cycles with nothing queued at the far die and %0d at the mesh stop; %0d and %0d queued at the end, %0d far messages and %0d requests of this die open",
                   far_empty_cycles, mesh_empty_cycles, far_queued, mesh_queued, far_outstanding, mesh_reqs.size()));
  endtask

  // The same from the edge after the current negative edge, for the sustained window: edges [cycle, cycle + window).
  task automatic measure_window(int window, output real tx_rate, output real rx_rate);
    tx_msg_flits = 0;
    rx_msg_flits = 0;
    far_idle_cycles = 0;
    mesh_idle_cycles = 0;
    far_empty_cycles = 0;
    mesh_empty_cycles = 0;
    tx_data_flits = 0;
    measuring = 1'b1;
    repeat (window) @(negedge clk);
    measuring = 1'b0;
    tx_rate = real'(tx_msg_flits) / real'(window);
    rx_rate = real'(rx_msg_flits) / real'(window);
    note($sformatf("%0d cycles without a far-die flit and %0d without a mesh flit while one was queued",
                   far_idle_cycles, mesh_idle_cycles));
    note($sformatf("%0d cycles with nothing queued at the far die and %0d at the mesh stop; %0d and %0d queued at the end, %0d far messages and %0d requests of this die open",
                   far_empty_cycles, mesh_empty_cycles, far_queued, mesh_queued, far_outstanding, mesh_reqs.size()));
  endtask

  // A model that runs out of traffic in a window would measure itself, not the block.
  function automatic void check_fed(bit far_side, bit mesh_side, string what);
    if (far_side && far_empty_cycles > 0)
      fail($sformatf("%s: the far die had nothing to send in %0d cycles of the window", what, far_empty_cycles));
    if (mesh_side && mesh_empty_cycles > 0)
      fail($sformatf("%s: the mesh stop had nothing to send in %0d cycles of the window", what, mesh_empty_cycles));
  endfunction

  function automatic string suffix();
    return phy_latency == 4 ? "" : $sformatf("_l%0d", phy_latency);
  endfunction

  // models as fast as the interface allows: credits back in the cycle after each flit, and no cap on
  // outstanding messages other than the scoreboard ways of either die
  task automatic fastest_models();
    mesh_credit_delay = 0;
    far_max_outstanding = 1 << 30;
    mesh_max_requests = 1 << 30;
  endtask

  // The workload starts on a link at rest, with every initial credit handed over (the eight per slice and channel
  // both ways, and the mesh stop's egress credits). Its sustained window opens in the first cycle in which both
  // models' backlogs of new requests and snoops have reached their set level and every slice of the workload has
  // carried a message each way, and closes when the models stop offering, WINDOW cycles later.
  localparam int OPEN_LIMIT = 1000;

  function automatic bit sustained(int slices[$]);
    if (mesh_new_queued < mesh_backlog || far_new_queued < far_backlog)
      return 1'b0;
    foreach (slices[i])
      if (!tx_slice_seen[slices[i]] || !rx_slice_seen[slices[i]])
        return 1'b0;
    return far.initial_credits_done() && mesh.initial_credits_done();
  endfunction

  // Start the logs of the throughput accounting, on an idle link: the credits handed over so far count as
  // returned before the first logged cycle.
  task automatic accounting_on(bit between_edges);
    acct_trace = $test$plusargs("idle_trace");
    acct::clear();
    if (between_edges)
      @(negedge clk);
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        acct_return_base[s][c] = far.given[s][c];
    for (int c = 0; c < 8; c++)
      acct_credit_base[c] = mesh_held_credits[c];
    acct_on = 1'b1;
  endtask

  // first cycle in which either model sent a message flit, -1 if none
  function automatic longint first_offer();
    longint first;
    first = -1;
    if (acct_offers.size() > 0)
      first = acct_offers[0].at;
    if (acct_far_tx.size() > 0 && (first < 0 || acct_far_tx[0].at < first))
      first = acct_far_tx[0].at;
    return first;
  endfunction

  function automatic int far_flits_in(longint from, longint to);
    int count;
    count = 0;
    foreach (acct_far_rx[i])
      if (acct_far_rx[i].at >= from && acct_far_rx[i].at < to)
        count++;
    return count;
  endfunction

  function automatic int out_flits_in(longint from, longint to);
    int count;
    count = 0;
    foreach (acct_mesh_out[i])
      if (acct_mesh_out[i].at >= from && acct_mesh_out[i].at < to)
        count++;
    return count;
  endfunction

  // idle cycles of a span by cause, transmit words at the far die and mesh_out cycles
  function automatic void idle_counts(string what, longint from, longint to);
    acct::tx_causes(from, to);
    acct::rx_causes(from, to);
    $display("IDLE %s, cycles %0d to %0d, PHY latency %0d: transmit %0d idle of %0d: nothing_queued %0d, ingress %0d, far_credit %0d, write_held %0d, arbitration %0d",
             what, from, to - 1, phy_latency, acct::tx_count.sum(), to - from, acct::tx_count[0], acct::tx_count[1],
             acct::tx_count[2], acct::tx_count[3], acct::tx_count[4]);
    $display("IDLE %s, cycles %0d to %0d, PHY latency %0d: receive %0d idle of %0d: nothing_queued %0d, link_credit %0d, mesh_credit %0d, rx_write %0d, arbitration %0d",
             what, from, to - 1, phy_latency, acct::rx_count.sum(), to - from, acct::rx_count[0], acct::rx_count[1],
             acct::rx_count[2], acct::rx_count[3], acct::rx_count[4]);
    if (acct::model_errors > 0)
      $display("IDLE %s: %0d ingress credits that the bench's steering model could not place", what,
               acct::model_errors);
  endfunction

  // sustained workload over four slices
  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    real data_rate;
    real single_rate;
    int four[$] = '{0, 2, 5, 7};
    int waited;
    longint opened;
    longint closed;
    longint first;

    note($sformatf("workload: mixed traffic over slices 0, 2, 5 and 7, PHY latency %0d", phy_latency));
    fastest_models();
    open_loop = 1'b1;
    mesh_spread_sets = 1'b1;
    mesh_read_pct = 25;
    far_read_pct = 25;
    mesh_snoop_data_pct = 20;
    mesh_backlog = 48;
    far_backlog = 48;
    void'($value$plusargs("workload_backlog=%d", mesh_backlog));
    far_backlog = mesh_backlog;
    far_answer_min = 6;
    far_answer_max = 24;
    mesh_answer_min = 4;
    mesh_answer_max = 16;
    // Start from a link at rest with every initial credit handed over. The mesh stop returns at most one egress
    // credit per cycle, so flits that leave while its initial credits are still going out would leave a queue of
    // returns that never drains at one flit per cycle, and the run would measure the model.
    waited = 0;
    while (!(far.initial_credits_done() && mesh.initial_credits_done()) && waited < OPEN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= OPEN_LIMIT)
      fail("workload: the initial credits were not all handed over");
    accounting_on(1'b1);
    traffic_on(four, 55, 60, 10);

    // the models act at clock edges; the window is counted in whole edges, decided between them
    waited = 0;
    while (!sustained(four) && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!sustained(four)) begin
      fail($sformatf("workload: the sustained window did not open within %0d cycles of the traffic (backlogs %0d and %0d of %0d, initial credits %0s)",
                     OPEN_LIMIT, mesh_new_queued, far_new_queued, mesh_backlog,
                     far.initial_credits_done() && mesh.initial_credits_done() ? "handed over" : "not all handed over"));
      finish_run();
      return;
    end
    opened = cycle;
    first = first_offer();
    note($sformatf("workload: sustained window opens in cycle %0d, %0d cycles after the first offered message",
                   opened, opened - first));
    measure_window(WINDOW, tx_rate, rx_rate);
    traffic_off();
    closed = cycle;
    $display("FIGURE tx_flits_per_cycle%s %.4f", suffix(), tx_rate);
    $display("FIGURE rx_flits_per_cycle%s %.4f", suffix(), rx_rate);
    $display("FIGURE startup_tx_flits_per_cycle%s %.4f", suffix(),
             real'(far_flits_in(first, closed)) / real'(closed - first));
    $display("FIGURE startup_rx_flits_per_cycle%s %.4f", suffix(),
             real'(out_flits_in(first, closed)) / real'(closed - first));
    note($sformatf("workload: %0d flits sent and %0d delivered in %0d cycles", tx_msg_flits, rx_msg_flits, WINDOW));
    idle_counts("workload start-up", first, opened);
    idle_counts("workload window", opened, closed);
    acct_on = 1'b0;
    check_fed(1'b1, 1'b1, "workload");
    // The floor catches a lost grant or credit loop. It sits below the grants that
    // TX-buffer writes hold back, up to 1.15% of the window over seeds 1 to 4, so
    // that a reseeded run of the design passes; sign-off's goals judge the 1.0.
    if (phy_latency <= 4 && (tx_rate < 0.98 || rx_rate < 0.98))
      fail($sformatf("workload below one flit per cycle at PHY latency %0d: %.4f out, %.4f in", phy_latency,
                     tx_rate, rx_rate));

    // let the mixed traffic leave before the next phase
    drain(6000);

    // one snoop channel over four slices, single-flit messages only
    note("workload: single-channel snoop stream");
    mesh_slices = four;
    mesh_req_pct = 0;
    mesh_snp_pct = 100;
    mesh_escape_pct = 0;
    far_answer_min = 2;
    far_answer_max = 4;
    cycles(300);
    measure(WINDOW, single_rate, rx_rate, data_rate);
    $display("FIGURE single_channel_flits_per_cycle%s %.4f", suffix(), single_rate);
    check_fed(1'b0, 1'b1, "single-channel stream");
    if (tx_data_flits != 0)
      fail($sformatf("single-channel window holds %0d data flits", tx_data_flits));
    if (phy_latency <= 8 && single_rate < 0.99)
      fail($sformatf("single-channel stream below one flit per cycle at PHY latency %0d: %.4f", phy_latency,
                     single_rate));

    workload_lull(four);
    open_loop = 1'b0;
    mesh_spread_sets = 1'b0;
  endtask

  // The mixed traffic again, with its offers stopped for LULL cycles and then resumed on the same link. The
  // resumed traffic has a start-up of its own under the window rules, and the idle words after it are reported.
  localparam int LULL = 100;
  localparam int LULL_BEFORE = 300;
  localparam int LULL_WINDOW = 1000;

  task automatic workload_lull(int four[$]);
    real tx_rate;
    real rx_rate;
    longint resumed;
    longint opened;
    longint closed;
    int waited;
    int startup_idle;

    // start again from a link at rest
    note($sformatf("workload: mixed traffic with a lull of %0d cycles, PHY latency %0d", LULL, phy_latency));
    drain(6000);
    cycles(60);
    far_answer_min = 6;
    far_answer_max = 24;
    accounting_on(1'b1);
    traffic_on(four, 55, 60, 10);
    waited = 0;
    while (!sustained(four) && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!sustained(four)) begin
      fail("workload lull: the traffic before the lull did not reach its sustained state");
      return;
    end
    cycles(LULL_BEFORE);

    // stop the offers of both models, then resume without a link restart
    @(negedge clk);
    offers_paused = 1'b1;
    note($sformatf("workload lull: offers stopped in cycle %0d", cycle));
    repeat (LULL) @(negedge clk);
    for (int s = 0; s < 8; s++) begin
      tx_slice_seen[s] = 1'b0;
      rx_slice_seen[s] = 1'b0;
    end
    offers_paused = 1'b0;
    resumed = cycle;
    waited = 0;
    while (!sustained(four) && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!sustained(four)) begin
      fail($sformatf("workload lull: the window after the lull did not open within %0d cycles", OPEN_LIMIT));
      return;
    end
    opened = cycle;
    note($sformatf("workload lull: offers resumed in cycle %0d, window opens in cycle %0d", resumed, opened));
    measure_window(LULL_WINDOW, tx_rate, rx_rate);
    traffic_off();
    closed = cycle;

    // idle transmit words of the start-up and of the window after it
    idle_counts("lull start-up", resumed, opened);
    startup_idle = acct::tx_count.sum();
    idle_counts("lull window", opened, closed);
    acct_on = 1'b0;
    $display("FIGURE lull_startup_tx_idle_words%s %0d", suffix(), startup_idle);
    $display("FIGURE lull_tx_idle_words%s %0d", suffix(), acct::tx_count.sum());
    $display("FIGURE lull_tx_flits_per_cycle%s %.4f", suffix(), tx_rate);
    $display("FIGURE lull_rx_flits_per_cycle%s %.4f", suffix(), rx_rate);
    check_fed(1'b1, 1'b1, "workload lull");
  endtask

  // data-only stream on one channel over four slices
  task automatic test_data_stream();
    real tx_rate;
    real rx_rate;
    real data_rate;
    int four[$] = '{1, 3, 4, 6};

    note($sformatf("data stream: far reads answered with data on channel 6, PHY latency %0d", phy_latency));
    accounting_on(1'b0);
    fastest_models();
    far_slices = four;
    far_req_pct = 100;
    far_snp_pct = 0;
    far_read_pct = 100;
    far_escape_pct = 0;
    far_backlog = 6;
    mesh_answer_min = 1;
    mesh_answer_max = 3;
    mesh_backlog = 24;
    cycles(300);
    begin
      automatic longint from = cycle;
      measure(WINDOW, tx_rate, rx_rate, data_rate);
      idle_counts("data stream", from, from + WINDOW);
      acct_on = 1'b0;
    end
    $display("FIGURE data_flits_per_cycle_l%0d %.4f", phy_latency, data_rate);
    note($sformatf("data stream: %.4f data flits per cycle at the transmit pins", data_rate));
    check_fed(1'b0, 1'b1, "data stream");
    if (phy_latency <= 4 && data_rate < 0.99)
      fail($sformatf("data stream below one flit per cycle at PHY latency %0d: %.4f", phy_latency, data_rate));

    // The same stream over slices 4 to 7, whose data heads have the longest TX-partition loop. Reported only.
    if (phy_latency <= 4) begin
      automatic int upper[$] = '{4, 5, 6, 7};
      automatic longint from;
      drain(6000);
      cycles(60);
      note($sformatf("data stream: far reads answered with data on channel 6 over slices 4 to 7, PHY latency %0d",
                     phy_latency));
      accounting_on(1'b0);
      far_slices = upper;
      far_req_pct = 100;
      // Cap the far reads so that the mesh stop's backlog of answers, about 200 flits, drains quickly after the window.
      far_max_outstanding = 96;
      cycles(300);
      from = cycle;
      measure(WINDOW, tx_rate, rx_rate, data_rate);
      idle_counts("data stream over slices 4 to 7", from, from + WINDOW);
      acct_on = 1'b0;
      $display("FIGURE data_flits_per_cycle_slices_4_7_l%0d %.4f", phy_latency, data_rate);
      note($sformatf("data stream: %.4f data flits per cycle over slices 4 to 7", data_rate));
      check_fed(1'b0, 1'b1, "data stream over slices 4 to 7");
    end
  endtask

  // Mixed traffic of both dies with each message's slice drawn at random from four, held to the interface
  // page's rates over the sustained window. The far die returns each credit 3 cycles after its flit, and the
  // mesh stop sends on an ingress credit in the next cycle and returns each egress credit in the cycle after
  // its flit. +rotate_slices takes the slices in rotation instead, and +rate_window sets the window.
  int rate_window = 2000;
  localparam int RATE_BACKLOG = 24;

  // Far snoops answered with data keep their backlog at the mesh stop, as answers, and the far die's own may
  // stay short of its level while its outstanding snoops are capped.
  function automatic bit rate_open(int slices[$], bit single_row);
    if (single_row)
      return sustained(slices);
    foreach (slices[i])
      if (!tx_slice_seen[slices[i]] || !rx_slice_seen[slices[i]])
        return 1'b0;
    return mesh_queued >= 3 * RATE_BACKLOG && far.initial_credits_done() && mesh.initial_credits_done();
  endfunction

  task automatic rate_phase(string what, int slices[$], bit single_row, output real tx_rate, output real rx_rate);
    longint opened;
    longint closed;
    int waited;

    accounting_on(1'b1);
    if (single_row) begin
      traffic_on(slices, 40, 100, 5);
    end else begin
      far_slices = slices;
      far_req_pct = 0;
      far_snp_pct = 100;
      far_escape_pct = 0;
    end

    // open the window as the workload does; answers alone have their backlog at the mesh stop
    waited = 0;
    while (!rate_open(slices, single_row) && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!rate_open(slices, single_row)) begin
      fail($sformatf("%s: the sustained window did not open within %0d cycles of the traffic (backlogs %0d and %0d, %0d flits queued at the mesh stop)",
                     what, OPEN_LIMIT, mesh_new_queued, far_new_queued, mesh_queued));
      tx_rate = 0.0;
      rx_rate = 0.0;
      traffic_off();
      acct_on = 1'b0;
      return;
    end
    opened = cycle;
    note($sformatf("%s: sustained window opens in cycle %0d, %0d cycles after the first offered message", what,
                   opened, opened - first_offer()));
    measure_window(rate_window, tx_rate, rx_rate);
    traffic_off();
    closed = cycle;
    note($sformatf("%s: %0d flits sent and %0d delivered in %0d cycles", what, tx_msg_flits, rx_msg_flits,
                   rate_window));
    idle_counts(what, opened, closed);
    acct_on = 1'b0;
    check_fed(single_row, 1'b1, what);
  endtask

  task automatic test_mixed_rate();
    real tx_rate;
    real rx_rate;
    int four[$] = '{0, 2, 5, 7};
    int waited;

    void'($value$plusargs("rate_window=%d", rate_window));
    random_slices = !$test$plusargs("rotate_slices");
    note($sformatf("mixed rate: slices 0, 2, 5 and 7 %0s, PHY latency %0d, window %0d cycles",
                   random_slices ? "drawn at random" : "in rotation", phy_latency, rate_window));

    // set both models to the rates of the row
    fastest_models();
    open_loop = 1'b1;
    mesh_spread_sets = 1'b1;
    mesh_read_pct = 50;
    far_read_pct = 50;
    mesh_snoop_data_pct = 50;
    far_snoop_data_pct = 50;
    mesh_backlog = RATE_BACKLOG;
    far_backlog = RATE_BACKLOG;
    far_answer_min = 8;
    far_answer_max = 30;
    mesh_answer_min = 4;
    mesh_answer_max = 20;

    // start from a link at rest with every initial credit handed over
    waited = 0;
    while (!(far.initial_credits_done() && mesh.initial_credits_done()) && waited < OPEN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= OPEN_LIMIT)
      fail("mixed rate: the initial credits were not all handed over");

    // requests 40% and snoops 60% of new messages both ways, half of all answers data, 5% escape
    rate_phase("mixed rate", four, 1'b1, tx_rate, rx_rate);
    $display("FIGURE mixed_tx_flits_per_cycle%s %.4f", suffix(), tx_rate);
    $display("FIGURE mixed_rx_flits_per_cycle%s %.4f", suffix(), rx_rate);
    if (phy_latency <= 4 && (tx_rate < 1.0 || rx_rate < 1.0))
      fail($sformatf("mixed rate below one flit per cycle at PHY latency %0d: %.4f out, %.4f in", phy_latency,
                     tx_rate, rx_rate));

    // snoops of the far die alone, each answered with data on channel 6
    drain(6000);
    cycles(60);
    note("mixed rate: far snoops answered with data alone");
    mesh_slices.delete();
    mesh_backlog = 0;
    mesh_snoop_data_pct = 100;
    // Cap the far snoops, as every one brings three flits back, so that the backlog drains after the window.
    far_max_outstanding = 96;
    rate_phase("data answers", four, 1'b0, tx_rate, rx_rate);
    $display("FIGURE mixed_data_tx_flits_per_cycle%s %.4f", suffix(), tx_rate);
    if (phy_latency <= 4 && tx_rate < 0.99)
      fail($sformatf("data answers below 0.99 flit per cycle at PHY latency %0d: %.4f out", phy_latency, tx_rate));

    open_loop = 1'b0;
    mesh_spread_sets = 1'b0;
    random_slices = 1'b0;
  endtask

  // uncontended latency on every slice and channel, and back-to-back grants
  task automatic test_latency();
    int reads [8][2];
    int upgrades [8][2];
    logic [45:0] lines [8][2][2];
    int burst[$];
    longint first;

    note("latency: one message per slice and channel, 16 cycles apart");
    far_hold_all = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++) begin
        lines[s][vc][0] = line_in_set(s, 4 * vc);
        lines[s][vc][1] = line_in_set(s, 4 * vc + 1);
        upgrades[s][vc] = mesh_request(lines[s][vc][0], 1'(vc), OP_UPGRADE);
        reads[s][vc] = mesh_request(lines[s][vc][1], 1'(vc), OP_READ);
      end
    wait_held(32, 2000);
    far_hold_all = 1'b0;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++)
        for (int k = 0; k < 2; k++)
          far_hold_line[lines[s][vc][k]] = 1'b1;
    cycles(50);

    latency_strict = 1'b1;
    latency_unjudged = 0;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++) begin
        far_send(far.make_request(s, 1'(vc), OP_UPGRADE), 16);
        far_send(far.make_snoop(random_line(s), 1'(vc), 3'(s)), 16);
        far_release(lines[s][vc][0], 16);
        far_release(lines[s][vc][1], 16);
      end
    wait_directed(4000);
    cycles(40);
    latency_strict = 1'b0;
    $display("FIGURE rx_latency_cycles %0d", worst_latency);
    if (worst_latency != RX_LATENCY)
      fail($sformatf("worst uncontended latency %0d, want %0d", worst_latency, RX_LATENCY));
    if (latency_unjudged > 0)
      fail($sformatf("latency: %0d flits met another flit's egress cycle, want none", latency_unjudged));
    drain(1000);

    // Six snoops to one slice, then four to slices 7 down to 4. The ingress bus reaches slice k
    // k cycles after slice 0, so the second burst is written into all four TX buffers at once.
    note("latency: back-to-back grants to one slice and across slices");
    for (int i = 0; i < 6; i++)
      burst.push_back(mesh_snoop(random_line(3), 1'b0));
    wait_directed(200);
    cycles(60);
    check_burst(burst, "one slice");
    burst.delete();
    for (int i = 0; i < 4; i++)
      burst.push_back(mesh_snoop(random_line(7 - i), 1'b0));
    wait_directed(200);
    cycles(60);
    check_burst(burst, "four slices");
    drain(1000);

    // Bursts to slices 0 and 1, whose writes meet the reads of the burst's own first grants. No document bounds
    // how long they take, so the span is reported only.
    note("latency: bursts of snoops to slices 0 and 1");
    one_slice_burst(0, 6);
    one_slice_burst(1, 7);
    one_slice_burst(0, 8);

    // Every scoreboard way of every slice holds a request with its own partial tag while a
    // same-line snoop arrives, so that a snoop that fails to wait is seen at the mesh stop.
    note("latency: a same-line snoop on every scoreboard way of every slice");
    for (int first = 0; first < 128; first += 12) begin
      automatic logic [45:0] held[$];
      for (int set = first; set < first + 12 && set < 128; set++)
        for (int way = 0; way < 2; way++)
          for (int s = 0; s < 8; s++) begin
            automatic logic [45:0] line = line_in_set(s, set);
            held.push_back(line);
            far_hold_line[line] = 1'b1;
            void'(mesh_request(line, 1'(way), OP_UPGRADE));
          end
      wait_held(held.size(), 1500);
      foreach (held[i])
        far_send(far.make_snoop(held[i], 1'(i % 8 == (i / 8) % 8), line_slice(held[i])), 0);
      wait_directed(1500);
      cycles(40);
      foreach (held[i])
        far_hold_line.delete(held[i]);
      drain(1500);
    end

    bypass_behind_read();
  endtask

  // A read granted with one word reaches slice 0 nine cycles after that word is steered, so the next eight words
  // find it in flight. A whole data packet of slice 0 whose head comes in those words must then be written into the
  // RX buffer, and it leaves later than 14 cycles after the receive pins. Each trial holds the tail of a first packet,
  // which is read out once its tail arrives, and sends a second packet on the same channel a few cycles later.
  task automatic bypass_behind_read();
    logic [45:0] lines[$];
    int trials = 10;
    bit behind_last = 1'b0;

    note("latency: a whole data packet on slice 0 right behind the read of a buffered one");
    for (int i = 0; i < 2 * trials; i++) begin
      lines.push_back(line_in_set(0, 40 + i));
      far_hold_line[lines[i]] = 1'b1;
      void'(mesh_request(lines[i], 1'b0, OP_READ));
    end
    wait_held(2 * trials, 1000);

    for (int t = 0; t < trials; t++) begin
      automatic egress_entry_t first_tail;
      automatic egress_entry_t second_head;
      automatic int found = 0;
      automatic int words;

      egress_log.delete();
      log_egress = 1'b1;
      far_tail_hold = 1'b1;
      far_release(lines[2 * t], 0);
      cycles(20);
      far_tail_hold = 1'b0;
      cycles(4 + t);
      far_release(lines[2 * t + 1], 0);
      wait_directed(300);
      cycles(60);
      log_egress = 1'b0;

      // the channel carries the two packets alone, in order
      foreach (egress_log[i])
        if (egress_log[i].slice == 3'd0 && egress_log[i].chan == 3'd6) begin
          if (found == 2)
            first_tail = egress_log[i];
          if (found == 3)
            second_head = egress_log[i];
          found++;
        end
      if (found != 6) begin
        fail($sformatf("latency: trial %0d left %0d data flits of slice 0 at mesh_out, want 6", t, found));
        continue;
      end

      // words between the first tail's read, whose slot leaves at mesh_out 14 cycles after its word, and the head
      words = int'(second_head.stamp - (first_tail.at - RX_LATENCY));
      note($sformatf("latency: trial %0d, second head %0d words after the first tail's read, %0d cycles to mesh_out",
                     t, words, second_head.at - second_head.stamp));
      if (words >= 1 && words <= 8 && second_head.at == second_head.stamp + RX_LATENCY)
        fail($sformatf("latency: data head of slice 0 bypassed %0d words after a read of its channel, which is still in flight",
                       words));
      if (words == 8)
        behind_last = 1'b1;
    end
    if (!behind_last)
      fail("latency: no trial put a head eight words after the read, the last word that finds it in flight");
    drain(1000);
  endtask

  // Span of a burst from its first offer at mesh_in to its last flit on the transmit pins
  task automatic one_slice_burst(int slice, int count);
    int ids[$];
    longint first;
    longint last;
    log_offers = 1'b1;
    offered_at.delete();
    for (int i = 0; i < count; i++)
      ids.push_back(mesh_snoop(random_line(slice), 1'b0));
    wait_directed(200);
    cycles(80);
    log_offers = 1'b0;
    first = -1;
    last = -1;
    foreach (ids[i]) begin
      if (!far_arrival.exists(ids[i]) || !offered_at.exists(ids[i])) begin
        fail($sformatf("burst of %0d to slice %0d: snoop %h did not arrive", count, slice, ids[i]));
        return;
      end
      if (first < 0 || offered_at[ids[i]] < first)
        first = offered_at[ids[i]];
      if (far_arrival[ids[i]] - phy_latency > last)
        last = far_arrival[ids[i]] - phy_latency;
    end
    $display("FIGURE burst_slice%0d_%0d_cycles %0d", slice, count, last - first);
    note($sformatf("burst of %0d snoops to slice %0d: first offered in cycle %0d, last on the transmit pins %0d cycles later",
                   count, slice, first, last - first));
    drain(1000);
  endtask

  task automatic check_burst(int ids[$], string what);
    longint arrivals[$];
    foreach (ids[i]) begin
      if (!far_arrival.exists(ids[i])) begin
        fail($sformatf("burst to %s: snoop %h did not arrive", what, ids[i]));
        return;
      end
      arrivals.push_back(far_arrival[ids[i]]);
    end

    // the arbiter may order different slices freely
    arrivals.sort();
    for (int i = 1; i < arrivals.size(); i++)
      if (arrivals[i] != arrivals[0] + i)
        fail($sformatf("burst to %s: message %0d on the transmit pins %0d cycles after the first, want %0d", what, i,
                       arrivals[i] - arrivals[0], i));
    note($sformatf("burst to %s: %0d messages on the transmit pins from cycle %0d", what, ids.size(), arrivals[0]));
  endtask

  // hazard-queue storm on slice 0, and retire during a lookup on slices 0 and 7
  task automatic test_hazard();
    logic [45:0] lines[$];
    int ids[$];
    int snoops[$];
    int fill;
    int worst_exit;

    fill = HQ_DEPTH - 5;
    note($sformatf("hazard: %0d held requests on slice 0, assuming HQ_DEPTH %0d", fill + 16, HQ_DEPTH));
    for (int i = 0; i < fill + 16; i++) begin
      automatic logic [45:0] line = line_in_set(0, i);
      lines.push_back(line);
      far_hold_line[line] = 1'b1;
      ids.push_back(mesh_request(line, 1'(i % 2), OP_UPGRADE));
    end
    wait_held(fill + 16, 3000);

    // fill the queue with snoops waiting on held answers
    for (int i = 0; i < fill; i++)
      far_send(far.make_snoop(lines[i], 1'b0, 3'd0), 0);
    wait_directed(600);
    wait_far_credits(0, 2, FAR_ENTRIES);
    wait_far_credits(0, 3, FAR_ENTRIES);
    cycles(40);

    // eight back-to-back hazard snoops on each vc
    note("hazard: eight adaptive then eight escape snoops back to back");
    for (int i = 0; i < 8; i++)
      far_send(far.make_snoop(lines[fill + i], 1'b0, 3'd0), 0);
    for (int i = 0; i < 8; i++)
      far_send(far.make_snoop(lines[fill + 8 + i], 1'b1, 3'd0), 0);
    wait_directed(500);
    cycles(150);
    if (queues::pending_rx() != fill + 16)
      fail($sformatf("hazard: %0d snoops left before their answers, want none", fill + 16 - queues::pending_rx()));

    // release the answers in a shuffled order
    lines.shuffle();
    foreach (lines[i]) begin
      far_hold_line.delete(lines[i]);
      if (i % 4 == 3)
        cycles(3);
    end
    drain(3000);

    // After the escape releases the adaptive pool must be back at HQ_DEPTH - 4, so that four
    // more adaptive hazard snoops than the queue holds wait in the receive buffer. Four escape
    // snoops then take the escape pool, which fills every entry of the queue once more.
    note($sformatf("hazard: %0d adaptive and 4 escape hazard snoops on slice 0 after the storm", HQ_DEPTH + 4));
    lines.delete();
    for (int i = 0; i < HQ_DEPTH + 8; i++) begin
      automatic logic [45:0] line = line_in_set(0, 64 + i);
      lines.push_back(line);
      far_hold_line[line] = 1'b1;
      void'(mesh_request(line, 1'(i % 2), OP_UPGRADE));
    end
    wait_held(HQ_DEPTH + 8, 3000);
    foreach (lines[i])
      far_send(far.make_snoop(lines[i], 1'(i >= HQ_DEPTH + 4), 3'd0), 0);
    wait_directed(600);
    cycles(100);
    if (queues::pending_rx() != HQ_DEPTH + 8)
      fail($sformatf("hazard: %0d snoops left before their answers, want none", HQ_DEPTH + 8 - queues::pending_rx()));
    far_hold_line.delete();
    drain(3000);

    // answer then same-line snoop, 0 to 4 cycles apart
    note("hazard: retire during a lookup on slices 0 and 7");
    worst_exit = 0;
    for (int slice = 0; slice < 8; slice += 7)
      for (int data = 0; data < 2; data++)
        for (int offset = 0; offset <= 4; offset++) begin
          automatic int sets[5] = '{127, 85, 42, 127, 0};
          automatic logic [45:0] line = line_in_set(slice, sets[offset]);
          automatic logic vc = 1'(offset % 2);
          automatic int id;
          automatic message_t snoop;
          automatic int exit_cycles;
          far_hold_line[line] = 1'b1;
          id = mesh_request(line, vc, data ? OP_READ : OP_UPGRADE);
          wait_received(id, 300);
          cycles(2);
          snoop = far.make_snoop(line, vc, 3'(slice));
          far_release(line, 0);
          far_send(snoop, offset);
          wait_directed(100);
          cycles(50);
          if (!delivered_at.exists(int'(txn_of(snoop.head))) || !delivered_at.exists(id)) begin
            fail($sformatf("hazard: answer or snoop missing, slice %0d offset %0d", slice, offset));
            continue;
          end
          exit_cycles = int'(delivered_at[int'(txn_of(snoop.head))] - delivered_at[id]);
          if (exit_cycles > worst_exit)
            worst_exit = exit_cycles;
          if (exit_cycles <= 0 || exit_cycles > 32)
            fail($sformatf("hazard: snoop left %0d cycles after the answer, slice %0d offset %0d, want 1 to 32",
                           exit_cycles, slice, offset));
          far_hold_line.delete(line);
        end
    $display("FIGURE retire_snoop_exit_cycles %0d", worst_exit);
    drain(1000);

    // snoops of one line queue behind each other on their own vc, on every slice
    note("hazard: same-line snoops back to back and spaced, on both vcs and every slice");
    for (int slice = 0; slice < 8; slice++) begin
      automatic logic [45:0] line = random_line(slice);
      automatic int id;
      automatic int order [2][$];
      automatic message_t late;
      far_hold_line[line] = 1'b1;
      id = mesh_request(line, 1'(slice % 2), OP_UPGRADE);
      wait_received(id, 300);
      cycles(2);
      for (int i = 0; i < 7; i++) begin
        automatic logic vc = 1'(i == 2 || i == 5);
        automatic message_t snoop = far.make_snoop(line, vc, 3'(slice));
        order[vc].push_back(int'(txn_of(snoop.head)));
        far_send(snoop, i < 3 ? 0 : 3);
      end
      wait_directed(200);
      cycles(60);
      if (queues::pending_rx() != 7)
        fail($sformatf("hazard: %0d same-line snoops left before the answer on slice %0d", 7 - queues::pending_rx(),
                       slice));

      // more snoops meet the queue while it leaves
      far_hold_line.delete(line);
      for (int i = 0; i < 10; i++) begin
        late = far.make_snoop(line, 1'b0, 3'(slice));
        order[0].push_back(int'(txn_of(late.head)));
        far_send(late, i == 0 ? slice : 5);
      end
      wait_directed(200);
      begin
        automatic int waited = 0;
        automatic int left = 17;
        while (left > 0 && waited < 400) begin
          @(posedge clk);
          waited++;
          left = 0;
          for (int vc = 0; vc < 2; vc++)
            foreach (order[vc][i])
              left += delivered_at.exists(order[vc][i]) ? 0 : 1;
        end
        if (!delivered_at.exists(id))
          fail($sformatf("hazard: answer %h missing on slice %0d", id, slice));
        else if (left > 0)
          fail($sformatf("hazard: %0d same-line snoops still queued on slice %0d, %0d cycles after the answer", left,
                         slice, int'(cycle - delivered_at[id])));
        else
          note($sformatf("hazard: the last same-line snoop on slice %0d left %0d cycles after the answer", slice,
                         int'(cycle - delivered_at[id])));
      end
      for (int vc = 0; vc < 2; vc++)
        for (int i = 1; i < order[vc].size(); i++)
          if (!delivered_at.exists(order[vc][i]) || !delivered_at.exists(order[vc][i - 1]))
            fail($sformatf("hazard: same-line snoop %h missing on slice %0d", order[vc][i], slice));
          else if (delivered_at[order[vc][i]] <= delivered_at[order[vc][i - 1]])
            fail($sformatf("hazard: same-line snoop %h left before %h on slice %0d", order[vc][i], order[vc][i - 1],
                           slice));
    end

    follower_below_leader();
  endtask

  // Chains whose second snoop sits in a lower queue entry than the first, on every slice. The queue writes the
  // lowest free entry, so fillers take the low half, leaders the high half, and once the fillers have left each
  // follower takes the entry of the filler with its index. Leader and follower then become ready at the same retire.
  task automatic follower_below_leader();
    int half;
    logic [45:0] fillers [8][$];
    logic [45:0] chains [8][$];
    int leaders [8][$];
    int followers [8][$];
    int waited;
    int left;

    half = HQ_DEPTH / 2;
    note($sformatf("hazard: %0d same-line pairs per slice with the follower in the lower entry", half));
    drain(2000);

    // hold a filler line and a chain line per pair
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < half; j++) begin
        fillers[s].push_back(line_in_set(s, 96 - half + j));
        chains[s].push_back(line_in_set(s, 96 + j));
        far_hold_line[fillers[s][j]] = 1'b1;
        far_hold_line[chains[s][j]] = 1'b1;
        void'(mesh_request(fillers[s][j], 1'b0, OP_UPGRADE));
        void'(mesh_request(chains[s][j], 1'b0, OP_UPGRADE));
      end
    wait_held(16 * half, 4000);

    // Fill the low half, then the high half with the leaders. Four escape pairs keep the adaptive pool within
    // HQ_DEPTH - 4 when every entry is taken.
    for (int j = 0; j < half; j++)
      for (int s = 0; s < 8; s++)
        far_send(far.make_snoop(fillers[s][j], 1'(j >= half - 2), 3'(s)), 0);
    wait_directed(1500);
    cycles(100);
    for (int j = 0; j < half; j++)
      for (int s = 0; s < 8; s++) begin
        automatic message_t snoop = far.make_snoop(chains[s][j], 1'(j >= half - 2), 3'(s));
        leaders[s].push_back(int'(txn_of(snoop.head)));
        far_send(snoop, 0);
      end
    wait_directed(1500);
    cycles(100);
    if (queues::pending_rx() != 16 * half)
      fail($sformatf("hazard: %0d snoops left before their answers, want none", 16 * half - queues::pending_rx()));

    // empty the low half
    for (int s = 0; s < 8; s++)
      foreach (fillers[s][j])
        far_hold_line.delete(fillers[s][j]);
    waited = 0;
    while (queues::pending_rx() > 8 * half && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles(100);

    // followers one entry at a time, in entry order
    for (int j = 0; j < half; j++) begin
      for (int s = 0; s < 8; s++) begin
        automatic message_t snoop = far.make_snoop(chains[s][j], 1'(j >= half - 2), 3'(s));
        followers[s].push_back(int'(txn_of(snoop.head)));
        far_send(snoop, 0);
      end
      wait_directed(300);
      cycles(20);
    end
    cycles(100);
    if (queues::pending_rx() != 16 * half)
      fail($sformatf("hazard: %0d chained snoops left before their answers, want none",
                     16 * half - queues::pending_rx()));

    // release every chain at once; each follower must leave after its leader
    for (int s = 0; s < 8; s++)
      foreach (chains[s][j])
        far_hold_line.delete(chains[s][j]);
    waited = 0;
    left = 1;
    while (left > 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
      left = 0;
      for (int s = 0; s < 8; s++)
        foreach (followers[s][j])
          left += delivered_at.exists(followers[s][j]) ? 0 : 1;
    end
    if (left > 0)
      fail($sformatf("hazard: %0d followers still queued %0d cycles after their answers were released", left, waited));
    left = 0;
    for (int s = 0; s < 8; s++)
      for (int j = 0; j < half; j++)
        if (!delivered_at.exists(leaders[s][j]) || !delivered_at.exists(followers[s][j])) begin
          fail($sformatf("hazard: snoop pair %0d of slice %0d incomplete", j, s));
          left++;
        end
        else if (delivered_at[followers[s][j]] <= delivered_at[leaders[s][j]]) begin
          fail($sformatf("hazard: follower %h in entry %0d left before its leader %h on slice %0d", followers[s][j], j,
                         leaders[s][j], s));
          left++;
        end
    if (left == 0)
      note($sformatf("hazard: %0d pairs left in order, the last %0d cycles after the release", 8 * half, waited));
    drain(3000);
  endtask

  // scoreboard sets
  task automatic test_scoreboard();
    logic [45:0] a1, a2, a3, a4, e1, b1, b2, b3, b4, c1, c2, c3, d1, d2, d3;
    int id_a1, id_a2, id_a3, id_a4, id_e1, id_b1, id_b2, id_b3, id_b4, id_c1, id_c2, id_c3, id_d1, id_d2, id_d3;
    int others[$];
    logic [45:0] held[$];
    int busy[$] = '{5, 6, 2};

    note("scoreboard: third request to a set waits at the head of its channel");
    a1 = line_in_set(4, 10);
    a2 = line_in_set(4, 10);
    a3 = line_in_set(4, 10);
    a4 = line_in_set(4, 11);
    e1 = line_in_set(4, 12);
    far_hold_line[a1] = 1'b1;
    far_hold_line[a2] = 1'b1;
    id_a1 = mesh_request(a1, 1'b0, OP_UPGRADE);
    id_a2 = mesh_request(a2, 1'b0, OP_READ);
    id_a3 = mesh_request(a3, 1'b0, OP_UPGRADE);
    id_a4 = mesh_request(a4, 1'b0, OP_UPGRADE);
    id_e1 = mesh_request(e1, 1'b1, OP_UPGRADE);

    // escape request behind two adaptive ones in a full set
    b1 = line_in_set(2, 40);
    b2 = line_in_set(2, 40);
    b3 = line_in_set(2, 40);
    b4 = line_in_set(2, 41);
    far_hold_line[b1] = 1'b1;
    far_hold_line[b2] = 1'b1;
    id_b1 = mesh_request(b1, 1'b0, OP_UPGRADE);
    id_b2 = mesh_request(b2, 1'b0, OP_UPGRADE);
    id_b3 = mesh_request(b3, 1'b1, OP_READ);
    id_b4 = mesh_request(b4, 1'b0, OP_UPGRADE);
    cycles(200);
    if (!received(id_a1) || !received(id_a2) || !received(id_e1) || !received(id_b1) || !received(id_b2)
        || !received(id_b4))
      fail("scoreboard: a request that had a free way was held up");
    if (received(id_a3) || received(id_a4) || received(id_b3))
      fail("scoreboard: a third request to a full set was sent, or a request passed it in its channel");

    far_hold_line.delete(a1);
    far_hold_line.delete(b1);
    cycles(150);
    if (!received(id_a3) || !received(id_a4) || !received(id_b3))
      fail("scoreboard: waiting requests did not go after an answer freed a way");
    far_hold_line.delete(a2);
    far_hold_line.delete(b2);
    drain(1000);

    // two requests for the last free way, adaptive and escape at once
    note("scoreboard: two requests for the last free way");
    c1 = line_in_set(6, 77);
    c2 = line_in_set(6, 77);
    c3 = line_in_set(6, 77);
    far_hold_line[c1] = 1'b1;
    far_hold_line[c2] = 1'b1;
    far_hold_line[c3] = 1'b1;
    id_c1 = mesh_request(c1, 1'b0, OP_UPGRADE);
    wait_received(id_c1, 300);
    id_c2 = mesh_request(c2, 1'b0, OP_UPGRADE);
    id_c3 = mesh_request(c3, 1'b1, OP_UPGRADE);
    cycles(200);
    if (received(id_c2) == received(id_c3))
      fail($sformatf("scoreboard: %0d of the two requests for the last way were sent, want exactly one",
                     received(id_c2) + received(id_c3)));
    far_hold_line.delete(c1);
    cycles(150);
    if (!received(id_c2) || !received(id_c3))
      fail("scoreboard: the second request for the last way did not go after an answer");
    far_hold_line.delete(c2);
    far_hold_line.delete(c3);
    drain(1000);

    // Write requests for other sets into the same slice while an escape request waits in a full set, so that a walk
    // that looks at the wrong set would send it.
    note("scoreboard: escape request in a full set while other sets of its slice take ways");
    d1 = line_in_set(3, 50);
    d2 = line_in_set(3, 50);
    d3 = line_in_set(3, 50);
    far_hold_line[d1] = 1'b1;
    far_hold_line[d2] = 1'b1;
    id_d1 = mesh_request(d1, 1'b0, OP_UPGRADE);
    id_d2 = mesh_request(d2, 1'b0, OP_UPGRADE);
    wait_received(id_d2, 300);
    id_d3 = mesh_request(d3, 1'b1, OP_UPGRADE);
    cycles(60);
    for (int i = 0; i < 6; i++)
      others.push_back(mesh_request(line_in_set(3, 51 + i), 1'b0, OP_READ));
    cycles(200);
    foreach (others[i])
      if (!received(others[i]))
        fail("scoreboard: a request for a set with a free way was held up behind an escape request");
    if (received(id_d3))
      fail("scoreboard: an escape request to a full set was sent while other sets took ways");
    far_hold_line.delete(d1);
    cycles(150);
    if (!received(id_d3))
      fail("scoreboard: the escape request did not go after an answer freed a way in its set");
    far_hold_line.delete(d2);
    drain(1000);

    snoop_data_answer();

    // eight answers back to back to one slice while requests to it are granted
    foreach (busy[k]) begin
      automatic int one[$] = '{busy[k]};
      note($sformatf("scoreboard: eight answers to slice %0d during new requests", busy[k]));
      held.delete();
      for (int i = 0; i < 8; i++) begin
        automatic logic [45:0] line = line_in_set(busy[k], 20 + 16 * k + i);
        held.push_back(line);
        far_hold_line[line] = 1'b1;
        void'(mesh_request(line, 1'(i % 2), i % 3 == 0 ? OP_READ : OP_UPGRADE));
      end
      wait_held(8, 500);
      mesh_slices = one;
      mesh_req_pct = 100;
      mesh_snp_pct = 0;
      mesh_read_pct = 0;
      mesh_escape_pct = 20;
      mesh_max_requests = 40;
      cycles(30);
      foreach (held[i])
        far_release(held[i], 0);
      cycles(200);
      mesh_req_pct = 0;
      drain(1000);
    end

    pending_allocation_trials();
  endtask

  // A data answer to a snoop of this die carries no id of the scoreboard, so its tail must not retire the way that
  // the last data answer on its slice and vc used. Both ways of that set are taken again before it arrives, and a
  // third request to the set must still wait.
  task automatic snoop_data_answer();
    logic [45:0] lines[4];
    int ids[4];
    int snoop;
    int waited;

    note("scoreboard: data answer to a snoop of this die after a data answer on the same slice and vc");
    foreach (lines[i])
      lines[i] = line_in_set(0, 33);
    ids[0] = mesh_request(lines[0], 1'b0, OP_READ);
    waited = 0;
    while (!delivered_at.exists(ids[0]) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!delivered_at.exists(ids[0]))
      fail($sformatf("scoreboard: data answer to request %h missing", ids[0]));

    // take both ways of the set
    far_hold_line[lines[1]] = 1'b1;
    far_hold_line[lines[2]] = 1'b1;
    ids[1] = mesh_request(lines[1], 1'b0, OP_UPGRADE);
    ids[2] = mesh_request(lines[2], 1'b0, OP_UPGRADE);
    wait_received(ids[1], 300);
    wait_received(ids[2], 300);

    // snoop the same slice on vc 0, answered with data
    far_snoop_data = 1'b1;
    snoop = mesh_snoop(random_line(0), 1'b0);
    waited = 0;
    while (!far_arrival.exists(snoop) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    waited = 0;
    while (mesh.snoops.exists(snoop) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    far_snoop_data = 1'b0;
    if (!far_arrival.exists(snoop) || mesh.snoops.exists(snoop))
      fail($sformatf("scoreboard: snoop %h got no data answer", snoop));
    else
      note($sformatf("scoreboard: data answer to snoop %h left in cycle %0d", snoop, cycle));

    // the set is still full
    ids[3] = mesh_request(lines[3], 1'b0, OP_UPGRADE);
    cycles(100);
    if (received(ids[3]))
      fail("scoreboard: a third request to a set was sent after a data answer to a snoop, which freed a way");
    far_hold_line.delete(lines[1]);
    cycles(150);
    if (!received(ids[3]))
      fail("scoreboard: the third request did not go after an answer freed a way");
    far_hold_line.delete(lines[2]);
    drain(1000);
  endtask

  // A new allocation goes into entry 2 of the four pending ones, in a cycle that also writes one, only when three
  // wait behind answer reads and the fourth comes in the first cycle without a read. Each trial fills all four
  // with eight answers back to back during a stream of requests, lets one write with a far snoop in between, and
  // reads again for 3 to 7 cycles. The freed credit comes back as an allocation after a fixed number of cycles, so
  // one of the lengths ends the reads in that cycle. The answers of the stream are held until the trial is over.
  task automatic pending_allocation_trials();
    logic [45:0] held[$];
    int stream[$];
    int first;
    int waited;
    int left;

    note("scoreboard: answer bursts to slice 0 during streams of requests to it, second run of 3 to 7 answers");
    for (int i = 0; i < 65; i++) begin
      automatic logic [45:0] line = line_in_set(0, 95 + i / 2);
      held.push_back(line);
      far_hold_line[line] = 1'b1;
      void'(mesh_request(line, 1'(i >= 40), OP_UPGRADE));
    end
    wait_held(65, 1000);

    first = 40;
    for (int length = 3; length <= 7; length++) begin
      // eight adaptive answers, a snoop, then the escape answers and a snoop
      far_hold_all = 1'b1;
      for (int i = 0; i < 8; i++)
        far_release(held[(length - 3) * 8 + i], 0);
      far_send(far.make_snoop(random_line(0), 1'b0, 3'd0), 0);
      for (int i = 0; i < length; i++)
        far_release(held[first + i], 0);
      far_send(far.make_snoop(random_line(0), 1'b0, 3'd0), 0);
      first += length;

      // Start the stream two cycles later, so that its first grants meet the first reads. It uses both vcs, so
      // that the far die's credits for one channel do not run out before the pending entries do.
      cycles(2);
      stream.delete();
      for (int i = 0; i < 16; i++)
        stream.push_back(mesh_request(line_in_set(0, 16 * (length % 4) + i), 1'(i % 2), OP_UPGRADE));
      wait_directed(200);
      cycles(30);

      // answer the stream
      far_hold_all = 1'b0;
      waited = 0;
      left = 1;
      while (left > 0 && waited < 400) begin
        @(posedge clk);
        waited++;
        left = 0;
        foreach (stream[i])
          left += mesh_reqs.exists(stream[i]) ? 1 : 0;
      end
      if (left > 0)
        fail($sformatf("scoreboard: %0d of 16 stream requests not answered, second run of %0d answers", left, length));
      else
        note($sformatf("scoreboard: second run of %0d answers, stream answered %0d cycles after the trial", length,
                       waited));
    end
    drain(1000);
  endtask

  // data packets: order within a channel and the RX path
  task automatic test_data_packets();
    logic [45:0] lines[$];
    int three[$] = '{1, 3, 6};

    note("data packets: a data answer followed by requests");
    latency_strict = 1'b1;
    latency_unjudged = 0;
    for (int i = 0; i < 5; i++) begin
      automatic logic [45:0] line = line_in_set(i < 2 ? 2 : 5, 30 + i);
      lines.push_back(line);
      far_hold_line[line] = 1'b1;
      void'(mesh_request(line, 1'b0, OP_READ));
    end
    wait_held(5, 500);
    far_release(lines[0], 30);
    far_send(far.make_request(2, 1'b0, OP_UPGRADE), 0);
    far_send(far.make_request(2, 1'b1, OP_UPGRADE), 0);
    far_send(far.make_request(4, 1'b0, OP_UPGRADE), 0);

    // data on one channel from two slices at once
    note("data packets: one channel from two slices at once");
    far_release(lines[1], 30);
    far_release(lines[2], 0);
    wait_directed(300);
    cycles(40);

    // Queue the two snoops with the release, so that the answer's head goes first and they fill the gaps.
    note("data packets: two snoops between the flits of a data answer on the link, nothing after it");
    far_interleave_pct = 100;
    far_release(lines[3], 0);
    far.queue_message(far.make_snoop(random_line(1), 1'b0, 3'd1));
    far.queue_message(far.make_snoop(random_line(3), 1'b1, 3'd3));
    wait_directed(300);
    cycles(40);
    if (latency_unjudged > 0)
      fail($sformatf("data packets: %0d flits met another flit's egress cycle, want none", latency_unjudged));

    // another channel's flits between the data flits on the link, and a backlog behind them
    note("data packets: other channels between data flits on the link");
    far_slices = three;
    far_snp_pct = 100;
    far_backlog = 4;
    far_gap = 0;
    far_release(lines[4], 0);
    cycles(6);
    far_snp_pct = 0;
    wait_directed(300);
    cycles(40);
    note($sformatf("data packets: %0d flits met another flit's egress cycle and were judged on order alone",
                   latency_unjudged));
    latency_strict = 1'b0;
    far_interleave_pct = 0;
    drain(1000);

    // buffered packets read out while new ones arrive
    note("data packets: buffered packets with egress credits held back");
    lines.delete();
    far_hold_all = 1'b1;
    for (int i = 0; i < 32; i++)
      void'(mesh_request(line_in_set(i % 8, 50 + i), 1'(i >= 28), OP_READ));
    wait_held(32, 1000);
    far_hold_all = 1'b0;
    far_slices = '{0, 1, 2, 3, 4, 5, 6, 7};
    mesh_freeze_credits = 1'b1;
    far_interleave_pct = 30;
    far_snp_pct = 40;
    far_answer_min = 1;
    far_answer_max = 2;
    cycles(80);
    mesh_freeze_credits = 1'b0;
    cycles(200);
    far_snp_pct = 0;
    far_interleave_pct = 0;
  endtask

  // Requests and snoops to one slice on consecutive mesh cycles, returned once a few have reached the far die. The
  // slice's TX buffer is then written while its first grants read it, so flits wait in its holding registers.
  task automatic slice_stream(int slice, int count);
    int ids[$];
    int arrived;
    int waited;
    for (int i = 0; i < count; i++)
      ids.push_back(i % 2 ? mesh_snoop(random_line(slice), 1'b0)
                          : mesh_request(line_in_set(slice, 60 + i), 1'b0, OP_UPGRADE));
    arrived = 0;
    waited = 0;
    while (arrived < 4 && waited < 300) begin
      @(posedge clk);
      waited++;
      arrived = 0;
      foreach (ids[i])
        arrived += received(ids[i]) ? 1 : 0;
    end
    if (arrived < 4)
      fail($sformatf("stream to slice %0d: only %0d of %0d messages reached the far die", slice, arrived, count));
  endtask

  // reset of this die in mid-traffic
  task automatic test_reset_near();
    int all[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    transfer_t list[$];
    result_t out[$];
    logic [31:0] value;

    holdback_check = 1'b1;
    note("reset: traffic both ways, then a reset of this die");
    traffic_on(all, 50, 50, 20);
    cycles(400);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(3);

    // a transfer issued during reset must wait for its end
    list.push_back('{write: 1'b0, addr: REG_ID, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b0, addr: REG_CTRL, size: 3'b010, wdata: 32'h0});
    fork
      ahb.run(list, out);
      begin
        cycles(9);
        @(negedge clk);
        rst_n = 1'b1;
        exp_err_hash = 0;
        exp_err_stale = 0;
        exp_err_unexpected = 0;
        drops_min = 0;
        stale_slack = 0;
      end
    join
    if (out[0].error || out[0].rdata !== ID_VALUE)
      fail($sformatf("reset: transfer issued during reset read %h, want %h", out[0].rdata, ID_VALUE));
    if (out[1].error || out[1].rdata !== 32'h1)
      fail($sformatf("reset: CTRL read %h after reset, want 1", out[1].rdata));
    note($sformatf("reset: transfer issued during reset answered in cycle %0d", out[0].done));

    wait_link(300);
    read_value(REG_STATUS, value);
    if (value[1] !== 1'b0)
      fail("reset: STATUS.EPOCH is not 0 after a reset");
    cycles(400);

    // a reset while a stream to slice 0 is written and read
    note("reset: a reset of this die during a stream to slice 0");
    traffic_off();
    drain(2000);
    slice_stream(0, 32);
    reset_block(6);
    wait_link(300);
    traffic_on(all, 50, 50, 20);
    cycles(200);
  endtask

  // reset of the far die in mid-traffic
  task automatic test_reset_far();
    int all[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [31:0] value;
    int stale[$];
    bit early_read;

    holdback_check = 1'b1;
    note("far reset: traffic both ways with slow answers from this die's home");
    mesh_answer_min = 60;
    mesh_answer_max = 160;
    traffic_on(all, 50, 40, 20);
    cycles(400);
    far_reset = 1'b1;
    cycles(20);
    far_reset = 1'b0;

    // access in the first cycle after the far reset
    read_value(REG_STATUS, value);
    mesh_answer_min = 4;
    mesh_answer_max = 20;
    while (!link_up)
      @(posedge clk);
    cycles(10);
    early_read = late_answers_owed > 0;
    read_value(REG_STATUS, value);
    if (early_read && value[2] !== 1'b0 && late_answers_owed > 0)
      fail("far reset: STATUS.FAR_CLEAR set while late answers were still to come");
    if (value[1] !== 1'b1)
      fail("far reset: STATUS.EPOCH did not toggle");
    cycles(300);
    read_value(REG_STATUS, value);
    if (late_answers_owed == 0 && value[2] !== 1'b1)
      fail("far reset: STATUS.FAR_CLEAR not set after every late answer");

    // answers from before the restart carry the old epoch
    note("far reset: stale answers");
    for (int i = 0; i < 3 && i < stale_ids.size(); i++) begin
      automatic logic [15:0] id = stale_ids[i];
      automatic logic [45:0] line = line_in_set(int'(id[11:9]), int'(id[8:2]));
      automatic message_t m;
      if (i == 1)
        m = data_message(head_flit(CLASS_DAT, 1'b0, id[11:9], OP_DATA, id, line, random_payload()));
      else
        m = single_message(head_flit(CLASS_RSP, 1'b0, id[11:9], OP_DONE, id, line, random_payload()));
      m.drop = DROP_STALE;
      far_send(m, 2);
    end
    if (stale_ids.size() == 0)
      fail("far reset: no request was outstanding at the far reset");
    cycles(300);

    // a far reset while a stream to slice 1 is written and read
    note("far reset: a reset of the far die during a stream to slice 1");
    drain(2000);
    slice_stream(1, 32);
    far_reset = 1'b1;
    cycles(20);
    far_reset = 1'b0;
    wait_link(200);
    traffic_on(all, 50, 40, 20);
    cycles(200);
  endtask

  // escape-only traffic, then the link down and up through CTRL.LINK_EN
  task automatic test_escape_link();
    int all[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [31:0] value;

    holdback_check = 1'b1;
    note("escape: escape-only traffic both ways");
    traffic_on(all, 50, 50, 100);
    cycles(500);
    drain(2000);

    // Hold requests on every slice, set group and vc, and snoops waiting on twelve of them, so that
    // the fall flushes a known state: every request gets an error response and only the snoops are dropped.
    // Each slice takes one set in every group but a group of its own, with the low bits of the set moving from
    // group to group, so that a walk that takes one set for another either misses a request or reads a free way.
    note("link: 56 held requests and 12 waiting snoops, then LINK_EN cleared");
    begin
      logic [45:0] lines[$];
      for (int s = 0; s < 8; s++)
        for (int group = 0; group < 8; group++) begin
          automatic logic [45:0] line = line_in_set(s, 16 * group + (s + 6 * group) % 16);
          if (group == 7 - s)
            continue;
          lines.push_back(line);
          far_hold_line[line] = 1'b1;
          void'(mesh_request(line, 1'((s + group) % 2), group % 3 == 0 ? OP_READ : OP_UPGRADE));
        end
      wait_held(56, 1500);

      // seven snoops on slice 3, adaptive, and five on slice 4, escape
      for (int i = 0; i < 12; i++) begin
        automatic int s = i < 7 ? 3 : 4;
        far_send(far.make_snoop(lines[7 * s + (i < 7 ? i : i - 7)], 1'(s - 3), 3'(s)), 0);
      end
      wait_directed(300);
      cycles(60);
      if (queues::pending_rx() != 12)
        fail($sformatf("link: %0d of 12 snoops waiting on held requests, want 12", queues::pending_rx()));
      expect_read(REG_LINK_DROPS, 32'h0, "LINK_DROPS");
      write_ok(REG_CTRL, 32'h0);
      cycles(80);
      write_ok(REG_CTRL, 32'h1);
      wait_link(20);
      expect_read(REG_LINK_DROPS, 32'd12, "LINK_DROPS after flushing 12 queued snoops");
      read_value(REG_STATUS, value);
      if (value[1] !== epoch_now)
        fail($sformatf("link: STATUS.EPOCH %0d after the restart, want %0d", value[1], epoch_now));
      far_hold_line.delete();
      drain(2000);
    end

    // The flush has sent all its error responses, so nothing is left to contend with a new flit.
    note("link: one far snoop per slice and vc after the flush, each 14 cycles to mesh_out");
    latency_strict = 1'b1;
    latency_unjudged = 0;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++)
        far_send(far.make_snoop(random_line(s), 1'(vc), 3'(s)), 16);
    wait_directed(1000);
    cycles(40);
    latency_strict = 1'b0;
    if (latency_unjudged > 0)
      fail($sformatf("link: %0d snoops after the flush met another flit's egress cycle, want none", latency_unjudged));
    drain(1000);

    // Mostly data answers on the receive side, so that the fall can cut a bypassing packet.
    note("link: CTRL.LINK_EN cleared in mid-traffic");
    traffic_on(all, 50, 50, 15);
    mesh_read_pct = 80;
    cycles(300);
    write_ok(REG_CTRL, 32'h0);
    cycles(20);
    read_value(REG_STATUS, value);
    if (value[0] !== 1'b0)
      fail("link: STATUS.LINK_UP still set with LINK_EN cleared");
    cycles(60);
    expect_read(REG_CTRL, 32'h0, "CTRL");
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
    read_value(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== epoch_now)
      fail($sformatf("link: STATUS %h after the restart, want LINK_UP and EPOCH %0d", value, epoch_now));
    cycles(300);

    // a short drop of LINK_EN with data answers streaming in
    note("link: LINK_EN cleared for two cycles");
    traffic_on(all, 100, 0, 15);
    far_req_pct = 0;
    mesh_read_pct = 100;
    cycles(150);
    write_ok(REG_CTRL, 32'h0);
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
    read_value(REG_STATUS, value);
    if (value[1] !== epoch_now)
      fail("link: STATUS.EPOCH did not toggle back");
    cycles(300);

    // clear the link counters after their restarts
    note("link: LINK_DROPS and LINK_RESTARTS clear on write");
    expect_read(REG_LINK_RESTARTS, 32'(restarts_expected), "LINK_RESTARTS");
    read_value(REG_LINK_DROPS, value);
    if (int'(value) < drops_min || value == 0)
      fail($sformatf("link: LINK_DROPS is %0d after the restarts, want at least %0d and not 0", value, drops_min));
    write_ok(REG_LINK_DROPS, 32'h0);
    write_ok(REG_LINK_RESTARTS, 32'h0);
    expect_read(REG_LINK_DROPS, 32'h0, "LINK_DROPS");
    expect_read(REG_LINK_RESTARTS, 32'h0, "LINK_RESTARTS");
    restarts_expected = 0;
    drops_min = 0;

    // LINK_EN cleared while a stream to slice 2 is written and read
    note("link: LINK_EN cleared during a stream to slice 2");
    drain(2000);
    slice_stream(2, 32);
    write_ok(REG_CTRL, 32'h0);
    cycles(40);
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
    traffic_on(all, 50, 50, 20);
    cycles(200);

    escape_without_adaptive_credits();
    data_vcs_alternate();
  endtask

  // A far read request, which this die's home answers with data. Its id may have logged an arrival before.
  function automatic int far_read(int s, logic vc);
    message_t m;
    m = far.make_request(s, vc, OP_READ);
    far_send(m, 0);
    far_arrival.delete(int'(txn_of(m.head)));
    return int'(txn_of(m.head));
  endfunction

  task automatic wait_answered(int ids[$], int limit, string what);
    int waited;
    int left;
    waited = 0;
    left = ids.size();
    while (left > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (ids[i])
        left += far.requests.exists(ids[i]) ? 1 : 0;
    end
    if (left > 0)
      fail($sformatf("%s: %0d of %0d far reads not answered in %0d cycles", what, left, ids.size(), limit));
  endtask

  // Within a slice's data class the two vcs take turns while both have a message and far-die credits. Every slice
  // keeps five adaptive and two escape data credits, so that of two adaptive and two escape data answers one
  // adaptive answer goes and the rest wait. The far die then returns both channels' credits in the same flits, one
  // slice at a time, and the escape answers must take every other turn.
  task automatic data_vcs_alternate();
    int spend[$];
    int waiting [8][$];
    bit vc_of_id [int];
    int waited;

    note("alternation: data answers on both vcs of each slice, waiting for far-die credits");
    drain(2000);
    for (int s = 0; s < 8; s++) begin
      far_withhold[s][6] = 1'b1;
      far_withhold[s][7] = 1'b1;
    end

    // one adaptive and two escape answers spend the credits
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 3; i++)
        spend.push_back(far_read(s, 1'(i > 0)));
    wait_answered(spend, 800, "alternation");
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 4; i++) begin
        waiting[s].push_back(far_read(s, 1'(i % 2)));
        vc_of_id[waiting[s][i]] = 1'(i % 2);
      end
    wait_directed(600);
    waited = 0;
    while ((mesh_queued > 0 || mesh_pending_answers > 0) && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    cycles(60);
    for (int s = 0; s < 8; s++) begin
      automatic int gone = 0;
      foreach (waiting[s][i])
        gone += far.requests.exists(waiting[s][i]) ? 0 : 1 + 2 * (i % 2);
      if (gone != 1)
        fail($sformatf("alternation: slice %0d sent its data answers ahead of their far-die credits", s));
    end

    // credits back one slice at a time, so that both channels regain them in the same cycles
    for (int s = 0; s < 8; s++) begin
      automatic longint at [$];
      automatic logic order [$];
      // Wait until the far die owes no credit outside the withheld channels, not even one still due from a flit
      // just received, then start its return scan at the escape channel. The scan then finds the adaptive channel
      // next, so each flit returns one credit of both.
      waited = 0;
      while (waited < 100) begin
        automatic int owed = 0;
        for (int t = 0; t < 8; t++)
          for (int c = 0; c < 8; c++)
            owed += far_withhold[t][c] ? 0 : far_owed[t][c] + far.return_ready[t][c].size();
        if (owed == 0)
          break;
        @(posedge clk);
        waited++;
      end
      far.owed_pointer = 8 * s + 7;
      far_withhold[s][6] = 1'b0;
      far_withhold[s][7] = 1'b0;
      wait_answered(waiting[s], 200, $sformatf("alternation on slice %0d", s));
      foreach (waiting[s][i]) begin
        at.push_back(0);
        if (far_arrival.exists(waiting[s][i]))
          at[i] = far_arrival[waiting[s][i]];
      end
      for (int n = 0; n < waiting[s].size(); n++) begin
        automatic int pick = -1;
        foreach (at[i])
          if (at[i] > 0 && (pick < 0 || at[i] < at[pick]))
            pick = i;
        if (pick < 0)
          break;
        order.push_back(vc_of_id[waiting[s][pick]]);
        at[pick] = 0;
      end
      for (int i = 1; i < order.size(); i++)
        if (order[i] == order[i - 1])
          fail($sformatf("alternation: slice %0d sent data answers %0d and %0d on vc %0d in turn while the other vc waited",
                         s, i - 1, i, order[i]));
      begin
        automatic string text = "";
        foreach (order[i])
          text = {text, $sformatf(" %0d", order[i])};
        note($sformatf("alternation: slice %0d data answers on vcs%s", s, text));
      end
    end
  endtask

  // Escape messages of every class must still go while the far die returns no adaptive credit and the block has
  // spent all it held on the request and snoop channels.
  task automatic escape_without_adaptive_credits();
    int requests[$];
    int snoops[$];
    logic [15:0] far_ids[$];
    int waited;
    int left;
    bit spent;

    note("escape: the far die withholds every adaptive credit");
    drain(2000);
    far_withhold_adaptive = 1'b1;

    // Ten adaptive requests and ten adaptive snoops per slice: eight spend the credits, two wait for them
    for (int i = 0; i < 10; i++)
      for (int s = 0; s < 8; s++) begin
        void'(mesh_request(line_in_set(s, 20 + i), 1'b0, i % 3 == 0 ? OP_READ : OP_UPGRADE));
        void'(mesh_snoop(random_line(s), 1'b0));
      end
    waited = 0;
    spent = 1'b0;
    while (!spent && waited < 1500) begin
      @(posedge clk);
      waited++;
      spent = 1'b1;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 4; c += 2)
          if (far.given[s][c] != far.taken[s][c])
            spent = 1'b0;
    end
    if (!spent) begin
      fail("escape: the block still holds adaptive request or snoop credits after 1500 cycles");
      far_withhold_adaptive = 1'b0;
      return;
    end
    cycles(20);
    note($sformatf("escape: no adaptive request or snoop credit left at the block after %0d cycles", waited));

    // escape requests, snoops and answers on every slice
    for (int s = 0; s < 8; s++) begin
      requests.push_back(mesh_request(line_in_set(s, 100 + s), 1'b1, s % 2 ? OP_READ : OP_UPGRADE));
      snoops.push_back(mesh_snoop(random_line(s), 1'b1));
    end
    for (int s = 0; s < 8; s += 2) begin
      automatic message_t m = far.make_request(s, 1'b1, s % 4 ? OP_READ : OP_UPGRADE);
      far_ids.push_back(txn_of(m.head));
      far_send(m, 0);
    end
    waited = 0;
    left = 1;
    while (left > 0 && waited < 600) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (requests[i])
        left += received(requests[i]) ? 0 : 1;
      foreach (snoops[i])
        left += received(snoops[i]) ? 0 : 1;
      foreach (far_ids[i])
        left += far.requests.exists(int'(far_ids[i])) ? 1 : 0;
    end
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 4; c += 2)
        if (far.given[s][c] != far.taken[s][c])
          fail($sformatf("escape: adaptive credit of %s returned while withheld", chan_name(s, c)));
    if (left > 0) begin
      fail($sformatf("escape: %0d of 20 escape messages did not reach the far die in 600 cycles while adaptive credits were withheld",
                     left));
      foreach (requests[i])
        if (!received(requests[i]))
          $display("  escape request %h to slice %0d not received", requests[i], i);
      foreach (snoops[i])
        if (!received(snoops[i]))
          $display("  escape snoop %h to slice %0d not received", snoops[i], i);
      foreach (far_ids[i])
        if (far.requests.exists(int'(far_ids[i])))
          $display("  far escape request %h not answered", far_ids[i]);
    end
    else
      note($sformatf("escape: 20 escape messages reached the far die in %0d cycles with adaptive credits withheld",
                     waited));

    // hand the adaptive credits back
    far_withhold_adaptive = 1'b0;
  endtask

  // registers, PHY window and counted errors
  task automatic test_ahb();
    logic [31:0] value;
    transfer_t list[$];
    result_t out[$];
    int waits[4] = '{0, 3, 9, 14};
    logic [45:0] line;
    int id;
    logic [15:0] renamed;
    message_t m;

    note("AHB: reset values");
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CTRL, 32'h1, "CTRL");
    expect_read(REG_STATUS, 32'h5, "STATUS");
    for (logic [15:0] addr = REG_ERR_HASH; addr <= REG_LINK_RESTARTS; addr += 4)
      expect_read(addr, 32'h0, "counter");

    note("AHB: writes to read-only registers and unused bits");
    write_ok(REG_ID, 32'hffff_ffff);
    expect_read(REG_ID, ID_VALUE, "ID");
    write_ok(REG_STATUS, 32'hffff_ffff);
    expect_read(REG_STATUS, 32'h5, "STATUS");
    write_ok(REG_CTRL, 32'hffff_ffff);
    expect_read(REG_CTRL, 32'h1, "CTRL");

    note("AHB: ERROR responses");
    expect_error(1'b0, REG_ID, 3'b000);
    expect_error(1'b1, REG_CTRL, 3'b001);
    expect_error(1'b0, 16'h0002, 3'b010);
    expect_error(1'b0, 16'h0020, 3'b010);
    expect_error(1'b1, 16'h0ffc, 3'b010);
    expect_error(1'b0, 16'h2000, 3'b010);
    expect_error(1'b1, 16'h8000, 3'b010);
    expect_error(1'b0, 16'h1006, 3'b010);
    expect_error(1'b1, 16'h1008, 3'b000);
    expect_read(REG_CTRL, 32'h1, "CTRL");

    note("AHB: PHY window with wait states");
    for (int i = 0; i < 4; i++) begin
      automatic logic [11:0] addr = 12'(16 * i + 4);
      automatic logic [31:0] data = $urandom();
      automatic int log_size = phy_reg_log.size();
      phy_reg_wait = waits[i];
      list.delete();
      list.push_back('{write: 1'b1, addr: PHY_WINDOW | 16'(addr), size: 3'b010, wdata: data});
      list.push_back('{write: 1'b0, addr: PHY_WINDOW | 16'(addr), size: 3'b010, wdata: 32'h0});
      list.push_back('{write: 1'b0, addr: PHY_WINDOW | 16'(addr + 12'h400), size: 3'b010, wdata: 32'h0});
      ahb.run(list, out);
      if (out[0].error || out[1].error || out[2].error)
        fail("AHB: PHY window access got ERROR");
      if (out[1].rdata !== data)
        fail($sformatf("AHB: PHY register %h read %h, want %h", addr, out[1].rdata, data));
      if (out[2].rdata !== (32'h5048_0000 | 32'(addr + 12'h400)))
        fail($sformatf("AHB: PHY register %h read %h", addr + 12'h400, out[2].rdata));
      if (out[0].waits < waits[i] + 1 || out[1].waits < waits[i] + 1)
        fail($sformatf("AHB: PHY access with %0d wait states ended after %0d", waits[i] + 1, out[1].waits));
      if (phy_reg_log.size() != log_size + 3)
        fail($sformatf("AHB: %0d PHY register accesses for 3 transfers", phy_reg_log.size() - log_size));
      else if (phy_reg_log[log_size] != {1'b1, addr, data} || phy_reg_log[log_size + 1].write
               || phy_reg_log[log_size + 1].addr != addr)
        fail("AHB: PHY register port saw another access than the one issued");
    end
    phy_reg_wait = 2;

    note("AHB: back-to-back transfers");
    list.delete();
    list.push_back('{write: 1'b0, addr: REG_ID, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b1, addr: PHY_WINDOW | 16'h0100, size: 3'b010, wdata: 32'h1234_5678});
    list.push_back('{write: 1'b0, addr: REG_STATUS, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b0, addr: 16'h0024, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b0, addr: PHY_WINDOW | 16'h0100, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b0, addr: REG_CTRL, size: 3'b010, wdata: 32'h0});
    ahb.run(list, out);
    if (out[0].rdata !== ID_VALUE || out[2].rdata !== 32'h5 || !out[3].error || out[4].rdata !== 32'h1234_5678
        || out[5].rdata !== 32'h1 || out[0].error || out[1].error || out[2].error || out[4].error || out[5].error)
      fail("AHB: back-to-back transfers returned wrong data or responses");

    // one counted error of each kind
    note("AHB: hash mismatch, stale epoch and unexpected answers");
    for (int i = 0; i < 3; i++) begin
      line = random_line(i + 1);
      m = far.make_snoop(line, 1'(i % 2), 3'(i + 4));
      m.wrong_slice = 1'b1;
      far_send(m, 4);
    end
    line = line_in_set(3, 9);
    far_hold_line[line] = 1'b1;
    id = mesh_request(line, 1'b0, OP_UPGRADE);
    wait_received(id, 300);
    renamed = 16'h0;
    if (mesh_reqs.exists(id))
      renamed = mesh_reqs[id].renamed;
    m = single_message(head_flit(CLASS_RSP, 1'b0, 3'd3, OP_DONE, renamed ^ 16'h1, line, random_payload()));
    m.drop = DROP_STALE;
    far_send(m, 4);
    m = data_message(head_flit(CLASS_DAT, 1'b1, 3'd3, OP_DATA, renamed ^ 16'h1, line, random_payload()));
    m.drop = DROP_STALE;
    far_send(m, 4);
    line = line_in_set(6, 100);
    m = single_message(head_flit(CLASS_RSP, 1'b0, 3'd6, OP_DONE, {4'b0, 3'd6, 7'd100, 1'b1, epoch_now}, line,
                                 random_payload()));
    m.drop = DROP_UNEXPECTED;
    far_send(m, 4);
    m = data_message(head_flit(CLASS_DAT, 1'b0, 3'd6, OP_DATA, {4'b0, 3'd6, 7'd100, 1'b0, epoch_now}, line,
                               random_payload()));
    m.drop = DROP_UNEXPECTED;
    far_send(m, 4);
    line = line_in_set(1, 50);
    m = single_message(head_flit(CLASS_RSP, 1'b1, 3'd1, OP_DONE, {4'b0, 3'd2, 7'd50, 1'b0, epoch_now}, line,
                                 random_payload()));
    m.drop = DROP_UNEXPECTED;
    far_send(m, 4);
    wait_directed(300);
    cycles(60);
    far_hold_line.delete();
    cycles(100);
    expect_read(REG_ERR_HASH, 32'(exp_err_hash), "ERR_HASH");
    expect_read(REG_ERR_STALE, 32'(exp_err_stale), "ERR_STALE");
    expect_read(REG_ERR_UNEXPECTED, 32'(exp_err_unexpected), "ERR_UNEXPECTED");

    note("AHB: counters clear on write");
    write_ok(REG_ERR_HASH, 32'h0);
    write_ok(REG_ERR_STALE, 32'h0);
    write_ok(REG_ERR_UNEXPECTED, 32'h0);
    expect_read(REG_ERR_HASH, 32'h0, "ERR_HASH");
    expect_read(REG_ERR_STALE, 32'h0, "ERR_STALE");
    expect_read(REG_ERR_UNEXPECTED, 32'h0, "ERR_UNEXPECTED");
    exp_err_hash = 0;
    exp_err_stale = 0;
    exp_err_unexpected = 0;

    // Raise scan_en while a PHY window read waits for its answer, with the block's reset asserted in the same
    // cycle so that a netlist whose scan flops shifted starts again from reset. The shift ends the read with an
    // OKAY and drops its PHY access, so the PHY sees no request again.
    note("AHB: scan_en high for two cycles during a PHY window read");
    phy_reg_wait = 14;
    list.delete();
    list.push_back('{write: 1'b0, addr: PHY_WINDOW | 16'h0040, size: 3'b010, wdata: 32'h0});
    begin
      automatic int rises = phy_req_rises;
      fork
        ahb.run(list, out);
        begin
          cycles(6);
          @(negedge clk);
          scan_shift = 1'b1;
          rst_n = 1'b0;
          cycles(2);
          @(negedge clk);
          scan_shift = 1'b0;
          repeat (6) @(negedge clk);
          rst_n = 1'b1;
          drops_min = 0;
          stale_slack = 0;
        end
      join
      cycles(40);
      if (out.size() != 1 || out[0].error)
        fail("AHB: the PHY window read across a scan shift did not end with an OKAY");
      if (phy_req_rises - rises != 1)
        fail($sformatf("AHB: reg_req rose %0d times for one PHY window read across a scan shift", phy_req_rises - rises));
    end
    phy_reg_wait = 2;
    wait_link(300);
  endtask

  // A link restart that cuts a data message: data packets whole at the mesh egress, one answer per request
  localparam int RESUME = 600;

  // cycles for the initial credits of a new link, two per flit, before the end checks count them
  localparam int HANDOVER = 300;

  task automatic relink(int latency);
    write_ok(REG_CTRL, 32'h0);
    cycles(10);
    phy_latency = latency;
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
  endtask

  // wait for a data flit of one kind on the far die's transmit pins
  task automatic wait_far_flit(logic [1:0] kind, logic vc, int limit, output bit seen);
    int waited;
    waited = 0;
    seen = 1'b0;
    while (!seen && waited < limit) begin
      @(negedge clk);
      waited++;
      seen = kind_of(far_tx_data) == kind && class_of(far_tx_data) == CLASS_DAT && vc_of(far_tx_data) == vc;
    end
    if (!seen)
      fail($sformatf("restart cut: no data flit of kind %0d from the far die on vc %0d within %0d cycles", kind, vc,
                     limit));
  endtask

  // wait until the mesh stop has taken an answer for each of its snoops
  task automatic wait_snoop_answers(int ids[$], int limit);
    int waited;
    int left;
    waited = 0;
    left = ids.size();
    while (left > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
      left = 0;
      foreach (ids[i])
        if (mesh.snoops.exists(ids[i]))
          left++;
    end
    if (left > 0)
      fail($sformatf("restart cut: %0d of %0d snoops of this die got no answer in %0d cycles", left, ids.size(), limit));
  endtask

  function automatic void check_answers(int id);
    int count;
    count = 0;
    if (answers_out.exists(id))
      count = answers_out[id];
    if (count != 1)
      fail($sformatf("restart cut: request %h got %0d answers at the mesh egress, want exactly one", id, count));
  endfunction

  task automatic test_restart_cut();
    int saved_latency = phy_latency;
    int requests[$];
    int snoops[$];
    logic [45:0] line;
    bit seen;
    int id;

    traffic_off();
    strict_packets = 1'b1;
    far_snoop_data = 1'b1;
    far_interleave_pct = 0;
    far_answer_min = 10;
    far_answer_max = 12;
    answers_out.delete();

    // far die down with the head of its snoop answer on rx_data
    for (int latency = 1; latency <= 4; latency++) begin
      automatic int slice = latency + 1;
      automatic logic vc = 1'(latency % 2);
      note($sformatf("restart cut: far die down with a data head on rx_data, PHY latency %0d, slice %0d channel %0d",
                     latency, slice, {CLASS_DAT, vc}));
      relink(latency);
      void'(mesh_snoop(random_line(slice), vc));
      wait_far_flit(KIND_HEAD, vc, 300, seen);
      if (!seen)
        continue;
      repeat (phy_latency) @(negedge clk);
      far_reset = 1'b1;
      cycles(20);
      far_reset = 1'b0;
      wait_link(20);
      cycles(RESUME);
      snoops.delete();
      for (int i = 0; i < 4; i++)
        snoops.push_back(mesh_snoop(random_line(slice), vc));
      wait_snoop_answers(snoops, 1000);
      drain(2000);
      void'(mesh.open_packets());
    end

    // LINK_EN cleared between body and tail, with other channels' flits after the body
    note($sformatf("restart cut: LINK_EN cleared between body and tail of a far snoop answer, PHY latency %0d",
                   phy_latency));
    far_tail_hold = 1'b1;
    void'(mesh_snoop(random_line(6), 1'b0));
    wait_far_flit(KIND_HEAD, 1'b0, 300, seen);
    wait_far_flit(KIND_BODY, 1'b0, 10, seen);
    far_slices = '{7};
    far_req_pct = 0;
    far_escape_pct = 0;
    far_snp_pct = 100;
    cycles(phy_latency + 6);
    far_snp_pct = 0;
    write_ok(REG_CTRL, 32'h0);
    cycles(20);
    far_tail_hold = 1'b0;
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
    cycles(RESUME);
    snoops.delete();
    for (int i = 0; i < 4; i++)
      snoops.push_back(mesh_snoop(random_line(6), 1'b0));
    wait_snoop_answers(snoops, 1000);
    drain(2000);
    void'(mesh.open_packets());

    // a data answer to a request of this die cut between body and tail
    note($sformatf("restart cut: LINK_EN cleared between body and tail of a data answer, PHY latency %0d",
                   phy_latency));
    line = line_in_set(3, 70);
    far_hold_line[line] = 1'b1;
    id = mesh_request(line, 1'b1, OP_READ);
    wait_received(id, 300);
    far_tail_hold = 1'b1;
    far_release(line, 0);
    wait_far_flit(KIND_HEAD, 1'b1, 300, seen);
    wait_far_flit(KIND_BODY, 1'b1, 10, seen);
    cycles(phy_latency + 16);
    write_ok(REG_CTRL, 32'h0);
    cycles(20);
    far_tail_hold = 1'b0;
    far_hold_line.delete(line);
    write_ok(REG_CTRL, 32'h1);
    wait_link(20);
    cycles(100);
    for (int i = 0; i < 4; i++)
      requests.push_back(mesh_request(line_in_set(3, 71 + i), 1'b1, OP_READ));
    drain(2000);
    void'(mesh.open_packets());
    check_answers(id);
    foreach (requests[i])
      check_answers(requests[i]);

    strict_packets = 1'b0;
    far_snoop_data = 1'b0;
    relink(saved_latency);
    cycles(HANDOVER);
  endtask

  // Ingress credit two cycles after its flit, and the shared pool against a mesh stop that spends late
  localparam int STREAM = 600;

  function automatic void check_credit_delays(string what);
    port_event_t credits[$];
    int judged;
    credits = ingress_credits;
    judged = 0;
    foreach (ingress_offers[i]) begin
      automatic port_event_t offer = ingress_offers[i];
      automatic int found = -1;
      foreach (credits[j])
        if (found < 0 && credits[j].shared == offer.shared && (offer.shared || credits[j].chan == offer.chan))
          found = j;
      if (found < 0) begin
        fail($sformatf("ingress credit, %s: no credit for the flit on channel %0d offered in cycle %0d", what,
                       offer.chan, offer.at));
        continue;
      end
      judged++;
      if (credits[found].at - offer.at != 2)
        fail($sformatf("ingress credit, %s: flit on channel %0d offered in cycle %0d, its credit pulse %0d cycles later, want 2",
                       what, offer.chan, offer.at, credits[found].at - offer.at));
      credits.delete(found);
    end
    if (credits.size() > 0)
      fail($sformatf("ingress credit, %s: %0d credit pulses without a flit", what, credits.size()));
    note($sformatf("ingress credit, %s: %0d flits judged", what, judged));
    ingress_offers.delete();
    ingress_credits.delete();
  endfunction

  task automatic test_ingress_credit();
    int all[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int starved;
    real rate;

    traffic_off();
    mesh_answer_min = 8;
    mesh_answer_max = 8;
    mesh_snoop_data_pct = 0;
    ingress_offers.delete();
    ingress_credits.delete();
    ingress_watch = 1'b1;

    // channels 0 to 3 from the mesh, 4 to 7 as this die's home answers far requests
    note("ingress credit: one message at a time on every channel, link up");
    for (int vc = 0; vc < 2; vc++) begin
      void'(mesh_request(line_in_set(1 + vc, 90), 1'(vc), OP_UPGRADE));
      wait_directed(200);
      cycles(30);
      void'(mesh_snoop(random_line(2 + vc), 1'(vc)));
      wait_directed(200);
      cycles(30);
      far_send(far.make_request(3 + vc, 1'(vc), OP_UPGRADE), 0);
      wait_directed(200);
      cycles(60);
      far_send(far.make_request(5 + vc, 1'(vc), OP_READ), 0);
      wait_directed(200);
      cycles(60);
    end
    check_credit_delays("link up");

    // with the link down every message is discarded, data too
    note("ingress credit: one message at a time on every channel, link down");
    write_ok(REG_CTRL, 32'h0);
    cycles(20);
    ingress_offers.delete();
    ingress_credits.delete();
    mesh_down_data = 1'b1;
    for (int c = 0; c < 8; c++) begin
      automatic logic [45:0] line = random_line(c);
      automatic logic [1:0] cls = 2'(c / 2);
      automatic logic [3:0] opcode = c < 2 ? OP_UPGRADE : (c < 4 ? OP_SNOOP : (c < 6 ? OP_SNP_DONE : OP_SNP_DATA));
      automatic flit_t head = head_flit(cls, 1'(c % 2), 3'd0, opcode, 16'(30000 + c), line, random_payload());
      mesh_directed.push_back(cls == CLASS_DAT ? data_message(head) : single_message(head));
      wait_directed(200);
      cycles(20);
    end
    mesh_down_data = 1'b0;
    check_credit_delays("link down");
    write_ok(REG_CTRL, 32'h1);
    wait_link(HANDOVER);

    // adaptive snoops over eight slices, each credit spent 6 cycles after its pulse
    note("ingress credit: adaptive stream, each credit spent 6 cycles after its pulse");
    mesh_in_credit_lag = 6;
    mesh_slices = all;
    mesh_req_pct = 0;
    mesh_snp_pct = 100;
    mesh_escape_pct = 0;
    mesh_backlog = 24;
    far_answer_min = 4;
    far_answer_max = 8;
    cycles(300);
    ingress_offers.delete();
    starved = 0;
    repeat (STREAM) begin
      @(posedge clk);
      if (mesh_queued == 0)
        starved++;
    end
    rate = real'(ingress_offers.size()) / real'(STREAM);
    traffic_off();
    ingress_watch = 1'b0;
    ingress_offers.delete();
    ingress_credits.delete();
    $display("FIGURE ingress_flits_per_cycle_lag6 %.4f", rate);
    note($sformatf("ingress credit: %0d adaptive flits in %0d cycles, %.4f flit per cycle", int'(rate * STREAM),
                   STREAM, rate));
    if (starved > 0)
      fail($sformatf("ingress credit: the mesh stop had nothing queued in %0d cycles of the window", starved));
    if (rate < 0.99)
      fail($sformatf("ingress credit: adaptive stream at %.4f flit per cycle with credits spent 6 cycles after their pulse, want 1",
                     rate));
    drain(2000);
    mesh_in_credit_lag = 1;
    mesh_snoop_data_pct = 25;
    mesh_answer_min = 4;
    mesh_answer_max = 20;
  endtask

  // AHB at a block reset: a cut ERROR response, IDLE transfers and a NONSEQ transfer in reset
  task automatic test_ahb_reset();
    int lengths[2] = '{4, 1};
    transfer_t list[$];
    result_t out[$];
    longint rise;
    int held;
    int idle_phases;

    foreach (lengths[k]) begin
      automatic string phases = "";
      note($sformatf("AHB reset: rst_n falls in the first ERROR cycle and stays low for %0d cycles", lengths[k]));
      list.delete();
      list.push_back('{write: 1'b1, addr: 16'h0040, size: 3'b010, wdata: 32'h0bad_0040});
      fork
        ahb.run(list, out);
        begin
          automatic int waited = 0;
          @(negedge clk);
          while (!(ahb_data_phase && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0) && waited < 20) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= 20)
            fail("AHB reset: no ERROR response to a write outside the map");
          rst_n = 1'b0;
          fork
            begin
              repeat (lengths[k]) @(negedge clk);
              rst_n = 1'b1;
            end
            begin
              phases = $sformatf("%b/%b", ahb_hresp, ahb_hreadyout);
              for (int i = 0; i < 20 && ahb_hreadyout !== 1'b1; i++) begin
                @(negedge clk);
                phases = {phases, $sformatf(" %b/%b", ahb_hresp, ahb_hreadyout)};
              end
            end
          join
        end
      join
      reset_counts();
      note($sformatf("AHB reset: HRESP/HREADYOUT per cycle from the first ERROR cycle: %s", phases));
      if (phases != "1/0 1/1")
        fail($sformatf("AHB reset: ERROR response cut by a reset of %0d cycles gave HRESP/HREADYOUT %s, want 1/0 1/1",
                       lengths[k], phases));
      if (!out[0].error)
        fail("AHB reset: the write outside the map was not answered with ERROR");
      wait_link(40);
    end

    // the idle bus keeps the block selected through a reset
    note("AHB reset: IDLE transfers with ahb_hsel high during a reset");
    ahb.select_idle = 1'b1;
    ahb_route_idle = 1'b1;
    cycles(2);
    @(negedge clk);
    rst_n = 1'b0;
    held = 0;
    idle_phases = 0;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      if (ahb_idle_phase === 1'b1) begin
        idle_phases++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          held++;
      end
      if (i == 5)
        rst_n = 1'b1;
    end
    reset_counts();
    ahb.select_idle = 1'b0;
    ahb_route_idle = 1'b0;
    cycles(2);
    if (idle_phases == 0)
      fail("AHB reset: no IDLE data phase reached the slave");
    else if (held > 0)
      fail($sformatf("AHB reset: IDLE transfer held in %0d of %0d cycles during and after a reset, want a zero wait state OKAY",
                     held, idle_phases));
    wait_link(40);

    // a read issued during reset waits for its end
    note("AHB reset: a NONSEQ read issued during a reset");
    @(negedge clk);
    rst_n = 1'b0;
    cycles(2);
    list.delete();
    list.push_back('{write: 1'b0, addr: REG_ID, size: 3'b010, wdata: 32'h0});
    list.push_back('{write: 1'b0, addr: REG_CTRL, size: 3'b010, wdata: 32'h0});
    fork
      ahb.run(list, out);
      begin
        cycles(5);
        @(negedge clk);
        rst_n = 1'b1;
        rise = cycle;
        reset_counts();
      end
    join
    if (out[0].error || out[0].rdata !== ID_VALUE || out[1].error || out[1].rdata !== 32'h1)
      fail($sformatf("AHB reset: reads issued during reset returned %h and %h, want %h and 1", out[0].rdata,
                     out[1].rdata, ID_VALUE));
    if (out[0].done < rise + 3)
      fail($sformatf("AHB reset: read issued during reset answered %0d edges after rst_n rose, before the slave left reset",
                     out[0].done - rise + 1));
    wait_link(HANDOVER);
  endtask

  // PHY window accesses cut by a reset of the block
  task automatic test_phy_reset();
    transfer_t list[$];
    result_t out[$];

    note("PHY reset: PHY window accesses with a reset of the block 0 to 3 cycles after reg_req rises");
    phy_reg_through_reset = 1'b1;
    for (int i = 0; i < 24; i++) begin
      automatic int offset = i % 4;
      automatic int length = 1 + (i / 4) % 3;
      automatic int delay = 9 + (5 * i) % 8;
      automatic bit write = i >= 12;
      automatic logic [11:0] addr = 12'h800 + 12'(4 * i);
      automatic logic [31:0] data = $urandom();
      automatic logic [31:0] want = write ? data : 32'h5048_0000 | 32'(addr);
      automatic int rises = phy_req_rises;
      automatic int log_size = phy_reg_log.size();
      automatic longint rise = 0;
      automatic string what = $sformatf("of %h with reg_ack %0d cycles after reg_req and rst_n low %0d cycles after it for %0d",
                                        addr, delay, offset, length);
      if (write)
        what = {"write ", what};
      else
        what = {"read ", what};
      phy_reg_wait = delay - 2;
      list.delete();
      list.push_back('{write: write, addr: PHY_WINDOW | 16'(addr), size: 3'b010, wdata: data});
      fork
        ahb.run(list, out);
        begin
          automatic int waited = 0;
          @(negedge clk);
          while (!phy_reg_req_level && waited < 40) begin
            @(negedge clk);
            waited++;
          end
          if (waited >= 40)
            fail($sformatf("PHY reset: no reg_req for the %s", what));
          repeat (offset) @(negedge clk);
          rst_n = 1'b0;
          repeat (length) @(negedge clk);
          rst_n = 1'b1;
          rise = cycle;
        end
      join
      reset_counts();
      cycles(4);
      if (phy_req_rises - rises != 1)
        fail($sformatf("PHY reset: reg_req rose %0d times for one %s", phy_req_rises - rises, what));
      if (phy_reg_log.size() - log_size != 1)
        fail($sformatf("PHY reset: the PHY completed %0d accesses for one %s", phy_reg_log.size() - log_size, what));
      else if (phy_reg_log[log_size] != {write, addr, want})
        fail($sformatf("PHY reset: the PHY completed another access than the %s", what));
      if (out[0].error)
        fail($sformatf("PHY reset: %s answered with ERROR", what));
      else if (!write && out[0].rdata !== want)
        fail($sformatf("PHY reset: %s returned %h, want %h", what, out[0].rdata, want));
      if (out[0].done < rise + 3)
        fail($sformatf("PHY reset: %s answered before the slave left reset", what));
      cycles(10);
    end
    phy_reg_through_reset = 1'b0;
    phy_reg_wait = 2;
    wait_link(HANDOVER);
  endtask

  // mesh_ready at reset entry, for a long reset and for pulses between two edges
  task automatic test_reset_entry();
    int all[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    real fall_at[5] = '{0.45, 0.25, 0.2, 0.6, 0.9};
    real low_for[5] = '{6.0, 1.0, 0.4, 0.2, 3.0};
    int offered;

    offered = 0;
    for (int k = 0; k < 5; k++) begin
      automatic int edges = 0;
      automatic int bad = 0;
      automatic int first_bad = -1;
      automatic bit lost = 1'b0;
      note($sformatf("reset entry: rst_n low from %.2f of a cycle after an edge for %.2f cycles, mesh stop sending",
                     fall_at[k], low_for[k]));
      traffic_on(all, 50, 50, 20);
      cycles(150);
      fork
        begin
          @(posedge clk);
          #(period_ns * fall_at[k]);
          rst_n = 1'b0;
          #(period_ns * low_for[k]);
          rst_n = 1'b1;
        end
        // judged between edges, from the first rising edge after the fall
        begin
          @(negedge rst_n);
          for (int e = 1; e < 24 && edges < 4; e++) begin
            @(posedge clk);
            if (rst_n === 1'b1)
              edges++;
            @(negedge clk);
            if (edges < 4 && mesh_ready !== 1'b0) begin
              bad++;
              if (first_bad < 0)
                first_bad = e;
              if (mesh_in_valid === 1'b1)
                lost = 1'b1;
            end else if (edges == 4 && mesh_ready !== 1'b1) begin
              fail($sformatf("reset entry: mesh_ready not high after the fourth rising edge after rst_n rose, case %0d", k));
            end
          end
        end
      join
      reset_counts();
      offered += lost;
      if (bad > 0 && lost)
        fail($sformatf("reset entry: mesh_ready high after %0d rising edges in reset, from rising edge %0d after rst_n fell (rst_n low from %.2f of a cycle for %.2f), with a flit offered then",
                       bad, first_bad, fall_at[k], low_for[k]));
      else if (bad > 0)
        fail($sformatf("reset entry: mesh_ready high after %0d rising edges in reset, from rising edge %0d after rst_n fell (rst_n low from %.2f of a cycle for %.2f)",
                       bad, first_bad, fall_at[k], low_for[k]));
      wait_link(20);
      cycles(50);
    end
    traffic_off();
    note($sformatf("reset entry: %0d resets with a flit offered while mesh_ready was high in reset", offered));
    cycles(HANDOVER);
  endtask

  // PHY window write from power-up, with a reset of four edges
  task automatic test_phy_powerup();
    int delay;
    int address_edge;
    logic [11:0] addr;
    logic [31:0] data;
    transfer_t list[$];
    result_t out[$];
    result_t back[$];

    if (cycle > 0) begin
      fail("PHY power-up: the test must come first in its run, since it starts at power-up");
      return;
    end

    // The address phase is in the last cycle of reset or in the first cycle after it.
    delay = $urandom_range(15, 8);
    address_edge = 4 + $urandom_range(1);
    addr = 12'h0a0;
    data = $urandom();
    note($sformatf("PHY power-up: rst_n low for 4 edges, write of %h to %h with its address phase sampled at edge %0d, reg_ack %0d cycles after reg_req",
                   data, PHY_WINDOW | 16'(addr), address_edge, delay));
    phy_reg_through_reset = 1'b1;
    phy_reg_wait = delay - 2;
    phy_reg_expect.delete();
    phy_reg_expect.push_back('{write: 1'b1, addr: addr, data: data});
    phy_reg_strict = 1'b1;

    // release reset after edge 4 and queue the write
    rst_n = 1'b0;
    list.push_back('{write: 1'b1, addr: PHY_WINDOW | 16'(addr), size: 3'b010, wdata: data});
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        reset_counts();
      end
      begin
        repeat (address_edge - 2) @(posedge clk);
        @(negedge clk);
        ahb.run(list, out);
      end
    join
    note($sformatf("PHY power-up: write's address phase in cycle %0d, answered in cycle %0d with HRESP %b", out[0].issued,
                   out[0].done, out[0].error));

    // read the register back
    phy_reg_wait = $urandom_range(15, 8) - 2;
    phy_reg_expect.push_back('{write: 1'b0, addr: addr, data: 32'h0});
    list.delete();
    list.push_back('{write: 1'b0, addr: PHY_WINDOW | 16'(addr), size: 3'b010, wdata: 32'h0});
    ahb.run(list, back);
    cycles(4);

    // each transfer reaches the PHY once and gets its own answer
    note($sformatf("PHY power-up: the PHY completed %0d accesses, the read back returned %h", phy_reg_log.size(),
                   back[0].rdata));
    if (phy_reg_expect.size() > 0)
      fail($sformatf("PHY power-up: %0d of 2 transfers never reached the PHY, the first with write %b address %h",
                     phy_reg_expect.size(), phy_reg_expect[0].write, phy_reg_expect[0].addr));
    if (out[0].error)
      fail("PHY power-up: the write was answered with ERROR");
    if (phy_reg_log.size() == 0 || phy_reg_log[0] != {1'b1, addr, data})
      fail("PHY power-up: the PHY's first completed access is not the write");
    else if (out[0].done < phy_reg_acks[0])
      fail($sformatf("PHY power-up: the write was answered in cycle %0d, before its reg_ack in cycle %0d", out[0].done,
                     phy_reg_acks[0]));
    if (back[0].error || back[0].rdata !== data)
      fail($sformatf("PHY power-up: the read back of %h returned %h with HRESP %b, want %h", PHY_WINDOW | 16'(addr),
                     back[0].rdata, back[0].error, data));

    phy_reg_strict = 1'b0;
    phy_reg_expect.delete();
    phy_reg_through_reset = 1'b0;
    phy_reg_wait = 2;
    wait_link(HANDOVER);
  endtask

  // Far-die credit returns of bypassing flits. One message at a time per slice and channel, each credit on tx_data
  // counted from the flit's cycle on rx_data.
  localparam int CREDIT_RETURN_CYCLES = 3;

  function automatic string flit_kind_name(pin_event_t flit);
    string name;
    case (flit.chan[2:1])
      CLASS_REQ: name = "request";
      CLASS_SNP: name = "snoop";
      CLASS_RSP: name = "response";
      default:   name = flit.kind == KIND_HEAD ? "data head" : (flit.kind == KIND_BODY ? "data body" : "data tail");
    endcase
    return {name, flit.chan[0] ? " escape" : " adaptive"};
  endfunction

  task automatic test_credit_return();
    logic [45:0] lines [8][2][2];
    int waited;
    longint returns [8][8][$];
    int least [string];
    int most [string];
    int count [string];
    int worst;

    // hold an upgrade and a read per slice and vc at the far home
    note("credit return: one far message per slice and channel, 16 cycles apart, on an idle link");
    far_hold_all = 1'b1;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++) begin
        lines[s][vc][0] = line_in_set(s, 8 * vc + 2);
        lines[s][vc][1] = line_in_set(s, 8 * vc + 3);
        void'(mesh_request(lines[s][vc][0], 1'(vc), OP_UPGRADE));
        void'(mesh_request(lines[s][vc][1], 1'(vc), OP_READ));
      end
    wait_held(32, 2000);
    far_hold_all = 1'b0;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++)
        for (int k = 0; k < 2; k++)
          far_hold_line[lines[s][vc][k]] = 1'b1;

    // wait for the initial credits of both dies
    waited = 0;
    while (!far.initial_credits_done() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 1000)
      fail("credit return: initial credits not handed over");
    cycles(20);

    // send request, snoop, response and data of every slice and vc
    phy_rx_flits.delete();
    phy_tx_returns.delete();
    phy_pin_log = 1'b1;
    latency_strict = 1'b1;
    latency_unjudged = 0;
    for (int s = 0; s < 8; s++)
      for (int vc = 0; vc < 2; vc++) begin
        far_send(far.make_request(s, 1'(vc), OP_UPGRADE), 16);
        far_send(far.make_snoop(random_line(s), 1'(vc), 3'(s)), 16);
        far_release(lines[s][vc][0], 16);
        far_release(lines[s][vc][1], 16);
      end
    wait_directed(4000);
    cycles(40);
    phy_pin_log = 1'b0;
    latency_strict = 1'b0;
    if (latency_unjudged > 0)
      fail($sformatf("credit return: %0d flits met another flit's egress cycle, want none", latency_unjudged));

    // pair each flit with the next credit return of its slice and channel
    foreach (phy_tx_returns[i])
      returns[phy_tx_returns[i].slice][phy_tx_returns[i].chan].push_back(phy_tx_returns[i].at);
    worst = 0;
    foreach (phy_rx_flits[i]) begin
      automatic pin_event_t flit = phy_rx_flits[i];
      automatic string name = flit_kind_name(flit);
      automatic int after;
      if (returns[flit.slice][flit.chan].size() == 0) begin
        fail($sformatf("credit return: no credit on tx_data for the %s of slice %0d received in cycle %0d", name,
                       flit.slice, flit.at));
        continue;
      end
      after = int'(returns[flit.slice][flit.chan].pop_front() - flit.at);
      if (!count.exists(name)) begin
        count[name] = 0;
        least[name] = after;
        most[name] = after;
      end
      count[name]++;
      if (after < least[name])
        least[name] = after;
      if (after > most[name])
        most[name] = after;
      if (after > worst)
        worst = after;
    end
    foreach (count[name]) begin
      note($sformatf("credit return: %0d %s flits, credit on tx_data in cycle %0d to %0d", count[name], name,
                     least[name], most[name]));
      if (most[name] != CREDIT_RETURN_CYCLES || least[name] != CREDIT_RETURN_CYCLES)
        fail($sformatf("credit return: %s flits have their credit in cycles %0d to %0d, want %0d", name, least[name],
                       most[name], CREDIT_RETURN_CYCLES));
    end
    if (phy_rx_flits.size() != 96)
      fail($sformatf("credit return: %0d message flits on rx_data, want 96", phy_rx_flits.size()));
    for (int s = 0; s < 8; s++)
      for (int c = 0; c < 8; c++)
        if (returns[s][c].size() > 0)
          fail($sformatf("credit return: %0d credits on tx_data for %s without a flit", returns[s][c].size(),
                         chan_name(s, c)));
    $display("FIGURE credit_return_cycles %0d", worst);
    drain(1000);
  endtask

  // Escape data behind a stream of single-flit messages into its slice
  longint escape_tail_offer = -1;

  always @(negedge clk)
    if (mesh_in_valid === 1'b1 && chan_of(mesh_in_flit) == 3'd7 && kind_of(mesh_in_flit) == KIND_TAIL)
      escape_tail_offer = cycle;

  // keep requests and snoops of one slice queued at the mesh stop
  function automatic void mesh_fill(int slice, int depth);
    for (int k = mesh.outq[0].size(); k < depth; k++) begin
      automatic logic [45:0] line = random_line(slice);
      for (int attempt = 0; attempt < 8 && mesh.set_load(line) >= 2; attempt++)
        line = random_line(slice);
      if (mesh.set_load(line) < 2)
        void'(mesh_request(line, 1'b0, OP_UPGRADE));
    end
    for (int k = mesh.outq[2].size(); k < depth; k++)
      void'(mesh_snoop(random_line(slice), 1'b0));
  endfunction

  // One escape data message (a data answer to an escape snoop of the far die), offered 100 cycles into the stream
  // when stream is set. Returns the cycles from the tail's offer at mesh_in to the head on the far die's rx_data.
  localparam int ESCAPE_LEAD = 100;
  localparam int ESCAPE_LIMIT = 3000;

  task automatic escape_answer(int slice, bit stream, output int latency);
    message_t snoop;
    int id;
    int waited;
    int saved_min;
    int saved_max;
    int saved_data;
    longint delivered;
    longint offered;
    int saved_read;
    int saved_escape;
    int saved_backlog;
    string where;

    where = "alone";
    if (stream)
      where = "behind the stream";

    // deliver the far snoop, and have its data answer wait until the stream has run for ESCAPE_LEAD cycles
    snoop = far.make_snoop(random_line(slice), 1'b1, 3'(slice));
    id = int'(txn_of(snoop.head));
    delivered_at.delete(id);
    far_arrival.delete(id);
    offered_at.delete(id);
    saved_min = mesh_answer_min;
    saved_max = mesh_answer_max;
    saved_data = mesh_snoop_data_pct;
    mesh_answer_min = ESCAPE_LEAD + 40;
    mesh_answer_max = ESCAPE_LEAD + 40;
    mesh_snoop_data_pct = 100;
    far_send(snoop, 0);
    waited = 0;
    while (!delivered_at.exists(id) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    mesh_answer_min = saved_min;
    mesh_answer_max = saved_max;
    mesh_snoop_data_pct = saved_data;
    if (!delivered_at.exists(id)) begin
      fail($sformatf("escape data: far snoop %h not delivered", id));
      latency = -1;
      return;
    end
    delivered = delivered_at[id];
    while (cycle < delivered + 40)
      @(posedge clk);

    // stream requests and snoops from the mesh stop, and far requests that this die's home answers
    saved_read = far_read_pct;
    saved_escape = far_escape_pct;
    saved_backlog = far_backlog;
    if (stream) begin
      far_slices = '{slice};
      far_req_pct = 100;
      far_snp_pct = 0;
      far_read_pct = 0;
      far_escape_pct = 0;
      far_backlog = 8;
      open_loop = 1'b1;
    end
    log_offers = 1'b1;
    escape_tail_offer = -1;
    waited = 0;
    while (!far_arrival.exists(id) && waited < ESCAPE_LIMIT) begin
      @(negedge clk);
      if (stream)
        mesh_fill(slice, 8);
      waited++;
      if (stream && waited % 50 == 0)
        note($sformatf("escape data: %0d cycles into the stream, %0d, %0d and %0d messages queued on channels 0, 2 and 4",
                       waited, mesh.outq[0].size(), mesh.outq[2].size(), mesh.outq[4].size()));
    end
    log_offers = 1'b0;
    traffic_off();
    far_slices.delete();
    far_read_pct = saved_read;
    far_escape_pct = saved_escape;
    far_backlog = saved_backlog;
    open_loop = 1'b0;

    if (!offered_at.exists(id) || escape_tail_offer < 0) begin
      fail("escape data: the data answer was not offered at mesh_in");
      latency = -1;
    end else if (!far_arrival.exists(id)) begin
      offered = offered_at[id];
      fail($sformatf("escape data: the data message offered in cycle %0d (tail %0d) has not reached the far die after %0d cycles",
                     offered, escape_tail_offer, ESCAPE_LIMIT));
      latency = ESCAPE_LIMIT;
    end else begin
      offered = offered_at[id];
      latency = int'(far_arrival[id] - escape_tail_offer);
      note($sformatf("escape data: slice %0d, %0s, head offered in cycle %0d, tail in cycle %0d, head at the far die in cycle %0d, %0d cycles after the tail's offer",
                     slice, where, offered, escape_tail_offer, far_arrival[id], latency));
    end
    drain(4000);
  endtask

  // Escape data bound. The message alone gives the path's own cycles. Behind the stream the tail can wait for one
  // ingress turn of the three adaptive channels (3 cycles), and the message's grant for one turn of the VN arbiter,
  // in which each of the other 31 (slice, class) requests is granted at most once (31 cycles).
  localparam int ESCAPE_INGRESS_TURN = 3;
  localparam int ESCAPE_ARBITER_TURN = 31;

  task automatic test_escape_data();
    int saved_latency = phy_latency;
    int latencies[2] = '{2, 1};
    int alone;
    int behind;
    int bound;

    foreach (latencies[k]) begin
      automatic int slice = k == 0 ? 5 : 2;
      note($sformatf("escape data: PHY latency %0d, slice %0d", latencies[k], slice));
      relink(latencies[k]);
      cycles(HANDOVER);
      escape_answer(slice, 1'b0, alone);
      escape_answer(slice, 1'b1, behind);
      bound = alone + ESCAPE_INGRESS_TURN + ESCAPE_ARBITER_TURN;
      $display("FIGURE escape_data_wait_l%0d %0d", latencies[k], behind - alone);
      if (alone >= 0 && behind > bound)
        fail($sformatf("escape data: at PHY latency %0d the message behind the stream reached the far die %0d cycles after its tail's offer, bound %0d (%0d alone)",
                       latencies[k], behind, bound, alone));
    end
    relink(saved_latency);
    cycles(HANDOVER);
  endtask

  // Test selection. +test takes one name or several separated by commas, which run in turn, each from a reset
  // of the block and with its own end checks.
  initial begin
    string names;
    string list[$];
    int start;

    names = test;
    void'($value$plusargs("test=%s", names));
    void'($value$plusargs("phy_latency=%d", phy_latency));
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    note($sformatf("test %s, PHY latency %0d", names, phy_latency));

    // A power-up test makes its own reset from the first edge.
    if (list[0] != "phy_powerup") begin
      rst_n = 1'b0;
      cycles(12);
      reset_block(2);
      wait_link(40);
      note("link up");
    end

    foreach (list[i]) begin
      test = list[i];
      if (i > 0) begin
        note($sformatf("test %s: from a reset of the block", test));
        holdback_check = 1'b0;
        reset_block(2);
        wait_link(40);
      end

      case (test)
        "workload":       test_workload();
        "data_stream":    test_data_stream();
        "mixed_rate":     test_mixed_rate();
        "latency":        test_latency();
        "hazard":         test_hazard();
        "scoreboard":     test_scoreboard();
        "data_packets":   test_data_packets();
        "reset_near":     test_reset_near();
        "reset_far":      test_reset_far();
        "escape_link":    test_escape_link();
        "ahb":            test_ahb();
        "restart_cut":    test_restart_cut();
        "ingress_credit": test_ingress_credit();
        "ahb_reset":      test_ahb_reset();
        "phy_reset":      test_phy_reset();
        "reset_entry":    test_reset_entry();
        "phy_powerup":    test_phy_powerup();
        "credit_return":  test_credit_return();
        "escape_data":    test_escape_data();
        default:          fail($sformatf("unknown test %s", test));
      endcase

      end_checks();
      note($sformatf("test %s: %0d errors so far", test, errors));
    end
    test = names;
    finish_run();
  end

endmodule
