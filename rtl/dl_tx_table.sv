// Replay descriptor table of one traffic class
//
// The table is a ring of REPLAY_FRAMES entries holding the unacknowledged frames oldest
// first, so their sequence numbers are consecutive from the head. An entry is taken when the
// fetch stage takes a new frame and counts as sent once the framer starts it. A walk pointer
// names the next entry to fetch, and a rewind sets it back to the head, so that the sent
// entries go out again as a replay and the unsent ones follow as new frames. An acknowledgment
// frees every entry up to its FSN at once and takes the sent count and the walk back by the
// entries it freed, never below the head.
module dl_tx_table #(
  parameter int REPLAY_FRAMES = 12
) (
  input  logic       clk,
  input  logic       rst_n,

  // new frame
  input  logic       alloc,
  input  logic [7:0] alloc_symbols,
  input  logic       alloc_odd,
  output logic [4:0] next_fsn,
  output logic [8:0] alloc_base,
  output logic       full,

  // acknowledgment from the peer
  input  logic       ack_valid,
  input  logic [4:0] ack_fsn,

  // new frame started by the framer
  input  logic       start,

  // fetch walk
  input  logic       rewind,
  input  logic       walk_step,
  output logic       walk_replay,
  output logic       walk_unsent,
  output logic       walk_last,
  output logic [4:0] walk_fsn,
  output logic [7:0] walk_symbols,
  output logic       walk_odd,
  output logic [8:0] walk_base,

  output logic       outstanding,
  output logic       sent_any,
  output logic       empty
);

  localparam int IW = 4;
  localparam int IX = $clog2(REPLAY_FRAMES);
  localparam logic [IW-1:0] LAST_INDEX = IW'(REPLAY_FRAMES - 1);

  logic [4:0]    entry_fsn     [REPLAY_FRAMES];
  logic [7:0]    entry_symbols [REPLAY_FRAMES];
  logic          entry_odd     [REPLAY_FRAMES];

  logic [IW-1:0] head;
  logic [IW-1:0] tail;
  logic [IW-1:0] count;
  logic [IW-1:0] sent;
  logic [IW-1:0] walked;
  logic [IW-1:0] walk_index;

  logic [4:0]    head_fsn;
  logic [4:0]    ack_span;
  logic [IW-1:0] freed;
  logic [IW:0]   head_sum;
  logic [IW-1:0] head_next;
  logic          step;

  // next values for each value of the late inputs, indexed by alloc, step and start
  logic [IW-1:0] count_next [2];
  logic [IW-1:0] sent_next [2];
  logic [IW-1:0] walked_next [2];
  logic [IW-1:0] index_next [2];
  logic [1:0]    replay_next [2];
  logic [1:0]    unsent_next [2];
  logic [1:0]    last_next;

  // entries freed by the acknowledgment
  assign head_fsn = next_fsn - 5'(count);
  assign ack_span = ack_fsn + 5'd1 - head_fsn;
  assign freed    = (ack_valid && (ack_span != 5'd0) && ({1'b0, ack_span} <= {2'b00, count})) ? ack_span[IW-1:0] : '0;
  assign head_sum = {1'b0, head} + {1'b0, freed};

  assign head_next = (head_sum >= (IW+1)'(REPLAY_FRAMES)) ? IW'(head_sum - (IW+1)'(REPLAY_FRAMES)) : head_sum[IW-1:0];

  // The fetch decision and the framer's start come late in the cycle, so every next value is
  // formed for both values of each and they only select. A new entry is taken at the walk
  // pointer, and the walk moves against the moving head.
  assign step = walk_step || alloc;

  always_comb begin
    logic [IW-1:0] stepped;
    for (int n = 0; n < 2; n++) begin
      count_next[n] = count + IW'(n) - freed;
      stepped       = sent + IW'(n);
      sent_next[n]  = (freed >= stepped) ? '0 : stepped - freed;
      stepped       = walked + IW'(n);
      if (rewind || (freed >= stepped)) begin
        walked_next[n] = '0;
        index_next[n]  = head_next;
      end else begin
        walked_next[n] = stepped - freed;
        index_next[n]  = (n == 1 && walk_index == LAST_INDEX) ? '0 : walk_index + IW'(n);
      end
    end
    // an entry is taken only with the walk at the tail, which leaves nothing to walk
    for (int n = 0; n < 2; n++) begin
      for (int m = 0; m < 2; m++) begin
        replay_next[n][m] = (walked_next[n] < sent_next[m]);
        unsent_next[n][m] = (walked_next[n] >= sent_next[m]) && (walked_next[n] < count_next[0]);
      end
      last_next[n] = (walked_next[n] + 1'b1 == count_next[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      sent        <= '0;
      walked      <= '0;
      walk_index  <= '0;
      next_fsn    <= '0;
      walk_replay <= 1'b0;
      walk_unsent <= 1'b0;
      walk_last   <= 1'b0;
      outstanding <= 1'b0;
      sent_any    <= 1'b0;
    end else begin
      count       <= count_next[alloc];
      sent        <= sent_next[start];
      walked      <= walked_next[step];
      head        <= head_next;
      walk_index  <= index_next[step];
      walk_replay <= !alloc && replay_next[walk_step][start];
      walk_unsent <= !alloc && unsent_next[walk_step][start];
      walk_last   <= !alloc && last_next[walk_step];
      outstanding <= (count_next[alloc] != '0);
      sent_any    <= (sent_next[start] != '0);

      if (alloc) begin
        next_fsn <= next_fsn + 5'd1;
        tail     <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
    end
  end

  // entries are guarded by the count
  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_fsn[tail[IX-1:0]]     <= next_fsn;
      entry_symbols[tail[IX-1:0]] <= alloc_symbols;
      entry_odd[tail[IX-1:0]]     <= alloc_odd;
    end
  end

  assign full       = (count == IW'(REPLAY_FRAMES));
  assign empty      = (count == '0);
  assign alloc_base = {tail, 5'd0} + {3'd0, tail, 2'd0};

  assign walk_fsn     = entry_fsn[walk_index[IX-1:0]];
  assign walk_symbols = entry_symbols[walk_index[IX-1:0]];
  assign walk_odd     = entry_odd[walk_index[IX-1:0]];
  assign walk_base    = {walk_index, 5'd0} + {3'd0, walk_index, 2'd0};

endmodule
