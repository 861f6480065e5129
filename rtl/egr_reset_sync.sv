// Reset synchronizer with asynchronous assertion and synchronous release.
module egr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,                 // asynchronous, active low
  input  logic scan_mode,
  output logic rst                       // active high, released on clk
);

  logic meta_n;
  logic sync_n;

  // These are the only flops with an asynchronous reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Scan mode takes the reset straight from the pin so that the tester controls it
  assign rst = scan_mode ? ~rst_in_n : ~sync_n;

endmodule
