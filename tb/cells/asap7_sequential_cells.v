// Functional models of the ASAP7 clock gate, scan flop and set/reset flop cells, written for Verilator.

// CLOCK GATES
// The enable latch is transparent while CLK is low, so GCLK rises only with CLK.
module asap7_icg_model (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  asap7_icg_model function_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// SCAN FLOPS
// The state is kept as Q, so an all-ones start sets every register to a logical 1, which an RTL
// run never starts from.
module asap7_sdfh_model (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg state;

  always @(posedge CLK)
    state <= SE ? SI : D;

  assign QN = ~state;

endmodule

module SDFHx1_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_sdfh_model function_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_sdfh_model function_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_sdfh_model function_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  asap7_sdfh_model function_model (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
endmodule

// SET/RESET FLOP
// SETN wins when both are low, as in the kit's table. A release of SETN while RESETN stays low
// is not modelled, because the reset synchronizers tie SETN high.
module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;
  end

  assign QN = ~state;

endmodule
