// Acknowledge and credit timer unit of one traffic class on one side. It keeps what the next AFC
// announces (last accepted FSN, cumulative credits granted) and decides whether that AFC is pending, due
// or urgent, tracks the credits the peer has granted us against those our transmitter used, forwards the
// peer's acknowledgments and runs the replay timer. Counters, timer compare and decision are registered
// together, so the transmitter always sees a consistent set.
module dl_act
  import dla_pkg::*;
#(
  parameter int TC = 0
) (
  input  logic        clk_free,
  input  logic        rst_n,

  input  logic        frame_ok,
  input  logic [4:0]  frame_fsn,
  input  logic [3:0]  frame_slots,
  input  logic        frame_dup,
  input  logic        credit_return,
  output logic [7:0]  free_slots,

  input  logic        afc_in_valid,
  input  logic [4:0]  afc_in_fsn,
  input  logic [10:0] afc_in_credit,

  output logic        afc_pending,
  output logic        afc_due,
  output logic        afc_urgent,
  output logic [4:0]  afc_fsn,
  output logic [10:0] afc_credit,
  input  logic        afc_sent,
  output logic [11:0] credit_avail,
  input  logic        frame_start,
  input  logic [3:0]  frame_credits,
  output logic        peer_ack_valid,
  output logic [4:0]  peer_ack_fsn,
  input  logic        outstanding,
  output logic        replay_req,

  input  logic [15:0] afc_timeout,
  input  logic [15:0] replay_timeout,
  input  logic        hold
);

  // credit returns come from the far side, registered on entry
  logic credit_in;

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= credit_return;

  // frame buffer space
  // Counters and timers here load only when they can change, so that synthesis puts their flops
  // behind register-level gates and the free clock stops at those gates while the link is idle.
  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n)
      free_slots <= 8'(BUFFER_SLOTS);
    else if (frame_ok || credit_in)
      free_slots <= free_slots - (frame_ok ? {4'd0, frame_slots} : 8'd0) + {7'd0, credit_in};

  // AFC to send
  logic        startup;
  logic [2:0]  frames_since;
  logic [5:0]  credits_since;
  logic [15:0] afc_timer;

  logic        frame_ok_last;
  logic        frame_dup_last;
  logic        credit_last;

  logic        startup_next;
  logic [2:0]  frames_next;
  logic [5:0]  credits_next;
  logic        pending_next;
  logic        due_next;
  logic [15:0] afc_timer_next;

  always_comb begin
    logic [2:0] frames_base;
    logic [5:0] credits_base;

    // The transmitter took the AFC values a cycle before afc_sent, so the events of that cycle were
    // not in them. They stay counted and pending.
    frames_base  = afc_sent ? {2'd0, frame_ok_last} : frames_since;
    credits_base = afc_sent ? {5'd0, credit_last} : credits_since;
    frames_next  = (frame_ok && frames_base != 3'd4) ? frames_base + 3'd1 : frames_base;
    credits_next = (credit_in && credits_base != 6'd32) ? credits_base + 6'd1 : credits_base;
    startup_next = startup && !afc_sent;
    pending_next = (afc_pending && !afc_sent) || (afc_sent && (frame_ok_last || frame_dup_last || credit_last)) ||
                   frame_ok || frame_dup || credit_in || startup_next;
    due_next     = startup_next || (pending_next && (frames_next == 3'd4 || credits_next == 6'd32));

    if (!pending_next || afc_sent)
      afc_timer_next = '0;
    else if (hold || afc_timer == 16'hFFFF)
      afc_timer_next = afc_timer;
    else
      afc_timer_next = afc_timer + 16'd1;
  end

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
      frame_ok_last  <= 1'b0;
      frame_dup_last <= 1'b0;
      credit_last    <= 1'b0;
    end else begin
      frame_ok_last  <= frame_ok;
      frame_dup_last <= frame_dup;
      credit_last    <= credit_in;
    end

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
      startup       <= 1'b1;
      frames_since  <= '0;
      credits_since <= '0;
      afc_timer     <= '0;
      afc_pending   <= 1'b1;
      afc_due       <= 1'b1;
      afc_urgent    <= 1'b0;
      afc_fsn       <= START_ACK_FSN;
      afc_credit    <= START_CREDITS;
    end else begin
      startup     <= startup_next;
      afc_pending <= pending_next;
      afc_due     <= due_next;
      afc_urgent  <= pending_next && afc_timer_next >= afc_timeout;
      if (afc_sent || frame_ok || credit_in) begin
        frames_since  <= frames_next;
        credits_since <= credits_next;
      end
      if (pending_next || afc_timer != 16'd0)
        afc_timer <= afc_timer_next;
      if (frame_ok)
        afc_fsn <= frame_fsn;
      if (credit_in)
        afc_credit <= afc_credit + 11'd1;
    end

  // credits granted by the peer against those used by our transmitter
  logic        peer_known;
  logic [10:0] peer_granted;
  logic [10:0] consumed;
  logic [10:0] used_now;

  assign used_now = frame_start ? {7'd0, frame_credits} : 11'd0;

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
      peer_known   <= 1'b0;
      peer_granted <= '0;
      consumed     <= '0;
      credit_avail <= '0;
    end else begin
      if (afc_in_valid) begin
        peer_known   <= 1'b1;
        peer_granted <= afc_in_credit;
      end
      if (frame_start)
        consumed <= consumed + used_now;
      if (afc_in_valid)
        credit_avail <= {1'b0, afc_in_credit - consumed - used_now};
      else if (peer_known)
        credit_avail <= {1'b0, peer_granted - consumed - used_now};
    end

  // peer acknowledgments and replay timer
  logic [4:0]  peer_last_fsn;
  logic [15:0] replay_timer;
  logic        new_ack;
  logic        replay_expired;

  assign new_ack        = afc_in_valid && afc_in_fsn != peer_last_fsn;
  assign replay_expired = outstanding && !hold && !new_ack && replay_timer + 16'd1 >= replay_timeout;

  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n) begin
      peer_ack_valid <= 1'b0;
      peer_ack_fsn   <= START_ACK_FSN;
      peer_last_fsn  <= START_ACK_FSN;
      replay_timer   <= '0;
      replay_req     <= 1'b0;
    end else begin
      peer_ack_valid <= afc_in_valid;
      if (afc_in_valid) begin
        peer_ack_fsn  <= afc_in_fsn;
        peer_last_fsn <= afc_in_fsn;
      end

      if (!outstanding || new_ack || replay_expired) begin
        if (replay_timer != 16'd0)
          replay_timer <= '0;
      end else if (!hold) begin
        replay_timer <= replay_timer + 16'd1;
      end
      replay_req <= replay_expired;
    end

endmodule
