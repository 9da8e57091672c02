// Clock gate model for own simulations

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The flow moves clock gates to the clock buffers' threshold voltage.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

// The slice's tree stage sizes clock gates up to x4; every size gates alike.

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx2_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx3_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx3_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx3_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule

module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule
