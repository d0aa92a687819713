// Power-mode shadow: relays gear and hibernate changes between the host and emulator sides.
//
// Each direction has its own relay state machine. An indication on the source side raises pm_drain
// towards the target transmitter, which marks the frames committed so far. Once it reports them sent
// and acknowledged (pm_drained), we raise the target's pm_req with the same mode byte and hold it
// until pm_req_done. Towards a hibernated target a gear change waits for its exit, and a hibernate
// enter or exit is raised without the drain. A further indication for a busy direction waits in a
// one-entry holding register and marks its frames when its relay starts.
module dl_pms
  import dla_pkg::*;
(
  input  logic       clk_free,
  input  logic       rst_n,

  // host PA power mode
  input  logic       host_pm_ind_valid,
  input  logic [7:0] host_pm_ind_mode,
  output logic       host_pm_req_valid,
  output logic [7:0] host_pm_req_mode,
  input  logic       host_pm_req_done,

  // emulator PA power mode
  input  logic       emu_pm_ind_valid,
  input  logic [7:0] emu_pm_ind_mode,
  output logic       emu_pm_req_valid,
  output logic [7:0] emu_pm_req_mode,
  input  logic       emu_pm_req_done,

  // host transmitter and ACTs
  output logic       host_pm_drain,
  input  logic       host_pm_drained,
  output logic       host_link_hibernated,
  output logic       host_hold,

  // emulator transmitter and ACTs
  output logic       emu_pm_drain,
  input  logic       emu_pm_drained,
  output logic       emu_link_hibernated,
  output logic       emu_hold,

  // register file
  output logic [7:0] host_pm_mode,
  output logic [7:0] emu_pm_mode,
  output logic [3:0] pm_status
);

  // Side 0 is the host and side 1 the emulator. Direction d relays from side d to the other side.
  localparam int SIDES = 2;

  // pm_drained is ignored for this many cycles after pm_drain rises, which gives the transmitter
  // time to mark its frames and update pm_drained.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    RELAY_IDLE,
    RELAY_SETTLE,
    RELAY_DRAIN,
    RELAY_REQUEST,
    RELAY_GAP
  } relay_state_t;

  // input registers
  logic [SIDES-1:0]      ind_valid_q;
  logic [SIDES-1:0][7:0] ind_mode_q;
  logic [SIDES-1:0]      done_q;
  logic [SIDES-1:0]      drained_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      ind_valid_q <= '0;
      ind_mode_q  <= '0;
      done_q      <= '0;
      drained_q   <= '0;
    end else begin
      ind_valid_q <= {emu_pm_ind_valid, host_pm_ind_valid};
      ind_mode_q  <= {emu_pm_ind_mode, host_pm_ind_mode};
      done_q      <= {emu_pm_req_done, host_pm_req_done};
      drained_q   <= {emu_pm_drained, host_pm_drained};
    end
  end

  // accepted indications
  logic [SIDES-1:0] accepted;

  always_comb begin
    for (int s = 0; s < SIDES; s++) begin
      accepted[s] = ind_valid_q[s] && (ind_mode_q[s][7:6] != 2'b11);
    end
  end

  // attributes and hibernate state per side
  logic [SIDES-1:0][7:0] last_mode_q;
  logic [SIDES-1:0]      hibernated_q;
  logic [SIDES-1:0]      hibernated_next;

  always_comb begin
    hibernated_next = hibernated_q;
    for (int s = 0; s < SIDES; s++) begin
      if (accepted[s] && (ind_mode_q[s][7:6] == PM_HIBERNATE_ENTER)) begin
        hibernated_next[s] = 1'b1;
      end else if (accepted[s] && (ind_mode_q[s][7:6] == PM_HIBERNATE_EXIT)) begin
        hibernated_next[s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      hibernated_q <= '0;
    end else begin
      hibernated_q <= hibernated_next;
    end
  end

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        last_mode_q[s] <= '0;
      end else if (accepted[s]) begin
        last_mode_q[s] <= ind_mode_q[s];
      end
    end
  end

  // relay state machines, indexed by direction
  relay_state_t [SIDES-1:0] state_q;
  logic [SIDES-1:0][7:0]    relay_mode_q;
  logic [SIDES-1:0]         held_valid_q;
  logic [SIDES-1:0][7:0]    held_mode_q;
  logic [SIDES-1:0][1:0]    settle_count_q;
  logic [SIDES-1:0]         drain_q;
  logic [SIDES-1:0]         request_q;
  logic [SIDES-1:0]         request_next;
  logic [SIDES-1:0]         raised_q;

  for (genvar d = 0; d < SIDES; d++) begin : g_relay
    localparam int TARGET = 1 - d;

    relay_state_t state_next;
    logic [7:0]   relay_mode_next;
    logic         held_valid_next;
    logic [7:0]   held_mode_next;
    logic [1:0]   settle_count_next;
    logic         drain_next;

    always_comb begin
      state_next        = state_q[d];
      relay_mode_next   = relay_mode_q[d];
      held_valid_next   = held_valid_q[d];
      held_mode_next    = held_mode_q[d];
      settle_count_next = settle_count_q[d];
      drain_next        = drain_q[d];
      request_next[d]   = request_q[d];

      // a new indication for a busy direction goes to the holding register
      if (accepted[d]) begin
        held_valid_next = 1'b1;
        held_mode_next  = ind_mode_q[d];
      end

      case (state_q[d])
        RELAY_IDLE: begin
          if (held_valid_q[d]) begin
            relay_mode_next   = held_mode_q[d];
            held_valid_next   = accepted[d];
            settle_count_next = '0;
            drain_next        = 1'b1;
            state_next        = RELAY_SETTLE;
          end else if (accepted[d]) begin
            relay_mode_next   = ind_mode_q[d];
            held_valid_next   = 1'b0;
            settle_count_next = '0;
            drain_next        = 1'b1;
            state_next        = RELAY_SETTLE;
          end
        end

        RELAY_SETTLE: begin
          settle_count_next = settle_count_q[d] + 2'd1;
          if (settle_count_q[d] == 2'(SETTLE_CYCLES - 1)) begin
            state_next = RELAY_DRAIN;
          end
        end

        // A gear change needs the target out of hibernate. We use hibernated_next so that an enter
        // sampled at the last edge already holds it back. A hibernate enter or exit goes to a
        // hibernated target at once, without its marked frames, because its transmitter is stopped
        // and the target may leave hibernate only on this request. The frames go after its exit.
        RELAY_DRAIN: begin
          if (hibernated_next[TARGET] ? (relay_mode_q[d][7:6] != PM_GEAR) : drained_q[TARGET]) begin
            request_next[d] = 1'b1;
            state_next      = RELAY_REQUEST;
          end
        end

        // In the first cycle here done_q holds a pulse sampled before pm_req_valid rose. raised_q
        // masks it, because a done with no request raised is ignored.
        RELAY_REQUEST: begin
          if (done_q[TARGET] && raised_q[d]) begin
            request_next[d] = 1'b0;
            drain_next      = 1'b0;
            state_next      = RELAY_GAP;
          end
        end

        // pm_drain stays low for two cycles, so the transmitter sees a fresh rising edge
        // for a held relay
        RELAY_GAP: begin
          state_next = RELAY_IDLE;
        end

        default: begin
          request_next[d] = 1'b0;
          drain_next      = 1'b0;
          state_next      = RELAY_IDLE;
        end
      endcase
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        state_q[d]        <= RELAY_IDLE;
        relay_mode_q[d]   <= '0;
        held_valid_q[d]   <= 1'b0;
        held_mode_q[d]    <= '0;
        settle_count_q[d] <= '0;
        drain_q[d]        <= 1'b0;
        request_q[d]      <= 1'b0;
        raised_q[d]       <= 1'b0;
      end else begin
        state_q[d]        <= state_next;
        relay_mode_q[d]   <= relay_mode_next;
        held_valid_q[d]   <= held_valid_next;
        held_mode_q[d]    <= held_mode_next;
        settle_count_q[d] <= settle_count_next;
        drain_q[d]        <= drain_next;
        request_q[d]      <= request_next[d];
        raised_q[d]       <= request_q[d];
      end
    end
  end

  // timer hold per side
  // Side s is the target of direction 1-s. Hold is registered from the next-state values so
  // that it rises and falls together with pm_req_valid.
  logic [SIDES-1:0] hold_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= {request_next[0] | hibernated_next[1], request_next[1] | hibernated_next[0]};
    end
  end

  // outputs
  assign host_pm_req_valid    = request_q[1];
  assign host_pm_req_mode     = relay_mode_q[1];
  assign host_pm_drain        = drain_q[1];
  assign host_link_hibernated = hibernated_q[0];
  assign host_hold            = hold_q[0];

  assign emu_pm_req_valid     = request_q[0];
  assign emu_pm_req_mode      = relay_mode_q[0];
  assign emu_pm_drain         = drain_q[0];
  assign emu_link_hibernated  = hibernated_q[1];
  assign emu_hold             = hold_q[1];

  assign host_pm_mode = last_mode_q[0];
  assign emu_pm_mode  = last_mode_q[1];

  assign pm_status = {
    (state_q[1] != RELAY_IDLE) | held_valid_q[1],
    (state_q[0] != RELAY_IDLE) | held_valid_q[0],
    hibernated_q[1],
    hibernated_q[0]
  };

endmodule
