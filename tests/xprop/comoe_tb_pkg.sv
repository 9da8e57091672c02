// PHY model's bench variables, four-state run

package comoe_tb_pkg;

  typedef logic [255:0] flit_t;

  localparam int TRAIN_CYCLES = 32;

  // run settings
  int phy_latency = 7;
  int phy_reg_wait = 2;
  bit far_reset = 1'b0;
  longint cycle = 0;
  bit scan_shift = 1'b0;

  // the PHY model judges the block's ports from this edge after power-up
  localparam longint POWER_UP_EDGES = 4;

  // far end of the link, held idle
  flit_t far_rx_data = '0;
  flit_t far_tx_data = '0;

  // link state published by the PHY model
  bit link_up = 1'b0;
  int link_gen = 0;
  int link_up_for = 0;
  int link_down_for = 0;
  int train_left = TRAIN_CYCLES;
  longint last_fall = -1;

  // Icarus keeps no queue of structs, so the register log holds the packed
  // bits of the bench's record (write, address, data).
  logic [44:0] phy_reg_log[$];

  int errors = 0;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // register accesses the PHY model checks and its pin log, off in this run
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] data;
  } reg_access_t;

  bit          phy_reg_strict = 1'b0;
  logic [44:0] phy_reg_expect[$];
  longint      phy_reg_acks[$];

  localparam logic [1:0] KIND_IDLE = 2'd0;

  typedef logic [71:0] pin_event_t;

  bit         phy_pin_log = 1'b0;
  pin_event_t phy_rx_flits[$];
  pin_event_t phy_tx_returns[$];

  // PHY register port state read by the PHY model
  bit phy_reg_through_reset = 1'b0;
  bit phy_reg_req_level = 1'b0;
  int phy_req_rises = 0;

endpackage
