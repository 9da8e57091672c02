// Scan shift flag

module comoe_shift_flag (
  input  logic clk,
  input  logic scan_en,
  output logic shifted
);

  // The flop has an asynchronous set, so it stays off the chains and still
  // knows after a shift that every register around it holds chain data.
  always_ff @(posedge clk or posedge scan_en) begin
    if (scan_en) begin
      shifted <= 1'b1;
    end else begin
      shifted <= 1'b0;
    end
  end

endmodule
