// Start-state monitor for the testbench on the routed netlists, bound into the bench at its DUT pins.
module routed_bench_start_monitor (
  input logic          clk_core,
  input logic          clk_reg,
  input logic          rst_core_n,
  input logic          rst_reg_n,
  input logic [23:0]   xbar_ready,
  input logic [7:0]    egress_valid,
  input logic [7:0]    egress_sof,
  input logic [2047:0] egress_data,
  input logic [383:0]  credit_release_hdr,
  input logic [767:0]  credit_release_data,
  input logic          reg_ack,
  input logic [31:0]   reg_rdata
);

  longint core_cycle = 0;
  longint core_settled = -1;                // first cycle from which the core outputs hold their reset values
  bit core_waiting = 1'b1;
  bit core_start_seen = 1'b0;
  longint reg_edge = 0;
  longint reg_settled = -1;
  bit reg_waiting = 1'b1;
  string reg_start = "zero";
  bit failed = 1'b0;
  bit core_done = 1'b0;
  bit reg_done = 1'b0;

  function automatic bit core_at_reset();
    return xbar_ready == '0 && egress_valid == '0 && egress_sof == '0 && egress_data == '0
           && credit_release_hdr == '0 && credit_release_data == '0;
  endfunction

  function automatic void conclude();
    if (core_done && reg_done && !failed)
      $display("START-STATE PASS");
  endfunction

  // CORE PINS
  // The bench judges the core pins from the first rising edge with rst_core_n high, so every
  // output must hold its reset value from some cycle of the power-on reset up to that edge.
  always @(posedge clk_core) begin
    if (core_waiting) begin
      if (core_cycle == 0) begin
        core_start_seen = !core_at_reset();
        $display("NOTE start state, core cycle 0: xbar_ready %h, egress_valid %h, %0d egress_data bits and %0d credit release bits set",
                 xbar_ready, egress_valid, $countones(egress_data), $countones({credit_release_hdr, credit_release_data}));
      end
      if (!core_at_reset())
        core_settled = -1;
      else if (core_settled < 0)
        core_settled = core_cycle;
      if (rst_core_n) begin
        core_waiting = 1'b0;
        if (!core_start_seen) begin
          $display("START-STATE FAIL: every core output was at its reset value in cycle 0, so the start state did not reach the pins");
          failed = 1'b1;
        end
        if (core_settled < 0) begin
          $display("START-STATE FAIL: core outputs not at their reset values in cycle %0d, the first that the bench judges (xbar_ready %h, egress_valid %h, %0d egress_data bits, %0d credit release bits)",
                   core_cycle, xbar_ready, egress_valid, $countones(egress_data), $countones({credit_release_hdr, credit_release_data}));
          failed = 1'b1;
        end
        else
          $display("NOTE start state: core outputs at their reset values from cycle %0d, the bench judges them from cycle %0d",
                   core_settled, core_cycle);
        core_done = 1'b1;
        conclude();
      end
    end
    core_cycle++;
  end

  // REGISTER PORT PINS
  // The bench judges reg_ack and reg_rdata from the first clk_reg edge with rst_reg_n high after
  // the power-on core reset.
  always @(posedge clk_reg) begin
    if (reg_waiting) begin
      if (reg_edge == 0 && (reg_ack !== 1'b0 || reg_rdata !== '0))
        reg_start = "not zero";
      if (reg_ack !== 1'b0 || reg_rdata !== '0)
        reg_settled = -1;
      else if (reg_settled < 0)
        reg_settled = reg_edge;
      if (rst_reg_n && !core_waiting) begin
        reg_waiting = 1'b0;
        if (reg_settled < 0) begin
          $display("START-STATE FAIL: reg_ack %b and reg_rdata %h at clk_reg edge %0d, the first that the bench judges", reg_ack, reg_rdata, reg_edge);
          failed = 1'b1;
        end
        else
          $display("NOTE start state: reg_ack and reg_rdata at zero from clk_reg edge %0d (%s in edge 0), the bench judges them from edge %0d",
                   reg_settled, reg_start, reg_edge);
        reg_done = 1'b1;
        conclude();
      end
    end
    reg_edge++;
  end

endmodule

bind egress_repacker_tb routed_bench_start_monitor start_monitor (.*);
