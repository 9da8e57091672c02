// Port checks at reset

module comoe_port_checker (
  input logic clk,
  input logic rst_n,
  input logic mesh_ready,
  input logic mesh_out_valid,
  input logic mesh_in_crd_valid,
  input logic ahb_waiting,
  input logic ahb_hreadyout,
  input logic ahb_hresp
);

  import comoe_tb_pkg::*;

  int  since_release = 0;
  int  since_assert = 0;
  bit  ready_seen = 1'b0;
  bit  was_up = 1'b0;
  bit  fell = 1'b0;
  bit  pulse = 1'b0;
  bit  error_first = 1'b0;
  bit  judged;

  // A pulse of rst_n between two edges is seen at the next edge through this flag.
  always @(negedge rst_n)
    fell = 1'b1;

  always @(posedge clk) begin
    // edges since rst_n rose or fell
    if (rst_n !== 1'b1) begin
      since_release = 0;
      if (since_assert < 1000)
        since_assert++;
      ready_seen = 1'b0;
      pulse = 1'b0;
    end else if (fell) begin
      since_release = 1;
      since_assert = 0;
      ready_seen = 1'b0;
      pulse = 1'b1;
    end else if (since_release < 1000) begin
      since_release++;
      since_assert = 0;
    end
    fell = 1'b0;
    block_in_reset = rst_n !== 1'b1 || since_release <= 4;

    // mesh_ready rises at the fourth edge after rst_n, and the AHB slave one edge before. The edges of a pulse
    // before that are left to the reset_entry test. A transfer waiting in reset keeps ahb_hreadyout low, except
    // in the second cycle of an ERROR response.
    judged = !(pulse && since_release <= 4);
    if (judged && (rst_n !== 1'b1 ? since_assert > 4 : since_release <= 4)) begin
      if (mesh_ready !== 1'b0)
        fail("mesh_ready is not low during reset");
      if (ahb_hreadyout !== 1'b0 && ahb_waiting === 1'b1 && !error_first && (rst_n !== 1'b1 || since_release <= 3))
        fail("ahb_hreadyout is not low during reset with a transfer waiting");
      if (mesh_out_valid !== 1'b0 || mesh_in_crd_valid !== 1'b0)
        fail("mesh port active during reset");
    end else if (judged && !ready_seen && rst_n === 1'b1) begin
      ready_seen = 1'b1;
      if (mesh_ready !== 1'b1)
        fail("mesh_ready did not rise at the fourth clock edge after rst_n");
      else
        note("mesh_ready rose at the fourth clock edge after rst_n");
    end else if (ready_seen && mesh_ready !== 1'b1) begin
      fail("mesh_ready fell outside reset");
    end
    error_first = ahb_waiting === 1'b1 && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;

    // the epoch toggles when the link falls outside a reset of this die
    if (block_in_reset) begin
      epoch_now = 1'b0;
      restarts_expected = 0;
    end else if (was_up && !link_up) begin
      epoch_now = ~epoch_now;
      restarts_expected++;
    end
    was_up = link_up;
  end

endmodule
