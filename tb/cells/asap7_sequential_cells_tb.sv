// Compares the functional sequential cell models with the kit's own table models under random inputs.
module asap7_sequential_cells_tb;

  localparam int CYCLES = 20000;

  // STIMULUS
  // The clock rises at 0 and falls at 5 ns of every 10 ns cycle. Data inputs move at 2 and 7 ns,
  // never on a clock edge, and the outputs are compared at 1, 4, 6 and 9 ns.
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_enable = 1'b0;
  logic data = 1'b0;
  logic scan_data = 1'b0;
  logic reset_n = 1'b1;
  logic set_n = 1'b1;
  int unsigned seed = 1;
  int mismatches = 0;
  int compared = 0;

  // CELLS UNDER TEST
  // The kit's models are renamed with the prefix kit_ in a copy made by the caller.
  `define ICG_PAIR(name) \
    wire name``_model, name``_kit; \
    name``_ASAP7_75t_R model_``name (.GCLK(name``_model), .ENA(enable), .SE(scan_enable), .CLK(clk)); \
    kit_``name``_ASAP7_75t_R kit_``name (.GCLK(name``_kit), .ENA(enable), .SE(scan_enable), .CLK(clk));

  `define SDFH_PAIR(name) \
    wire name``_model, name``_kit; \
    name``_ASAP7_75t_R model_``name (.QN(name``_model), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clk)); \
    kit_``name``_ASAP7_75t_R kit_``name (.QN(name``_kit), .D(data), .SE(scan_enable), .SI(scan_data), .CLK(clk));

  `ICG_PAIR(ICGx1)
  `ICG_PAIR(ICGx2)
  `ICG_PAIR(ICGx2p67DC)
  `ICG_PAIR(ICGx3)
  `ICG_PAIR(ICGx4)
  `ICG_PAIR(ICGx4DC)
  `ICG_PAIR(ICGx5)
  `ICG_PAIR(ICGx5p33DC)
  `ICG_PAIR(ICGx6p67DC)
  `ICG_PAIR(ICGx8DC)
  `SDFH_PAIR(SDFHx1)
  `SDFH_PAIR(SDFHx2)
  `SDFH_PAIR(SDFHx3)
  `SDFH_PAIR(SDFHx4)

  wire asr_model, asr_kit;
  DFFASRHQNx1_ASAP7_75t_R model_DFFASRHQNx1 (.QN(asr_model), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clk));
  kit_DFFASRHQNx1_ASAP7_75t_R kit_DFFASRHQNx1 (.QN(asr_kit), .D(data), .RESETN(reset_n), .SETN(set_n), .CLK(clk));

  wire [14:0] model_outputs = {ICGx1_model, ICGx2_model, ICGx2p67DC_model, ICGx3_model, ICGx4_model,
                               ICGx4DC_model, ICGx5_model, ICGx5p33DC_model, ICGx6p67DC_model, ICGx8DC_model,
                               SDFHx1_model, SDFHx2_model, SDFHx3_model, SDFHx4_model, asr_model};
  wire [14:0] kit_outputs = {ICGx1_kit, ICGx2_kit, ICGx2p67DC_kit, ICGx3_kit, ICGx4_kit,
                             ICGx4DC_kit, ICGx5_kit, ICGx5p33DC_kit, ICGx6p67DC_kit, ICGx8DC_kit,
                             SDFHx1_kit, SDFHx2_kit, SDFHx3_kit, SDFHx4_kit, asr_kit};

  // COMPARISON
  // The first two cycles are skipped, because the two kinds of model leave power-up unknown in
  // different cycles. From then on every output must be known and equal.
  int output_compared[15];

  task automatic compare(int cycle, string phase);
    if (cycle < 2)
      return;
    for (int i = 0; i < 15; i++) begin
      compared++;
      output_compared[i]++;
      if (model_outputs[i] !== kit_outputs[i]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("CELL MISMATCH cycle %0d %s: output %0d is %b, the kit's model gives %b (ENA/SE %b%b, D/SI %b%b, RESETN/SETN %b%b)",
                   cycle, phase, 14 - i, model_outputs[i], kit_outputs[i], enable, scan_enable, data, scan_data,
                   reset_n, set_n);
      end
    end
  endtask

  // Inputs are random, with the asynchronous reset and set low in about one cycle in eight and
  // never together, because the reset synchronizers tie SETN high.
  task automatic drive_inputs();
    enable = 1'($urandom);
    scan_enable = ($urandom_range(3) == 0);
    data = 1'($urandom);
    scan_data = 1'($urandom);
    if (!reset_n || !set_n) begin
      reset_n = 1'b1;
      set_n = 1'b1;
    end
    else if ($urandom_range(7) == 0) begin
      if ($urandom_range(1) == 0)
        reset_n = 1'b0;
      else
        set_n = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clk = 1'b1;
      #1 compare(cycle, "after the rising edge");
      #1 drive_inputs();
      #2 compare(cycle, "clock high");
      #1 clk = 1'b0;
      #1 compare(cycle, "after the falling edge");
      #1 drive_inputs();
      #2 compare(cycle, "clock low");
      #1;
    end
    $display("cell models: %0d comparisons over %0d cycles, %0d mismatches", compared, CYCLES, mismatches);
    foreach (output_compared[i])
      if (output_compared[i] < 4 * (CYCLES - 2)) begin
        $display("CELL MISMATCH output %0d compared %0d times", 14 - i, output_compared[i]);
        mismatches++;
      end
    if (mismatches == 0)
      $display("CELL-MODELS PASS");
    else
      $display("CELL-MODELS FAIL");
    $finish;
  end

endmodule
