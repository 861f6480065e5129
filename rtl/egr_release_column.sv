// Credit-release sums for the four ingress ports above one partition column.
module egr_release_column (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // BROADCAST RECORDS, ONE PER PARTITION
  input  logic [7:0]  record_valid,             // valid and for an ingress port of this column
  input  logic [15:0] record_port,              // ingress port within the column
  input  logic [15:0] record_class,
  input  logic [39:0] record_data,

  // PER INGRESS PORT AND CLASS, PORT MAJOR
  output logic [47:0] hdr_count,
  output logic [95:0] data_sum
);

  localparam int RECORDS = 8;
  localparam int CLASSES = 3;
  localparam int SUMS = 4 * CLASSES;

  logic [RECORDS-1:0] match [SUMS];
  logic [RECORDS-1:0] match_q [SUMS];
  logic               data_enable;
  logic               data_clk;
  logic [39:0]        data_q;
  logic [4:0]         masked [SUMS][RECORDS];

  // DECODE AND BROADCAST REGISTER
  // The records arrive from as far as the other end of the band, so they are taken again
  // here. They are taken already decoded to one bit per port and class, which keeps the
  // decode out of the cycle of the sums.
  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      for (int record = 0; record < RECORDS; record++) begin
        match[sum][record] = record_valid[record] & (record_port[2*record +: 2] == 2'(sum / CLASSES)) & (record_class[2*record +: 2] == 2'(sum % CLASSES));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sum = 0; sum < SUMS; sum++) begin
      if (rst) begin
        match_q[sum] <= '0;
      end else begin
        match_q[sum] <= match[sum];
      end
    end
  end

  // Every column keeps its own copy of the data, loaded only when one of its ports releases
  assign data_enable = (record_valid != 8'd0);

  egr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= record_data;
  end

  // SUMS
  always_comb begin
    for (int sum = 0; sum < SUMS; sum++) begin
      for (int record = 0; record < RECORDS; record++) begin
        masked[sum][record] = match_q[sum][record] ? data_q[5*record +: 5] : 5'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sum = 0; sum < SUMS; sum++) begin
      hdr_count[4*sum +: 4] <= 4'(match_q[sum][0]) + 4'(match_q[sum][1]) + 4'(match_q[sum][2]) + 4'(match_q[sum][3]) + 4'(match_q[sum][4]) + 4'(match_q[sum][5]) + 4'(match_q[sum][6]) + 4'(match_q[sum][7]);
      data_sum[8*sum +: 8] <= 8'(masked[sum][0]) + 8'(masked[sum][1]) + 8'(masked[sum][2]) + 8'(masked[sum][3]) + 8'(masked[sum][4]) + 8'(masked[sum][5]) + 8'(masked[sum][6]) + 8'(masked[sum][7]);
    end
  end

endmodule
