// Boundary store scan of one traffic class
//
// We walk the boundary entries of committed frames one slot per cycle, ahead of the frame
// buffer read, and queue the size of every complete frame so that the scheduler knows it
// before the SOF goes out. The store answers one cycle after the slot is issued, so the
// slot issued while the last entry of the last committed frame is in flight is speculative
// and is dropped and issued again once the next frame is committed. The queue is kept as
// full as the slots in flight allow, and pending tells the scheduler that a committed frame
// is still being scanned while the queue is empty.
module dl_tx_scan (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       commit,
  output logic [6:0] bnd_rd_slot,
  input  logic [5:0] bnd_rd_entry,

  input  logic       pop,
  output logic       frame_valid,
  output logic [3:0] frame_credits,
  output logic [5:0] frame_words,
  output logic [1:0] frame_last_symbols,
  output logic       frame_odd,

  output logic       pending,
  output logic       lookup,
  output logic       busy
);

  localparam int QUEUE_DEPTH = 4;

  logic [7:0] unscanned;
  logic [6:0] next_slot;
  logic       issue_valid;
  logic       arrival_valid;
  logic [3:0] slots_seen;

  logic       arrival_end;
  logic       last_frame;
  logic       kill;
  logic       issue;
  logic       queue_room;
  logic [2:0] queue_count;
  logic [3:0] credits;
  logic [5:0] words;
  logic [12:0] queue_head;
  logic        queue_valid;

  // entry arriving from the store
  assign arrival_end = arrival_valid && bnd_rd_entry[5];
  assign last_frame  = arrival_end && (unscanned == 8'd1);
  assign kill        = last_frame && issue_valid;

  // every slot in flight may still end a frame
  assign queue_room = ({1'b0, queue_count} + 4'(issue_valid) + 4'(arrival_valid)) < 4'(QUEUE_DEPTH);
  assign issue      = (unscanned != 8'd0) && !last_frame && queue_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unscanned     <= '0;
      next_slot     <= '0;
      issue_valid   <= 1'b0;
      arrival_valid <= 1'b0;
      slots_seen    <= '0;
      bnd_rd_slot   <= '0;
    end else begin
      unscanned     <= unscanned + 8'(commit) - 8'(arrival_end);
      issue_valid   <= issue;
      arrival_valid <= issue_valid && !kill;

      if (kill) begin
        next_slot <= bnd_rd_slot;
      end else if (issue) begin
        next_slot <= next_slot + 7'd1;
      end

      if (issue) begin
        bnd_rd_slot <= next_slot;
      end

      if (arrival_end) begin
        slots_seen <= '0;
      end else if (arrival_valid) begin
        slots_seen <= slots_seen + 4'd1;
      end
    end
  end

  // frame size from the last entry
  assign credits = slots_seen + 4'd1;
  assign words   = {slots_seen, 2'b00} + {4'd0, bnd_rd_entry[4:3]} + 6'd1;

  dl_tx_fifo #(
    .WIDTH (13),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (arrival_end),
    .push_data  ({credits, words, bnd_rd_entry[2:1], bnd_rd_entry[0]}),
    .pop        (pop),
    .truncate   (1'b0),
    .keep       ('0),
    .head       (queue_head),
    .head_valid (queue_valid),
    .count      (queue_count)
  );

  assign frame_valid        = queue_valid;
  assign frame_credits      = queue_head[12:9];
  assign frame_words        = queue_head[8:3];
  assign frame_last_symbols = queue_head[2:1];
  assign frame_odd          = queue_head[0];

  // the store answers the slot issued last cycle at the end of this one
  assign lookup  = issue_valid;
  assign pending = (unscanned != 8'd0);
  assign busy    = (unscanned != 8'd0) || issue_valid || arrival_valid || frame_valid;

endmodule
