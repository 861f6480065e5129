// Replay buffer of the unacknowledged flits with Ack and Nak handling.
module egr_replay_buffer
  import egr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // ACK AND NAK, REGISTERED AT THE PINS
  input  logic         ack_valid,
  input  logic         ack_nak,
  input  logic [9:0]   ack_seq,

  // FLIT ASSEMBLER
  input  logic         new_flit_start,
  input  logic         replay_start,
  input  logic         flit_running,
  input  logic         flit_replay,
  input  logic [2:0]   flit_beat,
  input  logic         write_valid,
  input  logic [9:0]   newest_seq,             // sequence number of the latest new flit
  input  logic [255:0] write_data,
  output logic         replay_pending,         // the next flit is a replay
  output logic         window_full,            // no new flit may start
  output logic [255:0] replay_rdata
);

  localparam int COUNT_WIDTH = $clog2(REPLAY_FLITS) + 1;

  // WINDOW STATE
  // The unacknowledged flits are the `unacked` flits after last_acked up to newest_seq,
  // including a new flit still being written. replay_left of them remain to be sent again,
  // from replay_seq on. With no replay left, replay_seq is the number of the next new flit,
  // so the RAM row of the next flit is known before the start decision.
  logic [9:0]             last_acked;
  logic [COUNT_WIDTH-1:0] unacked;
  logic [COUNT_WIDTH-1:0] replay_left;
  logic [9:0]             replay_seq;
  logic [4:0]             current_slot;

  // ACK AND NAK DECODE
  // A sequence number from last_acked to newest_seq is in the window. Equal to last_acked, it
  // frees nothing, and as a Nak it replays every unacknowledged flit. A Nak outside the window
  // is taken the same way, as a Nak of last_acked, while an Ack outside it is ignored. The
  // window is at most 33 numbers long, so each test below is the zero check of the upper bits
  // of one difference, with no magnitude compare after the subtract.
  logic [3:0]             distance_high;
  logic [9:0]             distance_to_newest;
  logic [3:0]             replay_distance_high;
  logic                   in_window;
  logic                   hit;
  logic                   nak_outside;
  logic                   remain;
  logic                   window_open;
  logic                   pass;
  logic                   restart;
  logic                   left_pending;
  logic [COUNT_WIDTH-1:0] unacked_after;
  logic [9:0]             restart_base;
  logic [COUNT_WIDTH-1:0] left_effective;
  logic [9:0]             replay_seq_effective;
  logic [4:0]             slot_effective;

  assign distance_high = 4'((ack_seq - last_acked) >> 6);
  assign distance_to_newest = newest_seq - ack_seq;
  assign replay_distance_high = 4'((ack_seq - replay_seq) >> 6);
  assign in_window = (distance_high == 4'd0) & (distance_to_newest[9:6] == 4'd0);
  assign hit = ack_valid & in_window;
  assign nak_outside = ack_valid & ack_nak & ~in_window;
  assign remain = ack_seq != newest_seq;
  assign window_open = unacked != '0;
  assign left_pending = replay_left != '0;
  assign pass = left_pending & (replay_distance_high == 4'd0);
  assign restart = ack_valid & (ack_nak | (in_window & pass));
  assign unacked_after = distance_to_newest[COUNT_WIDTH-1:0];

  // A Nak, or an Ack that covers the next flit of a running replay, moves the replay to the
  // oldest remaining flit.
  assign restart_base = in_window ? ack_seq : last_acked;
  assign left_effective = restart ? (in_window ? unacked_after : unacked) : replay_left;
  assign replay_seq_effective = restart ? restart_base + 10'd1 : replay_seq;
  assign slot_effective = restart ? restart_base[4:0] + 5'd1 : replay_seq[4:0];

  // Same as left_effective != 0, written from the decode terms to keep the start path short.
  always_comb begin
    if (nak_outside) begin
      replay_pending = window_open;
    end else if (hit) begin
      replay_pending = remain & (ack_nak | left_pending);
    end else begin
      replay_pending = left_pending;
    end
  end

  assign window_full = unacked[COUNT_WIDTH-1] & ~(hit & (ack_seq != last_acked));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_acked <= 10'h3ff;
      unacked <= '0;
      replay_left <= '0;
      replay_seq <= 10'd0;
    end else begin
      if (hit) begin
        last_acked <= ack_seq;
      end
      unacked <= (hit ? unacked_after : unacked) + COUNT_WIDTH'(new_flit_start);
      replay_left <= left_effective - COUNT_WIDTH'(replay_start);
      replay_seq <= replay_seq_effective + 10'(replay_start | new_flit_start);
    end
  end

  always_ff @(posedge clk) begin
    if (~flit_running) begin
      current_slot <= slot_effective;
    end
  end

  // REPLAY RAM
  // Row = slot x 8 + beat. New beats are written as they pass the assembler, and a replayed
  // beat is read in the cycle the assembler would have built it.
  logic       replay_running;
  logic       ram_ce;
  logic [4:0] ram_slot;

  assign replay_running = flit_running & flit_replay;
  assign ram_ce = write_valid | replay_start | replay_running;

  assign ram_slot = flit_running ? current_slot : slot_effective;

  egr_replay_ram u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (write_valid),
    .addr  ({ram_slot, flit_beat}),
    .wdata (write_data),
    .rdata (replay_rdata)
  );

endmodule
