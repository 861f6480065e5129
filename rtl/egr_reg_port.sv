// Four-phase register port on clk_reg and its handshake crossing into clk_core.
module egr_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        rst_core_n,               // core reset pin, synchronized on clk_reg
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK SIDE
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        access_start,             // one cycle, with the access fields below
  output logic        access_write,
  output logic [13:0] access_addr,              // byte address bits 15 to 2
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,             // held from access_done until the next access_start

  input  logic        scan_en
);

  logic        request_level;
  logic        request_answered;          // reg_ack has risen for this request
  logic        core_reset_seen;           // core reset on clk_reg
  logic        ack_seen;
  logic        accept;
  logic        capture_rdata;
  logic        close;
  logic        hold_clk;
  logic        rdata_enable;
  logic        rdata_clk;
  logic        hold_write;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        request_seen;
  logic        core_busy;
  logic        request_dropped;
  logic        core_done;
  logic        core_ack;
  logic        access_answered;
  logic        capture_request;
  logic        access_clk;
  logic [2:0]  settle_count;
  logic        settled;

  // REGISTER SIDE HANDSHAKE
  // A request is taken only once the core has lowered its acknowledge from the previous one.
  // The request level stays high until the master drops reg_req, so that a core reset
  // while reg_ack is high repeats the access. The core repeats such an access without an
  // acknowledge, because the acknowledge could still be on its way here when the master has
  // already closed the access and raised the next one, which would then take it.
  assign accept = reg_req & ~request_level & ~ack_seen;
  assign capture_rdata = request_level & ~reg_ack & ack_seen & ~core_reset_seen;
  assign close = reg_ack & ~reg_req;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_level <= 1'b0;
      request_answered <= 1'b0;
      reg_ack <= 1'b0;
    end else if (accept) begin
      request_level <= 1'b1;
      request_answered <= 1'b0;
    end else if (capture_rdata) begin
      request_answered <= 1'b1;
      reg_ack <= 1'b1;
    end else if (close) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end
  end

  // Request fields, held for the core while request_level is high
  egr_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr[15:2];
    hold_wdata <= reg_wdata;
  end

  // Read data, valid only while reg_ack is high
  assign rdata_enable = capture_rdata | close | rst_reg;

  egr_clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst_reg) begin
      reg_rdata <= 32'd0;
    end else if (capture_rdata) begin
      reg_rdata <= access_rdata;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

  egr_sync u_ack_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // The acknowledge is taken only while this copy of the core reset is deasserted. The copy is
  // asserted and released on the second clk_reg edge after rst_core_n falls or rises, so that
  // one flop decides for reg_ack, request_answered and reg_rdata. An acknowledge already
  // synchronized before the copy asserts completes its access with the held read data. By the
  // copy's release the core has held its acknowledge low since the third clk_core cycle of the
  // reset, so the acknowledge synchronizer holds only what the core sends once it has repeated
  // the access. An access cut by the reset is then acknowledged after that repeat, never before.
  egr_sync u_core_reset_sync (
    .clk (clk_reg),
    .rst (rst_reg),
    .d   (~rst_core_n),
    .q   (core_reset_seen)
  );

  // CORE SIDE HANDSHAKE
  egr_sync u_request_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (request_level),
    .q   (request_seen)
  );

  // After a core reset the core waits eight cycles before it takes a request
  assign settled = (settle_count == 3'd7);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign capture_request = request_seen & settled & ~core_busy & ~core_done;

  // An access is done until the request falls. The acknowledge follows it, except for a
  // repeat of an access whose reg_ack had already risen.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      access_start <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      access_start <= capture_request;
      if (capture_request) begin
        core_busy <= 1'b1;
      end else if (core_busy & access_done) begin
        core_busy <= 1'b0;
        core_done <= request_seen & ~request_dropped;
        core_ack <= request_seen & ~request_dropped & ~access_answered;
      end else if (core_done & ~request_seen) begin
        core_done <= 1'b0;
        core_ack <= 1'b0;
      end
    end
  end

  // A request can fall while the core runs it. A register port reset drops it, and after a
  // core reset the master may close an access that the core is repeating and raise the next
  // one at once. The access is completed without an acknowledge, so that the next request can
  // never take it. The request is low for at least one clk_reg cycle, so the drop is seen.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      request_dropped <= 1'b0;
    end else if (capture_request) begin
      request_dropped <= 1'b0;
    end else if (core_busy & ~request_seen) begin
      request_dropped <= 1'b1;
    end
  end

  // Request fields in the core domain, taken under the synchronized request. The answered
  // flag changes only when the request rises or while the core holds its acknowledge high.
  egr_clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      (capture_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= hold_write;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
    access_answered <= request_answered;
  end

endmodule
