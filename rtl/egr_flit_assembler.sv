// Flit assembler with the flit start decision, marker and DLP insertion and the egress register.
module egr_flit_assembler
  import egr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // LINK LAYER
  input  logic         link_ready,
  input  logic         link_ack_valid,
  input  logic         link_ack_nak,
  input  logic [9:0]   link_ack_seq,

  // EGRESS
  output logic         egress_valid,
  output logic         egress_sof,
  output logic [255:0] egress_data,

  // DW ALIGNER
  input  logic         align_has_data,
  input  logic [255:0] align_data,
  input  logic [3:0]   align_ends,
  output logic         beat_take,
  output logic [3:0]   beat_slots,

  // TRACKER
  input  logic         marker_due,
  input  logic [4:0]   marker_count,
  input  logic [TRACKER_DEPTH*16-1:0] marker_list,
  output logic         new_flit_start,
  output logic         ended_valid,
  output logic [15:0]  ended_number,

  // REPLAY BUFFER
  output logic         ack_valid,
  output logic         ack_nak,
  output logic [9:0]   ack_seq,
  input  logic         replay_pending,
  input  logic         window_full,
  output logic         replay_start,
  output logic         flit_running,
  output logic         flit_replay,
  output logic [2:0]   flit_beat,
  output logic         write_valid,
  output logic [9:0]   newest_seq,
  output logic [255:0] write_data,
  input  logic [255:0] replay_rdata,

  // EVENTS
  output logic         ev_new_flit,
  output logic [4:0]   ev_markers,
  output logic         ev_replay_flit
);

  localparam int MARKER_LANES = TRACKER_DEPTH + 7;   // seven empty lanes below marker 0
  localparam int SHIFT_WIDTH = $clog2(TRACKER_DEPTH + 5);

  // LINK INPUT REGISTERS
  logic link_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready_q <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      link_ready_q <= link_ready;
      ack_valid <= link_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_nak <= link_ack_nak;
    ack_seq <= link_ack_seq;
  end

  // FLIT START DECISION
  // A flit is decided two cycles before its first beat reaches the pins, from link_ready
  // as it was at the pins one cycle earlier.
  logic running;
  logic [2:0] beat;
  logic replay_flit;
  logic start_ok;
  logic new_ok;

  assign start_ok = ~running & link_ready_q;
  assign new_ok = start_ok & ~replay_pending & ~window_full;
  assign replay_start = start_ok & replay_pending;
  assign new_flit_start = new_ok & (align_has_data | marker_due);

  // Without aligner data the beat takes nothing, so marker_due is left out of the take.
  assign beat_take = (running & ~replay_flit) | (new_ok & align_has_data);
  assign write_valid = (running & ~replay_flit) | new_flit_start;

  assign flit_running = running;
  assign flit_replay = replay_flit;
  assign flit_beat = beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      beat <= 3'd0;
      replay_flit <= 1'b0;
    end else begin
      if (new_flit_start | replay_start) begin
        running <= 1'b1;
        beat <= 3'd1;
        replay_flit <= replay_start;
      end else if (running) begin
        running <= beat != 3'd7;
        beat <= beat + 3'd1;
      end
    end
  end

  // SEQUENCE NUMBER
  logic [9:0] flit_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_seq <= 10'h3ff;
    end else if (new_flit_start) begin
      flit_seq <= flit_seq + 10'd1;
    end
  end

  assign newest_seq = flit_seq;

  // BEAT LAYOUT
  // Slots and marker lanes are prepared a cycle ahead for the next beat. Beats 0 and 1
  // always hold eight TLP DWs, so the stale marker_count of the start cycle does no harm.
  logic [2:0] next_beat;
  logic [5:0] first_marker_dw;
  logic signed [6:0] next_slot_span;
  logic [3:0] next_slots;
  logic [7:0] next_marker_mask;
  logic [SHIFT_WIDTH-1:0] next_marker_shift;
  logic [7:0] marker_mask;
  logic [SHIFT_WIDTH-1:0] marker_shift;

  assign next_beat = running ? beat + 3'd1 : 3'd0;
  assign first_marker_dw = 6'(FLIT_TLP_DW) - {1'b0, marker_count};
  assign next_slot_span = signed'({1'b0, first_marker_dw}) - signed'({1'b0, next_beat, 3'b000});

  always_comb begin
    if (next_slot_span < 7'sd0) begin
      next_slots = 4'd0;
    end else if (next_slot_span > 7'sd8) begin
      next_slots = 4'd8;
    end else begin
      next_slots = next_slot_span[3:0];
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_next_marker
    logic lane_below_dlp;

    assign lane_below_dlp = (next_beat != 3'd7) | (lane < 3);
    assign next_marker_mask[lane] = lane_below_dlp & (signed'(7'(lane)) >= next_slot_span);
  end

  assign next_marker_shift = (next_slot_span > 7'sd7) ? '0 : SHIFT_WIDTH'(7'sd7 - next_slot_span);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_slots <= 4'd8;
      marker_mask <= 8'd0;
      marker_shift <= '0;
    end else begin
      beat_slots <= next_slots;
      marker_mask <= next_marker_mask;
      marker_shift <= next_marker_shift;
    end
  end

  // MARKER WINDOW
  // Lane L of the beat takes marker (marker_shift + L - 7), by a barrel shift of 16, 8, 4,
  // 2 and 1 lanes over the list with seven empty lanes below it.
  logic [15:0] marker_lane [MARKER_LANES];
  logic [15:0] marker_by16 [MARKER_LANES];
  logic [15:0] marker_by8 [15];
  logic [15:0] marker_by4 [11];
  logic [15:0] marker_by2 [9];
  logic [15:0] marker_by1 [8];

  for (genvar lane = 0; lane < MARKER_LANES; lane++) begin : g_marker_lane
    if (lane < 7) begin : g_empty
      assign marker_lane[lane] = 16'd0;
    end else begin : g_marker
      assign marker_lane[lane] = marker_list[16*(lane-7) +: 16];
    end
  end

  for (genvar lane = 0; lane < MARKER_LANES; lane++) begin : g_marker16
    if (SHIFT_WIDTH < 5) begin : g_none
      assign marker_by16[lane] = marker_lane[lane];
    end else if (lane + 16 < MARKER_LANES) begin : g_shift
      assign marker_by16[lane] = marker_shift[SHIFT_WIDTH-1] ? marker_lane[lane + 16] : marker_lane[lane];
    end else begin : g_edge
      assign marker_by16[lane] = marker_shift[SHIFT_WIDTH-1] ? 16'd0 : marker_lane[lane];
    end
  end

  for (genvar lane = 0; lane < 15; lane++) begin : g_marker8
    if (lane + 8 < MARKER_LANES) begin : g_shift
      assign marker_by8[lane] = marker_shift[3] ? marker_by16[lane + 8] : marker_by16[lane];
    end else begin : g_edge
      assign marker_by8[lane] = marker_shift[3] ? 16'd0 : marker_by16[lane];
    end
  end

  for (genvar lane = 0; lane < 11; lane++) begin : g_marker4
    assign marker_by4[lane] = marker_shift[2] ? marker_by8[lane + 4] : marker_by8[lane];
  end

  for (genvar lane = 0; lane < 9; lane++) begin : g_marker2
    assign marker_by2[lane] = marker_shift[1] ? marker_by4[lane + 2] : marker_by4[lane];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_marker1
    assign marker_by1[lane] = marker_shift[0] ? marker_by2[lane + 1] : marker_by2[lane];
  end

  // BEAT DATA
  // The aligner zeroes every lane past the TLP slots, so markers and the DLP are ORed in.
  logic dlp_beat;
  logic [255:0] marker_data;
  logic [255:0] dlp_data;

  assign dlp_beat = beat == 3'd7;

  for (genvar lane = 0; lane < 8; lane++) begin : g_marker_data
    assign marker_data[32*lane +: 32] = marker_mask[lane] ? {MARKER_CODE, marker_by1[lane]} : 32'd0;
  end

  assign dlp_data[95:0] = 96'd0;
  assign dlp_data[111:96] = dlp_beat ? {1'b0, marker_count, flit_seq} : 16'd0;
  assign dlp_data[255:112] = 144'd0;

  assign write_data = align_data | marker_data | dlp_data;

  // ASSEMBLER REGISTER
  logic assembled_valid;
  logic assembled_sof;
  logic assembled_clk;
  logic [255:0] assembled_data;
  logic replay_read;
  logic replay_sof;

  // The bank may also load in a start cycle that a replay or a full window refuses. Its valid
  // bit stays exact, and the gate enable stays clear of the Ack and Nak decode.
  logic assembled_load;

  assign assembled_load = (running & ~replay_flit) | (start_ok & (align_has_data | marker_due));

  egr_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (assembled_load | rst),
    .test_enable (scan_en),
    .gated_clk   (assembled_clk)
  );

  always_ff @(posedge assembled_clk) begin
    assembled_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembled_valid <= 1'b0;
      assembled_sof <= 1'b0;
      replay_read <= 1'b0;
      replay_sof <= 1'b0;
    end else begin
      assembled_valid <= write_valid;
      assembled_sof <= new_flit_start;
      replay_read <= replay_start | (running & replay_flit);
      replay_sof <= replay_start;
    end
  end

  // EGRESS OUTPUT REGISTER
  // The data bank loads while a beat passes and once more after it, so it holds zero between flits.
  logic egress_clk;

  egr_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (assembled_valid | replay_read | egress_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_data <= ({256{assembled_valid}} & assembled_data) | ({256{replay_read}} & replay_rdata);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_valid <= 1'b0;
      egress_sof <= 1'b0;
    end else begin
      egress_valid <= assembled_valid | replay_read;
      egress_sof <= (assembled_valid & assembled_sof) | (replay_read & replay_sof);
    end
  end

  // TLP ENDS
  // TLP numbers run consecutively in admission order from 0, so the latest ended number
  // starts one below 0 and steps by the ends in each taken beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      ended_valid <= 1'b0;
      ended_number <= 16'hffff;
    end else if (beat_take) begin
      ended_valid <= ended_valid | (align_ends != 4'd0);
      ended_number <= ended_number + {12'd0, align_ends};
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_new_flit <= 1'b0;
      ev_markers <= 5'd0;
      ev_replay_flit <= 1'b0;
    end else begin
      ev_new_flit <= new_flit_start;
      ev_markers <= (running & ~replay_flit & (beat == 3'd1)) ? marker_count : 5'd0;
      ev_replay_flit <= replay_start;
    end
  end

endmodule
