// Core side of a register access: decode, top register access and the partition bus frame.
module egr_cfg_master (
  input  logic        clk,
  input  logic        rst,

  // ACCESS FROM THE REGISTER PORT
  input  logic        access_start,
  input  logic        access_write,
  input  logic [13:0] access_addr,              // byte address bits 15 to 2
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // TOP REGISTERS
  output logic        top_valid,
  input  logic [31:0] top_read_value,

  // CONFIGURATION BUS, WEST END
  output logic        frame_valid,
  output logic [2:0]  frame_target,
  output logic [7:0]  frame_data,
  input  logic        answer_valid,
  input  logic [7:0]  answer_data
);

  logic       to_partition;
  logic       to_top;
  logic [2:0] frame_index;
  logic       frame_more;
  logic [1:0] answer_count;
  logic       answer_last;

  // ADDRESS DECODE
  // Partition space needs address bits 11 to 8 at zero, since the bus carries only six word bits.
  assign to_partition = ~access_addr[13] & (access_addr[9:6] == 4'd0);
  assign to_top = (access_addr[13:10] == 4'd8);
  assign top_valid = access_start & to_top;

  // FRAME TOWARD THE PARTITION
  // Byte 0 is the header, then a write sends its data bytes, least significant first.
  assign frame_more = access_write & (frame_index != 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_index <= 3'd0;
    end else if (access_start) begin
      frame_valid <= to_partition;
      frame_index <= 3'd0;
    end else if (frame_valid) begin
      frame_valid <= frame_more;
      frame_index <= frame_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      frame_target <= access_addr[12:10];
      frame_data <= {access_write, 1'b0, access_addr[5:0]};
    end else if (frame_valid) begin
      frame_data <= access_wdata[8*frame_index[1:0] +: 8];
    end
  end

  // ANSWER FROM THE PARTITION
  assign answer_last = answer_valid & (answer_count == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_count <= 2'd0;
      access_done <= 1'b0;
    end else begin
      access_done <= (access_start & ~to_partition) | answer_last;
      if (answer_valid) begin
        answer_count <= answer_count + 2'd1;
      end
    end
  end

  // Read data is held from access_done until the next access, which the handshake
  // crossing relies on. Writes and unmapped addresses return zero.
  always_ff @(posedge clk) begin
    if (access_start & to_top & ~access_write) begin
      access_rdata <= top_read_value;
    end else if (access_start) begin
      access_rdata <= 32'd0;
    end else if (answer_valid) begin
      access_rdata <= {answer_data, access_rdata[31:8]};
    end
  end

endmodule
