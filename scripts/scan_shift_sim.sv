`timescale 1ns/10ps

module scan_shift_sim_tb;

  `include "scan_shift_sim_chains.svh"

  localparam int MARGIN = 64;            // bits shifted beyond each chain's length
  localparam real HALF_PERIOD_NS = 5.0;  // 100 MHz shift clock

  logic clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_SIM_DUT dut (
    `include "scan_shift_sim_ports.svh"
    .clk_core (clk_core),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] mix;
    mix = index * 32'h9e37_79b1 + chain * 32'h7f4a_7c15 + 32'h0123_4567;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // SHIFT AND COMPARE
  // After rising edge number shift, the last flop of a chain of n holds the bit that entered at
  // shift - n + 1, inverted when the chain holds an odd number of inversions.
  int length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic expected;
  int cycles;
  int index;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = LENGTHS[32*chain +: 32];
      compared[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
      if (2 * length[chain] + MARGIN - 1 > cycles) begin
        cycles = 2 * length[chain] + MARGIN - 1;
      end
    end

    for (int shift = 0; shift < cycles; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = shift < length[chain] + MARGIN ? pattern_bit(chain, shift) : 1'b0;
      end
      #HALF_PERIOD_NS clk_core = 1'b1;
      #HALF_PERIOD_NS clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        index = shift - length[chain] + 1;
        if (index >= 0 && index < length[chain] + MARGIN) begin
          expected = pattern_bit(chain, index) ^ INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = shift;
            end
          end
        end
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] == length[chain] + MARGIN) begin
        $display("scan chain %0d: PASS, %0d flops, output %0s, %0d bits compared", chain, length[chain],
                 INVERTS[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        $display("scan chain %0d: FAIL, %0d flops, %0d of %0d bits wrong, first at shift %0d", chain,
                 length[chain], errors[chain], compared[chain], first_error[chain]);
      end
    end
    $finish;
  end

endmodule
