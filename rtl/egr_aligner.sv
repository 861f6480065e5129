// DW aligner that packs the staged TLP beats into the TLP slots of the flit beats.
module egr_aligner
  import egr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // STAGING READ STREAM
  input  logic         stage_rd_valid,
  input  logic         stage_rd_first,
  input  logic         stage_rd_last,
  input  logic [3:0]   stage_rd_dws,
  input  logic [15:0]  stage_rd_number,
  input  logic [255:0] stage_rdata,
  output logic         align_ready,

  // FLIT ASSEMBLER
  input  logic         beat_take,              // a new flit takes the offered beat
  input  logic [3:0]   beat_slots,             // TLP slots of that beat
  output logic         align_has_data,
  output logic [255:0] align_data,
  output logic [3:0]   align_ends              // TLPs that end in the offered beat
);

  localparam int LANES = 16;
  localparam int SKID_DEPTH = 3;

  // The stream is packed by position and count alone. TLP numbers are consecutive in
  // the stream, so the assembler counts TLP ends and needs neither of these.
  logic unused_stream;
  assign unused_stream = stage_rd_first ^ (^stage_rd_number);

  // READ SIDE BAND, IN STEP WITH RDATA
  logic       land_valid;
  logic       land_last;
  logic [3:0] land_dws;

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= stage_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_last <= stage_rd_last;
    land_dws <= stage_rd_dws;
  end

  // SKID QUEUE
  // Entry 0 to 2 in rotation. The aligner input register is whichever entry is at the head.
  logic [255:0] skid_data [SKID_DEPTH];
  logic [3:0]   skid_dws [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic [1:0]   skid_write;
  logic [1:0]   skid_read;
  logic [1:0]   skid_count;

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic entry_load;
    logic entry_clk;
    logic [255:0] entry_data;
    logic [3:0]   entry_dws;
    logic         entry_last;

    assign entry_load = land_valid & (skid_write == 2'(entry));

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= stage_rdata;
      entry_dws <= land_dws;
      entry_last <= land_last;
    end

    assign skid_data[entry] = entry_data;
    assign skid_dws[entry] = entry_dws;
    assign skid_last[entry] = entry_last;
  end

  // HEAD OF THE SKID QUEUE
  logic         head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_dws;
  logic         head_last;

  assign head_valid = skid_count != 2'd0;

  always_comb begin
    case (skid_read)
      2'd1: begin
        head_data = skid_data[1];
        head_dws = skid_dws[1];
        head_last = skid_last[1];
      end
      2'd2: begin
        head_data = skid_data[2];
        head_dws = skid_dws[2];
        head_last = skid_last[2];
      end
      default: begin
        head_data = skid_data[0];
        head_dws = skid_dws[0];
        head_last = skid_last[0];
      end
    endcase
  end

  // WINDOW STATE
  // Sixteen DW lanes used as a ring. Valid DWs run from read_pointer for fill lanes,
  // and the next beat is written at write_pointer.
  logic [31:0]      lane_data [LANES];
  logic [LANES-1:0] lane_end;
  logic [3:0]       read_pointer;
  logic [3:0]       write_pointer;
  logic [4:0]       fill;

  // LANES OFFERED TO THE ASSEMBLER
  logic [7:0] offer_mask;
  logic [4:0] take_count;

  for (genvar lane = 0; lane < 8; lane++) begin : g_mask
    assign offer_mask[lane] = (4'(lane) < beat_slots) & (5'(lane) < fill);
  end

  assign take_count = (fill < {1'b0, beat_slots}) ? fill : {1'b0, beat_slots};

  // READ ROTATE
  // Output lane L is ring lane (read_pointer + L) mod 16. Each of ring lanes i and i+8 is
  // first folded into lane i by the upper pointer bit, then eight lanes rotate by the low bits.
  logic [31:0] fold_data [8];
  logic        fold_end [8];
  logic [31:0] read_by1 [8];
  logic [31:0] read_by2 [8];
  logic [31:0] read_by4 [8];
  logic        end_by1 [8];
  logic        end_by2 [8];
  logic        end_by4 [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_fold
    logic upper;

    if (lane == 7) begin : g_last
      assign upper = read_pointer[3];
    end else begin : g_rest
      assign upper = read_pointer[3] ^ (3'(lane) < read_pointer[2:0]);
    end

    assign fold_data[lane] = upper ? lane_data[lane + 8] : lane_data[lane];
    assign fold_end[lane] = upper ? lane_end[lane + 8] : lane_end[lane];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_read_rotate
    assign read_by1[lane] = read_pointer[0] ? fold_data[(lane + 1) % 8] : fold_data[lane];
    assign read_by2[lane] = read_pointer[1] ? read_by1[(lane + 2) % 8] : read_by1[lane];
    assign read_by4[lane] = read_pointer[2] ? read_by2[(lane + 4) % 8] : read_by2[lane];
    assign end_by1[lane] = read_pointer[0] ? fold_end[(lane + 1) % 8] : fold_end[lane];
    assign end_by2[lane] = read_pointer[1] ? end_by1[(lane + 2) % 8] : end_by1[lane];
    assign end_by4[lane] = read_pointer[2] ? end_by2[(lane + 4) % 8] : end_by2[lane];
  end

  // OFFERED BEAT
  logic [7:0] offer_end;

  for (genvar lane = 0; lane < 8; lane++) begin : g_offer
    assign align_data[32*lane +: 32] = offer_mask[lane] ? read_by4[lane] : 32'd0;
    assign offer_end[lane] = offer_mask[lane] & end_by4[lane];
  end

  always_comb begin
    align_ends = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      align_ends = align_ends + {3'd0, offer_end[lane]};
    end
  end

  assign align_has_data = fill != 5'd0;

  // MERGE DECISION
  // Both outcomes of beat_take are prepared, so the late take only picks one of them.
  logic [4:0] fill_taken;
  logic [5:0] need_taken;
  logic [5:0] need_held;
  logic       merge_taken;
  logic       merge_held;
  logic       merge;
  logic [4:0] fill_next_taken;
  logic [4:0] fill_next_held;

  assign fill_taken = fill - take_count;
  assign need_taken = {1'b0, fill_taken} + {2'd0, head_dws};
  assign need_held = {1'b0, fill} + {2'd0, head_dws};
  assign merge_taken = head_valid & (need_taken <= 6'd16);
  assign merge_held = head_valid & (need_held <= 6'd16);
  assign merge = beat_take ? merge_taken : merge_held;
  assign fill_next_taken = merge_taken ? need_taken[4:0] : fill_taken;
  assign fill_next_held = merge_held ? need_held[4:0] : fill;

  // WRITE ROTATE
  // A beat written at write_pointer covers ring lanes write_pointer to write_pointer + 7, so
  // ring lane l takes head DW (l - write_pointer) mod 8. One rotate of eight lanes serves
  // both halves of the ring, and the lane enables choose the half.
  logic [31:0] head_lane [8];
  logic [31:0] write_by1 [8];
  logic [31:0] write_by2 [8];
  logic [31:0] write_by4 [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_write_rotate
    assign head_lane[lane] = head_data[32*lane +: 32];
    assign write_by1[lane] = write_pointer[0] ? head_lane[(lane + 7) % 8] : head_lane[lane];
    assign write_by2[lane] = write_pointer[1] ? write_by1[(lane + 6) % 8] : write_by1[lane];
    assign write_by4[lane] = write_pointer[2] ? write_by2[(lane + 4) % 8] : write_by2[lane];
  end

  // WINDOW LANES
  logic [3:0] last_offset;

  assign last_offset = head_dws - 4'd1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  offset;
    logic        lane_hit;
    logic        lane_load;
    logic        lane_clk;
    logic [31:0] data_q;
    logic        end_q;

    assign offset = 4'(lane) - write_pointer;
    assign lane_hit = offset < head_dws;
    assign lane_load = merge & lane_hit;

    egr_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load | rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data_q <= write_by4[lane % 8];
      end_q <= head_last & (offset == last_offset);
    end

    assign lane_data[lane] = data_q;
    assign lane_end[lane] = end_q;
  end

  // POINTERS AND FILL
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      fill <= 5'd0;
    end else begin
      if (beat_take) begin
        read_pointer <= read_pointer + take_count[3:0];
        fill <= fill_next_taken;
      end else begin
        fill <= fill_next_held;
      end
      if (merge) begin
        write_pointer <= write_pointer + head_dws;
      end
    end
  end

  // SKID POINTERS AND READY
  // Ready allows a read only while the queue can take it and the read of the cycle before,
  // so the two beats in flight behind a falling ready always have a place.
  logic [1:0] skid_count_next;

  always_comb begin
    skid_count_next = skid_count;
    if (land_valid & ~merge) begin
      skid_count_next = skid_count + 2'd1;
    end
    if (~land_valid & merge) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 2'd0;
      align_ready <= 1'b0;
    end else begin
      if (land_valid) begin
        skid_write <= (skid_write == 2'd2) ? 2'd0 : skid_write + 2'd1;
      end
      if (merge) begin
        skid_read <= (skid_read == 2'd2) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count_next;
      align_ready <= ({1'b0, skid_count_next} + {2'd0, stage_rd_valid}) <= 3'd2;
    end
  end

endmodule
