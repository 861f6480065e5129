// Credit-release aggregation of the eight partitions, summed per ingress port and class.
module egr_release_sum (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // RELEASE RECORDS, PER PARTITION
  input  logic [7:0]   release_valid,
  input  logic [39:0]  release_port,
  input  logic [15:0]  release_class,
  input  logic [39:0]  release_data,

  // PER INGRESS PORT AND CLASS
  output logic [383:0] credit_release_hdr,
  output logic [767:0] credit_release_data
);

  localparam int COLUMNS = 8;

  logic [7:0]  record_valid;
  logic [39:0] record_port;
  logic [15:0] record_class;
  logic [39:0] record_data;
  logic [15:0] local_port;

  // RECORD REGISTER ABOVE EACH PARTITION
  for (genvar column = 0; column < COLUMNS; column++) begin : g_record
    always_ff @(posedge clk) begin
      if (rst) begin
        record_valid[column] <= 1'b0;
      end else begin
        record_valid[column] <= release_valid[column];
      end
    end

    always_ff @(posedge clk) begin
      record_port[5*column +: 5] <= release_port[5*column +: 5];
      record_class[2*column +: 2] <= release_class[2*column +: 2];
      record_data[5*column +: 5] <= release_data[5*column +: 5];
    end

    assign local_port[2*column +: 2] = record_port[5*column +: 2];
  end

  // SUMS ABOVE EACH PARTITION
  // Column c serves ingress ports 4c to 4c+3, whose pins lie above partition c.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [7:0] column_valid;

    for (genvar record = 0; record < COLUMNS; record++) begin : g_select
      assign column_valid[record] = record_valid[record] & (record_port[5*record+2 +: 3] == 3'(column));
    end

    egr_release_column u_column (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .record_valid (column_valid),
      .record_port  (local_port),
      .record_class (record_class),
      .record_data  (record_data),
      .hdr_count    (credit_release_hdr[48*column +: 48]),
      .data_sum     (credit_release_data[96*column +: 96])
    );
  end

endmodule
