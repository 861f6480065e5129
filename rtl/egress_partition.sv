// One egress port: staging, DW alignment, flit assembly, replay and the TLP tracker.
module egress_partition
  import egr_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst,

  // SCAN
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // CROSSBAR
  input  logic         xbar_valid,
  output logic [2:0]   xbar_ready,             // per class: P, NP, Cpl
  input  logic         xbar_sop,
  input  logic         xbar_eop,
  input  logic [255:0] xbar_data,
  input  logic [6:0]   xbar_len,               // TLP length in DW
  input  logic [1:0]   xbar_class,
  input  logic [4:0]   xbar_data_credits,
  input  logic [4:0]   xbar_ingress_port,
  input  logic [9:0]   xbar_ingress_seq,
  input  logic         xbar_known,
  input  logic         xbar_fail,

  // VERDICT FEEDTHROUGH
  input  logic [31:0]  verdict_in_valid,
  input  logic [31:0]  verdict_in_fail,
  input  logic [319:0] verdict_in_seq,
  output logic [31:0]  verdict_out_valid,
  output logic [31:0]  verdict_out_fail,
  output logic [319:0] verdict_out_seq,

  // INGRESS CREDIT RELEASE
  output logic         release_valid,
  output logic [4:0]   release_port,
  output logic [1:0]   release_class,
  output logic [4:0]   release_data,

  // CONFIGURATION BUS
  input  logic         cfg_in_valid,
  input  logic [7:0]   cfg_in_data,
  output logic         cfg_out_valid,
  output logic [7:0]   cfg_out_data,

  // EGRESS
  output logic         egress_valid,
  output logic         egress_sof,
  output logic [255:0] egress_data,

  // LINK LAYER
  input  logic         link_ready,
  input  logic         link_credit_valid,
  input  logic [1:0]   link_credit_class,
  input  logic [7:0]   link_credit_hdr,
  input  logic [11:0]  link_credit_data,
  input  logic         link_ack_valid,
  input  logic         link_ack_nak,
  input  logic [9:0]   link_ack_seq
);

  // STAGING
  logic                             stage_wen;
  logic [6:0]                       stage_waddr;
  logic [255:0]                     stage_wdata;
  logic                             stage_rd_valid;
  logic [6:0]                       stage_rd_addr;
  logic                             stage_rd_first;
  logic                             stage_rd_last;
  logic [3:0]                       stage_rd_dws;
  logic [15:0]                      stage_rd_number;
  logic [255:0]                     stage_rdata;
  logic                             align_ready;

  // QUEUES AND TRACKER
  logic                             alloc_valid;
  logic [4:0]                       alloc_port;
  logic [9:0]                       alloc_seq;
  logic [1:0]                       alloc_class;
  logic [SLOT_WIDTH-1:0]            alloc_slot;
  logic [4:0]                       alloc_credits;
  logic [4:0]                       tracker_used;
  logic [2:0]                       head_valid;
  logic [3*SLOT_WIDTH-1:0]          head_slot;
  logic [20:0]                      head_start;
  logic [11:0]                      head_beats;
  logic [8:0]                       head_last_dws;
  logic [14:0]                      head_credits;
  logic [2:0]                       head_complete;
  logic                             np_behind_p;
  logic                             np_behind_cpl;
  logic                             cpl_behind_p;
  logic [2:0]                       head_failed;
  logic [2:0]                       pop;
  logic                             event_valid;
  logic                             event_drop;
  logic [1:0]                       event_class;
  logic [SLOT_WIDTH-1:0]            event_slot;
  logic [15:0]                      event_number;
  logic                             free_valid;
  logic [1:0]                       free_class;
  logic [3:0]                       free_beats;
  logic [3*ROLLBACK_HDR_WIDTH-1:0]  rollback_hdr;
  logic [3*ROLLBACK_DATA_WIDTH-1:0] rollback_data;
  logic                             discard;

  // ALIGNER AND ASSEMBLER
  logic                             beat_take;
  logic [3:0]                       beat_slots;
  logic                             align_has_data;
  logic [255:0]                     align_data;
  logic [3:0]                       align_ends;
  logic                             marker_due;
  logic [4:0]                       marker_count;
  logic [TRACKER_DEPTH*16-1:0]      marker_list;
  logic                             new_flit_start;
  logic                             ended_valid;
  logic [15:0]                      ended_number;

  // REPLAY
  logic                             ack_valid;
  logic                             ack_nak;
  logic [9:0]                       ack_seq;
  logic                             replay_pending;
  logic                             window_full;
  logic                             replay_start;
  logic                             flit_running;
  logic                             flit_replay;
  logic [2:0]                       flit_beat;
  logic                             write_valid;
  logic [9:0]                       newest_seq;
  logic [255:0]                     write_data;
  logic [255:0]                     replay_rdata;

  // STATUS
  logic                             ev_new_flit;
  logic [4:0]                       ev_markers;
  logic                             ev_replay_flit;
  logic                             ev_drop;
  logic [23:0]                      credit_hdr;
  logic [35:0]                      credit_data;

  // VERDICT FEEDTHROUGH
  assign verdict_out_valid = verdict_in_valid;
  assign verdict_out_fail = verdict_in_fail;
  assign verdict_out_seq = verdict_in_seq;

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 2'b00;

  // INPUT PORT
  egr_input_port u_input_port (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .xbar_valid        (xbar_valid),
    .xbar_ready        (xbar_ready),
    .xbar_sop          (xbar_sop),
    .xbar_eop          (xbar_eop),
    .xbar_data         (xbar_data),
    .xbar_len          (xbar_len),
    .xbar_class        (xbar_class),
    .xbar_data_credits (xbar_data_credits),
    .xbar_ingress_port (xbar_ingress_port),
    .xbar_ingress_seq  (xbar_ingress_seq),
    .xbar_known        (xbar_known),
    .xbar_fail         (xbar_fail),
    .stage_wen         (stage_wen),
    .stage_waddr       (stage_waddr),
    .stage_wdata       (stage_wdata),
    .alloc_valid       (alloc_valid),
    .alloc_port        (alloc_port),
    .alloc_seq         (alloc_seq),
    .alloc_class       (alloc_class),
    .alloc_slot        (alloc_slot),
    .alloc_credits     (alloc_credits),
    .tracker_used      (tracker_used),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_start        (head_start),
    .head_beats        (head_beats),
    .head_last_dws     (head_last_dws),
    .head_credits      (head_credits),
    .head_complete     (head_complete),
    .np_behind_p       (np_behind_p),
    .np_behind_cpl     (np_behind_cpl),
    .cpl_behind_p      (cpl_behind_p),
    .pop               (pop),
    .event_valid       (event_valid),
    .event_class       (event_class),
    .free_valid        (free_valid),
    .free_class        (free_class),
    .free_beats        (free_beats),
    .discard           (discard),
    .release_valid     (release_valid),
    .release_port      (release_port),
    .release_class     (release_class),
    .release_data      (release_data)
  );

  // STAGING MEMORY
  egr_staging_ram u_staging_ram (
    .clk   (clk_core),
    .wen   (stage_wen),
    .waddr (stage_waddr),
    .wdata (stage_wdata),
    .ren   (stage_rd_valid),
    .raddr (stage_rd_addr),
    .rdata (stage_rdata)
  );

  // TRACKER
  egr_tracker u_tracker (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .verdict_in_valid (verdict_in_valid),
    .verdict_in_fail  (verdict_in_fail),
    .verdict_in_seq   (verdict_in_seq),
    .alloc_valid      (alloc_valid),
    .alloc_port       (alloc_port),
    .alloc_seq        (alloc_seq),
    .alloc_class      (alloc_class),
    .alloc_slot       (alloc_slot),
    .alloc_credits    (alloc_credits),
    .head_slot        (head_slot),
    .event_valid      (event_valid),
    .event_drop       (event_drop),
    .event_class      (event_class),
    .event_slot       (event_slot),
    .event_number     (event_number),
    .head_failed      (head_failed),
    .ended_valid      (ended_valid),
    .ended_number     (ended_number),
    .beat_take        (beat_take),
    .beat_ends        (align_ends),
    .new_flit_start   (new_flit_start),
    .marker_due       (marker_due),
    .marker_count     (marker_count),
    .marker_list      (marker_list),
    .rollback_hdr     (rollback_hdr),
    .rollback_data    (rollback_data),
    .tracker_used     (tracker_used)
  );

  // CREDIT GATE
  egr_credit_gate u_credit_gate (
    .clk               (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .link_credit_valid (link_credit_valid),
    .link_credit_class (link_credit_class),
    .link_credit_hdr   (link_credit_hdr),
    .link_credit_data  (link_credit_data),
    .head_valid        (head_valid),
    .head_slot         (head_slot),
    .head_start        (head_start),
    .head_beats        (head_beats),
    .head_last_dws     (head_last_dws),
    .head_credits      (head_credits),
    .head_complete     (head_complete),
    .np_behind_p       (np_behind_p),
    .np_behind_cpl     (np_behind_cpl),
    .cpl_behind_p      (cpl_behind_p),
    .head_failed       (head_failed),
    .pop               (pop),
    .event_valid       (event_valid),
    .event_drop        (event_drop),
    .event_class       (event_class),
    .event_slot        (event_slot),
    .event_number      (event_number),
    .free_valid        (free_valid),
    .free_class        (free_class),
    .free_beats        (free_beats),
    .rollback_hdr      (rollback_hdr),
    .rollback_data     (rollback_data),
    .align_ready       (align_ready),
    .stage_rd_valid    (stage_rd_valid),
    .stage_rd_addr     (stage_rd_addr),
    .stage_rd_first    (stage_rd_first),
    .stage_rd_last     (stage_rd_last),
    .stage_rd_dws      (stage_rd_dws),
    .stage_rd_number   (stage_rd_number),
    .discard           (discard),
    .ev_drop           (ev_drop),
    .credit_hdr        (credit_hdr),
    .credit_data       (credit_data)
  );

  // DW ALIGNER
  egr_aligner u_aligner (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (scan_en),
    .stage_rd_valid  (stage_rd_valid),
    .stage_rd_first  (stage_rd_first),
    .stage_rd_last   (stage_rd_last),
    .stage_rd_dws    (stage_rd_dws),
    .stage_rd_number (stage_rd_number),
    .stage_rdata     (stage_rdata),
    .align_ready     (align_ready),
    .beat_take       (beat_take),
    .beat_slots      (beat_slots),
    .align_has_data  (align_has_data),
    .align_data      (align_data),
    .align_ends      (align_ends)
  );

  // FLIT ASSEMBLER
  egr_flit_assembler u_flit_assembler (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .link_ready     (link_ready),
    .link_ack_valid (link_ack_valid),
    .link_ack_nak   (link_ack_nak),
    .link_ack_seq   (link_ack_seq),
    .egress_valid   (egress_valid),
    .egress_sof     (egress_sof),
    .egress_data    (egress_data),
    .align_has_data (align_has_data),
    .align_data     (align_data),
    .align_ends     (align_ends),
    .beat_take      (beat_take),
    .beat_slots     (beat_slots),
    .marker_due     (marker_due),
    .marker_count   (marker_count),
    .marker_list    (marker_list),
    .new_flit_start (new_flit_start),
    .ended_valid    (ended_valid),
    .ended_number   (ended_number),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .ack_seq        (ack_seq),
    .replay_pending (replay_pending),
    .window_full    (window_full),
    .replay_start   (replay_start),
    .flit_running   (flit_running),
    .flit_replay    (flit_replay),
    .flit_beat      (flit_beat),
    .write_valid    (write_valid),
    .newest_seq     (newest_seq),
    .write_data     (write_data),
    .replay_rdata   (replay_rdata),
    .ev_new_flit    (ev_new_flit),
    .ev_markers     (ev_markers),
    .ev_replay_flit (ev_replay_flit)
  );

  // REPLAY BUFFER
  egr_replay_buffer u_replay_buffer (
    .clk            (clk_core),
    .rst            (rst),
    .ack_valid      (ack_valid),
    .ack_nak        (ack_nak),
    .ack_seq        (ack_seq),
    .new_flit_start (new_flit_start),
    .replay_start   (replay_start),
    .flit_running   (flit_running),
    .flit_replay    (flit_replay),
    .flit_beat      (flit_beat),
    .write_valid    (write_valid),
    .newest_seq     (newest_seq),
    .write_data     (write_data),
    .replay_pending (replay_pending),
    .window_full    (window_full),
    .replay_rdata   (replay_rdata)
  );

  // REGISTERS
  egr_partition_regs u_regs (
    .clk            (clk_core),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .ev_new_flit    (ev_new_flit),
    .ev_markers     (ev_markers),
    .ev_replay_flit (ev_replay_flit),
    .ev_drop        (ev_drop),
    .tracker_used   (tracker_used),
    .credit_hdr     (credit_hdr),
    .credit_data    (credit_data)
  );

endmodule
