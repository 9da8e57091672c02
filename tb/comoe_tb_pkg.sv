// Comoe-D2D bench package

package comoe_tb_pkg;

  typedef logic [255:0] flit_t;

  // flit kinds and classes
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_HEAD = 2'd1;
  localparam logic [1:0] KIND_BODY = 2'd2;
  localparam logic [1:0] KIND_TAIL = 2'd3;

  localparam logic [1:0] CLASS_REQ = 2'd0;
  localparam logic [1:0] CLASS_SNP = 2'd1;
  localparam logic [1:0] CLASS_RSP = 2'd2;
  localparam logic [1:0] CLASS_DAT = 2'd3;

  // opcodes used by the bench; the link reads only bit 3 and the error code
  localparam logic [3:0] OP_READ      = 4'h1;
  localparam logic [3:0] OP_UPGRADE   = 4'h2;
  localparam logic [3:0] OP_SNOOP     = 4'h3;
  localparam logic [3:0] OP_DATA      = 4'h4;
  localparam logic [3:0] OP_DONE      = 4'h5;
  localparam logic [3:0] OP_ERROR     = 4'h7;
  localparam logic [3:0] OP_SNP_DONE  = 4'hc;
  localparam logic [3:0] OP_SNP_DATA  = 4'hd;

  // The hazard-queue depth is the design's own sizing constant, read from its package.
  localparam int HQ_DEPTH = comoe_pkg::HQ_DEPTH;

  localparam int RX_LATENCY = 14;
  // A data message received with other flits between its own leaves from this many cycles after its tail.
  localparam int RX_TAIL_WAIT = 15;
  localparam int FAR_ENTRIES = 8;
  localparam int EGRESS_CREDITS = 18;
  localparam int TRAIN_CYCLES = 32;
  // The block's view of the link follows the PHY's link_up by a few cycles.
  localparam int LINK_SEEN = 4;

  // A message is one head flit, or a head and two data flits.
  typedef struct packed {
    logic [1:0]  count;
    flit_t       head;
    flit_t       body;
    flit_t       tail;
    logic        restore;
    logic [15:0] orig_id;
    logic [1:0]  drop;
    logic        wrong_slice;
    int          gen;
  } message_t;

  localparam logic [1:0] DROP_NONE = 2'd0;
  localparam logic [1:0] DROP_STALE = 2'd1;
  localparam logic [1:0] DROP_UNEXPECTED = 2'd2;

  // directed far-die sends: a message, or the held answer of a line
  typedef struct packed {
    logic        held_answer;
    logic [45:0] line;
    int          gap;
    message_t    msg;
  } directed_t;

  // run settings
  int phy_latency = 7;
  int phy_reg_wait = 2;
  bit far_reset = 1'b0;
  bit scan_shift = 1'b0;
  longint cycle = 0;
  // From power-up the block's outputs are defined once its reset has reached
  // them through its reset pipeline (two edges); the models judge them from the
  // fourth edge on, since a gate-level run starts from random register values.
  localparam longint POWER_UP_EDGES = 4;

  // far-die pins, between the PHY model and the far-die model
  flit_t far_rx_data = '0;
  flit_t far_tx_data = '0;

  // link state published by the PHY model
  bit link_up = 1'b0;
  int link_gen = 0;
  int link_up_for = 0;
  int link_down_for = 0;
  int train_left = TRAIN_CYCLES;
  longint last_fall = -1;

  // block state kept by the bench top
  bit block_in_reset = 1'b1;
  bit epoch_now = 1'b0;
  int restarts_expected = 0;

  // PHY register port record
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } reg_access_t;

  reg_access_t phy_reg_log[$];
  longint      phy_reg_acks[$];

  // While phy_reg_strict is set, every access that the PHY takes must be the next one that a transfer asked for.
  bit          phy_reg_strict = 1'b0;
  reg_access_t phy_reg_expect[$];

  // message flits on the PHY's rx_data and credit returns on its tx_data, by the cycle they are on the pins
  typedef struct packed {
    longint     at;
    logic [2:0] slice;
    logic [2:0] chan;
    logic [1:0] kind;
  } pin_event_t;

  bit         phy_pin_log = 1'b0;
  pin_event_t phy_rx_flits[$];
  pin_event_t phy_tx_returns[$];

  // expected message flits, per slice and channel
  typedef struct packed {
    flit_t      flit;
    longint     stamp;
    logic       maybe;
    logic [15:0] orig_id;
  } expect_t;

  expect_t tx_expect [8][8][$];
  expect_t rx_expect [8][8][$];

  // Egress cycles that the expected flits claim when uncontended, and the cycles in which a claim met another one
  // or a backlog of displaced flits. Only a flit with a cycle of its own is held to its figure.
  int egress_claims [longint];
  bit egress_contended [longint];
  int egress_backlog = 0;

  // requests of this die, keyed by original id
  typedef struct packed {
    logic [45:0] line;
    logic        vc;
    logic [3:0]  opcode;
    longint      sent;
    longint      tx_pin;
    int          gen;
    logic        received;
    logic [15:0] renamed;
    logic        lost_ok;
    logic        must_answer;
    longint      deadline;
  } mesh_req_t;

  mesh_req_t mesh_reqs[int];

  // counts the checkers compare with the registers
  int exp_err_hash = 0;
  int exp_err_stale = 0;
  int exp_err_unexpected = 0;
  int stale_slack = 0;
  int drops_min = 0;

  // late answers from this die's home that the block must discard
  int late_answers_owed = 0;

  // figures
  int worst_latency = 0;
  bit latency_strict = 1'b0;
  int latency_unjudged = 0;
  int far_idle_cycles = 0;
  int mesh_idle_cycles = 0;
  int far_empty_cycles = 0;
  int mesh_empty_cycles = 0;
  int tx_msg_flits = 0;
  int rx_msg_flits = 0;
  int tx_data_flits = 0;

  // far-die traffic
  int far_req_pct = 0;
  int far_snp_pct = 0;
  int far_read_pct = 30;
  int far_escape_pct = 10;
  int far_backlog = 12;
  int far_max_outstanding = 64;
  int far_gap = 0;
  int far_answer_min = 8;
  int far_answer_max = 30;
  int far_interleave_pct = 0;
  int far_snoop_data_pct = 0;
  int far_slices[$];
  bit far_hold_all = 1'b0;
  bit far_hold_line[logic [45:0]];
  directed_t far_directed[$];
  int far_credits [8][8];
  int far_owed [8][8];
  int far_outstanding = 0;
  int far_held_count = 0;
  int far_home_count = 0;
  logic [15:0] stale_ids[$];

  // mesh-stop traffic
  int mesh_req_pct = 0;
  int mesh_snp_pct = 0;
  int mesh_read_pct = 30;
  int mesh_escape_pct = 10;
  int mesh_backlog = 12;
  int mesh_answer_min = 4;
  int mesh_answer_max = 20;
  int mesh_max_requests = 96;
  int mesh_slices[$];
  int mesh_snoop_data_pct = 25;
  bit mesh_freeze_credits = 1'b0;
  int mesh_credit_delay = 2;
  message_t mesh_directed[$];
  int mesh_held_credits [8];
  int mesh_in_shared = 0;
  int mesh_in_escape [4];
  int mesh_pending_answers = 0;

  int far_queued = 0;
  int mesh_queued = 0;

  // both models offer nothing new while set, and keep their backlogs
  bit offers_paused = 1'b0;

  // far die keeps back the credit returns of the adaptive channels, or of single slices and channels
  bit far_withhold_adaptive = 1'b0;
  bit [7:0] far_withhold [8] = '{default: 8'h00};

  // restart and reset runs: far snoop answers as data, the far die's tail held back, data packets judged whole at
  // the mesh egress across a restart, ingress credits spent a set number of cycles after their pulse, data messages
  // offered while the link is down, and a PHY register port that keeps its access while its rst_n is low
  bit far_snoop_data = 1'b0;
  bit far_tail_hold = 1'b0;
  bit strict_packets = 1'b0;
  int mesh_in_credit_lag = 1;
  bit mesh_down_data = 1'b0;
  bit phy_reg_through_reset = 1'b0;

  // PHY register request as the PHY model sees it: the pin's level and its rises at clock edges
  bit phy_reg_req_level = 1'b0;
  int phy_req_rises = 0;

  // first message flit at the far die since the last link up, -1 before it, and the last late answer offered
  longint far_first_flit = -1;
  longint late_offered = -1;

  // cycle in which each directed message was on mesh_in, by id
  bit log_offers = 1'b0;
  longint offered_at[int];

  // Open loop: each model keeps its own backlog of new requests and snoops whatever answers it
  // owes, so that answers never crowd out new traffic and neither model waits for the other.
  bit open_loop = 1'b0;
  bit mesh_spread_sets = 1'b0;

  // both models draw each new message's slice at random from their list, instead of in rotation
  bit random_slices = 1'b0;

  // AHB transfers
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
  } transfer_t;

  typedef struct packed {
    transfer_t   request;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    longint      issued;
    longint      done;
  } result_t;

  // delivery logs, by transaction id
  longint delivered_at[int];
  longint far_arrival[int];
  int frozen_flits [8];

  // flits taken at mesh_out while log_egress is set, with their cycle at the receive pins
  typedef struct packed {
    longint     at;
    longint     stamp;
    logic [2:0] slice;
    logic [2:0] chan;
    logic [1:0] kind;
  } egress_entry_t;

  bit            log_egress = 1'b0;
  egress_entry_t egress_log[$];

  // measurement window
  bit measuring = 1'b0;

  // Throughput accounting. While acct_on is set the two models log what they see at the ports, cycle by cycle,
  // and the top sorts the idle cycles of a span by cause afterwards, from these logs alone (see class acct).
  bit acct_on = 1'b0;
  bit acct_trace = 1'b0;

  // a flit offered at mesh_in, with the slice of its message's line
  typedef struct packed {
    longint      at;
    logic [2:0]  slice;
    logic [2:0]  chan;
    logic        data_head;
    logic        last;
  } acct_offer_t;

  // an ingress credit seen on mesh_in_crd
  typedef struct packed {
    longint      at;
    logic        shared;
    logic [2:0]  chan;
  } acct_credit_t;

  // a message flit, or a credit return (data_head 0), by slice and channel
  typedef struct packed {
    longint      at;
    logic [2:0]  slice;
    logic [2:0]  chan;
    logic        data_head;
  } acct_flit_t;

  acct_offer_t  acct_offers[$];           // mesh stop: flits sent on mesh_in
  acct_credit_t acct_ingress_credits[$];  // mesh stop: ingress credits returned by the block
  acct_flit_t   acct_far_rx[$];           // far die: message flits received
  acct_flit_t   acct_far_returns[$];      // far die: credit-return fields sent
  acct_flit_t   acct_far_tx[$];           // far die: message flits sent
  acct_flit_t   acct_mesh_out[$];         // mesh stop: flits taken at mesh_out
  acct_flit_t   acct_egress_credits[$];   // mesh stop: egress credits driven on mesh_out_crd (slice 0)
  bit           acct_far_rx_idle[longint];  // far die: an idle word received in that cycle
  bit           acct_far_queued[longint];   // far die: sent an idle word while it held queued flits
  bit           acct_far_sent_idle[longint];// far die: sent an idle word
  int           acct_mesh_queued[longint];  // mesh stop: flits queued to send in that cycle
  int           acct_return_base [8][8];    // far die: credit returns sent before the logs start
  int           acct_credit_base [8];       // mesh stop: egress credits held by the block when the logs start
  // state for the opening of the sustained window
  int           mesh_new_queued = 0;        // mesh stop: new requests and snoops queued, after this cycle's
  int           far_new_queued = 0;         // far die: the same         generation and before its send
  bit           tx_slice_seen [8];          // far die: a message of that slice has arrived
  bit           rx_slice_seen [8];          // mesh stop: a message of that slice has left at mesh_out

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, what);
    if (errors == 41)
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
  endfunction

  function automatic void note(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  // header fields
  function automatic logic [1:0] kind_of(flit_t f);
    /*verilator no_inline_task*/
    return f[255:254];
  endfunction

  function automatic logic [1:0] class_of(flit_t f);
    /*verilator no_inline_task*/
    return f[253:252];
  endfunction

  function automatic logic vc_of(flit_t f);
    /*verilator no_inline_task*/
    return f[251];
  endfunction

  function automatic logic [2:0] slice_of(flit_t f);
    /*verilator no_inline_task*/
    return f[250:248];
  endfunction

  function automatic logic [2:0] chan_of(flit_t f);
    /*verilator no_inline_task*/
    return f[253:251];
  endfunction

  function automatic logic [3:0] opcode_of(flit_t f);
    /*verilator no_inline_task*/
    return f[231:228];
  endfunction

  function automatic logic [15:0] txn_of(flit_t f);
    /*verilator no_inline_task*/
    return f[227:212];
  endfunction

  function automatic logic [45:0] line_of(flit_t f);
    /*verilator no_inline_task*/
    return f[211:166];
  endfunction

  function automatic logic is_answer(flit_t f);
    /*verilator no_inline_task*/
    return f[253] == 1'b1;
  endfunction

  function automatic logic answers_snoop(flit_t f);
    /*verilator no_inline_task*/
    return f[231];
  endfunction

  // slice hash, identical on both dies
  function automatic logic [2:0] line_slice(logic [45:0] line);
    /*verilator no_inline_task*/
    logic [47:0] padded;
    logic [2:0] folded;
    padded = {2'b00, line};
    folded = 3'd0;
    for (int i = 0; i < 16; i++)
      folded = folded ^ padded[3*i +: 3];
    return folded;
  endfunction

  // random values
  function automatic logic [45:0] random_line(int slice);
    /*verilator no_inline_task*/
    logic [45:0] line;
    line = {$urandom(), $urandom()};
    line[2:0] = line[2:0] ^ line_slice(line) ^ 3'(slice);
    return line;
  endfunction

  function automatic logic [231:0] random_body();
    /*verilator no_inline_task*/
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom();
    return value[231:0];
  endfunction

  function automatic logic [165:0] random_payload();
    /*verilator no_inline_task*/
    logic [231:0] value;
    value = random_body();
    return value[165:0];
  endfunction

  function automatic int pick(int low, int high);
    /*verilator no_inline_task*/
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    /*verilator no_inline_task*/
    return int'($urandom_range(99)) < percent;
  endfunction

  // flit construction
  function automatic flit_t head_flit(logic [1:0] cls, logic vc, logic [2:0] slice, logic [3:0] opcode,
                                      logic [15:0] txn, logic [45:0] line, logic [165:0] payload);
    /*verilator no_inline_task*/
    flit_t f;
    f = '0;
    f[255:254] = KIND_HEAD;
    f[253:252] = cls;
    f[251] = vc;
    f[250:248] = slice;
    f[231:228] = opcode;
    f[227:212] = txn;
    f[211:166] = line;
    f[165:0] = payload;
    return f;
  endfunction

  function automatic flit_t data_flit(logic [1:0] kind, logic vc, logic [2:0] slice, logic [231:0] payload);
    /*verilator no_inline_task*/
    flit_t f;
    f = '0;
    f[255:254] = kind;
    f[253:252] = CLASS_DAT;
    f[251] = vc;
    f[250:248] = slice;
    f[231:0] = payload;
    return f;
  endfunction


  function automatic message_t single_message(flit_t head);
    /*verilator no_inline_task*/
    message_t m;
    m = '0;
    m.count = 2'd1;
    m.head = head;
    return m;
  endfunction

  function automatic message_t data_message(flit_t head);
    /*verilator no_inline_task*/
    message_t m;
    m = '0;
    m.count = 2'd3;
    m.head = head;
    m.body = data_flit(KIND_BODY, vc_of(head), slice_of(head), random_body());
    m.tail = data_flit(KIND_TAIL, vc_of(head), slice_of(head), random_body());
    return m;
  endfunction

  function automatic flit_t message_flit(message_t m, int index);
    /*verilator no_inline_task*/
    if (index == 0)
      return m.head;
    if (index == 1)
      return m.body;
    return m.tail;
  endfunction

  // credit-return field, 7 bits
  function automatic logic [6:0] credit_field(logic [2:0] slice, logic [2:0] chan);
    /*verilator no_inline_task*/
    return {1'b1, slice, chan};
  endfunction

  function automatic string chan_name(int slice, int chan);
    /*verilator no_inline_task*/
    return $sformatf("slice %0d channel %0d", slice, chan);
  endfunction

  function automatic string flit_text(flit_t f);
    /*verilator no_inline_task*/
    return $sformatf("kind %0d class %0d vc %0d slice %0d op %h id %h line %h",
                     kind_of(f), class_of(f), vc_of(f), slice_of(f), opcode_of(f), txn_of(f), line_of(f));
  endfunction

  // expectation queues, kept out of line to keep the build small
  class queues;

    // A restart loses what is in flight, so queued expectations may or may not arrive.
    static function void mark_rx_maybe();
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          for (int i = 0; i < rx_expect[s][c].size(); i++)
            rx_expect[s][c][i].maybe = 1'b1;
    endfunction

    // Return the egress cycle of a data head: 14 cycles after its receipt when the three flits came back to back,
    // else 15 cycles after the tail.
    static function longint packet_due(longint head, longint body, longint tail);
      if (body == head + 1 && tail == head + 2)
        return head + RX_LATENCY;
      return tail + RX_TAIL_WAIT;
    endfunction

    // Claim the egress cycles of the flit just expected on slice s, channel c. A data message claims its three
    // cycles once its tail is expected.
    static function void claim_egress(int s, int c);
      automatic int n = rx_expect[s][c].size();
      automatic expect_t last = rx_expect[s][c][n - 1];
      automatic longint due;
      if (class_of(last.flit) != CLASS_DAT) begin
        count_claim(last.stamp + RX_LATENCY);
      end else if (kind_of(last.flit) == KIND_TAIL && n >= 3) begin
        due = packet_due(rx_expect[s][c][n - 3].stamp, rx_expect[s][c][n - 2].stamp, last.stamp);
        for (int i = 0; i < 3; i++)
          count_claim(due + i);
      end
    endfunction

    static function void count_claim(longint at);
      if (egress_claims.exists(at))
        egress_claims[at]++;
      else
        egress_claims[at] = 1;
    endfunction

    // Settle the claims on egress cycle e: it is contended when two flits claim it or displaced flits still wait.
    static function void settle_egress(longint e);
      automatic int claims = 0;
      if (egress_claims.exists(e))
        claims = egress_claims[e];
      egress_contended[e] = claims > 1 || egress_backlog > 0;
      egress_backlog = (egress_backlog + claims > 1) ? egress_backlog + claims - 1 : 0;
      egress_claims.delete(e);
      egress_contended.delete(e - 4096);
    endfunction

    // A flit due in a cycle still to come is contended only if another flit claims that cycle.
    static function bit contended(longint due, longint now);
      if (due > now) begin
        if (!egress_claims.exists(due))
          return 1'b0;
        return egress_claims[due] > 1;
      end
      if (!egress_contended.exists(due))
        return 1'b0;
      return egress_contended[due];
    endfunction

    static function int drop_rx_maybe();
      int dropped;
      dropped = 0;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          while (rx_expect[s][c].size() > 0 && rx_expect[s][c][0].maybe) begin
            void'(rx_expect[s][c].pop_front());
            dropped++;
          end
      return dropped;
    endfunction

    static function int clear_tx_expect();
      int dropped;
      dropped = 0;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++) begin
          dropped += tx_expect[s][c].size();
          tx_expect[s][c].delete();
        end
      return dropped;
    endfunction

    static function int pending_rx();
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          total += rx_expect[s][c].size();
      return total;
    endfunction

    static function int pending_tx();
      int total;
      total = 0;
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++)
          total += tx_expect[s][c].size();
      return total;
    endfunction

  endclass


  // Idle cycles by cause, from the logs of the two models, taken at the ports only. Cycle numbers are the edges at
  // which the models act. The offsets follow the TX, RX and ingress paths of the specification (doc/plan.rst,
  // Timing of the paths), with the two that the ports show otherwise marked:
  //   a flit offered at edge E can be picked by ingress steering at E + 2 at the earliest, and a pick at t returns
  //   the ingress credit that the mesh stop sees at edge t + 2 (an uncontended flit's credit comes back four edges
  //   after its offer, one more than the plan's mesh ingress loop counts),
  //   a grant registered at g is on the transmit pins at g + 10 and at the far die at g + 11 + L,
  //   a message whose last flit was picked at t can be granted at t + 9 + slice at the earliest, a request one
  //   cycle later, once the slice has reserved its way,
  //   a pick at t writes its slice's TX buffer in the read cycle of a grant at t + 4 (and t + 2, t + 3 for the
  //   three cycles of a data grant), so that slice gets no grant there,
  //   a credit return sent by the far die at edge X lets a grant go at X + L + 2,
  //   a TX-partition credit that a grant at g returns can be spent by a pick at g + 3 (the inner end registers the
  //   grant and counts the credit one cycle later),
  //   a word sent by the far die at edge X leaves at mesh_out, when it bypasses, at X + L + 15,
  //   an egress credit driven by the mesh stop at edge Z can be spent on a flit leaving at Z + 16.
  class acct;

    // edges from a flit's offer at mesh_in to the first cycle in which ingress steering can pick it (see above)
    static int INGRESS_PICK = 2;
    // edges from a grant to the first pick that can spend the TX-partition credit that it returns
    static int TX_PARTITION_BACK = 3;

    static int tx_count [5];
    static int rx_count [5];
    static int model_errors;
    static longint pick_of[$];
    static int     pick_slice[longint];

    static function string tx_name(int cause);
      case (cause)
        0: return "nothing_queued";
        1: return "ingress";
        2: return "far_credit";
        3: return "write_held";
        default: return "arbitration";
      endcase
    endfunction

    static function string rx_name(int cause);
      case (cause)
        0: return "nothing_queued";
        1: return "link_credit";
        2: return "mesh_credit";
        3: return "rx_write";
        default: return "arbitration";
      endcase
    endfunction

    // Ingress steering replayed from the specification: each ingress credit marks a pick two edges earlier; an
    // escape credit names its flit, and a shared one goes to the first adaptive channel in round-robin order, from
    // the channel after the last one picked, that holds a flit of a slice with a TX-partition credit (room for the
    // packet for a data head), its oldest such flit; a channel whose data packet has started offers only that
    // packet's next flit. A pick that fits no such choice is counted in model_errors.
    static function void replay_ingress(longint last_pick);
      int next_offer;
      int next_grant;
      int queue_of [8][$];
      int used [8][8];
      int back [8][8];
      int open_slice [8];
      int open_left [8];
      int pointer;
      pick_of.delete();
      pick_slice.delete();
      model_errors = 0;
      foreach (acct_offers[i])
        pick_of.push_back(-1);
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++) begin
          used[s][c] = 0;
          back[s][c] = 0;
        end
      for (int c = 0; c < 8; c++) begin
        open_slice[c] = 0;
        open_left[c] = 0;
      end
      next_offer = 0;
      next_grant = 0;
      pointer = 0;
      foreach (acct_ingress_credits[k]) begin
        automatic longint t = acct_ingress_credits[k].at - 2;
        automatic int picked = -1;
        automatic int chan = -1;
        while (next_offer < acct_offers.size() && acct_offers[next_offer].at <= t - INGRESS_PICK) begin
          queue_of[acct_offers[next_offer].chan].push_back(next_offer);
          next_offer++;
        end
        while (next_grant < acct_far_rx.size()
               && acct_far_rx[next_grant].at - phy_latency - 11 + TX_PARTITION_BACK <= t) begin
          back[acct_far_rx[next_grant].slice][acct_far_rx[next_grant].chan]++;
          next_grant++;
        end
        if (!acct_ingress_credits[k].shared) begin
          chan = int'(acct_ingress_credits[k].chan);
          if (queue_of[chan].size() > 0)
            picked = 0;
        end else begin
          for (int step = 0; step < 8 && picked < 0; step++) begin
            automatic int c = (pointer + step) % 8;
            automatic bit full [8] = '{default: 1'b0};
            if (c % 2 == 1)
              continue;
            // a data packet whose head has been picked goes on with its body and tail first
            if (open_left[c] > 0) begin
              foreach (queue_of[c][i])
                if (int'(acct_offers[queue_of[c][i]].slice) == open_slice[c]) begin
                  picked = i;
                  chan = c;
                  break;
                end
              continue;
            end
            foreach (queue_of[c][i]) begin
              automatic acct_offer_t o = acct_offers[queue_of[c][i]];
              if (full[o.slice])
                continue;
              if (8 - used[o.slice][c] + back[o.slice][c] >= (o.data_head ? 3 : 1)) begin
                picked = i;
                chan = c;
                break;
              end
              full[o.slice] = 1'b1;
            end
          end
          // no flit fits the model: take the oldest adaptive flit, and count the miss
          if (picked < 0) begin
            if (t < last_pick)
              model_errors++;
            for (int c = 0; c < 8; c += 2)
              if (queue_of[c].size() > 0 && (chan < 0 || queue_of[c][0] < queue_of[chan][0])) begin
                chan = c;
                picked = 0;
              end
          end
        end
        if (picked < 0) begin
          if (t < last_pick)
            model_errors++;
          continue;
        end
        begin
          automatic int index = queue_of[chan][picked];
          queue_of[chan].delete(picked);
          pick_of[index] = t;
          pick_slice[t] = int'(acct_offers[index].slice);
          used[acct_offers[index].slice][chan]++;
          pointer = (chan + 1) % 8;
          if (acct_offers[index].data_head) begin
            open_slice[chan] = int'(acct_offers[index].slice);
            open_left[chan] = 2;
          end else if (open_left[chan] > 0)
            open_left[chan]--;
        end
      end
    endfunction

    // edges from the pick of a message's last flit to its earliest grant: the write into slice s at t + 5 + s,
    // its notice, and for a request one more cycle in which the slice reserves its way
    static function int ready_after(int s, int c);
      return 9 + s + (c / 2 == 0 ? 1 : 0);
    endfunction

    // idle words at the far die's receive pins in edges [from, to), by cause
    static function void tx_causes(longint from, longint to);
      int     offers_of [8][8][$];
      longint rx_of [8][8][$];
      longint returns_of [8][8][$];
      int     received [8][8];
      int     returned [8][8];
      for (int i = 0; i < 5; i++)
        tx_count[i] = 0;
      // picks after the last grant of the span feed no grant of it, and their TX-partition credits are not all
      // logged yet
      replay_ingress(to - phy_latency - 13);
      foreach (acct_offers[i])
        offers_of[acct_offers[i].slice][acct_offers[i].chan].push_back(i);
      foreach (acct_far_rx[i])
        rx_of[acct_far_rx[i].slice][acct_far_rx[i].chan].push_back(acct_far_rx[i].at);
      foreach (acct_far_returns[i])
        returns_of[acct_far_returns[i].slice][acct_far_returns[i].chan].push_back(acct_far_returns[i].at);
      for (int s = 0; s < 8; s++)
        for (int c = 0; c < 8; c++) begin
          received[s][c] = 0;
          returned[s][c] = 0;
        end
      // credits returned before the logs start count from the beginning
      for (longint y = from; y < to; y++) begin
        automatic longint g = y - phy_latency - 11;
        automatic bit offered = 1'b0;
        automatic bit ready = 1'b0;
        automatic bit credited = 1'b0;
        automatic bit free = 1'b0;
        automatic int cause;
        automatic string detail = "";
        // flits of each slice and channel on the link before this word, and credits back in time for its grant
        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 8; c++) begin
            while (received[s][c] < rx_of[s][c].size() && rx_of[s][c][received[s][c]] < y)
              received[s][c]++;
            while (returned[s][c] < returns_of[s][c].size()
                   && returns_of[s][c][returned[s][c]] <= g - phy_latency - 2)
              returned[s][c]++;
          end
        if (!acct_far_rx_idle.exists(y))
          continue;
        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 8; c++) begin
            automatic int sent = received[s][c];
            automatic int first;
            automatic int last;
            automatic bit data;
            if (sent >= offers_of[s][c].size())
              continue;
            first = offers_of[s][c][sent];
            data = acct_offers[first].data_head;
            if (sent + (data ? 2 : 0) >= offers_of[s][c].size())
              continue;
            last = offers_of[s][c][sent + (data ? 2 : 0)];
            // offered in time to be ready for this grant
            if (acct_offers[last].at + INGRESS_PICK + ready_after(s, c) > g)
              continue;
            offered = 1'b1;
            // written into the TX buffer in time
            if (pick_of[last] < 0 || pick_of[last] + ready_after(s, c) > g)
              continue;
            ready = 1'b1;
            if (acct_return_base[s][c] + returned[s][c] - sent < (data ? 3 : 1))
              continue;
            credited = 1'b1;
            if (pick_slice.exists(g - 4) && pick_slice[g - 4] == s)
              continue;
            if (data && pick_slice.exists(g - 3) && pick_slice[g - 3] == s)
              continue;
            if (data && pick_slice.exists(g - 2) && pick_slice[g - 2] == s)
              continue;
            free = 1'b1;
            detail = {detail, $sformatf(" s%0dc%0d", s, c)};
          end
        if (!offered)
          cause = 0;
        else if (!ready)
          cause = 1;
        else if (!credited)
          cause = 2;
        else if (!free)
          cause = 3;
        else
          cause = 4;
        tx_count[cause]++;
        if (acct_trace)
          $display("ACCT tx idle at far die %0d (grant %0d): %s%s", y, g, tx_name(cause), detail);
      end
    endfunction

    // the next flit of a slice and channel is the body or tail of a data packet whose head has left
    static function bit follows(acct_flit_t sent[$], int delivered);
      return (delivered >= 1 && sent.size() >= delivered && sent[delivered - 1].data_head)
             || (delivered >= 2 && sent.size() >= delivered && sent[delivered - 2].data_head);
    endfunction

    // idle cycles at mesh_out in edges [from, to), by cause
    static function void rx_causes(longint from, longint to);
      acct_flit_t sent_of [8][8][$];
      longint     out_of [8][8][$];
      int         sent [8][8];
      int         delivered [8][8];
      int         back [8];
      longint     credit_edges [8][$];
      bit         out_at[longint];
      int         written_at[longint];
      for (int i = 0; i < 5; i++)
        rx_count[i] = 0;
      foreach (acct_mesh_out[i]) begin
        out_at[acct_mesh_out[i].at] = 1'b1;
        out_of[acct_mesh_out[i].slice][acct_mesh_out[i].chan].push_back(acct_mesh_out[i].at);
      end
      foreach (acct_far_tx[i]) begin
        sent_of[acct_far_tx[i].slice][acct_far_tx[i].chan].push_back(acct_far_tx[i]);
        written_at[acct_far_tx[i].at] = int'(acct_far_tx[i].slice);
      end
      foreach (acct_egress_credits[i])
        credit_edges[acct_egress_credits[i].chan].push_back(acct_egress_credits[i].at);
      for (int c = 0; c < 8; c++) begin
        back[c] = 0;
        for (int s = 0; s < 8; s++) begin
          sent[s][c] = 0;
          delivered[s][c] = 0;
        end
      end
      for (longint e = from; e < to; e++) begin
        automatic longint x = e - phy_latency - 1 - RX_LATENCY;
        automatic bit waiting = 1'b0;
        automatic bit credited = 1'b0;
        automatic bit free = 1'b0;
        automatic int written;
        automatic int cause;
        automatic int credits [8];
        automatic int held[int];
        automatic string detail = "";
        for (int c = 0; c < 8; c++) begin
          while (back[c] < credit_edges[c].size() && credit_edges[c][back[c]] <= e - 16)
            back[c]++;
          for (int s = 0; s < 8; s++) begin
            while (delivered[s][c] < out_of[s][c].size() && out_of[s][c][delivered[s][c]] < e)
              delivered[s][c]++;
            while (sent[s][c] < sent_of[s][c].size() && sent_of[s][c][sent[s][c]].at <= x)
              sent[s][c]++;
          end
        end
        if (out_at.exists(e))
          continue;

        // Egress credits that the block can spend on this slot: those returned in time, less the flits that have
        // left and the body and tail of a data packet whose head has left.
        for (int c = 0; c < 8; c++) begin
          credits[c] = acct_credit_base[c] + back[c];
          for (int s = 0; s < 8; s++) begin
            automatic int d = delivered[s][c];
            credits[c] -= d;
            if (d >= 1 && sent_of[s][c].size() >= d && sent_of[s][c][d - 1].data_head)
              credits[c] -= 2;
            else if (d >= 2 && sent_of[s][c].size() >= d && sent_of[s][c][d - 2].data_head)
              credits[c] -= 1;
          end
        end
        written = written_at.exists(x) ? written_at[x] : -1;

        // a data packet that has started to leave holds its channel until its tail
        for (int c = 6; c < 8; c++)
          for (int s = 0; s < 8; s++)
            if (follows(sent_of[s][c], delivered[s][c]))
              held[c] = s;

        for (int s = 0; s < 8; s++)
          for (int c = 0; c < 8; c++) begin
            automatic int d = delivered[s][c];
            automatic bit next;
            if (d >= sent[s][c])
              continue;
            waiting = 1'b1;
            // body and tail flits ride on their head's credits
            next = follows(sent_of[s][c], d);
            if (!next && credits[c] < (sent_of[s][c][d].data_head ? 3 : 1))
              continue;
            if (held.exists(c) && held[c] != s)
              continue;
            credited = 1'b1;
            if (s == written)
              continue;
            free = 1'b1;
            detail = {detail, $sformatf(" s%0dc%0d", s, c)};
          end
        if (!waiting)
          cause = acct_far_queued.exists(x) ? 1 : 0;
        else if (!credited)
          cause = 2;
        else if (!free)
          cause = 3;
        else
          cause = 4;
        rx_count[cause]++;
        if (acct_trace)
          $display("ACCT rx idle at mesh_out %0d (word sent %0d): %s%s", e, x, rx_name(cause), detail);
      end
    endfunction

    static function void clear();
      acct_offers.delete();
      acct_ingress_credits.delete();
      acct_far_rx.delete();
      acct_far_returns.delete();
      acct_far_tx.delete();
      acct_mesh_out.delete();
      acct_egress_credits.delete();
      acct_far_rx_idle.delete();
      acct_far_queued.delete();
      acct_far_sent_idle.delete();
      acct_mesh_queued.delete();
      for (int s = 0; s < 8; s++) begin
        tx_slice_seen[s] = 1'b0;
        rx_slice_seen[s] = 1'b0;
      end
    endfunction

  endclass

endpackage
