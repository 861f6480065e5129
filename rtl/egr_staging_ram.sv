// Staging memory of 128 beats, banked by depth over eight 64x64 register files.
module egr_staging_ram (
  input  logic         clk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [255:0] wdata,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [255:0] rdata
);

  localparam int LANES = 4;
  localparam int BANKS = 2;

  logic [255:0] bank_rdata [BANKS];
  logic         read_bank;

  // MACROS, LANE BY BANK
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_wen;
    logic bank_ren;

    assign bank_wen = wen & (waddr[6] == bank[0]);
    assign bank_ren = ren & (raddr[6] == bank[0]);

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      fakeregfile_64x64 u_regfile (
        .wclk      (clk),
        .wen_in    (bank_wen),
        .waddr_in  (waddr[5:0]),
        .wdata_in  (wdata[64*lane +: 64]),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (bank_ren),
        .raddr_in  (raddr[5:0]),
        .rdata_out (bank_rdata[bank][64*lane +: 64])
      );
    end
  end

  // BANK SELECT
  // The select is taken with the read, so the output stays on the bank that was read
  // until the next read, as the macro outputs do.
  always_ff @(posedge clk) begin
    if (ren) begin
      read_bank <= raddr[6];
    end
  end

  assign rdata = read_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
