// Balanced adder tree over a packed vector of unsigned values.
module egr_sum_tree #(
  parameter int COUNT = 8,
  parameter int IN_WIDTH = 1,
  parameter int OUT_WIDTH = 4
) (
  input  logic [COUNT*IN_WIDTH-1:0] values,
  output logic [OUT_WIDTH-1:0]      sum
);

  localparam int LEVELS = $clog2(COUNT);
  localparam int LEAVES = 1 << LEVELS;

  // Heap order: node 1 is the root and the leaves start at LEAVES
  logic [OUT_WIDTH-1:0] node [1:2*LEAVES-1];

  // LEAVES
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < COUNT) begin : g_value
      assign node[LEAVES+leaf] = OUT_WIDTH'(values[leaf*IN_WIDTH +: IN_WIDTH]);
    end else begin : g_pad
      assign node[LEAVES+leaf] = '0;
    end
  end

  // PAIRWISE SUMS
  for (genvar inner = 1; inner < LEAVES; inner++) begin : g_inner
    assign node[inner] = node[2*inner] + node[2*inner+1];
  end

  assign sum = node[1];

endmodule
