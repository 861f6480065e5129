// Configuration bus along the band, with one register stage above each partition.
module egr_cfg_band (
  input  logic        clk,
  input  logic        rst,

  // WEST END
  input  logic        frame_valid,
  input  logic [2:0]  frame_target,
  input  logic [7:0]  frame_data,
  output logic        answer_valid,
  output logic [7:0]  answer_data,

  // PARTITIONS
  output logic [7:0]  cfg_in_valid,
  output logic [63:0] cfg_in_data,
  input  logic [7:0]  cfg_out_valid,
  input  logic [63:0] cfg_out_data
);

  localparam int COLUMNS = 8;

  logic       request_valid [COLUMNS];
  logic [2:0] request_target [COLUMNS];
  logic [7:0] request_data [COLUMNS];
  logic       return_valid [COLUMNS];
  logic [7:0] return_data [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic       previous_valid;
    logic [2:0] previous_target;
    logic [7:0] previous_data;
    logic       upstream_valid;
    logic [7:0] upstream_data;

    // REQUEST, WEST TO EAST
    if (column == 0) begin : g_first
      assign previous_valid = frame_valid;
      assign previous_target = frame_target;
      assign previous_data = frame_data;
    end else begin : g_next
      assign previous_valid = request_valid[column-1];
      assign previous_target = request_target[column-1];
      assign previous_data = request_data[column-1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_valid[column] <= 1'b0;
      end else begin
        request_valid[column] <= previous_valid;
      end
    end

    always_ff @(posedge clk) begin
      request_target[column] <= previous_target;
      request_data[column] <= previous_data;
    end

    assign cfg_in_valid[column] = request_valid[column] & (request_target[column] == 3'(column));
    assign cfg_in_data[8*column +: 8] = request_data[column];

    // ANSWER, EAST TO WEST
    // Only the addressed partition answers, and the others hold zero, so the answers are ORed.
    if (column == COLUMNS - 1) begin : g_last
      assign upstream_valid = 1'b0;
      assign upstream_data = 8'd0;
    end else begin : g_inner
      assign upstream_valid = return_valid[column+1];
      assign upstream_data = return_data[column+1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        return_valid[column] <= 1'b0;
      end else begin
        return_valid[column] <= cfg_out_valid[column] | upstream_valid;
      end
    end

    always_ff @(posedge clk) begin
      return_data[column] <= cfg_out_data[8*column +: 8] | upstream_data;
    end
  end

  assign answer_valid = return_valid[0];
  assign answer_data = return_data[0];

endmodule
