// Crossbar input port with the staging write, the class descriptor queues and the ingress credit release.
module egr_input_port
  import egr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // CROSSBAR
  input  logic                    xbar_valid,
  output logic [2:0]              xbar_ready,
  input  logic                    xbar_sop,
  input  logic                    xbar_eop,
  input  logic [255:0]            xbar_data,
  input  logic [6:0]              xbar_len,
  input  logic [1:0]              xbar_class,
  input  logic [4:0]              xbar_data_credits,
  input  logic [4:0]              xbar_ingress_port,
  input  logic [9:0]              xbar_ingress_seq,
  input  logic                    xbar_known,
  input  logic                    xbar_fail,

  // STAGING WRITE
  output logic                    stage_wen,
  output logic [6:0]              stage_waddr,
  output logic [255:0]            stage_wdata,

  // TRACKER ALLOCATION
  output logic                    alloc_valid,
  output logic [4:0]              alloc_port,
  output logic [9:0]              alloc_seq,
  output logic [1:0]              alloc_class,
  output logic [SLOT_WIDTH-1:0]   alloc_slot,
  output logic [4:0]              alloc_credits,
  input  logic [4:0]              tracker_used,

  // QUEUE HEADS, CLASS c IN FIELD c
  output logic [2:0]              head_valid,
  output logic [3*SLOT_WIDTH-1:0] head_slot,
  output logic [20:0]             head_start,
  output logic [11:0]             head_beats,
  output logic [8:0]              head_last_dws,      // DWs in the last beat, less one
  output logic [14:0]             head_credits,
  output logic [2:0]              head_complete,      // last beat written
  output logic                    np_behind_p,        // an older P TLP is queued
  output logic                    np_behind_cpl,      // an older Cpl TLP is queued
  output logic                    cpl_behind_p,       // an older P TLP is queued

  // FROM THE CREDIT GATE
  input  logic [2:0]              pop,
  input  logic                    event_valid,
  input  logic [1:0]              event_class,
  input  logic                    free_valid,
  input  logic [1:0]              free_class,
  input  logic [3:0]              free_beats,

  // DISCARD AND RELEASE
  output logic                    discard,
  output logic                    release_valid,
  output logic [4:0]              release_port,
  output logic [1:0]              release_class,
  output logic [4:0]              release_data
);

  localparam int CLASSES = 3;
  localparam int POINTER_WIDTH = SLOT_WIDTH + 1;
  localparam int USED_WIDTH = 6;

  localparam logic [CLASSES*7-1:0] REGION_BASE = {
    7'(CPL_REGION_BASE),
    7'(NP_REGION_BASE),
    7'(P_REGION_BASE)
  };
  localparam logic [CLASSES*7-1:0] REGION_LAST = {
    7'(CPL_REGION_BASE + CPL_REGION_BEATS - 1),
    7'(NP_REGION_BASE + NP_REGION_BEATS - 1),
    7'(P_REGION_BASE + P_REGION_BEATS - 1)
  };
  // Beats a region may hold and still take the largest TLP of its class
  localparam logic [CLASSES*USED_WIDTH-1:0] ROOM_LIMIT = {
    USED_WIDTH'(CPL_REGION_BEATS - MAX_CPL_BEATS),
    USED_WIDTH'(NP_REGION_BEATS - MAX_NP_BEATS),
    USED_WIDTH'(P_REGION_BEATS - MAX_P_BEATS)
  };

  // PINS
  logic [3:0]                  ready_by_class;
  logic                        accept;
  logic                        accept_first;
  logic                        first_discard;
  logic                        accept_staged;
  logic [1:0]                  beat_class;
  logic [CLASSES-1:0]          staged_beat;
  logic [CLASSES-1:0]          staged_first;
  logic                        progress_next;
  logic [1:0]                  progress_class_next;
  logic                        in_progress;
  logic [1:0]                  progress_class;
  logic                        discarding;

  // READY
  logic [USED_WIDTH-1:0]       used [CLASSES];
  logic [USED_WIDTH-1:0]       used_base [CLASSES];
  logic [USED_WIDTH-1:0]       freed [CLASSES];
  logic [POINTER_WIDTH-1:0]    reserved [CLASSES];
  logic [POINTER_WIDTH-1:0]    reserved_base [CLASSES];
  logic [CLASSES-1:0]          room;
  logic [CLASSES-1:0]          slot_free;
  logic                        allocated;
  logic [4:0]                  entries_reserved;
  logic                        new_single;
  logic                        entry_free;
  logic [2:0]                  ready_next;

  // INPUT REGISTER
  logic                        in_valid;
  logic                        in_staged;
  logic                        in_first;
  logic                        in_last;
  logic [255:0]                in_data;
  logic                        tlp_clk;
  logic [1:0]                  tlp_class;
  logic [6:0]                  tlp_len;
  logic [4:0]                  tlp_credits;
  logic [4:0]                  tlp_port;
  logic [9:0]                  tlp_seq;
  logic                        tlp_known;
  logic                        tlp_fail;

  // STAGING AND QUEUES
  logic [6:0]                  write_pointer [CLASSES];
  logic [6:0]                  write_address;
  logic                        push;
  logic [3:0]                  tlp_beats;
  logic [2:0]                  tlp_last_dws;
  logic [CLASSES-1:0]          push_class;
  logic [POINTER_WIDTH-1:0]    head_pointer [CLASSES];
  logic [POINTER_WIDTH-1:0]    tail_pointer [CLASSES];
  logic [POINTER_WIDTH-1:0]    queued [CLASSES];
  logic [SLOT_WIDTH-1:0]       tail_slot;
  logic [SLOT_WIDTH-1:0]       head_slot_of [CLASSES];
  logic [6:0]                  desc_start [CLASSES][DESCRIPTOR_DEPTH];
  logic [3:0]                  desc_beats [CLASSES][DESCRIPTOR_DEPTH];
  logic [2:0]                  desc_last_dws [CLASSES][DESCRIPTOR_DEPTH];
  logic [4:0]                  desc_credits [CLASSES][DESCRIPTOR_DEPTH];
  logic [POINTER_WIDTH-1:0]    np_p_count [DESCRIPTOR_DEPTH];
  logic [POINTER_WIDTH-1:0]    np_cpl_count [DESCRIPTOR_DEPTH];
  logic [POINTER_WIDTH-1:0]    cpl_p_count [DESCRIPTOR_DEPTH];
  logic                        p_popped;
  logic                        cpl_popped;
  logic [POINTER_WIDTH-1:0]    np_p_head;
  logic [POINTER_WIDTH-1:0]    np_cpl_head;
  logic [POINTER_WIDTH-1:0]    cpl_p_head;
  logic                        open_valid;
  logic [1:0]                  open_class;
  logic [SLOT_WIDTH-1:0]       open_slot;
  logic                        release_next;

  // ACCEPTED BEAT
  // Inside a TLP the ready of its class is high and the class pins are not read.
  assign ready_by_class = {1'b0, xbar_ready};
  assign accept = xbar_valid & (in_progress | ready_by_class[xbar_class]);
  assign accept_first = accept & xbar_sop;
  assign first_discard = xbar_known & xbar_fail;
  assign accept_staged = accept & (xbar_sop ? ~first_discard : ~discarding);
  assign beat_class = xbar_sop ? xbar_class : progress_class;

  for (genvar c = 0; c < CLASSES; c++) begin : g_pin_class
    assign staged_beat[c] = accept_staged & (beat_class == 2'(c));
    assign staged_first[c] = accept_first & ~first_discard & (xbar_class == 2'(c));
  end

  assign progress_next = accept ? ~xbar_eop : in_progress;
  assign progress_class_next = accept_first ? xbar_class : progress_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_progress <= 1'b0;
      progress_class <= 2'd0;
      discarding <= 1'b0;
    end else begin
      in_progress <= progress_next;
      progress_class <= progress_class_next;
      if (accept_first) begin
        discarding <= first_discard;
      end
    end
  end

  // REGION AND QUEUE SPACE
  // Beats and first beats accepted now count at once. Space given back by the credit gate
  // counts one cycle after its read or drop.
  for (genvar c = 0; c < CLASSES; c++) begin : g_space
    assign freed[c] = (free_valid & (free_class == 2'(c))) ? USED_WIDTH'(free_beats) : '0;
    assign used_base[c] = used[c] - freed[c];
    assign room[c] = staged_beat[c] ? (used_base[c] < ROOM_LIMIT[c*USED_WIDTH +: USED_WIDTH]) : (used_base[c] <= ROOM_LIMIT[c*USED_WIDTH +: USED_WIDTH]);
    assign reserved_base[c] = reserved[c] - POINTER_WIDTH'(event_valid & (event_class == 2'(c)));
    assign slot_free[c] = staged_first[c] ? (reserved_base[c] < POINTER_WIDTH'(DESCRIPTOR_DEPTH - 1))
                                          : (reserved_base[c] < POINTER_WIDTH'(DESCRIPTOR_DEPTH));

    always_ff @(posedge clk) begin
      if (rst) begin
        used[c] <= '0;
        reserved[c] <= '0;
      end else begin
        used[c] <= used_base[c] + USED_WIDTH'(staged_beat[c]);
        reserved[c] <= reserved_base[c] + POINTER_WIDTH'(staged_first[c]);
      end
    end
  end

  // TRACKER SPACE
  // The tracker count is one cycle old, so the allocations of the last cycle, of this cycle
  // and of a one-beat TLP at the pins are added. Entries freed lately count a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
    end else begin
      allocated <= alloc_valid;
    end
  end

  assign entries_reserved = tracker_used + 5'(allocated) + 5'(alloc_valid);
  assign new_single = accept_first & xbar_eop & ~xbar_known;
  assign entry_free = new_single ? (entries_reserved < 5'(TRACKER_DEPTH - 1)) : (entries_reserved < 5'(TRACKER_DEPTH));

  // READY
  for (genvar c = 0; c < CLASSES; c++) begin : g_ready
    assign ready_next[c] = progress_next ? (progress_class_next == 2'(c)) : (room[c] & slot_free[c] & entry_free);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xbar_ready <= 3'd0;
    end else begin
      xbar_ready <= ready_next;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_staged <= 1'b0;
    end else begin
      in_valid <= accept;
      in_staged <= accept_staged;
    end
  end

  always_ff @(posedge clk) begin
    in_first <= xbar_sop;
    in_last <= xbar_eop;
    in_data <= xbar_data;
  end

  // First-beat fields, held for the rest of the TLP
  egr_clock_gate u_tlp_gate (
    .clk         (clk),
    .enable      (accept_first),
    .test_enable (scan_en),
    .gated_clk   (tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    tlp_class <= xbar_class;
    tlp_len <= xbar_len;
    tlp_credits <= xbar_data_credits;
    tlp_port <= xbar_ingress_port;
    tlp_seq <= xbar_ingress_seq;
    tlp_known <= xbar_known;
    tlp_fail <= xbar_fail;
  end

  // STAGING WRITE
  assign write_address = write_pointer[tlp_class];
  assign stage_wen = in_staged;
  assign stage_waddr = write_address;
  assign stage_wdata = in_data;

  for (genvar c = 0; c < CLASSES; c++) begin : g_write_pointer
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[c] <= REGION_BASE[c*7 +: 7];
      end else if (in_staged & (tlp_class == 2'(c))) begin
        write_pointer[c] <= (write_pointer[c] == REGION_LAST[c*7 +: 7]) ? REGION_BASE[c*7 +: 7] : write_pointer[c] + 7'd1;
      end
    end
  end

  // DESCRIPTOR PUSH
  assign push = in_staged & in_first;
  assign tlp_beats = tlp_len[6:3] + 4'(tlp_len[2:0] != 3'd0);
  assign tlp_last_dws = tlp_len[2:0] - 3'd1;
  assign tail_slot = tail_pointer[tlp_class][SLOT_WIDTH-1:0];

  for (genvar c = 0; c < CLASSES; c++) begin : g_queue
    assign push_class[c] = push & (tlp_class == 2'(c));
    assign queued[c] = tail_pointer[c] - head_pointer[c];
    assign head_slot_of[c] = head_pointer[c][SLOT_WIDTH-1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        head_pointer[c] <= '0;
        tail_pointer[c] <= '0;
      end else begin
        if (pop[c]) begin
          head_pointer[c] <= head_pointer[c] + POINTER_WIDTH'(1);
        end
        if (push_class[c]) begin
          tail_pointer[c] <= tail_pointer[c] + POINTER_WIDTH'(1);
        end
      end
    end

    for (genvar s = 0; s < DESCRIPTOR_DEPTH; s++) begin : g_slot
      logic       slot_load;
      logic       slot_clk;
      logic [6:0] slot_start;
      logic [3:0] slot_beats;
      logic [2:0] slot_last_dws;
      logic [4:0] slot_credits;

      assign slot_load = push_class[c] & (tail_slot == SLOT_WIDTH'(s));

      egr_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_start <= write_address;
        slot_beats <= tlp_beats;
        slot_last_dws <= tlp_last_dws;
        slot_credits <= tlp_credits;
      end

      assign desc_start[c][s] = slot_start;
      assign desc_beats[c][s] = slot_beats;
      assign desc_last_dws[c][s] = slot_last_dws;
      assign desc_credits[c][s] = slot_credits;
    end

    assign head_valid[c] = head_pointer[c] != tail_pointer[c];
    assign head_slot[c*SLOT_WIDTH +: SLOT_WIDTH] = head_slot_of[c];
    assign head_start[c*7 +: 7] = desc_start[c][head_slot_of[c]];
    assign head_beats[c*4 +: 4] = desc_beats[c][head_slot_of[c]];
    assign head_last_dws[c*3 +: 3] = desc_last_dws[c][head_slot_of[c]];

    // The data credits of the head feed the credit check early in the admission path, so
    // they come from registers: one for the head and one for the slot after it, both
    // with this cycle's push, and the registered pop event picks one.
    logic [SLOT_WIDTH-1:0] following_slot;
    logic [4:0]            need_current;
    logic [4:0]            need_following;
    logic                  popped;

    assign following_slot = head_slot_of[c] + SLOT_WIDTH'(1);
    assign popped = event_valid & (event_class == 2'(c));

    always_ff @(posedge clk) begin
      if (push_class[c] & (tail_slot == head_slot_of[c])) begin
        need_current <= tlp_credits;
      end else begin
        need_current <= desc_credits[c][head_slot_of[c]];
      end
      if (push_class[c] & (tail_slot == following_slot)) begin
        need_following <= tlp_credits;
      end else begin
        need_following <= desc_credits[c][following_slot];
      end
    end

    assign head_credits[c*5 +: 5] = popped ? need_following : need_current;
    assign head_complete[c] = ~(open_valid & (open_class == 2'(c)) & (open_slot == head_slot_of[c]));
  end

  // ARRIVAL ORDER
  // Each NP descriptor counts the older P and Cpl descriptors still queued, and each Cpl
  // descriptor the older P ones. The counts take a pop one cycle late, from the registered
  // event of the credit gate, so the late admission logic does not reach them. The head
  // flags allow for a pop that has not been counted yet.
  assign p_popped = event_valid & (event_class == 2'(CLASS_P));
  assign cpl_popped = event_valid & (event_class == 2'(CLASS_CPL));

  for (genvar s = 0; s < DESCRIPTOR_DEPTH; s++) begin : g_order
    always_ff @(posedge clk) begin
      if (push_class[CLASS_NP] & (tail_slot == SLOT_WIDTH'(s))) begin
        np_p_count[s] <= queued[CLASS_P];
        np_cpl_count[s] <= queued[CLASS_CPL];
      end else begin
        if (p_popped & (np_p_count[s] != '0)) begin
          np_p_count[s] <= np_p_count[s] - POINTER_WIDTH'(1);
        end
        if (cpl_popped & (np_cpl_count[s] != '0)) begin
          np_cpl_count[s] <= np_cpl_count[s] - POINTER_WIDTH'(1);
        end
      end

      if (push_class[CLASS_CPL] & (tail_slot == SLOT_WIDTH'(s))) begin
        cpl_p_count[s] <= queued[CLASS_P];
      end else if (p_popped & (cpl_p_count[s] != '0)) begin
        cpl_p_count[s] <= cpl_p_count[s] - POINTER_WIDTH'(1);
      end
    end
  end

  assign np_p_head = np_p_count[head_slot_of[CLASS_NP]];
  assign np_cpl_head = np_cpl_count[head_slot_of[CLASS_NP]];
  assign cpl_p_head = cpl_p_count[head_slot_of[CLASS_CPL]];
  assign np_behind_p = np_p_head > POINTER_WIDTH'(p_popped);
  assign np_behind_cpl = np_cpl_head > POINTER_WIDTH'(cpl_popped);
  assign cpl_behind_p = cpl_p_head > POINTER_WIDTH'(p_popped);

  // OPEN TLP
  // The newest descriptor of a class may still be waiting for its last beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (push & ~in_last) begin
      open_valid <= 1'b1;
    end else if (in_staged & in_last) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      open_class <= tlp_class;
      open_slot <= tail_slot;
    end
  end

  // TRACKER ALLOCATION
  assign alloc_valid = push & ~tlp_known;
  assign alloc_port = tlp_port;
  assign alloc_seq = tlp_seq;
  assign alloc_class = tlp_class;
  assign alloc_slot = tail_slot;
  assign alloc_credits = tlp_credits;

  // KNOWN FAILING TLP
  assign discard = in_valid & in_first & tlp_known & tlp_fail;

  // INGRESS CREDIT RELEASE
  assign release_next = in_valid & in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      release_port <= 5'd0;
      release_class <= 2'd0;
      release_data <= 5'd0;
    end else begin
      release_valid <= release_next;
      release_port <= release_next ? tlp_port : 5'd0;
      release_class <= release_next ? tlp_class : 2'd0;
      release_data <= release_next ? tlp_credits : 5'd0;
    end
  end

endmodule
