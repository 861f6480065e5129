// Egress repacker for eight x4 egress ports: verdict router, credit-release sums and register port over eight partitions.
module egress_repacker
  import egr_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,

  // SCAN
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [2:0]    scan_in,               // 0 and 1 on clk_core, 2 on clk_reg
  output logic [2:0]    scan_out,

  // VERDICTS, PER INGRESS PORT
  input  logic [31:0]   verdict_valid,
  input  logic [31:0]   verdict_fail,
  input  logic [319:0]  verdict_seq,

  // CROSSBAR, PER EGRESS PORT
  input  logic [7:0]    xbar_valid,
  output logic [23:0]   xbar_ready,
  input  logic [7:0]    xbar_sop,
  input  logic [7:0]    xbar_eop,
  input  logic [2047:0] xbar_data,
  input  logic [55:0]   xbar_len,
  input  logic [15:0]   xbar_class,
  input  logic [39:0]   xbar_data_credits,
  input  logic [39:0]   xbar_ingress_port,
  input  logic [79:0]   xbar_ingress_seq,
  input  logic [7:0]    xbar_known,
  input  logic [7:0]    xbar_fail,

  // CREDIT RELEASE, PER INGRESS PORT AND CLASS
  output logic [383:0]  credit_release_hdr,
  output logic [767:0]  credit_release_data,

  // EGRESS, PER EGRESS PORT
  output logic [7:0]    egress_valid,
  output logic [7:0]    egress_sof,
  output logic [2047:0] egress_data,

  // LINK LAYER, PER EGRESS PORT
  input  logic [7:0]    link_ready,
  input  logic [7:0]    link_credit_valid,
  input  logic [15:0]   link_credit_class,
  input  logic [63:0]   link_credit_hdr,
  input  logic [95:0]   link_credit_data,
  input  logic [7:0]    link_ack_valid,
  input  logic [7:0]    link_ack_nak,
  input  logic [79:0]   link_ack_seq,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  localparam int COLUMNS = PARTITIONS;

  logic         core_rst_sync;
  logic         core_rst_band;
  logic         core_rst;
  logic         reg_rst;

  logic [31:0]  verdict_valid_q;
  logic [31:0]  verdict_fail_q;
  logic [319:0] verdict_seq_q;
  logic [31:0]  bus_valid [COLUMNS+1];
  logic [31:0]  bus_fail [COLUMNS+1];
  logic [319:0] bus_seq [COLUMNS+1];
  logic [1:0]   chain [COLUMNS+1];

  logic [7:0]   release_valid;
  logic [39:0]  release_port;
  logic [15:0]  release_class;
  logic [39:0]  release_data;

  logic [7:0]   cfg_in_valid;
  logic [63:0]  cfg_in_data;
  logic [7:0]   cfg_out_valid;
  logic [63:0]  cfg_out_data;

  logic         access_start;
  logic         access_write;
  logic [13:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         top_valid;
  logic [31:0]  top_read_value;
  logic         frame_valid;
  logic [2:0]   frame_target;
  logic [7:0]   frame_data;
  logic         answer_valid;
  logic [7:0]   answer_data;

  // RESETS
  egr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_sync)
  );

  egr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst       (reg_rst)
  );

  // Two registered stages to the partitions and the band. The band leaves reset in the same
  // cycle as the partitions, so no request reaches a partition that is still in reset.
  always_ff @(posedge clk_core) begin
    core_rst_band <= core_rst_sync;
    core_rst <= core_rst_band;
  end

  // VERDICT PIN REGISTER
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      verdict_valid_q <= 32'd0;
    end else begin
      verdict_valid_q <= verdict_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    verdict_fail_q <= verdict_fail;
    verdict_seq_q <= verdict_seq;
  end

  assign bus_valid[0] = verdict_valid_q;
  assign bus_fail[0] = verdict_fail_q;
  assign bus_seq[0] = verdict_seq_q;

  // PARTITIONS
  // The verdict bus and the scan chains pass through the partitions from west to east.
  assign chain[0] = scan_in[1:0];

  for (genvar p = 0; p < COLUMNS; p++) begin : g_partition
    logic partition_rst;

    // Each partition gets its own last reset stage. A single shared flop would have to cross the
    // whole band in one cycle to reach partition 7.
    egr_reset_stage u_reset_stage (
      .clk     (clk_core),
      .rst_in  (core_rst_band),
      .rst_out (partition_rst)
    );

    egress_partition u_partition (
      .clk_core          (clk_core),
      .rst               (partition_rst),
      .scan_en           (scan_en),
      .scan_in           (chain[p]),
      .scan_out          (chain[p+1]),
      .xbar_valid        (xbar_valid[p]),
      .xbar_ready        (xbar_ready[3*p +: 3]),
      .xbar_sop          (xbar_sop[p]),
      .xbar_eop          (xbar_eop[p]),
      .xbar_data         (xbar_data[256*p +: 256]),
      .xbar_len          (xbar_len[7*p +: 7]),
      .xbar_class        (xbar_class[2*p +: 2]),
      .xbar_data_credits (xbar_data_credits[5*p +: 5]),
      .xbar_ingress_port (xbar_ingress_port[5*p +: 5]),
      .xbar_ingress_seq  (xbar_ingress_seq[10*p +: 10]),
      .xbar_known        (xbar_known[p]),
      .xbar_fail         (xbar_fail[p]),
      .verdict_in_valid  (bus_valid[p]),
      .verdict_in_fail   (bus_fail[p]),
      .verdict_in_seq    (bus_seq[p]),
      .verdict_out_valid (bus_valid[p+1]),
      .verdict_out_fail  (bus_fail[p+1]),
      .verdict_out_seq   (bus_seq[p+1]),
      .release_valid     (release_valid[p]),
      .release_port      (release_port[5*p +: 5]),
      .release_class     (release_class[2*p +: 2]),
      .release_data      (release_data[5*p +: 5]),
      .cfg_in_valid      (cfg_in_valid[p]),
      .cfg_in_data       (cfg_in_data[8*p +: 8]),
      .cfg_out_valid     (cfg_out_valid[p]),
      .cfg_out_data      (cfg_out_data[8*p +: 8]),
      .egress_valid      (egress_valid[p]),
      .egress_sof        (egress_sof[p]),
      .egress_data       (egress_data[256*p +: 256]),
      .link_ready        (link_ready[p]),
      .link_credit_valid (link_credit_valid[p]),
      .link_credit_class (link_credit_class[2*p +: 2]),
      .link_credit_hdr   (link_credit_hdr[8*p +: 8]),
      .link_credit_data  (link_credit_data[12*p +: 12]),
      .link_ack_valid    (link_ack_valid[p]),
      .link_ack_nak      (link_ack_nak[p]),
      .link_ack_seq      (link_ack_seq[10*p +: 10])
    );
  end

  // Scan outputs are stitched in the layout
  assign scan_out = 3'd0;

  // CREDIT RELEASE
  egr_release_sum u_release_sum (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .release_valid       (release_valid),
    .release_port        (release_port),
    .release_class       (release_class),
    .release_data        (release_data),
    .credit_release_hdr  (credit_release_hdr),
    .credit_release_data (credit_release_data)
  );

  // REGISTER PORT
  egr_reg_port u_reg_port (
    .clk_reg      (clk_reg),
    .rst_reg      (reg_rst),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_core     (core_rst),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .scan_en      (scan_en)
  );

  egr_cfg_master u_cfg_master (
    .clk            (clk_core),
    .rst            (core_rst),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .top_valid      (top_valid),
    .top_read_value (top_read_value),
    .frame_valid    (frame_valid),
    .frame_target   (frame_target),
    .frame_data     (frame_data),
    .answer_valid   (answer_valid),
    .answer_data    (answer_data)
  );

  egr_cfg_band u_cfg_band (
    .clk           (clk_core),
    .rst           (core_rst),
    .frame_valid   (frame_valid),
    .frame_target  (frame_target),
    .frame_data    (frame_data),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data)
  );

  // TOP REGISTERS
  egr_top_regs u_top_regs (
    .clk            (clk_core),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .access_valid   (top_valid),
    .access_write   (access_write),
    .access_word    (access_addr[9:0]),
    .access_wdata   (access_wdata),
    .read_value     (top_read_value),
    .fail_lanes     (verdict_valid_q & verdict_fail_q)
  );

endmodule
