`timescale 1ns/100fs

module reset_sim_tb;

  localparam real CORE_HALF_NS = 0.4545;   // 909 ps
  localparam real REG_HALF_NS = 5.0;       // 10 ns
  localparam real REG_PHASE_NS = 1.7;      // first clk_reg edge, asynchronous to clk_core
  localparam real RESET_START_NS = 0.1;
  localparam int CORE_RESET_CYCLES = 16;
  localparam real REG_RESET_NS = 40.0;     // 4 clk_reg cycles
  localparam int CHECK_CYCLES = 128;
  localparam int WIDEST = 4096;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'bx;
  logic rst_reg_n = 1'bx;

  `include "reset_sim_ports.svh"

  egress_repacker dut (
    `include "reset_sim_connections.svh"
  );

  // CLOCKS
  initial begin
    forever begin
      #CORE_HALF_NS clk_core = ~clk_core;
    end
  end

  initial begin
    #REG_PHASE_NS clk_reg = 1'b1;
    forever begin
      #REG_HALF_NS clk_reg = ~clk_reg;
    end
  end

  // RESETS
  // Both pins are unknown until they fall together before the first clock edge. The core reset
  // then spans exactly 16 rising edges of clk_core and the register port reset 4 of clk_reg.
  initial begin
    #RESET_START_NS rst_core_n = 1'b0;
    #(2.0 * CORE_HALF_NS * CORE_RESET_CYCLES) rst_core_n = 1'b1;
  end

  initial begin
    #RESET_START_NS rst_reg_n = 1'b0;
    #REG_RESET_NS rst_reg_n = 1'b1;
  end

  // CHECKS
  // Cycle n is the clk_core cycle that starts at the n-th rising edge after rst_core_n rises.
  // Outputs are sampled at the falling edge in the middle of the cycle.
  int cycle;
  int control_bits;
  int unknown_control;
  int unknown_data;
  int unknown_data_total;
  string first_name;
  int first_bit;
  logic first_value;

  task automatic check_control(input string name, input logic [WIDEST-1:0] value, input int width);
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        if (unknown_control == 0) begin
          first_name = name;
          first_bit = index;
          first_value = value[index];
        end
        unknown_control++;
      end
    end
    control_bits += width;
  endtask

  // A data bit may be unknown only while the valid bit of its group is low
  task automatic check_data(input string name, input logic [WIDEST-1:0] value, input int width,
                            input logic [WIDEST-1:0] valid, input int valid_width);
    int group;
    group = width / valid_width;
    for (int index = 0; index < width; index++) begin
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        if (valid[index / group] !== 1'b0) begin
          if (unknown_control == 0) begin
            first_name = name;
            first_bit = index;
            first_value = value[index];
          end
          unknown_control++;
        end else begin
          unknown_data++;
        end
      end
    end
  endtask

  initial begin
    wait (rst_core_n === 1'b1);
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      control_bits = 0;
      unknown_control = 0;
      unknown_data = 0;
      `include "reset_sim_checks.svh"
      if (unknown_control > 0) begin
        $display("RESET-SIM FAIL: %s[%0d] is %b in cycle %0d after rst_core_n rises (%0d output bits unknown)",
                 first_name, first_bit, first_value, cycle, unknown_control);
        $finish;
      end
      unknown_data_total += unknown_data;
    end
    $display("reset sim: %0d control output bits known in each of %0d clk_core cycles after rst_core_n rises",
             control_bits, CHECK_CYCLES);
    $display("reset sim: note: %0d data output bits unknown in the last cycle, %0d over all cycles, each with its valid low",
             unknown_data, unknown_data_total);
    $display("RESET-SIM PASS");
    $finish;
  end

endmodule
