// Register port capture qualified by a copy of the core reset that rst_core_n asserts at once.
module reset_qualifier_async_copy (
  input  logic       clk_reg,
  input  logic       rst_reg_n,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       reg_req,
  input  logic       core_ack,
  input  logic [3:0] core_rdata,
  output logic       reg_ack,
  output logic [3:0] reg_rdata
);

  logic reg_meta_n;
  logic reg_sync_n;
  logic core_meta_n;
  logic core_sync_n;
  logic capture;
  logic rdata_clk;

  // OWN RESET
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_meta_n <= 1'b0;
      reg_sync_n <= 1'b0;
    end else begin
      reg_meta_n <= 1'b1;
      reg_sync_n <= reg_meta_n;
    end
  end

  // CORE RESET COPY
  always_ff @(posedge clk_reg or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_meta_n <= 1'b0;
      core_sync_n <= 1'b0;
    end else begin
      core_meta_n <= 1'b1;
      core_sync_n <= core_meta_n;
    end
  end

  // CAPTURE
  assign capture = reg_req & ~reg_ack & core_ack & core_sync_n;

  always_ff @(posedge clk_reg) begin
    if (!reg_sync_n) begin
      reg_ack <= 1'b0;
    end else if (capture) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The read data takes the qualifier through its clock gate alone
  ICGx1_ASAP7_75t_R u_rdata_gate (
    .CLK  (clk_reg),
    .ENA  (capture),
    .SE   (scan_en),
    .GCLK (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

endmodule
