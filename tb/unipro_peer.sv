`timescale 1ns / 1ps
// UniPro data link peer on one PA interface
module unipro_peer #(
  parameter string       NAME              = "peer",
  parameter int          SEND_DIRECTION    = 0,
  parameter int          RECEIVE_DIRECTION = 1,
  parameter int unsigned SEED              = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        out_valid,
  output logic [63:0] out_symbol,
  output logic [3:0]  out_control,
  input  logic        in_valid,
  input  logic [63:0] in_symbol,
  input  logic [3:0]  in_control,
  output logic        in_ready
);
  import dla_ref_pkg::*;

  // standalone framing faults sent at a frame boundary
  localparam int FRAMING_UNKNOWN_TYPE   = 1;
  localparam int FRAMING_DATA_OUTSIDE   = 2;
  localparam int FRAMING_EOF_OUTSIDE    = 3;
  localparam int FRAMING_COF_OUTSIDE    = 4;
  localparam int FRAMING_SOF_INSIDE     = 5;
  localparam int FRAMING_COF_WRONG_TC   = 6;
  localparam int FRAMING_TOO_LONG       = 7;
  localparam int FRAMING_MISSING_COF    = 8;
  localparam int FRAMING_BAD_AFC_CRC    = 9;
  localparam int FRAMING_BAD_NAC_CRC    = 10;
  localparam int FRAMING_UNKNOWN_INSIDE = 11;
  localparam int FRAMING_LONG_BAD_CRC   = 12;
  localparam int FRAMING_LONG_PREEMPTED = 13;

  // a NAC reaches the far transmitter's decision within this many cycles
  localparam int REPLAY_GRACE = 12;

  typedef enum int {
    RX_IDLE, RX_DATA, RX_DATA_CRC, RX_CONTROL_DATA, RX_CONTROL_CRC, RX_RESUME, RX_DISCARD
  } rx_state_t;

  // an AFC placed by the test: start lane, ignored field bits, CRC bits to invert
  typedef struct {
    int          tc;
    int          lane;
    logic [10:0] fields;
    logic [15:0] crc_flip;
  } placed_afc_t;

  // settings, written by the test
  bit strict             = 1;
  int startup_delay      = 6;
  int gap_percent        = 0;
  int filler_percent     = 0;
  int ready_percent      = 100;
  bit ready_hold         = 0;
  int afc_timeout        = 64;
  int replay_timeout     = 3000;
  int window             = REPLAY_FRAMES;
  bit withhold_afc       = 0;
  bit hold_credits[2]    = '{0, 0};
  bit tx_pause           = 0;
  bit preempt_enable     = 1;
  bit ignore_credits     = 0;
  bit expect_overflow    = 0;
  bit check_replay_order = 1;
  bit record_frames      = 0;
  bit record_traffic     = 0;
  int afc_delay          = 0;
  int lead_fillers       = 0;
  int rx_corrupt_count   = 0;
  int rx_corrupt_percent = 0;
  int tx_corrupt_count   = 0;
  int tx_corrupt_percent = 0;
  int drop_next[2]       = '{0, 0};
  int framing_inject[$];
  int long_frame_symbols = MAX_PAYLOAD_SYMBOLS + 1;
  int long_preempt_at    = MAX_PAYLOAD_SYMBOLS / 2;
  placed_afc_t afc_inject[$];
  bit force_nac          = 0;
  int afc_lose_count     = 0;
  int nac_corrupt_count  = 0;
  bit trace              = 0;
  bit forbid_new         = 0;

  // results, read by the test
  int errors;
  int cycle;
  int sent_new[2];
  int sent_replays;
  int replays_started;
  int afc_sent;
  int nac_sent;
  int afc_received;
  int nac_received;
  int rx_accepted[2];
  int rx_duplicates;
  int rx_sequence_errors;
  int rx_crc_errors;
  int rx_injected_discards;
  int rx_framing_errors;
  int rx_overflows;
  int far_new_frames[2];
  int far_replayed_frames;
  int far_eof_seen[2][4];
  int far_replay_eof_seen[2][4];
  int tx_acked_total[2];
  int rx_accepted_total[2];
  int rx_acked_total[2];
  // what the far receiver must have counted
  int far_accepted;
  int far_crc_errors_min;
  int far_crc_errors_max;
  int far_seq_errors;
  int far_duplicates;
  int far_framing_events;
  int far_overflows;
  int far_nac_received;
  // timing records
  int last_frame_end_edge;
  int last_afc_edge;
  int last_afc_tc;
  int last_afc_fsn;
  int first_afc_edge[2];
  int afc_log_edge[$];
  int afc_log_tc[$];
  int afc_log_fsn[$];
  int afc_log_credit[$];
  int new_frame_edge[$];
  int new_frame_bytes[$];
  // with record_traffic: words from the far transmitter, ends of our frames, starts of far replays
  int word_log_edge[$];
  int sent_log_end[$];
  int sent_log_tc[$];
  int sent_log_fsn[$];
  int replay_log_edge[$];
  int data_frames_in[2];
  int nonfiller_words;

  dla_random random;

  // transmit state
  dla_frame pending_new[2][$];
  dla_frame unacked[2][$];
  dla_frame replay_list[$];
  bit replay_request;
  int next_fsn[2];
  int acked_fsn[2];
  int granted_total[2];
  int consumed_total[2];
  bit peer_ready[2];
  int replay_timer[2];
  dla_symbol_t frame_symbols[$];
  int frame_index;
  bit frame_active;
  int frame_tc;
  int frame_fsn;
  int frame_last_payload;
  dla_symbol_t control_queue[$];
  int startup_count;
  bit started;
  int shadow_expected[2];
  int tx_lane;

  // receive state
  rx_state_t rx_state;
  int rx_tc;
  logic [15:0] rx_crc;
  logic [15:0] rx_payload[$];
  int rx_fsn;
  bit rx_odd;
  int rx_sof_edge;
  bit rx_sof_forbidden;
  int rx_eof_lane;
  bit rx_control_inside;
  logic [3:0] rx_control_kind;
  int rx_control_tc;
  logic [15:0] rx_control_crc;
  logic [15:0] rx_control_value;
  int rx_expected[2];
  dla_byte_queue_t history[2][32];
  bit afc_pending[2];
  bit afc_startup[2];
  int afc_frames[2];
  int afc_credits[2];
  int afc_age[2];
  int last_afc_fsn_sent[2];
  int granted_sent[2];
  int freed_total[2];
  int occupied[2];
  int held[2];
  bit nac_armed;
  bit nac_request;
  int far_next_new[2];
  int far_consumed[2];
  bit injected_discard[2];
  bit startup_afc_sent[2];
  bit first_afc_seen[2];
  bit replay_watch;
  int replay_watch_edge;
  bit replay_watch_pending[2];
  int replay_watch_from[2];
  bit replay_watch_first;
  bit replay_watch_blocked;
  int afc_owed_limit     = 0;
  int afc_owed_deadline[2];
  bit afc_owed[2];
  bit shadow_sequence_armed;
  int far_sequence_nacs;
  int replay_watch_last_tc;
  int replay_watch_last_fsn;

  initial begin
    random = new(SEED);
    errors = 0;
    reset_state();
    out_valid = 0;
    out_symbol = '0;
    out_control = '0;
    in_ready = 1;
  end

  function automatic void fault(string message);
    errors++;
    $display("%0t ERROR %s: %s", $time, NAME, message);
  endfunction

  function automatic void reset_state();
    for (int tc = 0; tc < 2; tc++) begin
      unacked[tc].delete();
      next_fsn[tc] = 0;
      acked_fsn[tc] = 31;
      granted_total[tc] = 0;
      consumed_total[tc] = 0;
      peer_ready[tc] = 0;
      replay_timer[tc] = 0;
      shadow_expected[tc] = 0;
      rx_expected[tc] = 0;
      afc_pending[tc] = 0;
      afc_startup[tc] = 0;
      afc_frames[tc] = 0;
      afc_credits[tc] = 0;
      afc_age[tc] = 0;
      last_afc_fsn_sent[tc] = 31;
      granted_sent[tc] = 0;
      freed_total[tc] = 0;
      occupied[tc] = 0;
      held[tc] = 0;
      far_next_new[tc] = 0;
      far_consumed[tc] = 0;
      injected_discard[tc] = 0;
      startup_afc_sent[tc] = 0;
      first_afc_seen[tc] = 0;
      first_afc_edge[tc] = -1;
      replay_watch_pending[tc] = 0;
      tx_acked_total[tc] = 0;
      rx_accepted_total[tc] = 0;
      rx_acked_total[tc] = 0;
    end
    replay_list.delete();
    replay_request = 0;
    frame_symbols.delete();
    frame_active = 0;
    control_queue.delete();
    startup_count = 0;
    started = 0;
    rx_state = RX_IDLE;
    rx_payload.delete();
    nac_armed = 1;
    nac_request = 0;
    force_nac = 0;
    afc_lose_count = 0;
    nac_corrupt_count = 0;
    replay_watch = 0;
    replay_watch_blocked = 0;
    afc_owed[0] = 0;
    afc_owed[1] = 0;
    shadow_sequence_armed = 1;
    framing_inject.delete();
    afc_inject.delete();
    scoreboard(SEND_DIRECTION).flush();
  endfunction

  // clears the statistics the test compares with the block's counters
  function automatic void clear_statistics();
    for (int tc = 0; tc < 2; tc++) begin
      sent_new[tc] = 0;
      rx_accepted[tc] = 0;
      far_new_frames[tc] = 0;
      data_frames_in[tc] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        far_eof_seen[tc][lane] = 0;
        far_replay_eof_seen[tc][lane] = 0;
      end
    end
    sent_replays = 0;
    replays_started = 0;
    afc_sent = 0;
    nac_sent = 0;
    afc_received = 0;
    nac_received = 0;
    rx_duplicates = 0;
    rx_sequence_errors = 0;
    rx_crc_errors = 0;
    rx_injected_discards = 0;
    rx_framing_errors = 0;
    rx_overflows = 0;
    far_replayed_frames = 0;
    far_accepted = 0;
    far_crc_errors_min = 0;
    far_crc_errors_max = 0;
    far_seq_errors = 0;
    far_duplicates = 0;
    far_framing_events = 0;
    far_overflows = 0;
    far_nac_received = 0;
    far_sequence_nacs = 0;
    nonfiller_words = 0;
    new_frame_edge.delete();
    word_log_edge.delete();
    sent_log_end.delete();
    sent_log_tc.delete();
    sent_log_fsn.delete();
    replay_log_edge.delete();
    new_frame_bytes.delete();
    afc_log_edge.delete();
    afc_log_tc.delete();
    afc_log_fsn.delete();
    afc_log_credit.delete();
  endfunction

  initial clear_statistics();

  // test interface
  function automatic void queue_frame(dla_frame frame);
    pending_new[frame.tc].push_back(frame);
  endfunction

  function automatic int queued(int tc);
    return pending_new[tc].size();
  endfunction

  function automatic void request_replay();
    replay_request = 1;
  endfunction

  function automatic void place_afc(int tc, int lane, logic [10:0] fields, logic [15:0] crc_flip);
    placed_afc_t item;
    item.tc = tc;
    item.lane = lane;
    item.fields = fields;
    item.crc_flip = crc_flip;
    afc_inject.push_back(item);
  endfunction

  // payload symbols of the data frame coming in, -1 outside one
  function automatic int payload_in();
    return rx_state == RX_DATA ? rx_payload.size() : -1;
  endfunction

  function automatic int unacknowledged();
    return unacked[0].size() + unacked[1].size();
  endfunction

  function automatic int credit_left(int tc);
    return granted_total[tc] - consumed_total[tc];
  endfunction

  function automatic void release_credits(int tc);
    if (held[tc] > 0) begin
      freed_total[tc] += held[tc];
      afc_credits[tc] += held[tc];
      occupied[tc] -= held[tc];
      held[tc] = 0;
      afc_pending[tc] = 1;
    end
  endfunction

  function automatic bit busy();
    return pending_new[0].size() != 0 || pending_new[1].size() != 0 || unacknowledged() != 0 ||
           frame_active || control_queue.size() != 0 || replay_list.size() != 0 ||
           afc_pending[0] || afc_pending[1] || nac_request || rx_state != RX_IDLE || afc_inject.size() != 0;
  endfunction

  // receive side
  // a bad CRC or a framing error always asks for a NAC, a sequence error only until the next NAC
  function automatic void nac_trigger(bit sequence_error);
    if (!sequence_error || nac_armed) nac_request = 1;
    if (!sequence_error) begin
      afc_pending[0] = 1;
      afc_pending[1] = 1;
    end
  endfunction

  function automatic void framing(string message);
    if (strict) fault($sformatf("framing: %s", message));
    rx_framing_errors++;
    nac_trigger(0);
    rx_state = RX_DISCARD;
  endfunction

  function automatic void violation(string message);
    if (strict) fault(message);
  endfunction

  // after a NAC, skip what the far transmitter had started before it knew, then expect TC1 oldest first
  function automatic void watch_replay(int tc, int fsn, bit is_new);
    bit early;
    bit continuation;
    bit still[2];
    bit in_range[2];
    bit expected;
    if (!replay_watch) return;
    // a class acknowledged in full since the NAC need not be replayed
    for (int index = 0; index < 2; index++) begin
      still[index] = replay_watch_pending[index] && far_next_new[index] != fsn_add(last_afc_fsn_sent[index], 1);
      in_range[index] = fsn_distance(replay_watch_from[index], fsn) <=
                        fsn_distance(replay_watch_from[index], fsn_add(last_afc_fsn_sent[index], 1));
    end
    expected = still[1] ? (tc == 1 && in_range[1]) : (still[0] ? (tc == 0 && in_range[0]) : 1);
    early = rx_sof_edge <= replay_watch_edge + REPLAY_GRACE;
    continuation = !is_new && replay_watch_last_tc == tc && fsn == fsn_add(replay_watch_last_fsn, 1);
    replay_watch_last_tc = tc;
    replay_watch_last_fsn = fsn;
    if (early && !expected && (replay_watch_first || is_new || continuation)) begin
      replay_watch_first = 0;
      return;
    end
    replay_watch_first = 0;
    if (tc == 1) begin
      if (still[1] && !in_range[1])
        fault($sformatf("after a NAC the TC1 replay must start with FSN %0d, got FSN %0d", replay_watch_from[1], fsn));
      else if (!replay_watch_pending[1] && still[0] && is_new)
        fault($sformatf("new TC1 frame FSN %0d sent before the TC0 replay", fsn));
      replay_watch_pending[1] = 0;
    end else begin
      if (still[1])
        fault($sformatf("after a NAC the replay must start with TC1 FSN %0d, got TC0 FSN %0d", replay_watch_from[1], fsn));
      else if (still[0] && !in_range[0])
        fault($sformatf("TC0 replay after a NAC must start with FSN %0d, got FSN %0d", replay_watch_from[0], fsn));
      replay_watch_pending[0] = 0;
      replay_watch_pending[1] = 0;
    end
    if (!replay_watch_pending[0] && !replay_watch_pending[1]) replay_watch = 0;
  endfunction

  // new or replayed frame from the far transmitter
  function automatic void track_far_frame(int tc, int fsn, int credits, int bytes);
    int distance;
    int outstanding;
    distance = fsn_distance(far_next_new[tc], fsn);
    if (distance == 0 || distance >= 16) watch_replay(tc, fsn, distance == 0);
    if (distance == 0) begin
      if (!startup_afc_sent[tc]) violation($sformatf("TC%0d data frame before our start-up AFC", tc));
      if (rx_sof_forbidden) fault($sformatf("TC%0d new frame FSN %0d started while the power mode request is up", tc, fsn));
      far_new_frames[tc]++;
      far_consumed[tc] += credits;
      if (far_consumed[tc] > granted_sent[tc])
        violation($sformatf("TC%0d frame FSN %0d needs %0d credits beyond the %0d granted", tc, fsn,
                            far_consumed[tc] - granted_sent[tc], granted_sent[tc]));
      outstanding = fsn_distance(last_afc_fsn_sent[tc], fsn);
      if (outstanding > REPLAY_FRAMES)
        violation($sformatf("TC%0d frame FSN %0d makes %0d unacknowledged frames", tc, fsn, outstanding));
      far_next_new[tc] = fsn_add(fsn, 1);
      if (record_frames) begin
        new_frame_edge.push_back(rx_sof_edge);
        new_frame_bytes.push_back(bytes);
      end
    end else if (distance >= 16) begin
      far_replayed_frames++;
      if (record_traffic) replay_log_edge.push_back(rx_sof_edge);
      far_replay_eof_seen[tc][rx_eof_lane] |= (rx_odd ? 2 : 1);
    end else begin
      violation($sformatf("TC%0d frame FSN %0d skips FSN %0d", tc, fsn, far_next_new[tc]));
      far_next_new[tc] = fsn_add(fsn, 1);
    end
  endfunction

  function automatic void finish_data_frame(logic [15:0] crc_value);
    dla_byte_queue_t payload;
    string message;
    int bytes;
    int credits;
    fsn_verdict_t verdict;
    bit good_crc;
    good_crc = (crc_value == ~rx_crc);
    bytes = 2 * rx_payload.size() - int'(rx_odd);
    credits = credits_for_bytes(bytes);
    if (rx_odd && rx_payload[rx_payload.size() - 1][7:0] != 8'h00) violation("EOF_ODD frame with a nonzero pad byte");
    foreach (rx_payload[index]) begin
      payload.push_back(rx_payload[index][15:8]);
      if (2 * index + 1 < bytes) payload.push_back(rx_payload[index][7:0]);
    end
    if (!good_crc) begin
      replay_watch = 0;
      replay_watch_blocked = 1;
      violation($sformatf("TC%0d frame FSN %0d with a bad CRC", rx_tc, rx_fsn));
      rx_crc_errors++;
      nac_trigger(0);
      return;
    end
    data_frames_in[rx_tc]++;
    replay_watch_blocked = 0;
    far_eof_seen[rx_tc][rx_eof_lane] |= (rx_odd ? 2 : 1);
    track_far_frame(rx_tc, rx_fsn, credits, bytes);
    if (rx_corrupt_count > 0 || random.chance(rx_corrupt_percent)) begin
      if (rx_corrupt_count > 0) rx_corrupt_count--;
      rx_injected_discards++;
      injected_discard[rx_tc] = 1;
      nac_trigger(0);
      return;
    end
    verdict = classify_fsn(rx_expected[rx_tc], rx_fsn);
    case (verdict)
      VERDICT_ACCEPT: begin
        if (occupied[rx_tc] + credits > BUFFER_CREDITS) begin
          violation($sformatf("TC%0d frame FSN %0d overflows our buffer", rx_tc, rx_fsn));
          rx_overflows++;
          return;
        end
        occupied[rx_tc] += credits;
        rx_expected[rx_tc] = fsn_add(rx_expected[rx_tc], 1);
        history[rx_tc][rx_fsn] = payload;
        rx_accepted[rx_tc]++;
        rx_accepted_total[rx_tc]++;
        injected_discard[rx_tc] = 0;
        nac_armed = 1;
        afc_pending[rx_tc] = 1;
        afc_frames[rx_tc]++;
        if (hold_credits[rx_tc]) begin
          held[rx_tc] += credits;
        end else begin
          occupied[rx_tc] -= credits;
          freed_total[rx_tc] += credits;
          afc_credits[rx_tc] += credits;
        end
        message = scoreboard(RECEIVE_DIRECTION).deliver(rx_tc, payload);
        if (message != "") fault(message);
      end
      VERDICT_DUPLICATE: begin
        rx_duplicates++;
        afc_pending[rx_tc] = 1;
        if (history[rx_tc][rx_fsn].size() != payload.size()) begin
          fault($sformatf("TC%0d replayed frame FSN %0d has %0d bytes, first sent with %0d", rx_tc, rx_fsn,
                          payload.size(), history[rx_tc][rx_fsn].size()));
        end else begin
          foreach (payload[index])
            if (payload[index] != history[rx_tc][rx_fsn][index]) begin
              fault($sformatf("TC%0d replayed frame FSN %0d differs at byte %0d", rx_tc, rx_fsn, index));
              break;
            end
        end
      end
      default: begin
        if (!injected_discard[rx_tc])
          violation($sformatf("TC%0d sequence error: FSN %0d, expected %0d", rx_tc, rx_fsn, rx_expected[rx_tc]));
        rx_sequence_errors++;
        nac_trigger(1);
      end
    endcase
  endfunction

  // acknowledgment and credit from the far receiver
  function automatic void handle_afc(int tc, int fsn, int credit);
    int distance;
    afc_received++;
    afc_owed[tc] = 0;
    last_afc_tc = tc;
    last_afc_fsn = fsn;
    if (record_frames) begin
      afc_log_edge.push_back(last_afc_edge);
      afc_log_tc.push_back(tc);
      afc_log_fsn.push_back(fsn);
      afc_log_credit.push_back(credit);
    end
    if (!first_afc_seen[tc]) begin
      first_afc_seen[tc] = 1;
      first_afc_edge[tc] = cycle;
      if (fsn != 31 || credit != BUFFER_CREDITS)
        violation($sformatf("TC%0d start-up AFC has FSN %0d credit %0d", tc, fsn, credit));
      peer_ready[tc] = 1;
    end
    distance = fsn_distance(acked_fsn[tc], fsn);
    if (distance > unacked[tc].size()) begin
      violation($sformatf("TC%0d AFC FSN %0d acknowledges frames not sent (last acknowledged %0d, %0d outstanding)",
                          tc, fsn, acked_fsn[tc], unacked[tc].size()));
    end else begin
      repeat (distance) void'(unacked[tc].pop_front());
      tx_acked_total[tc] += distance;
      acked_fsn[tc] = fsn;
      if (distance > 0) replay_timer[tc] = 0;
    end
    distance = credit_distance(granted_total[tc], credit);
    if (distance > BUFFER_CREDITS) begin
      violation($sformatf("TC%0d AFC credit %0d jumps from %0d", tc, credit, granted_total[tc] % CREDIT_MODULUS));
    end else begin
      granted_total[tc] += distance;
      if (granted_total[tc] - consumed_total[tc] > BUFFER_CREDITS && !ignore_credits)
        violation($sformatf("TC%0d grants %0d credits beyond what we consumed", tc,
                            granted_total[tc] - consumed_total[tc]));
    end
  endfunction

  function automatic void rx_symbol(bit control, logic [15:0] value, int lane);
    logic [3:0] kind;
    if (control) begin
      kind = value[15:12];
      case (kind)
        TYPE_FILLER: begin
          if (value[11:0] != 0) violation("FILLER with nonzero fields");
          if (rx_state == RX_DISCARD) rx_state = RX_IDLE;
          else if (rx_state != RX_IDLE) framing("FILLER inside a frame");
        end
        TYPE_SOF: begin
          if (value[10:0] != 0) violation("SOF with nonzero fields");
          if (rx_state != RX_IDLE && rx_state != RX_DISCARD) framing("SOF inside a frame");
          rx_state = RX_DATA;
          rx_tc = value[11];
          rx_crc = crc16_step(16'hFFFF, value);
          rx_payload.delete();
          rx_sof_edge = cycle;
          rx_sof_forbidden = forbid_new;
        end
        TYPE_EOF_EVEN, TYPE_EOF_ODD: begin
          if (rx_state == RX_DISCARD) begin
          end else if (rx_state != RX_DATA) begin
            framing("EOF outside a frame");
          end else if (rx_payload.size() == 0) begin
            framing("EOF after no payload");
          end else begin
            if (value[11:5] != 0) violation("EOF with nonzero fields");
            rx_crc = crc16_step(rx_crc, value);
            rx_fsn = value[4:0];
            rx_odd = (kind == TYPE_EOF_ODD);
            rx_eof_lane = lane;
            rx_state = RX_DATA_CRC;
          end
        end
        TYPE_COF: begin
          if (rx_state == RX_DISCARD) begin
          end else if (rx_state != RX_RESUME) begin
            framing("COF outside a preempted frame");
          end else if (value[11] != rx_tc[0]) begin
            framing("COF of the wrong class");
          end else begin
            if (value[10:0] != 0) violation("COF with nonzero fields");
            rx_state = RX_DATA;
          end
        end
        TYPE_AFC, TYPE_NAC: begin
          if (kind == TYPE_AFC && value[10:0] != 0) violation("AFC with nonzero fields");
          if (kind == TYPE_NAC && value[11:0] != 0) violation("NAC with nonzero fields");
          if (kind == TYPE_AFC) last_afc_edge = cycle;
          if (rx_state == RX_IDLE || rx_state == RX_DISCARD) begin
            rx_control_inside = 0;
          end else if ((rx_state == RX_DATA && rx_payload.size() > 0) || rx_state == RX_RESUME) begin
            rx_control_inside = 1;
          end else begin
            framing("AFC or NAC inside a frame where no preemption may be");
            rx_control_inside = 0;
          end
          rx_control_kind = kind;
          rx_control_tc = value[11];
          rx_control_crc = crc16_step(16'hFFFF, value);
          rx_state = (kind == TYPE_AFC) ? RX_CONTROL_DATA : RX_CONTROL_CRC;
        end
        default: framing($sformatf("unknown control symbol %h", value));
      endcase
    end else begin
      case (rx_state)
        RX_IDLE: framing($sformatf("data symbol %h outside a frame", value));
        RX_DATA: begin
          if (rx_payload.size() == MAX_PAYLOAD_SYMBOLS) begin
            framing("payload over 144 symbols");
          end else begin
            rx_payload.push_back(value);
            rx_crc = crc16_step(rx_crc, value);
          end
        end
        RX_DATA_CRC: begin
          rx_state = RX_IDLE;
          finish_data_frame(value);
        end
        RX_CONTROL_DATA: begin
          rx_control_value = value;
          rx_control_crc = crc16_step(rx_control_crc, value);
          rx_state = RX_CONTROL_CRC;
        end
        RX_CONTROL_CRC: begin
          if (rx_control_kind == TYPE_AFC && value == ~rx_control_crc && afc_lose_count > 0) begin
            // taken as a bad CRC, as if the line had hit the AFC
            afc_lose_count--;
            if (trace) $display("%0t %s: AFC lost", $time, NAME);
            rx_injected_discards++;
            nac_trigger(0);
            rx_state = RX_DISCARD;
          end else if (value != ~rx_control_crc) begin
            // counted as a CRC error, discarded like a framing error
            violation(rx_control_kind == TYPE_AFC ? "AFC with a bad CRC" : "NAC with a bad CRC");
            rx_crc_errors++;
            nac_trigger(0);
            rx_state = RX_DISCARD;
          end else begin
            rx_state = rx_control_inside ? RX_RESUME : RX_IDLE;
            if (rx_control_kind == TYPE_AFC) begin
              handle_afc(rx_control_tc, rx_control_value[15:11], rx_control_value[10:0]);
            end else begin
              if (trace) $display("%0t %s: NAC received", $time, NAME);
              nac_received++;
              replay_request = 1;
              afc_pending[0] = 1;
              afc_pending[1] = 1;
            end
          end
        end
        RX_RESUME: framing("missing COF after an inserted frame");
        default: begin
        end
      endcase
    end
  endfunction

  // after a NAC or an error the far receiver owes an AFC on every class
  function automatic void owe_afc();
    if (afc_owed_limit <= 0) return;
    for (int tc = 0; tc < 2; tc++) begin
      if (!afc_owed[tc]) afc_owed_deadline[tc] = cycle + afc_owed_limit;
      afc_owed[tc] = 1;
    end
  endfunction

  function automatic void check_owed_afc();
    for (int tc = 0; tc < 2; tc++)
      if (afc_owed[tc] && cycle > afc_owed_deadline[tc]) begin
        fault($sformatf("no TC%0d AFC within %0d cycles of a NAC or an error", tc, afc_owed_limit));
        afc_owed[tc] = 0;
      end
  endfunction

  // transmit side
  function automatic bit afc_urgent(int tc);
    return afc_pending[tc] && afc_age[tc] >= afc_timeout && !withhold_afc;
  endfunction

  function automatic bit afc_due(int tc);
    return (afc_startup[tc] || (afc_pending[tc] && (afc_frames[tc] >= 4 || afc_credits[tc] >= 32))) && !withhold_afc;
  endfunction

  function automatic dla_symbol_queue_t afc_with_fields(int tc, int fsn, int credit, logic [10:0] fields);
    dla_symbol_queue_t symbols;
    symbols.push_back(control_symbol(TYPE_AFC, {tc[0], fields}));
    symbols.push_back(data_symbol({fsn[4:0], credit[10:0]}));
    symbols.push_back(data_symbol(crc16_symbols(symbols)));
    return symbols;
  endfunction

  function automatic void start_afc(int tc, logic [10:0] fields = '0);
    dla_symbol_queue_t symbols;
    int fsn;
    fsn = fsn_add(rx_expected[tc], -1);
    symbols = afc_with_fields(tc, fsn, (BUFFER_CREDITS + freed_total[tc]) % CREDIT_MODULUS, fields);
    foreach (symbols[index]) control_queue.push_back(symbols[index]);
    last_afc_fsn_sent[tc] = fsn;
    granted_sent[tc] = BUFFER_CREDITS + freed_total[tc];
    rx_acked_total[tc] = rx_accepted_total[tc];
    if (afc_startup[tc]) startup_afc_sent[tc] = 1;
    afc_startup[tc] = 0;
    afc_pending[tc] = 0;
    afc_frames[tc] = 0;
    afc_credits[tc] = 0;
    afc_age[tc] = 0;
    afc_sent++;
  endfunction

  function automatic void start_nac();
    dla_symbol_queue_t symbols;
    symbols = nac_frame();
    nac_request = 0;
    nac_armed = 0;
    force_nac = 0;
    nac_sent++;
    owe_afc();

    // a NAC lost on the line reaches the far receiver as a CRC error and starts no replay
    if (nac_corrupt_count > 0) begin
      nac_corrupt_count--;
      symbols[1] ^= 17'h0_0001;
      foreach (symbols[index]) control_queue.push_back(symbols[index]);
      far_crc_errors_min++;
      far_crc_errors_max++;
      shadow_sequence_armed = 0;
      if (trace) $display("%0t %s: NAC sent with a bad CRC", $time, NAME);
      return;
    end
    foreach (symbols[index]) control_queue.push_back(symbols[index]);
    far_nac_received++;
    if (trace) $display("%0t %s: NAC", $time, NAME);
    if (check_replay_order && ready_percent >= 100 && !replay_watch_blocked) begin
      replay_watch = 1;
      replay_watch_edge = cycle;
      replay_watch_first = 1;
      replay_watch_last_tc = -1;
      for (int tc = 0; tc < 2; tc++) begin
        replay_watch_from[tc] = fsn_add(last_afc_fsn_sent[tc], 1);
        replay_watch_pending[tc] = (far_next_new[tc] != replay_watch_from[tc]);
      end
      if (!replay_watch_pending[0] && !replay_watch_pending[1]) replay_watch = 0;
    end
  endfunction

  // A good placed AFC counts as our own. A corrupted one carries what ours would and is a CRC error
  // at the far receiver, which must not take it.
  function automatic void start_placed_afc(placed_afc_t item);
    dla_symbol_queue_t symbols;
    if (item.crc_flip == 16'h0000) begin
      start_afc(item.tc, item.fields);
      return;
    end
    symbols = afc_with_fields(item.tc, fsn_add(rx_expected[item.tc], -1),
                              (BUFFER_CREDITS + freed_total[item.tc]) % CREDIT_MODULUS, item.fields);
    symbols[2] ^= {1'b0, item.crc_flip};
    foreach (symbols[index]) control_queue.push_back(symbols[index]);
    far_crc_errors_min++;
    far_crc_errors_max++;
    shadow_sequence_armed = 0;
    owe_afc();
  endfunction

  // starts the most urgent control frame, if any
  function automatic bit start_urgent_control();
    if (nac_request || force_nac) begin
      start_nac();
      return 1;
    end
    for (int tc = 1; tc >= 0; tc--)
      if (afc_urgent(tc)) begin
        start_afc(tc);
        return 1;
      end
    return 0;
  endfunction

  // what the far receiver does with a data frame put on the wire
  function automatic void shadow_frame(dla_frame frame, bit corrupt);
    fsn_verdict_t verdict;
    if (corrupt) begin
      far_crc_errors_min++;
      far_crc_errors_max++;
      shadow_sequence_armed = 0;
      owe_afc();
      return;
    end
    verdict = classify_fsn(shadow_expected[frame.tc], frame.fsn);
    case (verdict)
      VERDICT_ACCEPT: begin
        if (expect_overflow) begin
          far_overflows++;
        end else begin
          far_accepted++;
          shadow_expected[frame.tc] = fsn_add(shadow_expected[frame.tc], 1);
          shadow_sequence_armed = 1;
        end
      end
      VERDICT_DUPLICATE: far_duplicates++;
      default: begin
        far_seq_errors++;
        if (shadow_sequence_armed) far_sequence_nacs++;
        shadow_sequence_armed = 0;
      end
    endcase
  endfunction

  function automatic void begin_frame(dla_frame frame);
    bit corrupt;
    int last;
    frame_symbols = frame.symbols();
    corrupt = 0;
    if (tx_corrupt_count > 0 || random.chance(tx_corrupt_percent)) begin
      if (tx_corrupt_count > 0) tx_corrupt_count--;
      last = frame_symbols.size() - 1;
      frame_symbols[last] = frame_symbols[last] ^ 17'h0_0100;
      corrupt = 1;
    end
    shadow_frame(frame, corrupt);
    if (trace) $display("%0t %s: frame TC%0d FSN %0d %0d bytes%s", $time, NAME, frame.tc, frame.fsn, frame.length(),
                        corrupt ? " bad CRC" : "");
    frame_index = 0;
    frame_active = 1;
    frame_tc = frame.tc;
    frame_fsn = frame.fsn;
    frame_last_payload = frame_symbols.size() - 3;
  endfunction

  function automatic bit still_unacked(dla_frame frame);
    foreach (unacked[frame.tc][index]) if (unacked[frame.tc][index] == frame) return 1;
    return 0;
  endfunction

  function automatic bit start_data_frame();
    dla_frame frame;
    int choice;
    if (replay_request) begin
      replay_request = 0;
      if (unacknowledged() != 0) begin
        replay_list.delete();
        foreach (unacked[1][index]) replay_list.push_back(unacked[1][index]);
        foreach (unacked[0][index]) replay_list.push_back(unacked[0][index]);
        replays_started++;
      end
    end
    while (replay_list.size() != 0) begin
      frame = replay_list.pop_front();
      if (still_unacked(frame)) begin
        sent_replays++;
        begin_frame(frame);
        return 1;
      end
    end
    forever begin
      choice = -1;
      for (int tc = 1; tc >= 0; tc--) begin
        if (pending_new[tc].size() == 0 || !peer_ready[tc] || unacked[tc].size() >= window) continue;
        if (!ignore_credits && granted_total[tc] - consumed_total[tc] < pending_new[tc][0].credits()) continue;
        if (choice < 0 || pending_new[tc][0].id < pending_new[choice][0].id) choice = tc;
      end
      if (choice < 0) return 0;
      frame = pending_new[choice].pop_front();
      frame.fsn = next_fsn[choice];
      next_fsn[choice] = fsn_add(next_fsn[choice], 1);
      if (unacked[choice].size() == 0) replay_timer[choice] = 0;
      unacked[choice].push_back(frame);
      consumed_total[choice] += frame.credits();
      scoreboard(SEND_DIRECTION).push(frame);
      sent_new[choice]++;
      if (drop_next[choice] > 0) begin
        drop_next[choice]--;
        continue;
      end
      begin_frame(frame);
      return 1;
    end
  endfunction

  // a deliberately malformed sequence, discarded by the far receiver
  function automatic void start_framing_fault(int kind);
    dla_symbol_queue_t symbols;
    dla_symbol_queue_t afc;
    int last;
    int length;
    int tc;
    int fsn;
    tc = random.range(0, 1);
    fsn = shadow_expected[tc];
    afc = afc_frame(tc, last_afc_fsn_sent[tc], granted_sent[tc] % CREDIT_MODULUS);
    // an AFC or NAC with a bad CRC counts as a CRC error, the rest as framing errors
    if (kind == FRAMING_BAD_AFC_CRC || kind == FRAMING_BAD_NAC_CRC) begin
      far_crc_errors_min++;
      far_crc_errors_max++;
    end else begin
      far_framing_events++;
    end
    shadow_sequence_armed = 0;
    owe_afc();
    case (kind)
      FRAMING_UNKNOWN_TYPE: control_queue.push_back(control_symbol(4'(random.range(7, 15)), 12'h000));
      FRAMING_DATA_OUTSIDE: control_queue.push_back(data_symbol(16'hA5C3));
      FRAMING_EOF_OUTSIDE: control_queue.push_back(eof_symbol(0, fsn));
      FRAMING_COF_OUTSIDE: control_queue.push_back(cof_symbol(tc));
      FRAMING_BAD_AFC_CRC: begin
        afc[2] ^= 17'h0_0001;
        foreach (afc[index]) control_queue.push_back(afc[index]);
      end
      FRAMING_BAD_NAC_CRC: begin
        symbols = nac_frame();
        symbols[1] ^= 17'h0_0001;
        foreach (symbols[index]) control_queue.push_back(symbols[index]);
      end
      default: begin
        // a data frame with the next FSN, broken so that it is never accepted
        symbols.push_back(sof_symbol(tc));
        if (kind == FRAMING_TOO_LONG || kind == FRAMING_LONG_PREEMPTED) length = MAX_PAYLOAD_SYMBOLS + 1;
        else if (kind == FRAMING_LONG_BAD_CRC) length = long_frame_symbols;
        else length = 6;
        repeat (length) symbols.push_back(data_symbol(16'(random.next())));
        symbols.push_back(eof_symbol(0, fsn));
        symbols.push_back(data_symbol(crc16_symbols(symbols)));
        case (kind)
          FRAMING_LONG_BAD_CRC: begin
            last = symbols.size() - 1;
            symbols[last] = symbols[last] ^ 17'h0_0001;
          end
          FRAMING_SOF_INSIDE: begin
            // the restarted frame carries a bad CRC, so either reading discards it
            last = symbols.size() - 1;
            symbols[last] = symbols[last] ^ 17'h0_0001;
            symbols.push_front(data_symbol(16'h1234));
            symbols.push_front(sof_symbol(tc));
            far_crc_errors_max++;
          end
          FRAMING_COF_WRONG_TC: begin
            symbols.insert(2, cof_symbol(1 - tc));
            for (int index = 2; index >= 0; index--) symbols.insert(2, afc[index]);
          end
          FRAMING_MISSING_COF: begin
            for (int index = 2; index >= 0; index--) symbols.insert(2, afc[index]);
          end
          FRAMING_UNKNOWN_INSIDE: symbols.insert(3, control_symbol(4'hC, 12'h000));
          // AFC and COF after long_preempt_at payload symbols, so that only the count across the
          // insertion reaches 145
          FRAMING_LONG_PREEMPTED: begin
            symbols.insert(long_preempt_at + 1, cof_symbol(tc));
            for (int index = 2; index >= 0; index--) symbols.insert(long_preempt_at + 1, afc[index]);
          end
          default: begin
          end
        endcase
        foreach (symbols[index]) control_queue.push_back(symbols[index]);
      end
    endcase
  endfunction

  function automatic dla_symbol_t next_symbol(output bit idle);
    idle = 0;
    if (control_queue.size() == 0 && frame_active && preempt_enable && frame_index >= 2 &&
        frame_index <= frame_last_payload) begin
      if (start_urgent_control()) control_queue.push_back(cof_symbol(frame_tc));
    end
    if (control_queue.size() != 0) return control_queue.pop_front();
    if (frame_active) begin
      frame_index++;
      if (frame_index == frame_symbols.size()) begin
        frame_active = 0;
        last_frame_end_edge = cycle + 1;
        if (record_traffic) begin
          sent_log_end.push_back(cycle + 1);
          sent_log_tc.push_back(frame_tc);
          sent_log_fsn.push_back(frame_fsn);
        end
      end
      return frame_symbols[frame_index - 1];
    end
    if (random.chance(filler_percent)) return filler_symbol();
    if (start_urgent_control()) return control_queue.pop_front();
    for (int tc = 1; tc >= 0; tc--)
      if (afc_due(tc)) begin
        start_afc(tc);
        return control_queue.pop_front();
      end
    if (framing_inject.size() != 0) begin
      start_framing_fault(framing_inject.pop_front());
      return control_queue.pop_front();
    end
    // fillers up to the lane where the placed AFC starts
    if (afc_inject.size() != 0) begin
      if (tx_lane != afc_inject[0].lane) return filler_symbol();
      start_placed_afc(afc_inject.pop_front());
      return control_queue.pop_front();
    end
    // fillers ahead of a frame that starts from idle move it off lane 0
    if (lead_fillers > 0 && (pending_new[0].size() != 0 || pending_new[1].size() != 0)) begin
      lead_fillers--;
      return filler_symbol();
    end
    if (start_data_frame()) begin
      frame_index = 1;
      return frame_symbols[0];
    end
    for (int tc = 1; tc >= 0; tc--)
      if (afc_pending[tc] && !withhold_afc && afc_age[tc] >= afc_delay) begin
        start_afc(tc);
        return control_queue.pop_front();
      end
    idle = 1;
    return filler_symbol();
  endfunction

  function automatic void advance_timers();
    for (int tc = 0; tc < 2; tc++) begin
      if (afc_pending[tc]) afc_age[tc]++;
      if (unacked[tc].size() != 0) begin
        replay_timer[tc]++;
        if (replay_timer[tc] >= replay_timeout) begin
          replay_timer[tc] = 0;
          replay_request = 1;
        end
      end else begin
        replay_timer[tc] = 0;
      end
    end
  endfunction

  // one word per cycle each way
  always @(posedge clk) begin
    logic next_valid;
    logic [63:0] next_symbol_word;
    logic [3:0] next_control;
    dla_symbol_t symbol;
    bit idle;
    cycle++;
    next_valid = 0;
    next_symbol_word = '0;
    next_control = '0;
    if (!rst_n) begin
      reset_state();
    end else begin
      check_owed_afc();
      if (in_valid && in_ready) begin
        if (trace) $display("%0t %s: in  %b %h", $time, NAME, in_control, in_symbol);
        if (in_control != 4'hF || in_symbol != 64'h0000_0000_0000_0000) begin
          nonfiller_words++;
          if (record_traffic) word_log_edge.push_back(cycle);
        end
        for (int lane = 0; lane < 4; lane++) rx_symbol(in_control[lane], in_symbol[16 * lane +: 16], lane);
      end
      if (!started) begin
        startup_count++;
        if (startup_count >= startup_delay) begin
          started = 1;
          afc_startup[0] = 1;
          afc_startup[1] = 1;
        end
      end else if (!tx_pause) begin
        advance_timers();
        if (!random.chance(gap_percent)) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (lane == 0 || next_valid) begin
              tx_lane = lane;
              symbol = next_symbol(idle);
              if (lane == 0 && idle) break;
              next_valid = 1;
              next_symbol_word[16 * lane +: 16] = symbol[15:0];
              next_control[lane] = symbol[16];
            end
          end
        end
      end
    end
    if (trace && next_valid) $display("%0t %s: out %b %h", $time, NAME, next_control, next_symbol_word);
    #1;
    out_valid = next_valid;
    out_symbol = next_symbol_word;
    out_control = next_control;
    in_ready = !ready_hold && (ready_percent >= 100 || random.chance(ready_percent));
  end

endmodule
