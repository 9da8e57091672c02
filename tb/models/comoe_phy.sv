// PHY simulation model

module comoe_phy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tx_data,
  output logic [255:0] rx_data,
  output logic         link_up,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack
);

  import comoe_tb_pkg::*;

  flit_t forward [16];
  flit_t backward [16];
  int training = TRAIN_CYCLES;
  bit up = 1'b0;
  int up_cycles = 0;
  int down_cycles = 0;
  int latency;
  bit ready;
  bit was_up;

  logic [31:0] registers [1024];
  int reg_state = 0;
  int reg_count = 0;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  bit          held_broken = 1'b0;
  bit          req_was = 1'b0;

  initial begin
    rx_data = '0;
    link_up = 1'b0;
    reg_rdata = '0;
    reg_ack = 1'b0;
    for (int i = 0; i < 16; i++) begin
      forward[i] = '0;
      backward[i] = '0;
    end
    for (int i = 0; i < 1024; i++)
      registers[i] = 32'h5048_0000 | 32'(i << 2);
  end

  // link training and the two delay lines
  always @(posedge clk) begin
    latency = phy_latency < 1 ? 1 : (phy_latency > 16 ? 16 : phy_latency);
    ready = (rst_n === 1'b1) && !far_reset && cycle >= POWER_UP_EDGES;
    was_up = up;

    if (!ready)
      training = TRAIN_CYCLES;
    else if (training > 0)
      training--;
    up = ready && training == 0;

    if (up) begin
      for (int i = 15; i > 0; i--) begin
        forward[i] = forward[i-1];
        backward[i] = backward[i-1];
      end
      forward[0] = tx_data;
      backward[0] = far_tx_data;
      up_cycles++;
      down_cycles = 0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        forward[i] = '0;
        backward[i] = '0;
      end
      up_cycles = 0;
      down_cycles++;
    end

    rx_data <= backward[latency-1];
    far_rx_data <= forward[latency-1];
    link_up <= up;

    // The port hides the package's link_up, and Icarus takes no package
    // name on the left of an assignment, so the block imports it by name.
    begin : publish
      import comoe_tb_pkg::link_up;
      link_up <= up;
    end
    link_up_for <= up_cycles;
    link_down_for <= down_cycles;
    train_left <= ready ? training : TRAIN_CYCLES;
    if (was_up && !up) begin
      link_gen <= link_gen + 1;
      last_fall <= cycle;
    end
  end

  // inputs held in scan shift and for two cycles after it
  int shift_left = 0;

  always @(posedge clk) begin
    if ((scan_shift || shift_left > 0) && (rst_n !== 1'b0 || reg_req !== 1'b0 || tx_data !== '0 || reg_write !== 1'b0
                                           || reg_addr !== '0 || reg_wdata !== '0))
      fail($sformatf("PHY inputs not held %0s: rst_n %b, reg_req %b, reg_write %b, reg_addr %h, reg_wdata %h, tx_data %0s",
                     scan_shift ? "while scan_en is high" : "in the two cycles after scan_en", rst_n, reg_req, reg_write,
                     reg_addr, reg_wdata, tx_data == '0 ? "zero" : "not zero"));
    shift_left = scan_shift ? 2 : (shift_left > 0 ? shift_left - 1 : 0);
  end

  // log message flits and credit returns at the pins
  pin_event_t pin_event;

  always @(posedge clk)
    if (phy_pin_log) begin
      if (rx_data[255:254] != KIND_IDLE) begin
        pin_event = {64'(cycle), rx_data[250:248], rx_data[253:251], rx_data[255:254]};
        phy_rx_flits.push_back(pin_event);
      end
      if (tx_data[247] === 1'b1) begin
        pin_event = {64'(cycle), tx_data[246:244], tx_data[243:241], KIND_IDLE};
        phy_tx_returns.push_back(pin_event);
      end
      if (tx_data[240] === 1'b1) begin
        pin_event = {64'(cycle), tx_data[239:237], tx_data[236:234], KIND_IDLE};
        phy_tx_returns.push_back(pin_event);
      end
    end

  // register request level and rises
  always @(reg_req)
    phy_reg_req_level = reg_req === 1'b1;

  always @(posedge clk) begin
    if (reg_req === 1'b1 && !req_was)
      phy_req_rises++;
    req_was = reg_req === 1'b1;
  end

  // register port
  int           expect_found;
  reg_access_t  expected_access;

  always @(posedge clk) begin
    reg_ack <= 1'b0;
    // Until the block's reset has reached its PHY interface after power-up, the register port is not judged.
    // A PHY held in reset drops the access that it holds, unless the run asks for the port to answer through it.
    if (cycle < POWER_UP_EDGES || (rst_n !== 1'b1 && !phy_reg_through_reset))
      reg_state = 0;
    else case (reg_state)
      0: begin
        if (reg_req === 1'b1) begin
          held_write = reg_write;
          held_addr = reg_addr;
          held_wdata = reg_wdata;
          // match the access to the transfers in order, skipped ones reported
          if (phy_reg_strict) begin
            expect_found = -1;
            for (int i = 0; i < phy_reg_expect.size(); i++) begin
              expected_access = phy_reg_expect[i];
              if (expect_found < 0 && reg_write === expected_access.write && reg_addr === expected_access.addr
                  && (reg_write === 1'b0 || reg_wdata === expected_access.data))
                expect_found = i;
            end
            if (expect_found < 0)
              fail($sformatf("PHY register access that no transfer asked for: write %b address %h data %h",
                             reg_write, reg_addr, reg_wdata));
            for (int i = 0; i < expect_found; i++) begin
              expected_access = phy_reg_expect[i];
              fail($sformatf("PHY register access write %b address %h came before the earlier transfer's write %b address %h",
                             reg_write, reg_addr, expected_access.write, expected_access.addr));
            end
            for (int i = 0; i <= expect_found; i++)
              void'(phy_reg_expect.pop_front());
          end
          held_broken = 1'b0;
          reg_count = phy_reg_wait < 0 ? 0 : (phy_reg_wait > 14 ? 14 : phy_reg_wait);
          reg_state = 1;
        end
      end
      1, 2: begin
        if (!held_broken && (reg_req !== 1'b1 || reg_write !== held_write || reg_addr !== held_addr
                             || (held_write && reg_wdata !== held_wdata))) begin
          fail($sformatf("PHY register access changed before reg_ack: held write %b address %h, now reg_req %b reg_write %b reg_addr %h (rst_n %b)",
                         held_write, held_addr, reg_req, reg_write, reg_addr, rst_n));
          held_broken = 1'b1;
        end
        if (reg_state == 2) begin
          reg_state = 3;
        end else if (reg_count == 0) begin
          reg_ack <= 1'b1;
          reg_rdata <= held_write ? 32'h0 : registers[held_addr[11:2]];
          if (held_write)
            registers[held_addr[11:2]] = held_wdata;
          phy_reg_log.push_back({held_write, held_addr, held_write ? held_wdata : registers[held_addr[11:2]]});
          phy_reg_acks.push_back(cycle + 1);
          reg_state = 2;
        end else begin
          reg_count--;
        end
      end
      default: begin
        if (reg_req === 1'b1)
          fail("PHY reg_req still high in the cycle after reg_ack");
        reg_state = 0;
      end
    endcase
  end

endmodule
