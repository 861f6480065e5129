// Credit gate: downstream credit counters, PCIe ordering across the class queues and the staging read.
module egr_credit_gate
  import egr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // LINK CREDITS, AT THE PINS
  input  logic                           link_credit_valid,
  input  logic [1:0]                     link_credit_class,
  input  logic [7:0]                     link_credit_hdr,
  input  logic [11:0]                    link_credit_data,

  // QUEUE HEADS, CLASS c IN FIELD c
  input  logic [2:0]                     head_valid,
  input  logic [3*SLOT_WIDTH-1:0]        head_slot,
  input  logic [20:0]                    head_start,
  input  logic [11:0]                    head_beats,
  input  logic [8:0]                     head_last_dws,
  input  logic [14:0]                    head_credits,
  input  logic [2:0]                     head_complete,
  input  logic                           np_behind_p,
  input  logic                           np_behind_cpl,
  input  logic                           cpl_behind_p,
  input  logic [2:0]                     head_failed,
  output logic [2:0]                     pop,

  // ADMISSIONS AND DROPS, ONE CYCLE LATER
  output logic                           event_valid,
  output logic                           event_drop,
  output logic [1:0]                     event_class,
  output logic [SLOT_WIDTH-1:0]          event_slot,
  output logic [15:0]                    event_number,
  output logic                           free_valid,
  output logic [1:0]                     free_class,
  output logic [3:0]                     free_beats,

  // CREDIT ROLLBACK, CLASS c IN FIELD c
  input  logic [3*ROLLBACK_HDR_WIDTH-1:0]  rollback_hdr,
  input  logic [3*ROLLBACK_DATA_WIDTH-1:0] rollback_data,

  // STAGING READ
  input  logic                           align_ready,
  output logic                           stage_rd_valid,
  output logic [6:0]                     stage_rd_addr,
  output logic                           stage_rd_first,
  output logic                           stage_rd_last,
  output logic [3:0]                     stage_rd_dws,
  output logic [15:0]                    stage_rd_number,

  // STATUS
  input  logic                           discard,
  output logic                           ev_drop,
  output logic [23:0]                    credit_hdr,
  output logic [35:0]                    credit_data
);

  localparam int CLASSES = 3;
  localparam int PENDING_WIDTH = 5;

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

  // LINK CREDIT REGISTER
  logic                        link_valid;
  logic [1:0]                  link_class;
  logic [7:0]                  link_hdr;
  logic [11:0]                 link_data;

  // COUNTERS
  logic [7:0]                  hdr [CLASSES];
  logic [11:0]                 data [CLASSES];
  logic [7:0]                  hdr_sum [CLASSES];
  logic [7:0]                  hdr_taken [CLASSES];
  logic [11:0]                 data_sum [CLASSES];
  logic [11:0]                 data_taken [CLASSES];
  logic [CLASSES-1:0]          credit_ok;

  // HEADS
  logic [6:0]                  start [CLASSES];
  logic [6:0]                  start_next [CLASSES];
  logic [3:0]                  beats [CLASSES];
  logic [2:0]                  last_dws [CLASSES];
  logic [4:0]                  need [CLASSES];
  logic [CLASSES-1:0]          admissible;
  logic [CLASSES-1:0]          droppable;
  logic                        port_free;
  logic                        admit_enable;
  logic [CLASSES-1:0]          admit;
  logic [CLASSES-1:0]          drop;
  logic                        admit_any;
  logic                        drop_any;
  logic [1:0]                  admit_class;
  logic [1:0]                  drop_class;
  logic [1:0]                  pop_class;

  // READ STATE
  logic                        reading;
  logic [6:0]                  read_address;
  logic [3:0]                  read_left;
  logic [1:0]                  read_class;
  logic [2:0]                  read_last_dws;
  logic                        read_continue;
  logic [6:0]                  read_address_next;
  logic [15:0]                 number;
  logic [15:0]                 number_next;
  logic                        number_enable;
  logic                        number_clk;
  logic                        read_last;
  logic [2:0]                  last_dws_select;

  // DROP EVENTS
  logic [PENDING_WIDTH-1:0]    pending_drops;
  logic [PENDING_WIDTH-1:0]    drops_due;

  // LINK CREDIT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_class <= link_credit_class;
    link_hdr <= link_credit_hdr;
    link_data <= link_credit_data;
  end

  // HEAD FIELDS
  for (genvar c = 0; c < CLASSES; c++) begin : g_head
    assign start[c] = head_start[c*7 +: 7];
    assign beats[c] = head_beats[c*4 +: 4];
    assign last_dws[c] = head_last_dws[c*3 +: 3];
    assign need[c] = head_credits[c*5 +: 5];
    assign start_next[c] = (start[c] == REGION_LAST[c*7 +: 7]) ? REGION_BASE[c*7 +: 7] : start[c] + 7'd1;
  end

  // CREDIT COUNTERS
  // Both outcomes of the admission are summed ahead, so the admission only selects.
  for (genvar c = 0; c < CLASSES; c++) begin : g_credit
    logic       link_here;
    logic [7:0] link_hdr_here;
    logic [11:0] link_data_here;

    assign link_here = link_valid & (link_class == 2'(c));
    assign link_hdr_here = link_here ? link_hdr : 8'd0;
    assign link_data_here = link_here ? link_data : 12'd0;
    assign hdr_sum[c] = hdr[c] + link_hdr_here + 8'(rollback_hdr[c*ROLLBACK_HDR_WIDTH +: ROLLBACK_HDR_WIDTH]);
    assign hdr_taken[c] = hdr_sum[c] - 8'd1;
    assign data_sum[c] = data[c] + link_data_here + 12'(rollback_data[c*ROLLBACK_DATA_WIDTH +: ROLLBACK_DATA_WIDTH]);
    assign data_taken[c] = data_sum[c] - 12'(need[c]);
    assign credit_ok[c] = (hdr[c] != 8'd0) & (data[c] >= 12'(need[c]));

    always_ff @(posedge clk) begin
      if (rst) begin
        hdr[c] <= 8'd0;
        data[c] <= 12'd0;
      end else begin
        hdr[c] <= admit[c] ? hdr_taken[c] : hdr_sum[c];
        data[c] <= admit[c] ? data_taken[c] : data_sum[c];
      end
    end

    assign credit_hdr[c*8 +: 8] = hdr[c];
    assign credit_data[c*12 +: 12] = data[c];
  end

  // ORDERING
  // P passes NP and Cpl, Cpl passes NP, and nothing passes P. An admissible NP head is
  // therefore the oldest head, and an admissible Cpl head is older than the P head.
  assign admissible[CLASS_P] = head_valid[CLASS_P] & ~head_failed[CLASS_P] & credit_ok[CLASS_P];
  assign admissible[CLASS_NP] = head_valid[CLASS_NP] & ~head_failed[CLASS_NP] & credit_ok[CLASS_NP] & ~np_behind_p & ~np_behind_cpl;
  assign admissible[CLASS_CPL] = head_valid[CLASS_CPL] & ~head_failed[CLASS_CPL] & credit_ok[CLASS_CPL] & ~cpl_behind_p;

  // A head with a failing verdict leaves once its last beat is written. A drop frees region
  // space, so it waits for the read port like an admission to keep each region in order.
  assign droppable = head_valid & head_failed & head_complete;
  assign port_free = ~reading;

  assign drop[CLASS_P] = port_free & droppable[CLASS_P];
  assign drop[CLASS_NP] = port_free & droppable[CLASS_NP] & ~droppable[CLASS_P];
  assign drop[CLASS_CPL] = port_free & droppable[CLASS_CPL] & ~droppable[CLASS_P] & ~droppable[CLASS_NP];
  assign drop_any = port_free & (droppable != 3'd0);

  assign admit_enable = port_free & align_ready & (droppable == 3'd0);
  assign admit[CLASS_NP] = admit_enable & admissible[CLASS_NP];
  assign admit[CLASS_CPL] = admit_enable & admissible[CLASS_CPL] & ~admissible[CLASS_NP];
  assign admit[CLASS_P] = admit_enable & admissible[CLASS_P] & ~admissible[CLASS_NP] & ~admissible[CLASS_CPL];
  assign admit_any = admit_enable & (admissible != 3'd0);

  assign pop = admit | drop;

  always_comb begin
    if (admissible[CLASS_NP]) begin
      admit_class = 2'(CLASS_NP);
    end else if (admissible[CLASS_CPL]) begin
      admit_class = 2'(CLASS_CPL);
    end else begin
      admit_class = 2'(CLASS_P);
    end
  end

  always_comb begin
    if (droppable[CLASS_P]) begin
      drop_class = 2'(CLASS_P);
    end else if (droppable[CLASS_NP]) begin
      drop_class = 2'(CLASS_NP);
    end else begin
      drop_class = 2'(CLASS_CPL);
    end
  end

  assign pop_class = drop_any ? drop_class : admit_class;

  // STAGING READ
  // The first beat is read in the admission cycle, then one beat a cycle while the aligner
  // takes them.
  assign read_continue = reading & align_ready;
  assign read_address_next = (read_address == REGION_LAST[read_class*7 +: 7]) ? REGION_BASE[read_class*7 +: 7] : read_address + 7'd1;
  assign number_next = number + 16'd1;
  assign last_dws_select = read_continue ? read_last_dws : last_dws[admit_class];
  assign read_last = read_continue ? (read_left == 4'd1) : (beats[admit_class] == 4'd1);

  assign stage_rd_valid = read_continue | admit_any;
  assign stage_rd_addr = read_continue ? read_address : start[admit_class];
  assign stage_rd_first = ~read_continue;
  assign stage_rd_last = read_last;
  assign stage_rd_dws = read_last ? 4'(last_dws_select) + 4'd1 : 4'd8;
  assign stage_rd_number = read_continue ? number : number_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (admit_any) begin
      reading <= beats[admit_class] != 4'd1;
    end else if (read_continue) begin
      reading <= read_left != 4'd1;
    end
  end

  // The TLP number counts from zero after reset and holds the number of the last admission.
  // A clock gate takes the late admission, so the increment is not merged with it.
  assign number_enable = admit_any | rst;

  egr_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (number_enable),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (rst) begin
      number <= 16'hffff;
    end else begin
      number <= number_next;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_any) begin
      read_address <= start_next[admit_class];
      read_left <= beats[admit_class] - 4'd1;
      read_class <= admit_class;
      read_last_dws <= last_dws[admit_class];
    end else if (read_continue) begin
      read_address <= read_address_next;
      read_left <= read_left - 4'd1;
    end
  end

  // HEAD EVENTS AND FREED SPACE
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      event_valid <= admit_any | drop_any;
      free_valid <= stage_rd_valid | drop_any;
    end
  end

  always_ff @(posedge clk) begin
    event_drop <= drop_any;
    event_class <= pop_class;
    event_slot <= head_slot[pop_class*SLOT_WIDTH +: SLOT_WIDTH];
    free_class <= read_continue ? read_class : pop_class;
    free_beats <= drop_any ? beats[drop_class] : 4'd1;
  end

  assign event_number = number;

  // DROP COUNT EVENTS
  // A known failing TLP and a drop at a queue head can meet in one cycle, and the second
  // one is held back. The queues bound the backlog to the descriptors.
  assign drops_due = pending_drops + PENDING_WIDTH'(discard) + PENDING_WIDTH'(drop_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_drops <= '0;
      ev_drop <= 1'b0;
    end else begin
      pending_drops <= drops_due - PENDING_WIDTH'(drops_due != '0);
      ev_drop <= drops_due != '0;
    end
  end

endmodule
