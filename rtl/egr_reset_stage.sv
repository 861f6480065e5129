// One registered stage of reset distribution, kept as its own instance so that each copy stays at its destination.
module egr_reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  always_ff @(posedge clk) begin
    rst_out <= rst_in;
  end

endmodule
