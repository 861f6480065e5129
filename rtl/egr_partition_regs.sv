// Configuration bus slave of one partition with its status registers and event counters.
module egr_partition_regs
  import egr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CONFIGURATION BUS
  input  logic        cfg_in_valid,
  input  logic [7:0]  cfg_in_data,
  output logic        cfg_out_valid,
  output logic [7:0]  cfg_out_data,

  // EVENTS
  input  logic        ev_new_flit,
  input  logic [4:0]  ev_markers,
  input  logic        ev_replay_flit,
  input  logic        ev_drop,

  // STATUS
  input  logic [4:0]  tracker_used,
  input  logic [23:0] credit_hdr,                 // 8 bits per class, P from bit 0
  input  logic [35:0] credit_data                 // 12 bits per class, P from bit 0
);

  // REGISTER MAP, IN WORDS
  localparam logic [5:0] WORD_CAPS = 6'h00;
  localparam logic [5:0] WORD_SCRATCH = 6'h01;
  localparam logic [5:0] WORD_FLIT_COUNT = 6'h02;
  localparam logic [5:0] WORD_MARKER_COUNT = 6'h03;
  localparam logic [5:0] WORD_REPLAY_COUNT = 6'h04;
  localparam logic [5:0] WORD_DROP_COUNT = 6'h05;
  localparam logic [5:0] WORD_TRACKER_USED = 6'h06;
  localparam logic [5:0] WORD_CREDIT_P = 6'h08;
  localparam logic [5:0] WORD_CREDIT_NP = 6'h09;
  localparam logic [5:0] WORD_CREDIT_CPL = 6'h0A;

  localparam int STAGING_BEATS = P_REGION_BEATS + NP_REGION_BEATS + CPL_REGION_BEATS;
  localparam logic [31:0] CAPS_VALUE = {8'(TRACKER_DEPTH), 8'(REPLAY_FLITS), 16'(STAGING_BEATS)};

  logic        in_valid;
  logic [7:0]  in_data;
  logic        header;
  logic        write_phase;
  logic [1:0]  byte_count;
  logic [5:0]  word;
  logic [23:0] write_low;
  logic        write_strobe;
  logic [31:0] write_value;
  logic [31:0] read_value;
  logic        answer_load;
  logic        answer_valid;
  logic [1:0]  answer_count;
  logic [31:0] answer;
  logic        scratch_write;
  logic        scratch_enable;
  logic        scratch_clk;
  logic [31:0] scratch;
  logic [31:0] flit_count;
  logic [31:0] marker_count;
  logic [31:0] replay_count;
  logic [31:0] drop_count;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= cfg_in_data;
  end

  // REQUEST FRAME
  // Byte 0 is {write, 0, word}; a write then brings four data bytes, least significant first.
  assign header = in_valid & ~write_phase;
  assign write_strobe = in_valid & write_phase & (byte_count == 2'd3);
  assign write_value = {in_data, write_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_phase <= 1'b0;
      byte_count <= 2'd0;
    end else if (header) begin
      write_phase <= in_data[7];
      byte_count <= 2'd0;
    end else if (in_valid) begin
      write_phase <= (byte_count != 2'd3);
      byte_count <= byte_count + 2'd1;
    end
  end

  // The header shifts through as well and has left by the last data byte
  always_ff @(posedge clk) begin
    if (header) begin
      word <= in_data[5:0];
    end
    if (in_valid) begin
      write_low <= {in_data, write_low[23:8]};
    end
  end

  // READ SELECT
  always_comb begin
    case (in_data[5:0])
      WORD_CAPS:         read_value = CAPS_VALUE;
      WORD_SCRATCH:      read_value = scratch;
      WORD_FLIT_COUNT:   read_value = flit_count;
      WORD_MARKER_COUNT: read_value = marker_count;
      WORD_REPLAY_COUNT: read_value = replay_count;
      WORD_DROP_COUNT:   read_value = drop_count;
      WORD_TRACKER_USED: read_value = {27'd0, tracker_used};
      WORD_CREDIT_P:     read_value = {8'd0, credit_hdr[7:0], 4'd0, credit_data[11:0]};
      WORD_CREDIT_NP:    read_value = {8'd0, credit_hdr[15:8], 4'd0, credit_data[23:12]};
      WORD_CREDIT_CPL:   read_value = {8'd0, credit_hdr[23:16], 4'd0, credit_data[35:24]};
      default:           read_value = 32'd0;
    endcase
  end

  // ANSWER
  // Four bytes follow a read header or the last byte of a write. The answer shifts out
  // zeros behind it, so the data is zero whenever valid is low, as the band's OR needs.
  assign answer_load = (header & ~in_data[7]) | write_strobe;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_valid <= 1'b0;
      answer_count <= 2'd0;
      answer <= 32'd0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
      answer_count <= 2'd0;
      answer <= write_phase ? 32'd0 : read_value;
    end else if (answer_valid) begin
      answer_valid <= (answer_count != 2'd3);
      answer_count <= answer_count + 2'd1;
      answer <= {8'd0, answer[31:8]};
    end
  end

  assign cfg_out_valid = answer_valid;
  assign cfg_out_data = answer[7:0];

  // SCRATCH
  assign scratch_write = write_strobe & (word == WORD_SCRATCH);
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
      scratch <= write_value;
    end
  end

  // EVENT COUNTERS
  egr_event_counter u_flit_counter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   ({5'd0, ev_new_flit}),
    .write       (write_strobe & (word == WORD_FLIT_COUNT)),
    .write_value (write_value),
    .count       (flit_count)
  );

  egr_event_counter u_marker_counter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   ({1'b0, ev_markers}),
    .write       (write_strobe & (word == WORD_MARKER_COUNT)),
    .write_value (write_value),
    .count       (marker_count)
  );

  egr_event_counter u_replay_counter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   ({5'd0, ev_replay_flit}),
    .write       (write_strobe & (word == WORD_REPLAY_COUNT)),
    .write_value (write_value),
    .count       (replay_count)
  );

  egr_event_counter u_drop_counter (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .increment   ({5'd0, ev_drop}),
    .write       (write_strobe & (word == WORD_DROP_COUNT)),
    .write_value (write_value),
    .count       (drop_count)
  );

endmodule
