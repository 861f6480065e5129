// Replay memory of 32 flits over four single-port 256x64 SRAMs, one per 64-bit lane.
module egr_replay_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  localparam int LANES = 4;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    fakeram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata[64*lane +: 64]),
      .rd_out  (rdata[64*lane +: 64])
    );
  end

endmodule
