// Registers of the top level: identification, scratch and the failing verdict count.
module egr_top_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ACCESS
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_value,

  // FAILING VERDICT LANES FROM THE PIN REGISTER
  input  logic [31:0] fail_lanes
);

  // REGISTER MAP, IN WORDS
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SCRATCH = 10'h001;
  localparam logic [9:0] WORD_VERDICT_FAIL_COUNT = 10'h002;

  localparam logic [31:0] ID_VALUE = 32'h4547_5231;

  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 8;

  logic        scratch_write;
  logic        scratch_enable;
  logic        scratch_clk;
  logic [31:0] scratch;
  logic [3:0]  group_fails [GROUPS];
  logic [3:0]  group_count [GROUPS];
  logic [5:0]  fail_total;
  logic [31:0] verdict_fail_count;

  // SCRATCH
  assign scratch_write = access_valid & access_write & (access_word == WORD_SCRATCH);
  assign scratch_enable = scratch_write | rst;

  egr_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (scratch_enable),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else begin
      scratch <= access_wdata;
    end
  end

  // FAILING LANE COUNT
  // The 32-lane count is split over two registered steps to keep the counter add short.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_fails[group] = 4'd0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        group_fails[group] = group_fails[group] + 4'(fail_lanes[group*GROUP_LANES + lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] <= group_fails[group];
    end
    fail_total <= 6'(group_count[0]) + 6'(group_count[1]) + 6'(group_count[2]) + 6'(group_count[3]);
  end

  egr_event_counter u_verdict_fail_counter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   (fail_total),
    .write       (access_valid & access_write & (access_word == WORD_VERDICT_FAIL_COUNT)),
    .write_value (access_wdata),
    .count       (verdict_fail_count)
  );

  // READ SELECT
  always_comb begin
    case (access_word)
      WORD_ID:                 read_value = ID_VALUE;
      WORD_SCRATCH:            read_value = scratch;
      WORD_VERDICT_FAIL_COUNT: read_value = verdict_fail_count;
      default:                 read_value = 32'd0;
    endcase
  end

endmodule
