// Wrapping 32-bit event counter that a register write can load.
module egr_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  increment,
  input  logic        write,
  input  logic [31:0] write_value,
  output logic [31:0] count
);

  logic counter_enable;
  logic counter_clk;

  assign counter_enable = rst | write | (increment != 6'd0);

  egr_clock_gate u_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  // A write wins over a count in the same cycle
  always_ff @(posedge counter_clk) begin
    if (rst) begin
      count <= 32'd0;
    end else if (write) begin
      count <= write_value;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
