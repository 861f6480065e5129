// In-flight TLP tracker: verdict register and match, Flit Marker selection and credit rollback.
module egr_tracker
  import egr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // VERDICT BUS
  input  logic [INGRESS_PORTS-1:0]         verdict_in_valid,
  input  logic [INGRESS_PORTS-1:0]         verdict_in_fail,
  input  logic [INGRESS_PORTS*10-1:0]      verdict_in_seq,

  // ALLOCATION
  input  logic                             alloc_valid,
  input  logic [4:0]                       alloc_port,
  input  logic [9:0]                       alloc_seq,
  input  logic [1:0]                       alloc_class,
  input  logic [SLOT_WIDTH-1:0]            alloc_slot,
  input  logic [4:0]                       alloc_credits,

  // QUEUE HEADS AND CREDIT GATE EVENTS
  input  logic [3*SLOT_WIDTH-1:0]          head_slot,
  input  logic                             event_valid,
  input  logic                             event_drop,
  input  logic [1:0]                       event_class,
  input  logic [SLOT_WIDTH-1:0]            event_slot,
  input  logic [15:0]                      event_number,
  output logic [2:0]                       head_failed,

  // FLIT MARKERS
  input  logic                             ended_valid,
  input  logic [15:0]                      ended_number,
  input  logic                             beat_take,
  input  logic [3:0]                       beat_ends,
  input  logic                             new_flit_start,
  output logic                             marker_due,
  output logic [4:0]                       marker_count,
  output logic [TRACKER_DEPTH*16-1:0]      marker_list,

  // CREDIT ROLLBACK, CLASS c IN FIELD c
  output logic [3*ROLLBACK_HDR_WIDTH-1:0]  rollback_hdr,
  output logic [3*ROLLBACK_DATA_WIDTH-1:0] rollback_data,

  // STATUS
  output logic [4:0]                       tracker_used
);

  localparam int CLASSES = 3;
  localparam int DEPTH = TRACKER_DEPTH;
  localparam int INDEX_WIDTH = TRACKER_INDEX_WIDTH;
  localparam int STAGES = $clog2(DEPTH);
  localparam int LOW_COUNT = (DEPTH + 1) / 2;
  localparam int HIGH_COUNT = DEPTH - LOW_COUNT;
  localparam int HALF_HDR_WIDTH = $clog2(LOW_COUNT + 1);
  localparam int HALF_DATA_WIDTH = $clog2(LOW_COUNT * MAX_DATA_CREDITS + 1);
  localparam int GROUP = 4;
  localparam int GROUPS = (DEPTH + GROUP - 1) / GROUP;

  // VERDICT REGISTER
  logic [INGRESS_PORTS-1:0]     verdict_valid;
  logic [INGRESS_PORTS-1:0]     verdict_fail;
  logic [9:0]                   verdict_seq [INGRESS_PORTS];

  // ENTRIES
  logic [DEPTH-1:0]             entry_valid;
  logic [DEPTH-1:0]             entry_failed;
  logic [DEPTH-1:0]             entry_admitted;
  logic [DEPTH-1:0]             entry_ended;
  logic [DEPTH-1:0]             entry_marked;
  logic [1:0]                   entry_age [DEPTH];
  logic [4:0]                   entry_port [DEPTH];
  logic [9:0]                   entry_seq [DEPTH];
  logic [1:0]                   entry_class [DEPTH];
  logic [SLOT_WIDTH-1:0]        entry_slot [DEPTH];
  logic [4:0]                   entry_credits [DEPTH];
  logic [15:0]                  entry_number [DEPTH];

  logic [DEPTH-1:0]             alloc_pick;
  logic                         alloc_found;
  logic [DEPTH-1:0]             pass_hit;
  logic [DEPTH-1:0]             fail_hit;
  logic [DEPTH-1:0]             admit_hit;
  logic [DEPTH-1:0]             dropped_early;
  logic [DEPTH-1:0]             ended_if_held;
  logic [DEPTH-1:0]             ended_if_taken;
  logic                         beat_taken;
  logic [DEPTH-1:0]             eligible;
  logic [DEPTH-1:0]             failed_next;
  logic [DEPTH-1:0]             at_head;
  logic [DEPTH-1:0]             after_head;

  // HEAD VERDICTS
  logic [DESCRIPTOR_DEPTH-1:0]  drop_flag [CLASSES];
  logic [SLOT_WIDTH-1:0]        head_slot_of [CLASSES];
  logic [CLASSES-1:0]           current_failed;
  logic [CLASSES-1:0]           next_failed;
  logic [DEPTH-1:0]             current_failed_by_class [CLASSES];
  logic [DEPTH-1:0]             next_failed_by_class [CLASSES];

  // MARKER SET
  logic [4:0]                   eligible_count;
  logic                         phase_count;
  logic                         phase_compact;
  logic                         phase_sum;
  logic                         phase_free;
  logic [INDEX_WIDTH-1:0]       zero_count [DEPTH];
  logic [INDEX_WIDTH-1:0]       zero_count_next [DEPTH];
  logic [INDEX_WIDTH-1:0]       group_base;
  logic [INDEX_WIDTH-1:0]       group_local;
  logic                         count_clk;
  logic                         list_enable;
  logic                         list_clk;

  // ROLLBACK
  logic [DEPTH*5-1:0]           rollback_values [CLASSES];
  logic [DEPTH-1:0]             rollback_flags [CLASSES];
  logic [HALF_DATA_WIDTH-1:0]   low_data_next [CLASSES];
  logic [HALF_DATA_WIDTH-1:0]   high_data_next [CLASSES];
  logic [HALF_HDR_WIDTH-1:0]    low_hdr_next [CLASSES];
  logic [HALF_HDR_WIDTH-1:0]    high_hdr_next [CLASSES];
  logic [HALF_DATA_WIDTH-1:0]   low_data [CLASSES];
  logic [HALF_DATA_WIDTH-1:0]   high_data [CLASSES];
  logic [HALF_HDR_WIDTH-1:0]    low_hdr [CLASSES];
  logic [HALF_HDR_WIDTH-1:0]    high_hdr [CLASSES];

  logic [4:0]                   valid_count;

  // VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      verdict_valid <= '0;
    end else begin
      verdict_valid <= verdict_in_valid;
    end
  end

  for (genvar lane = 0; lane < INGRESS_PORTS; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      verdict_seq[lane] <= verdict_in_seq[lane*10 +: 10];
    end
  end

  always_ff @(posedge clk) begin
    verdict_fail <= verdict_in_fail;
  end

  logic unused_ended_high;

  assign unused_ended_high = ^ended_number[15:8];

  // ALLOCATION
  // The input port raises alloc_valid only when an entry is free.
  always_comb begin
    alloc_found = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      alloc_pick[e] = alloc_valid & ~entry_valid[e] & ~alloc_found;
      alloc_found = alloc_found | ~entry_valid[e];
    end
  end

  // ENDS IN THE OFFERED BEAT
  logic [8:1] ends_at_least;

  for (genvar count = 1; count <= 8; count++) begin : g_ends
    assign ends_at_least[count] = beat_ends >= 4'(count);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= beat_take;
    end
  end

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        lane_valid;
    logic        lane_fail;
    logic [9:0]  lane_seq;
    logic        hit;
    logic        owner;
    logic        alloc_clk;
    logic        number_clk;
    logic [4:0]  port_field;
    logic [9:0]  seq_field;
    logic [1:0]  class_field;
    logic [SLOT_WIDTH-1:0] slot_field;
    logic [4:0]  credits_field;
    logic [15:0] number_field;

    // Verdict match
    // The lane is picked by a decoded select and an AND-OR, which maps smaller than a
    // 32:1 multiplexer tree per bit.
    logic [INGRESS_PORTS-1:0] lane_select;

    for (genvar lane = 0; lane < INGRESS_PORTS; lane++) begin : g_lane_select
      assign lane_select[lane] = entry_port[e] == 5'(lane);
    end

    always_comb begin
      lane_valid = 1'b0;
      lane_fail = 1'b0;
      lane_seq = 10'd0;
      for (int lane = 0; lane < INGRESS_PORTS; lane++) begin
        lane_valid = lane_valid | (lane_select[lane] & verdict_valid[lane]);
        lane_fail = lane_fail | (lane_select[lane] & verdict_fail[lane]);
        lane_seq = lane_seq | ({10{lane_select[lane]}} & verdict_seq[lane]);
      end
    end
    assign hit = entry_valid[e] & ~entry_failed[e] & lane_valid & (lane_seq == entry_seq[e]);
    assign pass_hit[e] = hit & ~lane_fail;
    assign fail_hit[e] = hit & lane_fail;

    // Admission of the descriptor that owns the entry
    assign owner = event_valid & entry_valid[e] & ~entry_admitted[e] & (entry_class[e] == event_class) & (entry_slot[e] == event_slot);
    assign admit_hit[e] = owner & ~event_drop;

    // A TLP that fails before admission only waits to be dropped, which its class queue's drop flag
    // records, so its entry is freed. The cycle after the verdict shows whether the credit gate
    // admitted it in the verdict's cycle, which counts as after admission.
    assign dropped_early[e] = entry_valid[e] & entry_failed[e] & ~entry_admitted[e] & ~admit_hit[e];

    // End of the TLP in the assembler, by number order. Only the low byte is compared: an
    // admitted TLP that has not ended trails the last ended one by the few beats between the
    // read port and the assembler.
    // The ended bit of the next cycle is registered in two versions, without and with the
    // beat offered now, and the registered beat_take picks one in that cycle, so the late take
    // stays out of the comparison. A TLP admitted now cannot end before the cycle after next,
    // so both versions start clear.
    // The offered beat's end count arrives late too, so the entry decodes its distance below
    // the ended number first, and the count only selects against it.
    logic [7:0] ended_gap;
    logic [8:1] ended_short;
    logic       ended_held;
    logic       ended_taken;

    assign ended_gap = ended_number[7:0] - entry_number[e][7:0];

    for (genvar distance = 1; distance <= 8; distance++) begin : g_distance
      assign ended_short[distance] = ended_gap == 8'(-distance);
    end

    assign ended_held = ended_valid & ~ended_gap[7];
    assign ended_taken = (~ended_gap[7] & (ended_valid | ends_at_least[1])) | ((ended_short & ends_at_least) != '0);
    assign entry_ended[e] = beat_taken ? ended_if_taken[e] : ended_if_held[e];

    assign eligible[e] = entry_valid[e] & entry_failed[e] & entry_admitted[e] & (entry_age[e] == 2'd3) & ~entry_marked[e] & entry_ended[e];

    // Head of the own class queue, now or after one pop
    assign failed_next[e] = entry_failed[e] | fail_hit[e];
    assign at_head[e] = entry_valid[e] & ~entry_admitted[e] & (entry_slot[e] == head_slot_of[entry_class[e]]);
    assign after_head[e] = entry_valid[e] & ~entry_admitted[e] & (entry_slot[e] == head_slot_of[entry_class[e]] + SLOT_WIDTH'(1));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
        entry_failed[e] <= 1'b0;
        entry_admitted[e] <= 1'b0;
        ended_if_held[e] <= 1'b0;
        ended_if_taken[e] <= 1'b0;
        entry_marked[e] <= 1'b0;
        entry_age[e] <= 2'd0;
      end else if (alloc_pick[e]) begin
        entry_valid[e] <= 1'b1;
        entry_failed[e] <= 1'b0;
        entry_admitted[e] <= 1'b0;
        ended_if_held[e] <= 1'b0;
        ended_if_taken[e] <= 1'b0;
        entry_marked[e] <= 1'b0;
        entry_age[e] <= 2'd0;
      end else begin
        if (pass_hit[e] | dropped_early[e] | (phase_free & entry_marked[e])) begin
          entry_valid[e] <= 1'b0;
        end
        if (fail_hit[e]) begin
          entry_failed[e] <= 1'b1;
        end
        if (fail_hit[e]) begin
          entry_age[e] <= 2'd0;
        end else if (entry_failed[e] & (entry_age[e] != 2'd3)) begin
          entry_age[e] <= entry_age[e] + 2'd1;
        end
        if (admit_hit[e]) begin
          entry_admitted[e] <= 1'b1;
        end
        ended_if_held[e] <= entry_ended[e] | (entry_admitted[e] & ended_held);
        ended_if_taken[e] <= entry_ended[e] | (entry_admitted[e] & ended_taken);
        if (new_flit_start & eligible[e]) begin
          entry_marked[e] <= 1'b1;
        end else if (phase_free) begin
          entry_marked[e] <= 1'b0;
        end
      end
    end

    // Fields written at allocation
    egr_clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_pick[e]),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      port_field <= alloc_port;
      seq_field <= alloc_seq;
      class_field <= alloc_class;
      slot_field <= alloc_slot;
      credits_field <= alloc_credits;
    end

    assign entry_port[e] = port_field;
    assign entry_seq[e] = seq_field;
    assign entry_class[e] = class_field;
    assign entry_slot[e] = slot_field;
    assign entry_credits[e] = credits_field;

    // Egress TLP number, written at admission
    egr_clock_gate u_number_gate (
      .clk         (clk),
      .enable      (admit_hit[e]),
      .test_enable (scan_en),
      .gated_clk   (number_clk)
    );

    always_ff @(posedge number_clk) begin
      number_field <= event_number;
    end

    assign entry_number[e] = number_field;
  end

  // FAILED QUEUE HEADS
  // Prepared a cycle ahead for the head and the slot after it, including verdicts matched
  // now, so the credit gate reads a register. The event of a pop picks the second one.
  // A descriptor failed before admission is flagged by its slot from the cycle its entry is
  // freed until its drop event.
  for (genvar c = 0; c < CLASSES; c++) begin : g_head
    logic [DEPTH-1:0] in_class;
    logic [DESCRIPTOR_DEPTH-1:0] flag_set;
    logic [DESCRIPTOR_DEPTH-1:0] flag_clear;
    logic [SLOT_WIDTH-1:0] after_head_slot;

    assign head_slot_of[c] = head_slot[c*SLOT_WIDTH +: SLOT_WIDTH];
    assign after_head_slot = head_slot_of[c] + SLOT_WIDTH'(1);

    for (genvar e = 0; e < DEPTH; e++) begin : g_class_entry
      assign in_class[e] = entry_class[e] == 2'(c);
    end

    always_comb begin
      flag_set = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (dropped_early[e] & in_class[e]) begin
          flag_set[entry_slot[e]] = 1'b1;
        end
      end
    end

    for (genvar s = 0; s < DESCRIPTOR_DEPTH; s++) begin : g_flag
      assign flag_clear[s] = event_valid & event_drop & (event_class == 2'(c)) & (event_slot == SLOT_WIDTH'(s));

      always_ff @(posedge clk) begin
        if (rst | flag_clear[s]) begin
          drop_flag[c][s] <= 1'b0;
        end else if (flag_set[s]) begin
          drop_flag[c][s] <= 1'b1;
        end
      end
    end

    assign current_failed_by_class[c] = in_class & at_head & failed_next;
    assign next_failed_by_class[c] = in_class & after_head & failed_next;

    always_ff @(posedge clk) begin
      if (rst) begin
        current_failed[c] <= 1'b0;
        next_failed[c] <= 1'b0;
      end else begin
        current_failed[c] <= (current_failed_by_class[c] != '0) | drop_flag[c][head_slot_of[c]];
        next_failed[c] <= (next_failed_by_class[c] != '0) | drop_flag[c][after_head_slot];
      end
    end

    assign head_failed[c] = (event_valid & (event_class == 2'(c))) ? next_failed[c] : current_failed[c];
  end

  // MARKER SET
  // The eligible set is latched when a new flit starts (cycle d). Its count is ready in d+1,
  // the compacted list in d+3 and the credit sums in d+4, when the entries are freed.
  assign marker_due = eligible != '0;

  egr_sum_tree #(
    .COUNT     (DEPTH),
    .IN_WIDTH  (1),
    .OUT_WIDTH (5)
  ) u_eligible_count (
    .values (eligible),
    .sum    (eligible_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count <= 5'd0;
    end else if (new_flit_start) begin
      marker_count <= eligible_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= 1'b0;
      phase_compact <= 1'b0;
      phase_sum <= 1'b0;
      phase_free <= 1'b0;
    end else begin
      phase_count <= new_flit_start;
      phase_compact <= phase_count;
      phase_sum <= phase_compact;
      phase_free <= phase_sum;
    end
  end

  // UNMARKED ENTRIES BELOW EACH ENTRY, IN d+1
  always_comb begin
    group_base = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_local = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (g * GROUP + i < DEPTH) begin
          zero_count_next[g*GROUP+i] = group_base + group_local;
          group_local = group_local + INDEX_WIDTH'(!entry_marked[g*GROUP+i]);
        end
      end
      group_base = group_base + group_local;
    end
  end

  egr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (phase_count),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      zero_count[e] <= zero_count_next[e];
    end
    for (int c = 0; c < CLASSES; c++) begin
      low_data[c] <= low_data_next[c];
      high_data[c] <= high_data_next[c];
      low_hdr[c] <= low_hdr_next[c];
      high_hdr[c] <= high_hdr_next[c];
    end
  end

  // COMPACTION, IN d+2
  // Each marked entry moves down by its count of unmarked entries below, one count bit per
  // stage from the lowest. Marked entries never meet in this order.
  // Positions are updated in place from the lowest, so each one still reads the old
  // contents of the position above it within a stage.
  logic [DEPTH-1:0]       compact_valid;
  logic [15:0]            compact_number [DEPTH];
  logic [INDEX_WIDTH-1:0] compact_shift [DEPTH];
  logic                   compact_take;
  logic                   compact_keep;

  always_comb begin
    compact_valid = entry_marked;
    for (int p = 0; p < DEPTH; p++) begin
      compact_number[p] = entry_number[p];
      compact_shift[p] = zero_count[p];
    end
    for (int s = 0; s < STAGES; s++) begin
      for (int p = 0; p < DEPTH; p++) begin
        compact_keep = compact_valid[p] & ~compact_shift[p][s];
        compact_take = 1'b0;
        if (p + (1 << s) < DEPTH) begin
          compact_take = compact_valid[p+(1<<s)] & compact_shift[p+(1<<s)][s];
          if (compact_take) begin
            compact_number[p] = compact_number[p+(1<<s)];
            compact_shift[p] = compact_shift[p+(1<<s)];
          end
        end
        compact_valid[p] = compact_take | compact_keep;
      end
    end
  end

  assign list_enable = phase_compact | rst;

  egr_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  for (genvar p = 0; p < DEPTH; p++) begin : g_list
    always_ff @(posedge list_clk) begin
      if (rst | ~compact_valid[p]) begin
        marker_list[p*16 +: 16] <= 16'd0;
      end else begin
        marker_list[p*16 +: 16] <= compact_number[p];
      end
    end
  end

  // CREDIT ROLLBACK
  // Half sums per class in d+1, the total in d+3, returned in d+4 only.
  for (genvar c = 0; c < CLASSES; c++) begin : g_rollback
    logic [ROLLBACK_HDR_WIDTH-1:0]  hdr_total;
    logic [ROLLBACK_DATA_WIDTH-1:0] data_total;

    for (genvar e = 0; e < DEPTH; e++) begin : g_value
      assign rollback_flags[c][e] = entry_marked[e] & (entry_class[e] == 2'(c));
      assign rollback_values[c][e*5 +: 5] = rollback_flags[c][e] ? entry_credits[e] : 5'd0;
    end

    egr_sum_tree #(
      .COUNT     (LOW_COUNT),
      .IN_WIDTH  (5),
      .OUT_WIDTH (HALF_DATA_WIDTH)
    ) u_low_data (
      .values (rollback_values[c][LOW_COUNT*5-1:0]),
      .sum    (low_data_next[c])
    );

    egr_sum_tree #(
      .COUNT     (HIGH_COUNT),
      .IN_WIDTH  (5),
      .OUT_WIDTH (HALF_DATA_WIDTH)
    ) u_high_data (
      .values (rollback_values[c][DEPTH*5-1:LOW_COUNT*5]),
      .sum    (high_data_next[c])
    );

    egr_sum_tree #(
      .COUNT     (LOW_COUNT),
      .IN_WIDTH  (1),
      .OUT_WIDTH (HALF_HDR_WIDTH)
    ) u_low_hdr (
      .values (rollback_flags[c][LOW_COUNT-1:0]),
      .sum    (low_hdr_next[c])
    );

    egr_sum_tree #(
      .COUNT     (HIGH_COUNT),
      .IN_WIDTH  (1),
      .OUT_WIDTH (HALF_HDR_WIDTH)
    ) u_high_hdr (
      .values (rollback_flags[c][DEPTH-1:LOW_COUNT]),
      .sum    (high_hdr_next[c])
    );

    assign hdr_total = ROLLBACK_HDR_WIDTH'(low_hdr[c]) + ROLLBACK_HDR_WIDTH'(high_hdr[c]);
    assign data_total = ROLLBACK_DATA_WIDTH'(low_data[c]) + ROLLBACK_DATA_WIDTH'(high_data[c]);

    always_ff @(posedge clk) begin
      if (rst | ~phase_sum) begin
        rollback_hdr[c*ROLLBACK_HDR_WIDTH +: ROLLBACK_HDR_WIDTH] <= '0;
        rollback_data[c*ROLLBACK_DATA_WIDTH +: ROLLBACK_DATA_WIDTH] <= '0;
      end else begin
        rollback_hdr[c*ROLLBACK_HDR_WIDTH +: ROLLBACK_HDR_WIDTH] <= hdr_total;
        rollback_data[c*ROLLBACK_DATA_WIDTH +: ROLLBACK_DATA_WIDTH] <= data_total;
      end
    end
  end

  // ENTRIES IN USE
  egr_sum_tree #(
    .COUNT     (DEPTH),
    .IN_WIDTH  (1),
    .OUT_WIDTH (5)
  ) u_valid_count (
    .values (entry_valid),
    .sum    (valid_count)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_used <= 5'd0;
    end else begin
      tracker_used <= valid_count;
    end
  end

endmodule
