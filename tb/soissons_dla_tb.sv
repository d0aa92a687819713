`timescale 1ns / 1ps
// Self-checking top-level testbench of soissons_dla
module soissons_dla_tb;
  import dla_ref_pkg::*;

  localparam logic [7:0] NODE_ID      = 8'h2C;
  localparam real        RING_PERIOD  = 40.0;
  localparam real        TCK_PERIOD   = 100.0;
  localparam real        CORE_RESET_NS = 4 * RING_PERIOD;
  localparam real        RING_RESET_NS = 4 * RING_PERIOD;
  localparam real        TAP_RESET_NS  = 2 * TCK_PERIOD;
  localparam int         ERROR_LIMIT  = 20;
  localparam int         SHORT_ROUND  = (REPLAY_FRAMES < 10) ? REPLAY_FRAMES : 10;

  // clocks and resets
  real  core_period;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic tap_tck = 0;
  logic core_rst_n;
  logic ring_rst_n;
  logic tap_trst_n;
  logic link_rst_n;

  // PA interfaces
  logic        host_rx_valid;
  logic [63:0] host_rx_symbol;
  logic [3:0]  host_rx_control;
  logic        host_tx_valid;
  logic [63:0] host_tx_symbol;
  logic [3:0]  host_tx_control;
  logic        host_tx_ready;
  logic        host_pm_ind_valid = 0;
  logic [7:0]  host_pm_ind_mode = 0;
  logic        host_pm_req_valid;
  logic [7:0]  host_pm_req_mode;
  logic        host_pm_req_done = 0;
  logic        emu_rx_valid;
  logic [63:0] emu_rx_symbol;
  logic [3:0]  emu_rx_control;
  logic        emu_tx_valid;
  logic [63:0] emu_tx_symbol;
  logic [3:0]  emu_tx_control;
  logic        emu_tx_ready;
  logic        emu_pm_ind_valid = 0;
  logic [7:0]  emu_pm_ind_mode = 0;
  logic        emu_pm_req_valid;
  logic [7:0]  emu_pm_req_mode;
  logic        emu_pm_req_done = 0;

  // ring, TAP and scan
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0]  ring_node_id = NODE_ID;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  soissons_dla dut (
    .core_clk,
    .core_rst_n,
    .host_rx_valid,
    .host_rx_symbol,
    .host_rx_control,
    .host_tx_valid,
    .host_tx_symbol,
    .host_tx_control,
    .host_tx_ready,
    .host_pm_ind_valid,
    .host_pm_ind_mode,
    .host_pm_req_valid,
    .host_pm_req_mode,
    .host_pm_req_done,
    .emu_rx_valid,
    .emu_rx_symbol,
    .emu_rx_control,
    .emu_tx_valid,
    .emu_tx_symbol,
    .emu_tx_control,
    .emu_tx_ready,
    .emu_pm_ind_valid,
    .emu_pm_ind_mode,
    .emu_pm_req_valid,
    .emu_pm_req_mode,
    .emu_pm_req_done,
    .ring_clk,
    .ring_rst_n,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .ring_node_id,
    .tap_tck,
    .tap_trst_n,
    .tap_tms,
    .tap_tdi,
    .tap_tdo,
    .tap_tdo_en,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  unipro_peer #(.NAME("host peer"), .SEND_DIRECTION(0), .RECEIVE_DIRECTION(1), .SEED(101)) host_peer (
    .clk         (core_clk),
    .rst_n       (link_rst_n),
    .out_valid   (host_rx_valid),
    .out_symbol  (host_rx_symbol),
    .out_control (host_rx_control),
    .in_valid    (host_tx_valid),
    .in_symbol   (host_tx_symbol),
    .in_control  (host_tx_control),
    .in_ready    (host_tx_ready)
  );

  unipro_peer #(.NAME("emu peer"), .SEND_DIRECTION(1), .RECEIVE_DIRECTION(0), .SEED(202)) emu_peer (
    .clk         (core_clk),
    .rst_n       (link_rst_n),
    .out_valid   (emu_rx_valid),
    .out_symbol  (emu_rx_symbol),
    .out_control (emu_rx_control),
    .in_valid    (emu_tx_valid),
    .in_symbol   (emu_tx_symbol),
    .in_control  (emu_tx_control),
    .in_ready    (emu_tx_ready)
  );

  ring_agent ring (
    .ring_clk,
    .ring_rst_n,
    .node_id   (NODE_ID),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  tap_agent tap (
    .tck    (tap_tck),
    .trst_n (tap_trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo),
    .tdo_en (tap_tdo_en)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always #(TCK_PERIOD / 2.0) tap_tck = ~tap_tck;

  // error accounting
  string test_name;
  int    seed;
  int    bench_errors = 0;
  bit    judge_outputs = 0;
  dla_random random;
  int    frame_ids = 0;

  function automatic int total_errors();
    return bench_errors + host_peer.errors + emu_peer.errors + ring.errors + tap.errors;
  endfunction

  function automatic void fail(string message);
    bench_errors++;
    $display("%0t ERROR bench: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("%0t %s", $time, message);
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0t %0d errors", $time, total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (total_errors() > ERROR_LIMIT) begin
      $display("%0t stopping after %0d errors", $time, total_errors());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // outputs in reset and unknown values
  logic core_rst_seen;

  always @(posedge core_clk) begin
    if (judge_outputs && !core_rst_n && !core_rst_seen) begin
      if (host_tx_valid !== 1'b0 || emu_tx_valid !== 1'b0) fail("tx_valid high during core reset");
      if (host_pm_req_valid !== 1'b0 || emu_pm_req_valid !== 1'b0) fail("pm_req_valid high during core reset");
    end
    if (judge_outputs && core_rst_n) begin
      if ($isunknown({host_tx_valid, emu_tx_valid, host_pm_req_valid, emu_pm_req_valid}))
        fail("unknown value on a valid output");
      if (host_tx_valid === 1'b1 && $isunknown({host_tx_symbol, host_tx_control})) fail("unknown host tx word");
      if (emu_tx_valid === 1'b1 && $isunknown({emu_tx_symbol, emu_tx_control})) fail("unknown emu tx word");
    end
    core_rst_seen <= core_rst_n;
  end

  always @(posedge ring_clk) begin
    if (judge_outputs && ring_rst_n && $isunknown(ring_out_valid)) fail("unknown ring_out_valid");
  end

  // power mode requests: a log per side, and the done pulse pm_done_delay cycles after each rises
  int  pm_done_delay = 20;
  int  pm_state[2];
  int  pm_count[2];
  int  pm_request_mode[2][$];
  int  pm_request_edge[2][$];
  int  core_edges = 0;
  logic [7:0] pm_mode_held[2];

  always @(posedge core_clk) begin
    logic valid[2];
    logic [7:0] mode[2];
    bit done[2];
    core_edges++;
    valid[0] = host_pm_req_valid;
    valid[1] = emu_pm_req_valid;
    mode[0] = host_pm_req_mode;
    mode[1] = emu_pm_req_mode;
    for (int side = 0; side < 2; side++) begin
      done[side] = 0;
      if (!judge_outputs || !core_rst_n) begin
        pm_state[side] = 0;
        continue;
      end
      case (pm_state[side])
        0: if (valid[side] === 1'b1) begin
          pm_request_mode[side].push_back(mode[side]);
          pm_request_edge[side].push_back(core_edges);
          pm_mode_held[side] = mode[side];
          pm_state[side] = 1;
          pm_count[side] = 1;
        end
        1: begin
          if (valid[side] !== 1'b1) begin
            fail($sformatf("%s pm_req_valid dropped before done", side_name(side)));
            pm_state[side] = 0;
          end else begin
            if (mode[side] != pm_mode_held[side]) fail($sformatf("%s pm_req_mode changed while valid", side_name(side)));
            pm_count[side]++;
            if (pm_count[side] >= pm_done_delay) begin
              done[side] = 1;
              pm_state[side] = 2;
              pm_count[side] = 0;
            end
          end
        end
        default: begin
          pm_count[side]++;
          if (valid[side] !== 1'b1) begin
            pm_state[side] = 0;
          end else if (mode[side] != pm_mode_held[side] && pm_count[side] > 1) begin
            pm_request_mode[side].push_back(mode[side]);
            pm_request_edge[side].push_back(core_edges);
            pm_mode_held[side] = mode[side];
            pm_state[side] = 1;
            pm_count[side] = 1;
          end else if (pm_count[side] > 3) begin
            fail($sformatf("%s pm_req_valid still high after done", side_name(side)));
            pm_state[side] = 0;
          end
        end
      endcase
    end
    host_peer.forbid_new = pm_state[0] == 1 && pm_count[0] >= 4;
    emu_peer.forbid_new = pm_state[1] == 1 && pm_count[1] >= 4;
    #1;
    host_pm_req_done = done[0];
    emu_pm_req_done = done[1];
  end

  task automatic pm_indicate(int side, logic [7:0] mode);
    @(posedge core_clk);
    #1;
    if (side == 0) begin
      host_pm_ind_valid = 1;
      host_pm_ind_mode = mode;
    end else begin
      emu_pm_ind_valid = 1;
      emu_pm_ind_mode = mode;
    end
    @(posedge core_clk);
    #1;
    host_pm_ind_valid = 0;
    emu_pm_ind_valid = 0;
  endtask

  // traffic
  bit feed_enable[2] = '{0, 0};
  int feed_min[2] = '{288, 288};
  int feed_max[2] = '{288, 288};
  int feed_tc_mode[2] = '{3, 3};
  int feed_depth = 4;

  function automatic dla_frame new_frame(int tc, int bytes);
    dla_frame frame;
    frame = new(tc, frame_ids);
    frame_ids++;
    frame.fill_random(random, bytes);
    return frame;
  endfunction

  function automatic int pick_tc(int mode);
    if (mode == 2) return random.range(0, 1);
    if (mode == 3) return frame_ids % 2;
    return mode;
  endfunction

  function automatic void queue_on(int side, dla_frame frame);
    if (side == 0) host_peer.queue_frame(frame);
    else emu_peer.queue_frame(frame);
  endfunction

  function automatic int queued_on(int side);
    if (side == 0) return host_peer.queued(0) + host_peer.queued(1);
    return emu_peer.queued(0) + emu_peer.queued(1);
  endfunction

  function automatic void queue_frames(int side, int count, int tc_mode, int low, int high);
    for (int index = 0; index < count; index++)
      queue_on(side, new_frame(pick_tc(tc_mode), random.range(low, high)));
  endfunction

  always @(posedge core_clk) begin
    for (int side = 0; side < 2; side++)
      if (feed_enable[side])
        while (queued_on(side) < feed_depth)
          queue_on(side, new_frame(pick_tc(feed_tc_mode[side]), random.range(feed_min[side], feed_max[side])));
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit link_busy();
    return host_peer.busy() || emu_peer.busy() || scoreboard(0).outstanding() != 0 ||
           scoreboard(1).outstanding() != 0;
  endfunction

  // waits until every frame is delivered and acknowledged, then for a quiet stretch
  task automatic drain(int limit, string label);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      if (link_busy() || host_tx_valid || emu_tx_valid) quiet = 0;
      else quiet++;
    end
    if (waited >= limit)
      fail($sformatf("%s: traffic did not drain in %0d cycles (H2E %0d and E2H %0d frames undelivered, %0d and %0d unacknowledged, %0d and %0d queued)",
                     label, limit, scoreboard(0).outstanding(), scoreboard(1).outstanding(),
                     host_peer.unacknowledged(), emu_peer.unacknowledged(), queued_on(0), queued_on(1)));
  endtask

  task automatic stop_feeding();
    feed_enable[0] = 0;
    feed_enable[1] = 0;
  endtask

  // resets and link start-up
  task automatic wait_link_up(string label);
    int waited;
    waited = 0;
    while (!(host_peer.first_afc_seen[0] && host_peer.first_afc_seen[1] && emu_peer.first_afc_seen[0] &&
             emu_peer.first_afc_seen[1] && host_peer.startup_afc_sent[0] && host_peer.startup_afc_sent[1] &&
             emu_peer.startup_afc_sent[0] && emu_peer.startup_afc_sent[1]) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200) fail($sformatf("%s: link start-up AFCs missing", label));
    wait_cycles(20);
  endtask

  task automatic reset_all(real length_ns);
    core_rst_n = 0;
    ring_rst_n = 0;
    tap_trst_n = 0;
    link_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    ring_rst_n = 1;
    tap_trst_n = 1;
    link_rst_n = 1;
    judge_outputs = 1;
    ring.enable = 1;
    tap.enable = 1;
  endtask

  task automatic bring_up();
    reset_all(10 * RING_PERIOD);
    wait_link_up("bring-up");
  endtask

  task automatic pulse_core_reset(real length_ns);
    core_rst_n = 0;
    link_rst_n = 0;
    #(length_ns);
    core_rst_n = 1;
    link_rst_n = 1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    tap_trst_n = 0;
    #(length_ns);
    tap_trst_n = 1;
  endtask

  // counters over the ring
  task automatic read_register(logic [7:0] address, output logic [15:0] value);
    ring.read(address, value);
  endtask

  task automatic clear_counters();
    for (int address = 8'h08; address <= 8'h17; address++) ring.write(8'(address), 16'h0000);
    ring.write(REG_HOST_RX_OVERFLOWS, 16'h0000);
    ring.write(REG_EMU_RX_OVERFLOWS, 16'h0000);
    host_peer.clear_statistics();
    emu_peer.clear_statistics();
  endtask

  function automatic string side_name(int side);
    return side ? "EMU" : "HOST";
  endfunction

  task automatic check_exact(int side, int offset, int expected, string label);
    logic [15:0] value;
    read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + offset), value);
    if (value != 16'(expected)) fail($sformatf("%s_%s reads %0d, expected %0d", side_name(side), label, value, expected));
  endtask

  task automatic check_range(int side, int offset, int low, int high, string label);
    logic [15:0] value;
    read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + offset), value);
    if (value < low || value > high)
      fail($sformatf("%s_%s reads %0d, expected %0d to %0d", side_name(side), label, value, low, high));
  endtask

  // compares one side's counters with what its peer put on the wire and saw; the link must be quiet
  task automatic check_counters(int side);
    int accepted, crc_min, crc_max, sequence_errors, framing, nac_by_block, nac_to_block;
    int replayed, new_frames, overflows, sequence_nacs;
    logic [15:0] value;
    if (side == 0) begin
      accepted = host_peer.far_accepted;
      crc_min = host_peer.far_crc_errors_min;
      crc_max = host_peer.far_crc_errors_max;
      sequence_errors = host_peer.far_seq_errors;
      framing = host_peer.far_framing_events;
      nac_by_block = host_peer.nac_received;
      nac_to_block = host_peer.far_nac_received;
      replayed = host_peer.far_replayed_frames;
      new_frames = host_peer.far_new_frames[0] + host_peer.far_new_frames[1];
      overflows = host_peer.far_overflows;
      sequence_nacs = host_peer.far_sequence_nacs;
    end else begin
      accepted = emu_peer.far_accepted;
      crc_min = emu_peer.far_crc_errors_min;
      crc_max = emu_peer.far_crc_errors_max;
      sequence_errors = emu_peer.far_seq_errors;
      framing = emu_peer.far_framing_events;
      nac_by_block = emu_peer.nac_received;
      nac_to_block = emu_peer.far_nac_received;
      replayed = emu_peer.far_replayed_frames;
      new_frames = emu_peer.far_new_frames[0] + emu_peer.far_new_frames[1];
      overflows = emu_peer.far_overflows;
      sequence_nacs = emu_peer.far_sequence_nacs;
    end
    check_exact(side, CNT_RX_FRAMES, accepted, "RX_FRAMES");
    check_range(side, CNT_RX_CRC_ERRORS, crc_min, crc_max, "RX_CRC_ERRORS");
    check_exact(side, CNT_RX_SEQ_ERRORS, sequence_errors, "RX_SEQ_ERRORS");
    if (framing == 0) check_exact(side, CNT_RX_FRAMING_ERRORS, 0, "RX_FRAMING_ERRORS");
    else check_range(side, CNT_RX_FRAMING_ERRORS, framing, 65535, "RX_FRAMING_ERRORS");
    check_exact(side, CNT_NAC_SENT, nac_by_block, "NAC_SENT");
    read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), value);
    if (nac_by_block > crc_max + value + sequence_nacs)
      fail($sformatf("%s side sent %0d NACs for %0d CRC errors, %0d framing errors and %0d sequence errors after an accepted frame",
                     side_name(side), nac_by_block, crc_max, value, sequence_nacs));
    check_exact(side, CNT_NAC_RECEIVED, nac_to_block, "NAC_RECEIVED");
    // a replay whose frames are all acknowledged before they go out resends nothing
    check_range(side, CNT_REPLAYS, replayed > 0 ? 1 : 0, nac_to_block + replayed, "REPLAYS");
    check_exact(side, CNT_TX_FRAMES, new_frames, "TX_FRAMES");
    read_register(side ? REG_EMU_RX_OVERFLOWS : REG_HOST_RX_OVERFLOWS, value);
    if (value != 16'(overflows)) fail($sformatf("%s_RX_OVERFLOWS reads %0d, expected %0d", side_name(side), value, overflows));
  endtask

  task automatic report_traffic(string label);
    note($sformatf("%s: H2E %0d+%0d frames, E2H %0d+%0d frames delivered, block replayed %0d/%0d, NACs from block %0d/%0d",
                   label, scoreboard(0).delivered[0], scoreboard(0).delivered[1], scoreboard(1).delivered[0],
                   scoreboard(1).delivered[1], host_peer.far_replayed_frames, emu_peer.far_replayed_frames,
                   host_peer.nac_received, emu_peer.nac_received));
  endtask

  // peer access by side
  function automatic int peer_end_edge(int side);
    return side ? emu_peer.last_frame_end_edge : host_peer.last_frame_end_edge;
  endfunction

  // edge of the first AFC of this class after the given edge, -1 while none; fsn returns its FSN
  function automatic int peer_afc_after(int side, int tc, int after, output int fsn);
    fsn = -1;
    if (side == 0) begin
      foreach (host_peer.afc_log_edge[index])
        if (host_peer.afc_log_edge[index] > after && host_peer.afc_log_tc[index] == tc) begin
          fsn = host_peer.afc_log_fsn[index];
          return host_peer.afc_log_edge[index];
        end
    end else begin
      foreach (emu_peer.afc_log_edge[index])
        if (emu_peer.afc_log_edge[index] > after && emu_peer.afc_log_tc[index] == tc) begin
          fsn = emu_peer.afc_log_fsn[index];
          return emu_peer.afc_log_edge[index];
        end
    end
    return -1;
  endfunction

  function automatic real mean_frame_cycles(int edges[$], int first, int last);
    if (edges.size() <= last) return 1000.0;
    return real'(edges[last] - edges[first]) / real'(last - first);
  endfunction

  function automatic void set_full_rate(int side, bit enable);
    feed_min[side] = MAX_PAYLOAD_BYTES;
    feed_max[side] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[side] = 3;
    feed_enable[side] = enable;
  endfunction

  // full load: both directions at full rate, maximum frames, NACs and bad CRCs from both peers
  task automatic test_full_load();
    bring_up();
    clear_counters();
    host_peer.afc_timeout = 256;
    emu_peer.afc_timeout = 256;
    host_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    emu_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    set_full_rate(0, 1);
    set_full_rate(1, 1);
    for (int step = 0; step < 8; step++) begin
      wait_cycles(480);
      case (step % 4)
        0: emu_peer.force_nac = 1;
        1: host_peer.tx_corrupt_count = 1;
        2: host_peer.force_nac = 1;
        default: emu_peer.tx_corrupt_count = 1;
      endcase
      if (step == 2) emu_peer.rx_corrupt_count = 1;
      if (step == 5) host_peer.rx_corrupt_count = 1;
    end
    stop_feeding();
    drain(6000, "full load");
    report_traffic("full load");
    if (host_peer.far_replayed_frames == 0 || emu_peer.far_replayed_frames == 0) fail("no replay on one side");
    check_counters(0);
    check_counters(1);
  endtask

  // sustained rate with AFCs flowing, at the reset value of AFC_TIMEOUT
  task automatic test_sustained();
    real host_cycles;
    real emu_cycles;
    real worst;
    int waited;
    bring_up();
    host_peer.afc_timeout = AFC_TIMEOUT_RESET;
    emu_peer.afc_timeout = AFC_TIMEOUT_RESET;
    host_peer.record_frames = 1;
    emu_peer.record_frames = 1;
    set_full_rate(0, 1);
    set_full_rate(1, 1);
    waited = 0;
    while ((host_peer.new_frame_edge.size() < 72 || emu_peer.new_frame_edge.size() < 72) && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    host_cycles = mean_frame_cycles(host_peer.new_frame_edge, 12, 71);
    emu_cycles = mean_frame_cycles(emu_peer.new_frame_edge, 12, 71);
    worst = host_cycles > emu_cycles ? host_cycles : emu_cycles;
    note($sformatf("cycles per frame: E2H at host_tx %0.3f, H2E at emu_tx %0.3f", host_cycles, emu_cycles));
    $display("FIGURE frame_cycles %0.2f", worst);
    if (worst > 37.0) fail($sformatf("frame_cycles %0.2f over 37", worst));
    stop_feeding();
    drain(4000, "sustained");
    report_traffic("sustained");
    if (host_peer.afc_received < 10 || emu_peer.afc_received < 10) fail("AFCs did not flow");
  endtask

  // acknowledgment latency of isolated frames, both sides and classes
  task automatic test_ack_latency();
    dla_frame frame;
    int worst;
    int end_edge;
    int afc_edge;
    int afc_fsn;
    int latency;
    int delivered;
    int waited;
    bring_up();
    host_peer.record_frames = 1;
    emu_peer.record_frames = 1;
    worst = 0;
    for (int side = 0; side < 2; side++) begin
      for (int tc = 0; tc < 2; tc++) begin
        drain(2000, "before an isolated frame");
        wait_cycles(60);
        frame = new_frame(tc, 40 + 17 * side + 6 * tc);
        delivered = scoreboard(side).delivered[tc];
        end_edge = peer_end_edge(side);
        queue_on(side, frame);
        waited = 0;
        while (peer_end_edge(side) == end_edge && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        end_edge = peer_end_edge(side);
        waited = 0;
        afc_edge = -1;
        while (afc_edge < 0 && waited < 200) begin
          @(posedge core_clk);
          #1;
          waited++;
          afc_edge = peer_afc_after(side, tc, end_edge, afc_fsn);
        end
        if (afc_edge < 0) begin
          fail($sformatf("%s TC%0d: no AFC for an isolated frame", side_name(side), tc));
          latency = 1000;
        end else begin
          latency = afc_edge - end_edge;
          if (afc_fsn != frame.fsn)
            fail($sformatf("%s TC%0d: first AFC carries FSN %0d, frame had %0d", side_name(side), tc, afc_fsn, frame.fsn));
        end
        note($sformatf("%s TC%0d acknowledgment latency %0d cycles", side_name(side), tc, latency));
        if (latency > worst) worst = latency;
        waited = 0;
        while (scoreboard(side).delivered[tc] == delivered && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (scoreboard(side).delivered[tc] == delivered)
          fail($sformatf("%s TC%0d: isolated frame never reached the far side", side_name(side), tc));
      end
    end
    $display("FIGURE ack_latency_cycles %0d", worst);
    if (worst > 8) fail($sformatf("ack_latency_cycles %0d over 8", worst));
    drain(2000, "ack latency");

    note("AFC when due with the transmitter busy");
    for (int side = 0; side < 2; side++)
      for (int tc = 0; tc < 2; tc++) check_afc_due(side, tc);

    note("AFC after a duplicate");
    for (int side = 0; side < 2; side++)
      for (int tc = 0; tc < 2; tc++) check_duplicate_ack(side, tc);

    note("frames packed back to back");
    check_packed_frames(0);
    check_packed_frames(1);
    check_stalled_short_frames();

    test_gate_closing();
  endtask

  function automatic void set_ready_hold(int side, bit hold);
    if (side == 0) host_peer.ready_hold = hold;
    else emu_peer.ready_hold = hold;
  endfunction

  function automatic void peer_replay(int side);
    if (side == 0) host_peer.request_replay();
    else emu_peer.request_replay();
  endfunction

  // edge at which the side's peer finished its next frame, -1 after limit cycles
  task automatic wait_frame_end(int side, int previous, int limit, output int end_edge);
    int waited;
    waited = 0;
    while (peer_end_edge(side) == previous && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    end_edge = (peer_end_edge(side) == previous) ? -1 : peer_end_edge(side);
  endtask

  // first AFC of the class later than the given edge, -1 after limit cycles
  task automatic wait_afc(int side, int tc, int after, int limit, output int afc_edge, output int afc_fsn);
    int waited;
    waited = 0;
    afc_edge = peer_afc_after(side, tc, after, afc_fsn);
    while (afc_edge < 0 && waited < limit) begin
      @(posedge core_clk);
      #1;
      waited++;
      afc_edge = peer_afc_after(side, tc, after, afc_fsn);
    end
  endtask

  // With a backlog at the transmitter, a class's AFC waits for the fourth accepted frame and then
  // goes at the next frame boundary. Short frames keep the freed credits far below 32.
  task automatic check_afc_due(int side, int tc);
    dla_frame frame;
    int previous;
    int first_end;
    int last_end;
    int afc_edge;
    int afc_fsn;
    string label;
    label = $sformatf("%s TC%0d due AFC", side_name(side), tc);
    drain(3000, "before a due AFC");
    ring.write(REG_AFC_TIMEOUT, 16'd3000);

    // backlog: the other peer fills the buffer while this side's peer holds ready low
    set_ready_hold(side, 1);
    queue_frames(1 - side, 16, 3, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    wait_cycles(500);
    set_ready_hold(side, 0);
    wait_cycles(40);

    first_end = -1;
    last_end = -1;
    for (int index = 0; index < 4; index++) begin
      frame = new_frame(tc, 2);
      previous = peer_end_edge(side);
      queue_on(side, frame);
      wait_frame_end(side, previous, 200, last_end);
      if (first_end < 0) first_end = last_end;
      if (index < 3) wait_cycles(30);
    end
    wait_afc(side, tc, first_end, 300, afc_edge, afc_fsn);
    if (last_end < 0) fail($sformatf("%s: short frames not sent", label));
    else if (afc_edge < 0) fail($sformatf("%s: none within 300 cycles of the fourth frame", label));
    else if (afc_edge <= last_end) fail($sformatf("%s: sent %0d cycles before the fourth frame ended", label, last_end - afc_edge));
    else if (afc_edge > last_end + 60) fail($sformatf("%s: sent %0d cycles after the fourth frame", label, afc_edge - last_end));
    else if (afc_fsn != frame.fsn) fail($sformatf("%s: FSN %0d, expected %0d", label, afc_fsn, frame.fsn));
    drain(4000, label);
    ring.write(REG_AFC_TIMEOUT, AFC_TIMEOUT_RESET);
  endtask

  // A duplicate makes the AFC pending again. The copy follows its frame at a varied distance, so that
  // it also lands in the cycle in which the transmitter takes the frame's AFC.
  task automatic check_duplicate_ack(int side, int tc);
    dla_frame frame;
    int previous;
    int frame_end;
    int copy_end;
    int afc_edge;
    int afc_fsn;
    int latency;
    string label;
    drain(3000, "before duplicates");

    // a long frame stalled at the far side keeps the short frames in the buffer, so no credit AFC follows them
    set_ready_hold(1 - side, 1);
    queue_on(side, new_frame(1 - tc, MAX_PAYLOAD_BYTES));
    wait_cycles(150);

    for (int gap = 0; gap < 6; gap++) begin
      label = $sformatf("%s TC%0d duplicate %0d cycles after its frame", side_name(side), tc, gap);
      frame = new_frame(tc, 2);
      previous = peer_end_edge(side);
      queue_on(side, frame);
      wait_frame_end(side, previous, 200, frame_end);
      wait_cycles(gap);
      peer_replay(side);
      wait_frame_end(side, frame_end, 20, copy_end);
      wait_afc(side, tc, frame_end, 100, afc_edge, afc_fsn);
      if (frame_end < 0 || afc_edge < 0) begin
        fail($sformatf("%s: frame or its AFC missing", label));
      end else if (copy_end >= 0) begin
        // an AFC sooner than the frame's own latency after the copy was decided before the copy was seen
        latency = afc_edge - frame_end;
        wait_afc(side, tc, copy_end + latency - 1, 150, afc_edge, afc_fsn);
        if (afc_edge < 0) fail($sformatf("%s: no AFC after the copy", label));
        else if (afc_fsn != frame.fsn) fail($sformatf("%s: AFC FSN %0d, expected %0d", label, afc_fsn, frame.fsn));
      end
      wait_cycles(40);
    end
    set_ready_hold(1 - side, 0);
    drain(4000, "duplicates");
  endtask

  // Back-to-back frames of 4k+1 payload symbols end in the word where the next one starts, with
  // held payload still to write. A 2-symbol frame first moves the start off lane 0.
  task automatic check_packed_frames(int side);
    drain(3000, "before packed frames");
    queue_on(side, new_frame(0, 4));
    for (int index = 0; index < 6; index++) queue_on(side, new_frame(0, 9 + index % 2));
    drain(3000, "packed frames");
  endtask

  // host to emulator at full rate, acknowledgments only the other way
  task automatic test_partial_load();
    bring_up();
    clear_counters();
    record_traffic(1);
    set_full_rate(0, 1);
    wait_cycles(3600);
    stop_feeding();
    drain(4000, "partial load");
    report_traffic("partial load");
    if (emu_peer.sent_new[0] + emu_peer.sent_new[1] != 0) fail("emulator side sent data");
    check_logged_acks(0, "partial load");
    expect_credits(0, "partial load");
    check_counters(0);
    check_counters(1);
    record_traffic(0);
  endtask

  // links up, no traffic
  task automatic test_idle();
    bring_up();
    wait_cycles(40);
    host_peer.nonfiller_words = 0;
    emu_peer.nonfiller_words = 0;
    wait_cycles(3000);
    if (host_peer.nonfiller_words != 0) fail($sformatf("%0d words sent to an idle host", host_peer.nonfiller_words));
    if (emu_peer.nonfiller_words != 0) fail($sformatf("%0d words sent to an idle emulator", emu_peer.nonfiller_words));
    check_counters(0);
    check_counters(1);
  endtask

  task automatic wait_accepted(int side, int tc, int target, int limit, string label);
    int waited;
    waited = 0;
    while ((side ? emu_peer.rx_accepted_total[tc] : host_peer.rx_accepted_total[tc]) < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: frames did not arrive", label));
  endtask

  task automatic wait_replayed(int target, int limit, string label);
    int waited;
    waited = 0;
    while (emu_peer.far_replayed_frames < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: %0d replayed frames seen, %0d expected", label, emu_peer.far_replayed_frames, target));
  endtask

  // link errors and recovery
  task automatic test_errors();
    logic [15:0] crc_count[2];
    logic [15:0] framing_count[2];
    logic [15:0] value;
    int previous;
    int replayed;
    int accepted;
    bring_up();
    check_long_bad_crc();
    ring.write(REG_REPLAY_TIMEOUT, 16'd400);
    host_peer.replay_timeout = 600;
    emu_peer.replay_timeout = 600;
    host_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    emu_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    clear_counters();

    note("bad CRC");
    queue_frames(0, 6, 2, 1, 288);
    queue_frames(1, 6, 2, 1, 288);
    wait_cycles(60);
    host_peer.tx_corrupt_count = 1;
    emu_peer.tx_corrupt_count = 1;
    queue_frames(0, 6, 2, 1, 288);
    queue_frames(1, 6, 2, 1, 288);
    drain(4000, "bad CRC");
    if (host_peer.nac_received == 0 || emu_peer.nac_received == 0) fail("no NAC after a bad CRC");
    check_counters(0);
    check_counters(1);

    note("framing errors");
    for (int kind = 1; kind <= 11; kind++) begin
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), crc_count[side]);
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), framing_count[side]);
      end
      previous = host_peer.nac_received + emu_peer.nac_received;
      host_peer.framing_inject.push_back(kind);
      emu_peer.framing_inject.push_back(kind);
      queue_frames(0, 3, 2, 1, 100);
      queue_frames(1, 3, 2, 1, 100);
      drain(3000, $sformatf("framing error %0d", kind));
      if (host_peer.nac_received + emu_peer.nac_received < previous + 2)
        fail($sformatf("framing error %0d: no NAC from both sides", kind));
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), value);
        if (kind == 9 || kind == 10) begin
          if (value != crc_count[side] + 1)
            fail($sformatf("control frame with a bad CRC (kind %0d) counted as %0d CRC errors on the %s side", kind,
                           value - crc_count[side], side_name(side)));
        end else if (value != crc_count[side] && !(kind == 5 && value == crc_count[side] + 1)) begin
          fail($sformatf("framing error %0d counted as %0d CRC errors on the %s side", kind, value - crc_count[side],
                         side_name(side)));
        end
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), value);
        if (kind != 9 && kind != 10 && value == framing_count[side])
          fail($sformatf("framing error %0d not counted on the %s side", kind, side_name(side)));
      end
    end
    check_preempted_long_frame();
    check_replay_counted_once(0);
    check_replay_counted_once(1);
    check_counters(0);
    check_counters(1);
    clear_counters();

    note("sequence error");
    host_peer.drop_next[0] = 1;
    emu_peer.drop_next[1] = 1;
    queue_frames(0, 5, 0, 1, 200);
    queue_frames(1, 5, 1, 1, 200);
    drain(3000, "sequence error");
    check_counters(0);
    check_counters(1);

    note("NAC and replay, NAC during replay");
    clear_counters();
    emu_peer.withhold_afc = 1;
    previous = emu_peer.rx_accepted_total[0];
    accepted = emu_peer.rx_accepted_total[1];
    queue_frames(0, 6, 3, 200, 288);
    wait_accepted(1, 0, previous + 3, 1000, "NAC test");
    wait_accepted(1, 1, accepted + 3, 1000, "NAC test");
    wait_cycles(20);
    replayed = emu_peer.far_replayed_frames;
    emu_peer.force_nac = 1;
    wait_replayed(replayed + 6, 600, "replay after a NAC");
    replayed = emu_peer.far_replayed_frames;
    emu_peer.force_nac = 1;
    wait_cycles(60);
    emu_peer.force_nac = 1;
    wait_replayed(replayed + 7, 900, "replay restarted by a NAC during replay");
    emu_peer.withhold_afc = 0;
    drain(3000, "NAC during replay");
    check_counters(0);
    check_counters(1);

    note("sequence wrap");
    queue_frames(0, 80, 3, 1, 64);
    queue_frames(1, 80, 3, 1, 64);
    drain(5000, "sequence wrap");
    if (scoreboard(0).delivered[0] < 33 || scoreboard(1).delivered[1] < 33) fail("FSN did not wrap");

    note("full replay window");
    ring.write(REG_REPLAY_TIMEOUT, 16'd300);
    emu_peer.withhold_afc = 1;
    previous = emu_peer.far_new_frames[0];
    replayed = emu_peer.far_replayed_frames;
    queue_frames(0, 20, 0, 1, 64);
    wait_cycles(220);
    if (emu_peer.far_new_frames[0] - previous != REPLAY_FRAMES)
      fail($sformatf("%0d new frames sent with the window full, expected %0d", emu_peer.far_new_frames[0] - previous,
                     REPLAY_FRAMES));
    wait_replayed(replayed + REPLAY_FRAMES, 500, "replay timer with the window full");
    emu_peer.withhold_afc = 0;
    drain(3000, "full replay window");

    note("NAC to an idle transmitter");
    ring.write(REG_REPLAY_TIMEOUT, 16'h0400);
    emu_peer.withhold_afc = 1;
    previous = emu_peer.rx_accepted_total[0];
    queue_frames(0, 1, 0, 40, 40);
    wait_accepted(1, 0, previous + 1, 300, "closed gate");
    wait_cycles(80);
    replayed = emu_peer.far_replayed_frames;
    emu_peer.force_nac = 1;
    wait_replayed(replayed + 1, 200, "NAC to an idle transmitter");
    emu_peer.withhold_afc = 0;
    drain(2000, "NAC to an idle transmitter");

    note("late AFC");
    emu_peer.withhold_afc = 1;
    previous = emu_peer.rx_accepted_total[0];
    queue_frames(0, 1, 0, 40, 40);
    wait_accepted(1, 0, previous + 1, 300, "late AFC");
    wait_cycles(80);
    emu_peer.withhold_afc = 0;
    wait_cycles(40);
    emu_peer.withhold_afc = 1;
    previous = emu_peer.far_new_frames[0];
    replayed = emu_peer.far_replayed_frames;
    queue_frames(0, REPLAY_FRAMES + 1, 0, 1, 64);
    wait_cycles(300);
    if (emu_peer.far_new_frames[0] - previous != REPLAY_FRAMES)
      fail($sformatf("late AFC: %0d of %0d frames sent, the window holds %0d", emu_peer.far_new_frames[0] - previous,
                     REPLAY_FRAMES + 1, REPLAY_FRAMES));
    if (emu_peer.far_replayed_frames != replayed) fail("late AFC: frames replayed");
    emu_peer.withhold_afc = 0;
    drain(3000, "late AFC");

    note("credit AFC lost, then the NAC that asks for it");
    check_lost_credit_afc();
    check_counters(0);
    check_counters(1);
    report_traffic("errors");

    test_replay_gates();

    note("AFCs with a bad CRC and good ones in every lane");
    check_placed_afcs(0);

    test_replay_rules();
  endtask

  // A frame waits unread while a power-mode request holds the emulator transmitter, and is acknowledged.
  // Its credit then comes back in an AFC of its own. The host peer loses that AFC and its NAC for it
  // reaches the block with a bad CRC. Nothing is left to replay, so only the block's own CRC error can
  // bring the credit back.
  task automatic check_lost_credit_afc();
    int count;
    int delivered;
    int waited;
    drain(3000, "before a lost credit AFC");
    pm_done_delay = 300;
    count = pm_request_mode[1].size();
    pm_indicate(0, 8'h07);
    wait_pm_request(1, count + 1, 1000, "request holding the emulator transmitter");
    delivered = scoreboard(0).delivered[0];
    queue_frames(0, 1, 0, CREDIT_BYTES, CREDIT_BYTES);
    waited = 0;
    while ((host_peer.queued(0) != 0 || host_peer.unacknowledged() != 0) && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (host_peer.unacknowledged() != 0) fail("lost credit AFC: frame not acknowledged");
    if (scoreboard(0).delivered[0] != delivered || host_peer.credit_left(0) == BUFFER_CREDITS)
      fail("lost credit AFC: frame left the buffer during the request");
    host_peer.replay_timeout = 100000;
    host_peer.afc_lose_count = 1;
    host_peer.nac_corrupt_count = 1;
    waited = 0;
    while (host_peer.credit_left(0) != BUFFER_CREDITS && waited < 800) begin
      @(posedge core_clk);
      waited++;
    end
    if (host_peer.afc_lose_count != 0 || host_peer.nac_corrupt_count != 0)
      fail("lost credit AFC: the AFC or the NAC was not lost");
    if (host_peer.credit_left(0) != BUFFER_CREDITS)
      fail($sformatf("lost credit AFC: host peer has %0d TC0 credits, expected %0d", host_peer.credit_left(0),
                     BUFFER_CREDITS));
    host_peer.afc_lose_count = 0;
    host_peer.nac_corrupt_count = 0;
    host_peer.replay_timeout = 600;
    pm_done_delay = 20;
    drain(3000, "lost credit AFC");
  endtask

  // credit exhaustion, a full buffer of one-credit frames, overflow, and replay of every frame ending
  task automatic test_credits();
    int previous;
    int delivered;
    int waited;
    logic [15:0] value;
    bit covered;
    bring_up();
    clear_counters();

    note("credit exhaustion");
    emu_peer.hold_credits[0] = 1;
    queue_frames(0, 40, 0, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    wait_cycles(1500);
    if (emu_peer.rx_accepted_total[0] != 14)
      fail($sformatf("%0d maximum frames delivered on 128 credits, expected 14", emu_peer.rx_accepted_total[0]));
    if (host_peer.credit_left(0) >= 9) fail($sformatf("host peer still has %0d TC0 credits", host_peer.credit_left(0)));
    if (host_peer.unacknowledged() != 0) fail("frames held in the buffer were not acknowledged");
    if (host_peer.sent_new[0] != 28) fail($sformatf("%0d TC0 frames taken with the far side stalled, expected 28",
                                                    host_peer.sent_new[0]));
    delivered = scoreboard(0).delivered[1];
    queue_frames(0, 10, 1, 1, MAX_PAYLOAD_BYTES);
    waited = 0;
    while (scoreboard(0).delivered[1] < delivered + 10 && waited < 1500) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 1500) fail("TC1 held up by TC0 credit exhaustion");
    emu_peer.release_credits(0);
    emu_peer.hold_credits[0] = 0;
    drain(5000, "credit exhaustion");

    note("128 one-credit frames in one buffer");
    previous = emu_peer.rx_accepted_total[1];
    emu_peer.hold_credits[1] = 1;
    queue_frames(0, 2 * BUFFER_CREDITS, 1, 1, CREDIT_BYTES);
    waited = 0;
    while ((host_peer.queued(1) != 0 || host_peer.unacknowledged() != 0) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(200);
    if (emu_peer.rx_accepted_total[1] - previous != BUFFER_CREDITS)
      fail($sformatf("%0d one-credit frames delivered, expected %0d", emu_peer.rx_accepted_total[1] - previous, BUFFER_CREDITS));
    if (host_peer.queued(1) != 0 || host_peer.unacknowledged() != 0 || host_peer.credit_left(1) != 0)
      fail($sformatf("buffer of one-credit frames: %0d queued, %0d unacknowledged, %0d credits left",
                     host_peer.queued(1), host_peer.unacknowledged(), host_peer.credit_left(1)));

    note("overflow");
    previous = host_peer.nac_received;
    host_peer.ignore_credits = 1;
    host_peer.expect_overflow = 1;
    host_peer.replay_timeout = 100000;
    queue_frames(0, 1, 1, 20, 20);
    wait_cycles(150);
    host_peer.ignore_credits = 0;
    host_peer.expect_overflow = 0;
    read_register(REG_HOST_RX_OVERFLOWS, value);
    if (value != 1) fail($sformatf("HOST_RX_OVERFLOWS reads %0d after one frame beyond the credit", value));
    if (host_peer.nac_received != previous) fail("NAC sent for a frame beyond the credit");
    if (host_peer.unacknowledged() != 1) fail("frame beyond the credit was acknowledged");

    // each replay into the full buffer overflows again; 128 sets the counter's bit 7
    host_peer.expect_overflow = 1;
    for (int round = 1; round < 128; round++) begin
      previous = host_peer.sent_replays;
      host_peer.request_replay();
      waited = 0;
      while (host_peer.sent_replays == previous && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
    end
    wait_cycles(40);
    host_peer.expect_overflow = 0;
    read_register(REG_HOST_RX_OVERFLOWS, value);
    if (value != 128) fail($sformatf("HOST_RX_OVERFLOWS reads %0d after 128 frames beyond the credit", value));

    emu_peer.release_credits(1);
    emu_peer.hold_credits[1] = 0;
    wait_cycles(1500);
    host_peer.request_replay();
    host_peer.replay_timeout = 3000;
    drain(5000, "one-credit frames");
    check_counters(0);
    check_counters(1);

    note("replay of every frame ending");
    covered = 0;
    for (int round = 0; round < 10 && !covered; round++) begin
      emu_peer.withhold_afc = 1;
      previous = emu_peer.rx_accepted_total[0];
      delivered = emu_peer.far_replayed_frames;
      // the whole round stays inside the replay window
      queue_frames(0, SHORT_ROUND, 0, 1, 16);
      wait_accepted(1, 0, previous + SHORT_ROUND, 600, "short frames");
      emu_peer.force_nac = 1;
      wait_replayed(delivered + SHORT_ROUND, 600, "replay of short frames");
      emu_peer.withhold_afc = 0;
      drain(2000, "replay of short frames");
      covered = 1;
      for (int lane = 0; lane < 4; lane++) if (emu_peer.far_replay_eof_seen[0][lane] != 3) covered = 0;
    end
    if (!covered)
      fail($sformatf("replayed EOF lanes seen (bit 0 even, bit 1 odd): %0d %0d %0d %0d", emu_peer.far_replay_eof_seen[0][0],
                     emu_peer.far_replay_eof_seen[0][1], emu_peer.far_replay_eof_seen[0][2],
                     emu_peer.far_replay_eof_seen[0][3]));

    note("long copy into a nearly full buffer");
    for (int side = 0; side < 2; side++) begin
      check_copy_into_full_buffer(side, 0);
      check_copy_into_full_buffer(side, 1);
    end

    note("overflow on the emulator side");
    check_emu_overflow();
    check_counters(0);
    check_counters(1);
    report_traffic("credits");

    test_credit_gates();

    note("AFC due by freed credits with the transmitter busy");
    record_traffic(1);
    for (int side = 0; side < 2; side++) begin
      check_credit_due(side, 1);
      check_credit_due(side, 0);
    end
    record_traffic(0);

    test_class_order();
  endtask

  // transmitter order monitor
  // An AFC is taken as pending from the end of the frame that caused it plus the receiver's latency. A
  // word built before an event can still leave several words later, so the allowances for that count
  // cycles with tx_ready high.
  localparam int WATCH_RX_MARGIN         = 8;
  localparam int WATCH_INSERT_LAG        = 8;
  localparam int URGENT_AFC_READY_CYCLES = 9;
  localparam int NAC_READY_CYCLES        = 11;
  // An idle transmitter must have the AFC of a frame at tx_symbol by cycle 8 after the frame's last
  // word, so the AFC is pending by cycle 7 at the latest.
  localparam int WATCH_PENDING_CYCLES    = 7;
  localparam int WATCH_PIPELINE_WORDS    = 6;
  localparam int WATCH_READY_CYCLES      = 64;
  localparam int WATCH_PREFETCH_FRAMES   = 8;
  localparam int WATCH_HELD_SYMBOLS      = 50;

  localparam int WATCH_GROUP   = 0;
  localparam int WATCH_URGENT  = 1;
  localparam int WATCH_CLASS   = 2;
  localparam int WATCH_REPLAY  = 3;
  localparam int WATCH_NEW     = 4;
  localparam int WATCH_NAC     = 5;
  localparam int WATCH_KINDS   = 6;

  localparam int PARSE_IDLE         = 0;
  localparam int PARSE_DATA         = 1;
  localparam int PARSE_DATA_CRC     = 2;
  localparam int PARSE_CONTROL_DATA = 3;
  localparam int PARSE_CONTROL_CRC  = 4;
  localparam int PARSE_RESUME       = 5;
  localparam int PARSE_DISCARD      = 6;

  bit watch_on = 0;
  int watch_cycle = 0;
  int watch_first_cycle;
  int watch_afc_timeout = AFC_TIMEOUT_RESET;
  int watch_count[WATCH_KINDS];

  // symbol parsers, receive input and transmit output of each side
  int          parse_state[4];
  int          parse_tc[4];
  logic [15:0] parse_crc[4];
  int          parse_symbols[4];
  int          parse_fsn[4];
  bit          parse_odd[4];
  int          parse_start[4];
  logic [3:0]  parse_kind[4];
  int          parse_control_tc[4];
  logic [15:0] parse_control_crc[4];
  logic [15:0] parse_control_value[4];
  bit          parse_inside[4];
  int          parse_sof_payload[4];
  int          group_first[4];
  bit          group_afc[4][2];

  // receiver events per side
  int watch_expected[2][2];
  int watch_accept_end[2][2][$];
  int watch_accept_bytes[2][2][$];
  int watch_block_acked[2][2];
  int watch_event_since[2][2];
  int watch_group_reported[2][2];
  int watch_urgent_reported[2][2];
  int watch_nac_asked[2];

  // transmitter state per side
  int watch_ready_total[2][$];
  int watch_steady_total[2][$];
  int watch_last_afc[2][2];
  int watch_payload[2];
  int watch_payload_total[2][$];
  int watch_replay_seen[2];
  int watch_held_worst;
  int watch_sof[2][2];
  int watch_next_fsn[2][2];
  int watch_fsn_base[2][2];
  int watch_sent[2][2];
  int watch_starts[2][$];
  int watch_consumed[2][2];
  int watch_acked[2][2];
  int watch_ack_cycle[2][2][$];
  int watch_ack_value[2][2][$];
  int watch_granted[2][2];
  int watch_granted_start[2][2];
  int watch_grant_cycle[2][2][$];
  int watch_grant_value[2][2][$];

  // power-mode relays toward each side, and the last cycle its timers may have been held
  int watch_relays[2];
  bit watch_hibernated[2];
  bit watch_request[2];
  int watch_held[2];
  int watch_stopped[2];

  // worst urgent AFC and NAC delays seen, in steady cycles
  int watch_urgent_worst;
  int watch_urgent_seen;
  int watch_nac_worst;
  int watch_nac_seen;

  // replay under way, NAC not yet served
  bit watch_replay[2];
  bit watch_replay_tc0[2];
  int watch_replay_next[2][2];
  int watch_replay_limit[2][2];
  bit watch_trigger[2];
  int watch_trigger_cycle[2];
  int watch_trigger_next[2][2];
  int watch_trigger_limit[2][2];

  function automatic void watch_fail(int kind, string message);
    if (watch_count[kind] == 0) fail(message);
    watch_count[kind]++;
  endfunction

  function automatic int watch_fsn(int side, int tc, int index);
    return fsn_add(watch_fsn_base[side][tc], index);
  endfunction

  // tx_ready cycles after from_cycle
  function automatic int ready_between(int side, int from_cycle, int to_cycle);
    int last;
    int low;
    int high;
    last = watch_ready_total[side].size() - 1;
    if (last < 0 || to_cycle <= from_cycle) return 0;
    low = from_cycle - watch_first_cycle;
    high = to_cycle - watch_first_cycle;
    if (high > last) high = last;
    if (high < 0) return 0;
    return watch_ready_total[side][high] - (low < 0 ? 0 : watch_ready_total[side][low > last ? last : low]);
  endfunction

  // cycles from from_cycle to to_cycle with tx_ready high, leaving out those where a data frame in
  // progress has no word at the output
  function automatic int steady_from(int side, int from_cycle, int to_cycle);
    int last;
    int low;
    int high;
    last = watch_steady_total[side].size() - 1;
    if (last < 0 || to_cycle < from_cycle) return 0;
    low = from_cycle - 1 - watch_first_cycle;
    high = to_cycle - watch_first_cycle;
    if (high > last) high = last;
    if (high < 0) return 0;
    return watch_steady_total[side][high] - (low < 0 ? 0 : watch_steady_total[side][low > last ? last : low]);
  endfunction

  // latest cycle with count tx_ready cycles after it up to to_cycle
  function automatic int ready_back(int side, int to_cycle, int count);
    int high;
    int target;
    high = to_cycle - watch_first_cycle;
    if (high >= watch_ready_total[side].size()) high = watch_ready_total[side].size() - 1;
    if (high < 0) return -(1 << 30);
    target = watch_ready_total[side][high] - count;
    for (int index = high; index >= 0; index--)
      if (watch_ready_total[side][index] <= target) return watch_first_cycle + index;
    return target >= 0 ? watch_first_cycle - 1 : -(1 << 30);
  endfunction

  function automatic int watch_acked_by(int side, int tc, int cycle);
    for (int index = watch_ack_cycle[side][tc].size() - 1; index >= 0; index--)
      if (watch_ack_cycle[side][tc][index] <= cycle) return watch_ack_value[side][tc][index];
    return -1;
  endfunction

  function automatic int watch_granted_by(int side, int tc, int cycle);
    for (int index = watch_grant_cycle[side][tc].size() - 1; index >= 0; index--)
      if (watch_grant_cycle[side][tc][index] <= cycle) return watch_grant_value[side][tc][index];
    return watch_granted_start[side][tc];
  endfunction

  // next frame a replay owes, or -1
  function automatic int replay_owed(int side, int tc, int cycle, int next, int limit);
    int lowest;
    lowest = watch_acked_by(side, tc, cycle) + 1;
    if (next > lowest) lowest = next;
    return lowest <= limit ? lowest : -1;
  endfunction

  // SOF within the allowance of a NAC
  function automatic bit under_way_at_trigger(int side, int start);
    return start < watch_trigger_cycle[side] ||
           ready_between(side, watch_trigger_cycle[side] + WATCH_RX_MARGIN, start) < WATCH_PIPELINE_WORDS;
  endfunction

  // start on a quiet link
  task automatic watch_start();
    for (int side = 0; side < 2; side++) begin
      watch_ready_total[side].delete();
      watch_steady_total[side].delete();
      watch_payload_total[side].delete();
      watch_payload[side] = 0;
      watch_replay_seen[side] = -1;
      watch_starts[side].delete();
      watch_nac_asked[side] = -1;
      watch_replay[side] = 0;
      watch_trigger[side] = 0;
      for (int port = 2 * side; port < 2 * side + 2; port++) parse_state[port] = PARSE_IDLE;
      for (int tc = 0; tc < 2; tc++) begin
        watch_expected[side][tc] = side ? emu_peer.next_fsn[tc] : host_peer.next_fsn[tc];
        watch_next_fsn[side][tc] = side ? emu_peer.far_next_new[tc] : host_peer.far_next_new[tc];
        watch_fsn_base[side][tc] = watch_next_fsn[side][tc];
        watch_granted[side][tc] = side ? emu_peer.granted_sent[tc] : host_peer.granted_sent[tc];
        watch_granted_start[side][tc] = watch_granted[side][tc];
        watch_consumed[side][tc] = side ? emu_peer.far_consumed[tc] : host_peer.far_consumed[tc];
        watch_accept_end[side][tc].delete();
        watch_accept_bytes[side][tc].delete();
        watch_block_acked[side][tc] = -1;
        watch_event_since[side][tc] = -1;
        watch_group_reported[side][tc] = -1;
        watch_urgent_reported[side][tc] = -1;
        watch_last_afc[side][tc] = -1;
        watch_sof[side][tc] = 0;
        watch_sent[side][tc] = 0;
        watch_acked[side][tc] = -1;
        watch_ack_cycle[side][tc].delete();
        watch_ack_value[side][tc].delete();
        watch_grant_cycle[side][tc].delete();
        watch_grant_value[side][tc].delete();
      end
    end
    for (int side = 0; side < 2; side++) begin
      watch_relays[side] = 0;
      watch_hibernated[side] = 0;
      watch_request[side] = 0;
      watch_held[side] = -1;
      watch_stopped[side] = -1;
    end
    for (int kind = 0; kind < WATCH_KINDS; kind++) watch_count[kind] = 0;
    watch_urgent_worst = -1;
    watch_urgent_seen = 0;
    watch_nac_worst = -1;
    watch_nac_seen = 0;
    watch_held_worst = -1;
    watch_first_cycle = watch_cycle + 1;
    watch_on = 1;
  endtask

  task automatic watch_stop(string label);
    string names[WATCH_KINDS] = '{"AFCs left out of an insertion", "urgent AFCs held back",
                                  "TC0 frames ahead of a waiting TC1 frame", "replays out of order",
                                  "new frames ahead of a replay", "NACs held back"};
    watch_on = 0;
    for (int kind = 0; kind < WATCH_KINDS; kind++)
      if (watch_count[kind] > 1) note($sformatf("%s: %0d %s in all", label, watch_count[kind], names[kind]));
    if (watch_urgent_seen + watch_nac_seen > 0)
      note($sformatf("%s: %0d urgent AFCs, worst after %0d of %0d cycles, and %0d NACs, worst after %0d of %0d cycles",
                     label, watch_urgent_seen, watch_urgent_worst, URGENT_AFC_READY_CYCLES, watch_nac_seen,
                     watch_nac_worst, NAC_READY_CYCLES));
    if (watch_held_worst >= 0)
      note($sformatf("%s: TC0 frames ahead of a waiting TC1 frame after at most %0d of %0d payload symbols", label,
                     watch_held_worst, WATCH_HELD_SYMBOLS));
  endtask

  // receive side
  function automatic void watch_rx_event(int side, int tc, int cycle);
    if (watch_event_since[side][tc] < 0) watch_event_since[side][tc] = cycle;
  endfunction

  function automatic void watch_rx_frame(int side, int tc, int fsn, int bytes, int end_cycle);
    if (fsn_distance(watch_expected[side][tc], fsn) >= 16) watch_rx_event(side, tc, end_cycle);
    if (fsn != watch_expected[side][tc]) return;
    watch_expected[side][tc] = fsn_add(fsn, 1);
    watch_accept_end[side][tc].push_back(end_cycle);
    watch_accept_bytes[side][tc].push_back(bytes);
  endfunction

  function automatic void watch_rx_afc(int side, int tc, int fsn, int credit, int cycle);
    int distance;
    int index;
    distance = fsn_distance(fsn, fsn_add(watch_next_fsn[side][tc], -1));
    index = watch_sent[side][tc] - 1 - distance;
    if (distance < 16 && index > watch_acked[side][tc]) begin
      watch_acked[side][tc] = index;
      watch_ack_cycle[side][tc].push_back(cycle);
      watch_ack_value[side][tc].push_back(index);
    end
    distance = credit_distance(watch_granted[side][tc] % CREDIT_MODULUS, credit);
    if (distance != 0 && distance <= BUFFER_CREDITS) begin
      watch_granted[side][tc] += distance;
      watch_grant_cycle[side][tc].push_back(cycle);
      watch_grant_value[side][tc].push_back(watch_granted[side][tc]);
    end
  endfunction

  function automatic void watch_rx_nac(int side, int cycle);
    watch_rx_event(side, 0, cycle);
    watch_rx_event(side, 1, cycle);
    if (!watch_trigger[side]) begin
      watch_trigger[side] = 1;
      watch_trigger_cycle[side] = cycle;
      for (int tc = 0; tc < 2; tc++) watch_trigger_next[side][tc] = watch_acked_by(side, tc, cycle) + 1;
    end
    for (int tc = 0; tc < 2; tc++) watch_trigger_limit[side][tc] = watch_sent[side][tc] - 1;
  endfunction

  // transmit side
  function automatic void watch_tx_afc(int side, int tc, int fsn, int cycle);
    int count;
    int index;
    // Any AFC leaving after the event clears it, even one that may have been formed before.
    if (watch_event_since[side][tc] >= 0 && cycle >= watch_event_since[side][tc]) watch_event_since[side][tc] = -1;
    count = watch_accept_end[side][tc].size();
    index = count - 1 - fsn_distance(fsn, fsn_add(watch_expected[side][tc], -1));
    if (index >= count - 16 && index > watch_block_acked[side][tc]) watch_block_acked[side][tc] = index;
  endfunction

  // cycle the AFC is surely urgent, or -1
  function automatic int urgent_from(int side, int tc, output int since);
    int index;
    since = watch_event_since[side][tc];
    index = watch_block_acked[side][tc] + 1;
    if (index < watch_accept_end[side][tc].size() && (since < 0 || watch_accept_end[side][tc][index] < since))
      since = watch_accept_end[side][tc][index];
    return since < 0 ? -1 : since + watch_afc_timeout + WATCH_RX_MARGIN;
  endfunction

  // control frames at one insertion point
  function automatic void watch_tx_group(int side, int first_cycle, bit has_afc[2]);
    int urgent;
    int since;
    for (int tc = 1; tc >= 0; tc--) begin
      urgent = urgent_from(side, tc, since);
      if (urgent < 0 || has_afc[tc] || since <= watch_group_reported[side][tc] || since <= watch_held[side]) continue;
      if (urgent <= first_cycle && ready_between(side, urgent, first_cycle) >= WATCH_INSERT_LAG) begin
        watch_group_reported[side][tc] = since;
        watch_fail(WATCH_GROUP, $sformatf(
          "%s transmitter: TC%0d AFC pending since cycle %0d and urgent since %0d left out of the control frames inserted at cycle %0d before COF",
          side_name(side), tc, since, urgent, first_cycle));
      end
    end
  endfunction

  // first cycle the AFC is surely urgent, or -1
  // An AFC that left after the frame but did not acknowledge it restarted the timer.
  function automatic int urgent_start(int side, int tc, output int since);
    int index;
    int pending;
    since = watch_event_since[side][tc];
    index = watch_block_acked[side][tc] + 1;
    if (index < watch_accept_end[side][tc].size() && (since < 0 || watch_accept_end[side][tc][index] < since))
      since = watch_accept_end[side][tc][index];
    if (since < 0) return -1;
    pending = since + WATCH_PENDING_CYCLES;
    if (watch_last_afc[side][tc] > pending) pending = watch_last_afc[side][tc];
    return pending + watch_afc_timeout;
  endfunction

  // urgent AFC at tx_symbol, with the steady cycles it waited
  function automatic void watch_tx_afc_symbol(int side, int tc, int cycle);
    int urgent;
    int since;
    int waited;
    urgent = urgent_start(side, tc, since);
    watch_last_afc[side][tc] = cycle;
    if (urgent < 0 || urgent > cycle || since <= watch_urgent_reported[side][tc] || since <= watch_held[side]) return;
    waited = steady_from(side, urgent, cycle - 1);
    watch_urgent_seen++;
    if (waited > watch_urgent_worst) watch_urgent_worst = waited;
  endfunction

  function automatic void watch_tx_nac_symbol(int side, int cycle);
    int waited;
    if (watch_nac_asked[side] < 0) return;
    if (watch_stopped[side] < watch_nac_asked[side]) begin
      waited = steady_from(side, watch_nac_asked[side], cycle - 1);
      watch_nac_seen++;
      if (waited > watch_nac_worst) watch_nac_worst = waited;
    end
    watch_nac_asked[side] = -1;
  endfunction

  // NAC asked for by a received frame
  // One NAC answers every request made before it.
  function automatic void watch_nac_request(int side, int cycle);
    if (watch_nac_asked[side] < 0) watch_nac_asked[side] = cycle;
  endfunction

  // "at once" bounds, checked every cycle once the output words of the cycle are parsed
  function automatic void watch_bounds(int side, int cycle);
    int urgent;
    int since;
    int port;
    port = 2 * side + 1;
    for (int tc = 1; tc >= 0; tc--) begin
      urgent = urgent_start(side, tc, since);
      if (urgent < 0 || urgent > cycle || since <= watch_urgent_reported[side][tc] || since <= watch_held[side]) continue;
      if (parse_kind[port] == TYPE_AFC && parse_control_tc[port] == tc &&
          (parse_state[port] == PARSE_CONTROL_DATA || parse_state[port] == PARSE_CONTROL_CRC))
        continue;
      if (steady_from(side, urgent, cycle) > URGENT_AFC_READY_CYCLES) begin
        watch_urgent_reported[side][tc] = since;
        watch_fail(WATCH_URGENT, $sformatf(
          "%s transmitter: TC%0d AFC pending since cycle %0d and urgent from %0d not at tx_symbol after %0d cycles with tx_ready high",
          side_name(side), tc, since, urgent, steady_from(side, urgent, cycle)));
      end
    end
    if (watch_nac_asked[side] >= 0 && watch_stopped[side] >= watch_nac_asked[side]) watch_nac_asked[side] = -1;
    if (watch_nac_asked[side] >= 0 && steady_from(side, watch_nac_asked[side], cycle) > NAC_READY_CYCLES) begin
      watch_fail(WATCH_NAC, $sformatf(
        "%s transmitter: NAC asked for by the frame ending at cycle %0d not at tx_symbol after %0d cycles with tx_ready high",
        side_name(side), watch_nac_asked[side], steady_from(side, watch_nac_asked[side], cycle)));
      watch_nac_asked[side] = -1;
    end
  endfunction

  // data frames started with the pipeline allowance after cycle
  function automatic int starts_after(int side, int cycle);
    int count;
    count = 0;
    for (int index = watch_starts[side].size() - 1;
         index >= 0 && ready_between(side, cycle, watch_starts[side][index]) >= WATCH_PIPELINE_WORDS; index--)
      count++;
    return count;
  endfunction

  // payload symbols at tx_symbol after cycle and ahead of the SOF of the frame in progress
  function automatic int payload_after(int side, int cycle);
    int index;
    index = cycle + 1 - watch_first_cycle;
    if (index < 0) index = 0;
    if (index >= watch_payload_total[side].size()) return 0;
    return parse_sof_payload[2 * side + 1] - watch_payload_total[side][index];
  endfunction

  // new TC0 frame with a TC1 frame ready
  // A frame that starts within the allowance after a stall may have been chosen before the stall, and a
  // held transmitter may fetch nothing. A TC0 frame accepted ahead of the TC1 frame may also have been
  // taken into the prefetch before the TC1 frame was accepted, which is by cycle 7 after its last word.
  // The transmitter holds at most eight frames taken and not started (its descriptor FIFO), and they
  // start in the order taken, so such a TC0 frame is among the first eight to start after the TC1 frame
  // was accepted, counting it. When it takes a frame, what it holds of the frames ahead is at most 8
  // words in its read stages and word FIFO and 18 symbols in its packer and output, so at most 50
  // payload symbols leave after the acceptance and before the SOF. A replay cuts the frames taken and
  // takes them again, so after one only the frame count applies.
  function automatic void watch_class_order(int side, int fsn, int start);
    int index;
    int accepted;
    int from;
    int own;
    int held;
    index = watch_sent[side][1];
    if (watch_relays[side] != 0 || watch_request[side] || index >= watch_accept_end[1 - side][1].size()) return;
    accepted = watch_accept_end[1 - side][1][index];
    own = watch_sent[side][0];
    held = payload_after(side, accepted + WATCH_PENDING_CYCLES);
    if (own < watch_accept_end[1 - side][0].size() && watch_accept_end[1 - side][0][own] < accepted &&
        starts_after(side, accepted) <= WATCH_PREFETCH_FRAMES &&
        (watch_replay_seen[side] >= accepted || held <= WATCH_HELD_SYMBOLS)) begin
      if (watch_replay_seen[side] < accepted && held > watch_held_worst) watch_held_worst = held;
      return;
    end
    from = ready_back(side, start, WATCH_PIPELINE_WORDS) - WATCH_READY_CYCLES;
    if (accepted > from || watch_held[side] > from || watch_acked_by(side, 1, from) < index - REPLAY_FRAMES) return;
    if (watch_granted_by(side, 1, from) - watch_consumed[side][1] < credits_for_bytes(watch_accept_bytes[1 - side][1][index]))
      return;
    watch_fail(WATCH_CLASS, $sformatf(
      "%s transmitter: new TC0 frame FSN %0d started at cycle %0d ahead of TC1 frame FSN %0d, accepted at cycle %0d, after %0d payload symbols",
      side_name(side), fsn, start, watch_fsn(side, 1, index), accepted, held));
  endfunction

  // new frame during a replay
  function automatic void watch_new_frame(int side, int tc, int fsn, int start);
    int owed;
    bit late;
    late = 0;
    for (int class_index = 1; class_index >= 0 && !late; class_index--) begin
      owed = -1;
      if (watch_replay[side])
        owed = replay_owed(side, class_index, start, watch_replay_next[side][class_index],
                           watch_replay_limit[side][class_index]);
      if (owed < 0 && watch_trigger[side] && !under_way_at_trigger(side, start))
        owed = replay_owed(side, class_index, start, watch_trigger_next[side][class_index],
                           watch_trigger_limit[side][class_index]);
      if (owed >= 0) begin
        late = 1;
        watch_fail(WATCH_NEW, $sformatf(
          "%s transmitter: new TC%0d frame FSN %0d started at cycle %0d while the replay had still to resend TC%0d FSN %0d%s",
          side_name(side), tc, fsn, start, class_index, watch_fsn(side, class_index, owed),
          watch_trigger[side] ? $sformatf(" (NAC at cycle %0d)", watch_trigger_cycle[side]) : ""));
      end
    end
    // After a violation the replay is judged as if the frame had not gone.
    if (late) return;
    if (tc == 0) watch_class_order(side, fsn, start);
    if (watch_trigger[side] && under_way_at_trigger(side, start)) begin
      watch_trigger_limit[side][tc] = watch_sent[side][tc];
    end else begin
      watch_trigger[side] = 0;
    end
    watch_replay[side] = 0;
  endfunction

  // replayed frame order
  function automatic void watch_replayed_frame(int side, int tc, int index, int start);
    int owed;
    bit back;
    back = watch_replay[side] && (index < watch_replay_next[side][tc] || (tc == 1 && watch_replay_tc0[side]));
    if (watch_trigger[side] && (!watch_replay[side] || back || !under_way_at_trigger(side, start))) begin
      watch_trigger[side] = 0;
      watch_replay[side] = 1;
      watch_replay_tc0[side] = 0;
      for (int class_index = 0; class_index < 2; class_index++) begin
        watch_replay_next[side][class_index] = watch_trigger_next[side][class_index];
        watch_replay_limit[side][class_index] = watch_trigger_limit[side][class_index];
      end
    end else if (!watch_replay[side] || back) begin
      // started or restarted by a replay timer
      watch_replay[side] = 1;
      watch_replay_tc0[side] = 0;
      for (int class_index = 0; class_index < 2; class_index++) begin
        watch_replay_next[side][class_index] = watch_acked_by(side, class_index, start) + 1;
        watch_replay_limit[side][class_index] = watch_sent[side][class_index] - 1;
      end
    end

    owed = replay_owed(side, 1, start, watch_replay_next[side][1], watch_replay_limit[side][1]);
    if (tc == 0 && owed >= 0)
      watch_fail(WATCH_REPLAY, $sformatf("%s transmitter: replay resent TC0 FSN %0d at cycle %0d before TC1 FSN %0d",
                                         side_name(side), watch_fsn(side, 0, index), start, watch_fsn(side, 1, owed)));
    owed = replay_owed(side, tc, start, watch_replay_next[side][tc], watch_replay_limit[side][tc]);
    if (owed >= 0 && index > owed)
      watch_fail(WATCH_REPLAY, $sformatf("%s transmitter: replay resent TC%0d FSN %0d at cycle %0d, skipping FSN %0d",
                                         side_name(side), tc, watch_fsn(side, tc, index), start,
                                         watch_fsn(side, tc, owed)));
    watch_replay_next[side][tc] = index + 1;
    if (index > watch_replay_limit[side][tc]) watch_replay_limit[side][tc] = index;
    if (tc == 0) begin
      watch_replay_tc0[side] = 1;
      watch_replay_next[side][1] = watch_replay_limit[side][1] + 1;
    end
  endfunction

  function automatic void watch_tx_frame(int side, int tc, int fsn, int bytes, int start);
    int distance;
    distance = fsn_distance(fsn, watch_next_fsn[side][tc]);
    if (distance <= 16) watch_starts[side].push_back(start);
    if (distance == 0) begin
      watch_new_frame(side, tc, fsn, start);
      watch_sent[side][tc]++;
      watch_next_fsn[side][tc] = fsn_add(fsn, 1);
      watch_consumed[side][tc] += credits_for_bytes(bytes);
    end else if (distance <= 16 && watch_sent[side][tc] - distance >= 0) begin
      watch_replay_seen[side] = start;
      watch_replayed_frame(side, tc, watch_sent[side][tc] - distance, start);
    end
  endfunction

  // symbol parser
  function automatic void parse_symbol(int port, bit control, logic [15:0] value, int cycle);
    int side;
    bit transmit;
    bit good;
    logic [3:0] kind;
    side = port / 2;
    transmit = port % 2;
    kind = value[15:12];
    if (control) begin
      case (kind)
        TYPE_FILLER: if (parse_state[port] != PARSE_IDLE) parse_state[port] = PARSE_DISCARD;
        TYPE_SOF: begin
          if (!transmit && parse_state[port] != PARSE_IDLE && parse_state[port] != PARSE_DISCARD)
            watch_nac_request(side, cycle);
          parse_state[port] = PARSE_DATA;
          parse_tc[port] = value[11];
          parse_crc[port] = crc16_step(16'hFFFF, value);
          parse_symbols[port] = 0;
          parse_start[port] = cycle;
          if (transmit) begin
            watch_sof[side][value[11]]++;
            parse_sof_payload[port] = watch_payload[side];
          end
        end
        TYPE_EOF_EVEN, TYPE_EOF_ODD: begin
          if (parse_state[port] == PARSE_DATA && parse_symbols[port] > 0) begin
            parse_crc[port] = crc16_step(parse_crc[port], value);
            parse_fsn[port] = value[4:0];
            parse_odd[port] = (kind == TYPE_EOF_ODD);
            parse_state[port] = PARSE_DATA_CRC;
          end else begin
            parse_state[port] = PARSE_DISCARD;
          end
        end
        TYPE_COF: begin
          if (parse_state[port] == PARSE_RESUME && value[11] == parse_tc[port][0]) begin
            parse_state[port] = PARSE_DATA;
            if (transmit) watch_tx_group(side, group_first[port], group_afc[port]);
          end else begin
            parse_state[port] = PARSE_DISCARD;
          end
        end
        TYPE_AFC, TYPE_NAC: begin
          if (parse_state[port] == PARSE_DATA && parse_symbols[port] > 0) begin
            parse_inside[port] = 1;
            group_first[port] = cycle;
            group_afc[port] = '{0, 0};
          end else if (parse_state[port] == PARSE_RESUME) begin
            parse_inside[port] = 1;
          end else if (parse_state[port] == PARSE_IDLE || parse_state[port] == PARSE_DISCARD) begin
            parse_inside[port] = 0;
          end else begin
            parse_state[port] = PARSE_DISCARD;
            return;
          end
          parse_kind[port] = kind;
          parse_control_tc[port] = value[11];
          parse_control_crc[port] = crc16_step(16'hFFFF, value);
          parse_state[port] = (kind == TYPE_AFC) ? PARSE_CONTROL_DATA : PARSE_CONTROL_CRC;
          if (transmit && kind == TYPE_AFC) watch_tx_afc_symbol(side, value[11], cycle);
          if (transmit && kind == TYPE_NAC) watch_tx_nac_symbol(side, cycle);
        end
        default: parse_state[port] = PARSE_DISCARD;
      endcase
      return;
    end

    case (parse_state[port])
      PARSE_DATA: begin
        parse_symbols[port]++;
        parse_crc[port] = crc16_step(parse_crc[port], value);
        if (parse_symbols[port] > MAX_PAYLOAD_SYMBOLS) parse_state[port] = PARSE_DISCARD;
        else if (transmit) watch_payload[side]++;
      end
      PARSE_DATA_CRC: begin
        parse_state[port] = PARSE_IDLE;
        if (value != ~parse_crc[port]) begin
          if (!transmit) begin
            watch_rx_event(side, 0, cycle);
            watch_rx_event(side, 1, cycle);
            watch_nac_request(side, cycle);
          end
        end else begin
          if (transmit)
            watch_tx_frame(side, parse_tc[port], parse_fsn[port], 2 * parse_symbols[port] - int'(parse_odd[port]),
                           parse_start[port]);
          else
            watch_rx_frame(side, parse_tc[port], parse_fsn[port], 2 * parse_symbols[port] - int'(parse_odd[port]),
                           cycle);
        end
      end
      PARSE_CONTROL_DATA: begin
        parse_control_value[port] = value;
        parse_control_crc[port] = crc16_step(parse_control_crc[port], value);
        parse_state[port] = PARSE_CONTROL_CRC;
      end
      PARSE_CONTROL_CRC: begin
        good = (value == ~parse_control_crc[port]);
        parse_state[port] = !good ? PARSE_DISCARD : (parse_inside[port] ? PARSE_RESUME : PARSE_IDLE);
        if (!good && !transmit) begin
          watch_rx_event(side, 0, cycle);
          watch_rx_event(side, 1, cycle);
        end
        if (good && parse_kind[port] == TYPE_AFC) begin
          if (transmit) begin
            if (parse_inside[port]) group_afc[port][parse_control_tc[port]] = 1;
            watch_tx_afc(side, parse_control_tc[port], parse_control_value[port][15:11], cycle);
          end else begin
            watch_rx_afc(side, parse_control_tc[port], parse_control_value[port][15:11],
                         parse_control_value[port][10:0], cycle);
          end
        end else if (good && !transmit) begin
          watch_rx_nac(side, cycle);
        end
      end
      PARSE_IDLE, PARSE_RESUME: parse_state[port] = PARSE_DISCARD;
      default: begin
      end
    endcase
  endfunction

  // power-mode relays and hibernation
  function automatic void watch_power_modes();
    bit indication[2];
    logic [7:0] mode[2];
    bit request[2];
    indication = '{host_pm_ind_valid === 1'b1, emu_pm_ind_valid === 1'b1};
    mode = '{host_pm_ind_mode, emu_pm_ind_mode};
    request = '{host_pm_req_valid === 1'b1, emu_pm_req_valid === 1'b1};
    for (int side = 0; side < 2; side++) begin
      if (indication[1 - side] && mode[1 - side][7:6] != 2'b11 && watch_relays[side] < 2) watch_relays[side]++;
      if (indication[side] && mode[side][7:6] == PM_HIBERNATE_ENTER) watch_hibernated[side] = 1;
      if (indication[side] && mode[side][7:6] == PM_HIBERNATE_EXIT) watch_hibernated[side] = 0;
      if (watch_request[side] && !request[side] && watch_relays[side] > 0) watch_relays[side]--;
      watch_request[side] = request[side];
      if (request[side] || watch_hibernated[side]) watch_held[side] = watch_cycle;
      if (watch_hibernated[side]) watch_stopped[side] = watch_cycle;
    end
  endfunction

  // A loop bound held in a variable keeps the parser from being copied for every port and lane.
  int watch_symbols = 16;

  // receive inputs first
  always @(posedge core_clk) begin
    logic [63:0] words[4];
    logic [3:0]  controls[4];
    bit          taken[4];
    int          port;
    int          state_before;
    bit          ready[2];
    bit          valid[2];
    bit          stalled;
    watch_cycle++;
    if (watch_on) begin
      ready = '{host_tx_ready === 1'b1, emu_tx_ready === 1'b1};
      valid = '{host_tx_valid === 1'b1, emu_tx_valid === 1'b1};
      for (int side = 0; side < 2; side++) begin
        port = 2 * side + 1;
        stalled = !valid[side] && (parse_state[port] == PARSE_DATA || parse_state[port] == PARSE_RESUME ||
                                   (parse_inside[port] && (parse_state[port] == PARSE_CONTROL_DATA ||
                                                           parse_state[port] == PARSE_CONTROL_CRC)));
        watch_ready_total[side].push_back((watch_ready_total[side].size() ? watch_ready_total[side][$] : 0) +
                                          int'(ready[side]));
        watch_steady_total[side].push_back((watch_steady_total[side].size() ? watch_steady_total[side][$] : 0) +
                                           int'(ready[side] && !stalled));
        watch_payload_total[side].push_back(watch_payload[side]);
      end
      watch_power_modes();
      words = '{host_rx_symbol, host_tx_symbol, emu_rx_symbol, emu_tx_symbol};
      controls = '{host_rx_control, host_tx_control, emu_rx_control, emu_tx_control};
      taken = '{host_rx_valid === 1'b1, host_tx_valid === 1'b1 && host_tx_ready === 1'b1, emu_rx_valid === 1'b1,
                emu_tx_valid === 1'b1 && emu_tx_ready === 1'b1};
      for (int slot = 0; slot < watch_symbols; slot++) begin
        port = slot / 8 + 2 * (slot / 4 % 2);
        if (!taken[port]) continue;
        state_before = parse_state[port];
        parse_symbol(port, controls[port][slot % 4], words[port][16 * (slot % 4) +: 16], watch_cycle);
        // a framing error on receive asks for a NAC
        if (port % 2 == 0 && state_before != PARSE_DISCARD && parse_state[port] == PARSE_DISCARD)
          watch_nac_request(port / 2, watch_cycle);
      end
      watch_bounds(0, watch_cycle);
      watch_bounds(1, watch_cycle);
    end
  end

  task automatic set_afc_timeout(int cycles);
    watch_afc_timeout = cycles;
    ring.write(REG_AFC_TIMEOUT, 16'(cycles));
  endtask

  task automatic wait_until_sof(int side, int tc, int count, int limit, string label);
    int waited;
    waited = 0;
    while (watch_sof[side][tc] < count && waited < limit) begin
      @(posedge core_clk);
      #2;
      waited++;
    end
    if (watch_sof[side][tc] < count) fail($sformatf("%s: TC%0d frame not sent", label, tc));
  endtask

  // Maximum TC0 frames leave the side slowly while its peer keeps the TC1 AFC urgent and makes the TC0
  // AFC urgent now and then, or keeps asking for NACs with bad CRCs.
  task automatic check_control_groups(int side, int timeout, bit with_nacs, int ready = 10);
    string label;
    label = $sformatf("%s urgent AFCs at one insertion point", side_name(side));
    if (with_nacs) label = {label, " with NACs"};
    if (ready != 10) label = {label, $sformatf(", tx_ready %0d%%", ready)};
    note(label);
    settle(40, 3000, label);
    set_afc_timeout(timeout);
    watch_start();
    if (side == 0) host_peer.ready_percent = ready;
    else emu_peer.ready_percent = ready;
    feed_min[1 - side] = MAX_PAYLOAD_BYTES;
    feed_max[1 - side] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[1 - side] = 0;
    feed_enable[1 - side] = 1;
    feed_min[side] = 1;
    feed_max[side] = with_nacs ? 16 : 4;
    feed_tc_mode[side] = 1;
    feed_enable[side] = 1;
    if (with_nacs) begin
      if (side == 0) host_peer.tx_corrupt_percent = 30;
      else emu_peer.tx_corrupt_percent = 30;
      wait_cycles(900);
    end else begin
      for (int round = 0; round < 3; round++) begin
        wait_cycles(250);
        queue_on(side, new_frame(0, 1 + round));
      end
      wait_cycles(250);
    end
    stop_feeding();
    host_peer.tx_corrupt_percent = 0;
    emu_peer.tx_corrupt_percent = 0;
    host_peer.ready_percent = 100;
    emu_peer.ready_percent = 100;
    drain(6000, label);
    watch_stop(label);
    set_afc_timeout(AFC_TIMEOUT_RESET);
  endtask

  // TC1 and TC0 frames in turn wait at a stalled output
  task automatic check_tc1_ahead(int side);
    string label;
    int tc;
    label = $sformatf("%s waiting TC1 frames ahead of TC0 frames", side_name(side));
    note(label);
    settle(40, 3000, label);
    watch_start();
    set_ready_hold(side, 1);
    for (int index = 0; index < 23; index++) begin
      tc = (index < 20 && index % 2 == 0) ? 1 : 0;
      queue_on(1 - side, new_frame(tc, tc ? random.range(1, 8) : random.range(1, 152)));
      wait_cycles(random.range(10, 30));
    end
    wait_cycles(150);
    set_ready_hold(side, 0);
    drain(3000, label);
    watch_stop(label);
  endtask

  // A new TC1 frame arrives while a replay resends a maximum TC0 frame. The output stops near the end
  // of that frame until a replay timer has expired, so the replay restarts with the new frame taken.
  task automatic check_replay_restart();
    string label;
    int waited;
    label = "HOST replay timer restart with a new frame taken";
    note(label);
    settle(40, 3000, label);
    ring.write(REG_REPLAY_TIMEOUT, 16'd200);
    watch_start();
    host_peer.withhold_afc = 1;
    queue_on(1, new_frame(0, MAX_PAYLOAD_BYTES));
    wait_cycles(40);
    queue_on(1, new_frame(1, 20));
    wait_until_sof(0, 1, 2, 600, label);
    queue_on(1, new_frame(1, 20));
    wait_until_sof(0, 0, 2, 200, label);
    waited = 0;
    while (watch_sof[0][0] == 2 && parse_symbols[1] < MAX_PAYLOAD_SYMBOLS - 40 && waited < 400) begin
      @(posedge core_clk);
      #2;
      waited++;
    end
    host_peer.ready_hold = 1;
    wait_cycles(260);
    host_peer.ready_hold = 0;
    wait_cycles(200);
    host_peer.withhold_afc = 0;
    drain(3000, label);
    watch_stop(label);
    ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
  endtask

  // A TC0 frame starts and the output stops. Then an AFC opens the full TC1 window, so a waiting TC1
  // frame is taken, and a NAC follows.
  task automatic check_replay_after_frame();
    string label;
    int accepted;
    int waited;
    label = "EMU NAC after a new frame was taken";
    note(label);
    settle(40, 3000, label);
    watch_start();
    emu_peer.withhold_afc = 1;
    accepted = emu_peer.rx_accepted_total[1];
    queue_frames(0, REPLAY_FRAMES, 1, 2, 2);
    wait_accepted(1, 1, accepted + REPLAY_FRAMES, 400, label);
    queue_on(0, new_frame(1, 2));
    queue_on(0, new_frame(0, 80));
    wait_until_sof(1, 0, 1, 300, label);
    emu_peer.ready_hold = 1;
    wait_cycles(20);
    emu_peer.withhold_afc = 0;
    waited = 0;
    while (emu_peer.rx_acked_total[1] != emu_peer.rx_accepted_total[1] && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    emu_peer.withhold_afc = 1;
    wait_cycles(20);
    emu_peer.force_nac = 1;
    wait_cycles(30);
    emu_peer.ready_hold = 0;
    wait_cycles(150);
    emu_peer.withhold_afc = 0;
    drain(3000, label);
    watch_stop(label);
  endtask

  // replay timeouts of a few cycles
  task automatic check_short_replay_timeouts();
    int timeouts[3] = '{1, 2, 6};
    int delivered;
    int waited;
    string label;
    foreach (timeouts[index]) begin
      label = $sformatf("REPLAY_TIMEOUT %0d", timeouts[index]);
      note(label);
      settle(40, 3000, label);
      ring.write(REG_REPLAY_TIMEOUT, 16'(timeouts[index]));
      watch_start();
      delivered = scoreboard(0).delivered[0] + scoreboard(0).delivered[1] + scoreboard(1).delivered[0] +
                  scoreboard(1).delivered[1];
      queue_frames(0, 8, 2, 1, 100);
      queue_frames(1, 8, 2, 1, 100);
      waited = 0;
      while (scoreboard(0).delivered[0] + scoreboard(0).delivered[1] + scoreboard(1).delivered[0] +
             scoreboard(1).delivered[1] < delivered + 16 && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("%s: %0d of 16 frames delivered in %0d cycles", label,
                       scoreboard(0).delivered[0] + scoreboard(0).delivered[1] + scoreboard(1).delivered[0] +
                       scoreboard(1).delivered[1] - delivered, waited));
      ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
      drain(3000, label);
      watch_stop(label);
    end
  endtask

  // NAC and replay order
  task automatic test_replay_rules();
    drain(3000, "before the replay order cases");
    check_control_groups(1, 50, 1);
    check_control_groups(0, 50, 1, 75);
    check_replay_restart();
    check_replay_after_frame();
    check_short_replay_timeouts();
  endtask

  // order between the classes
  task automatic test_class_order();
    drain(3000, "before the class order cases");
    check_control_groups(0, 0, 0);
    check_control_groups(1, 0, 1, 75);
    check_control_groups(0, 0, 1);
    check_tc1_ahead(1);
    check_tc1_ahead(0);
  endtask

  function automatic int peer_credit_left(int side, int tc);
    return side ? emu_peer.credit_left(tc) : host_peer.credit_left(tc);
  endfunction

  function automatic int peer_unacknowledged(int side);
    return side ? emu_peer.unacknowledged() : host_peer.unacknowledged();
  endfunction

  function automatic void corrupt_next_frame(int side);
    if (side == 0) host_peer.tx_corrupt_count = 1;
    else emu_peer.tx_corrupt_count = 1;
  endfunction

  // With the far transmitter stalled, 14 maximum frames leave fewer than 9 free slots. The last one is
  // sent again at once, as a duplicate or with a bad CRC, and its 9 slots of words must not reach the
  // slots that the transmitter has still to read. The scoreboard checks every frame once they drain.
  task automatic check_copy_into_full_buffer(int side, bit corrupt);
    dla_frame frame;
    int previous;
    int frame_end;
    int copy_end;
    int waited;
    string label;
    label = $sformatf("%s %s copy of a long frame into a nearly full buffer", side_name(side),
                      corrupt ? "corrupted" : "duplicate");
    drain(3000, "before a long copy");
    set_ready_hold(1 - side, 1);
    queue_frames(side, 13, 0, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    waited = 0;
    while ((queued_on(side) != 0 || peer_unacknowledged(side) != 0) && waited < 1500) begin
      @(posedge core_clk);
      waited++;
    end
    frame = new_frame(0, MAX_PAYLOAD_BYTES);
    previous = peer_end_edge(side);
    queue_on(side, frame);
    wait_frame_end(side, previous, 400, frame_end);
    if (corrupt) corrupt_next_frame(side);
    peer_replay(side);
    wait_frame_end(side, frame_end, 60, copy_end);
    if (frame_end < 0 || copy_end < 0) fail($sformatf("%s: frame or copy not sent", label));
    wait_cycles(100);
    if (peer_credit_left(side, 0) >= 9)
      fail($sformatf("%s: %0d credits left, the buffer was not nearly full", label, peer_credit_left(side, 0)));
    set_ready_hold(1 - side, 0);
    drain(5000, label);
  endtask

  // The emulator side fills its TC0 buffer with one-credit frames behind a host peer that holds its credit,
  // then sends a frame beyond the credit and replays it. Fillers move the frame's start across the lanes,
  // so that in some rounds its last full word is written a word ahead of its CRC.
  task automatic check_emu_overflow();
    int previous;
    int waited;
    int rounds;
    logic [15:0] value;
    host_peer.hold_credits[0] = 1;
    queue_frames(1, 2 * BUFFER_CREDITS, 0, 1, CREDIT_BYTES);
    waited = 0;
    while ((emu_peer.queued(0) != 0 || emu_peer.unacknowledged() != 0) && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(200);
    if (emu_peer.credit_left(0) != 0) fail($sformatf("emulator peer still has %0d TC0 credits", emu_peer.credit_left(0)));

    previous = emu_peer.nac_received;
    emu_peer.ignore_credits = 1;
    emu_peer.expect_overflow = 1;
    emu_peer.replay_timeout = 100000;
    emu_peer.filler_percent = 60;
    queue_frames(1, 1, 0, 16, 16);
    wait_cycles(150);
    rounds = 1;
    for (int round = 0; round < 15; round++) begin
      int replays;
      replays = emu_peer.sent_replays;
      emu_peer.request_replay();
      waited = 0;
      while (emu_peer.sent_replays == replays && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(20);
      rounds++;
    end
    wait_cycles(40);
    emu_peer.filler_percent = 0;
    emu_peer.ignore_credits = 0;
    emu_peer.expect_overflow = 0;
    read_register(REG_EMU_RX_OVERFLOWS, value);
    if (value != 16'(rounds))
      fail($sformatf("EMU_RX_OVERFLOWS reads %0d after %0d frames beyond the credit", value, rounds));
    if (emu_peer.nac_received != previous) fail("NAC sent for a frame beyond the credit on the emulator side");
    if (emu_peer.unacknowledged() != 1) fail("frame beyond the credit was acknowledged on the emulator side");

    host_peer.release_credits(0);
    host_peer.hold_credits[0] = 0;
    wait_cycles(1500);
    emu_peer.request_replay();
    emu_peer.replay_timeout = 3000;
    drain(5000, "emulator overflow");
  endtask

  task automatic wait_pm_request(int side, int count, int limit, string label);
    int waited;
    waited = 0;
    while (pm_request_mode[side].size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: no request on the %s side", label, side_name(side)));
  endtask

  // relays a mode indicated on one side and checks the rule on what went previous it
  task automatic relay_gear(int side, logic [7:0] mode);
    int acknowledged[2];
    int count;
    int other;
    other = 1 - side;
    for (int tc = 0; tc < 2; tc++)
      acknowledged[tc] = side ? emu_peer.tx_acked_total[tc] : host_peer.tx_acked_total[tc];
    count = pm_request_mode[other].size();
    pm_indicate(side, mode);
    wait_pm_request(other, count + 1, 3000, $sformatf("mode %h", mode));
    if (pm_request_mode[other].size() > count) begin
      if (pm_request_mode[other][count] != mode)
        fail($sformatf("relayed mode %h, indicated %h", pm_request_mode[other][count], mode));
      for (int tc = 0; tc < 2; tc++)
        if ((other ? emu_peer.rx_acked_total[tc] : host_peer.rx_acked_total[tc]) < acknowledged[tc])
          fail($sformatf("mode %h relayed before the earlier TC%0d frames were acknowledged on the %s side", mode, tc,
                         side_name(other)));
    end
    wait_cycles(pm_done_delay + 10);
  endtask

  // Three quick indications on one side give two requests on the other, the first and the last mode.
  // The mode must not change while the first request is raised.
  task automatic check_held_indications(int side, logic [7:0] first_mode);
    int count;
    int other;
    other = 1 - side;
    count = pm_request_mode[other].size();
    pm_indicate(side, first_mode);
    pm_indicate(side, first_mode + 8'h01);
    pm_indicate(side, first_mode + 8'h02);
    wait_pm_request(other, count + 2, 4000, "held indication");
    wait_cycles(400);
    if (pm_request_mode[other].size() != count + 2)
      fail($sformatf("%0d requests on the %s side for three quick indications, expected 2",
                     pm_request_mode[other].size() - count, side_name(other)));
    else if (pm_request_mode[other][count] != first_mode || pm_request_mode[other][count + 1] != first_mode + 8'h02)
      fail($sformatf("requests %h %h on the %s side, expected %h %h", pm_request_mode[other][count],
                     pm_request_mode[other][count + 1], side_name(other), first_mode, first_mode + 8'h02));
  endtask

  // power mode relay during traffic
  task automatic test_power_mode();
    int count;
    int words;
    int sent;
    logic [15:0] value;
    bring_up();
    check_pm_requests();
    note("hibernate enter during a frame");
    check_hibernate_stop(0);
    check_hibernate_stop(1);
    host_peer.afc_timeout = 160;
    emu_peer.afc_timeout = 160;
    feed_min[0] = 1;
    feed_max[0] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[0] = 2;
    feed_min[1] = 1;
    feed_max[1] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[1] = 2;
    feed_enable[0] = 1;
    feed_enable[1] = 1;
    wait_cycles(400);

    note("gear change host to emulator");
    relay_gear(0, 8'h05);
    ring.expect_value(REG_HOST_PM_MODE, 16'h0005, "HOST_PM_MODE");
    sent = emu_peer.far_new_frames[0] + emu_peer.far_new_frames[1];
    wait_cycles(300);
    if (emu_peer.far_new_frames[0] + emu_peer.far_new_frames[1] == sent) fail("emulator transmitter did not resume");

    note("gear change emulator to host");
    relay_gear(1, 8'h03);
    ring.expect_value(REG_EMU_PM_MODE, 16'h0003, "EMU_PM_MODE");
    sent = host_peer.far_new_frames[0] + host_peer.far_new_frames[1];
    wait_cycles(300);
    if (host_peer.far_new_frames[0] + host_peer.far_new_frames[1] == sent) fail("host transmitter did not resume");

    // Frames committed after the indication must not hold the relay back. One class at a time, so
    // that class keeps a backlog while the sender goes on at full rate.
    note("relay behind a full buffer");
    for (int side = 0; side < 2; side++) begin
      for (int tc = 0; tc < 2; tc++) begin
        set_ready_hold(1 - side, 1);
        set_full_rate(side, 1);
        feed_tc_mode[side] = tc;
        wait_cycles(600);
        set_ready_hold(1 - side, 0);
        relay_gear(side, side ? 8'h03 : 8'h05);
      end
      feed_min[side] = 1;
      feed_tc_mode[side] = 2;
    end

    note("indications while a relay is pending");
    check_held_indications(1, 8'h11);
    check_held_indications(0, 8'h21);

    note("reserved kind");
    count = pm_request_mode[1].size();
    pm_indicate(0, 8'hC7);
    wait_cycles(400);
    if (pm_request_mode[1].size() != count) fail("reserved power mode relayed");
    ring.expect_value(REG_HOST_PM_MODE, 16'h0023, "HOST_PM_MODE after a reserved kind");

    note("hibernate on the host side");
    host_peer.tx_pause = 1;
    count = pm_request_mode[1].size();
    pm_indicate(0, 8'h41);
    wait_cycles(6);
    words = host_peer.nonfiller_words;
    wait_pm_request(1, count + 1, 3000, "hibernate enter");
    if (pm_request_mode[1].size() > count && pm_request_mode[1][count] != 8'h41)
      fail($sformatf("hibernate enter relayed as %h", pm_request_mode[1][count]));
    wait_cycles(400);
    if (host_peer.nonfiller_words != words)
      fail($sformatf("%0d words sent to a hibernated host", host_peer.nonfiller_words - words));
    ring.expect_value(REG_PM_STATUS, 16'h0001, "PM_STATUS while the host is hibernated");
    count = pm_request_mode[1].size();
    pm_indicate(0, 8'h81);
    wait_pm_request(1, count + 1, 3000, "hibernate exit");
    host_peer.tx_pause = 0;
    wait_cycles(200);
    if (host_peer.nonfiller_words == words) fail("host transmitter silent after hibernate exit");
    ring.expect_value(REG_PM_STATUS, 16'h0000, "PM_STATUS after hibernate exit");
    ring.expect_value(REG_HOST_PM_MODE, 16'h0081, "HOST_PM_MODE after hibernate exit");

    note("hibernate on the emulator side");
    emu_peer.tx_pause = 1;
    count = pm_request_mode[0].size();
    pm_indicate(1, 8'h42);
    wait_cycles(6);
    words = emu_peer.nonfiller_words;
    wait_pm_request(0, count + 1, 3000, "emulator hibernate enter");
    wait_cycles(300);
    if (emu_peer.nonfiller_words != words) fail("words sent to a hibernated emulator");
    ring.expect_value(REG_PM_STATUS, 16'h0002, "PM_STATUS while the emulator is hibernated");
    count = pm_request_mode[0].size();
    pm_indicate(1, 8'h82);
    wait_pm_request(0, count + 1, 3000, "emulator hibernate exit");
    emu_peer.tx_pause = 0;

    stop_feeding();
    drain(6000, "power mode");
    report_traffic("power mode");
  endtask

  // sends a packet that is not for this node and checks it comes out unchanged two cycles later
  task automatic check_forward(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2);
    int taken_edge;
    int out_edge;
    bit found;
    ring.send_packet(word0, word1, word2, taken_edge);
    repeat (6) @(posedge ring_clk);
    #2;
    found = ring.take_packet(word0, word1, word2, out_edge);
    if (!found) fail($sformatf("packet %h %h %h not forwarded", word0, word1, word2));
    else if (out_edge != taken_edge + 2)
      fail($sformatf("packet %h %h %h forwarded after %0d cycles", word0, word1, word2, out_edge - taken_edge));
  endtask

  task automatic expect_response(logic [3:0] tag, logic [3:0] command, logic [7:0] address, logic [15:0] data,
                                 string label);
    bit found;
    ring_packet_t response;
    ring.wait_response(tag, 100, found, response);
    if (!found) fail($sformatf("%s: no response", label));
    else if (response.word0[7:4] != command || response.word1 != {8'h00, address} || response.word2 != data)
      fail($sformatf("%s: response %h %h %h, expected command %h address %h data %h", label, response.word0,
                     response.word1, response.word2, command, address, data));
  endtask

  // register ring: every register, forwarding and error responses
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] words[$];
    logic [3:0] tag;
    int taken_edge;
    int out_edge;
    bit found;
    ring_packet_t response;
    logic [7:0] unmapped[$];
    bring_up();

    note("reset values");
    ring.expect_value(REG_ID, ID_VALUE, "ID");
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH");
    ring.expect_value(REG_AFC_TIMEOUT, AFC_TIMEOUT_RESET, "AFC_TIMEOUT");
    ring.expect_value(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET, "REPLAY_TIMEOUT");
    for (int address = 8'h08; address <= 8'h1C; address++)
      ring.expect_value(8'(address), 16'h0000, "counter or status after reset");

    note("read and write");
    words = {16'hA5A5, 16'h5A5A, 16'hFFFF, 16'h8001, 16'h0000};
    foreach (words[index]) begin
      ring.write(REG_SCRATCH, words[index]);
      ring.expect_value(REG_SCRATCH, words[index], "SCRATCH");
    end
    ring.write(REG_AFC_TIMEOUT, 16'h1234);
    ring.expect_value(REG_AFC_TIMEOUT, 16'h1234, "AFC_TIMEOUT");
    ring.write(REG_AFC_TIMEOUT, AFC_TIMEOUT_RESET);
    ring.write(REG_REPLAY_TIMEOUT, 16'hEDCB);
    ring.expect_value(REG_REPLAY_TIMEOUT, 16'hEDCB, "REPLAY_TIMEOUT");
    ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);

    note("read-only and unmapped addresses");
    ring.write(REG_ID, 16'h0000);
    ring.expect_value(REG_ID, ID_VALUE, "ID after a write");
    ring.write(REG_HOST_PM_MODE, 16'hFFFF);
    ring.write(REG_EMU_PM_MODE, 16'hFFFF);
    ring.write(REG_PM_STATUS, 16'hFFFF);
    ring.expect_value(REG_HOST_PM_MODE, 16'h0000, "HOST_PM_MODE after a write");
    ring.expect_value(REG_EMU_PM_MODE, 16'h0000, "EMU_PM_MODE after a write");
    ring.expect_value(REG_PM_STATUS, 16'h0000, "PM_STATUS after a write");
    unmapped = {8'h04, 8'h05, 8'h06, 8'h07, 8'h1D, 8'h1E, 8'h1F, 8'h20, 8'h21, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'h9C, 8'hFE, 8'hFF};
    foreach (unmapped[index]) begin
      ring.write(unmapped[index], 16'hFFFF);
      ring.expect_value(unmapped[index], 16'h0000, "unmapped address");
    end
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after writes elsewhere");

    note("counters");
    queue_frames(0, 12, 2, 1, MAX_PAYLOAD_BYTES);
    queue_frames(1, 9, 2, 1, MAX_PAYLOAD_BYTES);
    drain(3000, "counter traffic");
    check_counters(0);
    check_counters(1);
    for (int address = 8'h08; address <= 8'h17; address++) begin
      ring.write(8'(address), 16'(address * 16'h0101));
      ring.expect_value(8'(address), 16'h0000, "counter after a write");
    end
    host_peer.clear_statistics();
    emu_peer.clear_statistics();
    queue_frames(0, 5, 2, 1, 64);
    queue_frames(1, 7, 2, 1, 64);
    drain(3000, "counter traffic after clearing");
    check_counters(0);
    check_counters(1);

    note("forwarding");
    check_forward({8'h2B, RING_READ, 4'h3}, 16'h0001, 16'h0000);
    check_forward({8'h2D, RING_WRITE, 4'h4}, 16'h0001, 16'hBEEF);
    check_forward({8'h00, RING_READ, 4'h5}, 16'h0010, 16'h0000);
    check_forward({8'hFF, 4'h7, 4'h6}, 16'h1234, 16'h5678);
    check_forward({NODE_ID, RING_READ_RESP, 4'h7}, 16'h0001, 16'h4321);
    check_forward({NODE_ID, RING_WRITE_ACK, 4'h8}, 16'h0002, 16'h0000);
    check_forward({NODE_ID, RING_ERROR_RESP, 4'h9}, 16'h0003, 16'h0000);
    check_forward({8'h2C ^ 8'h80, RING_WRITE, 4'hA}, 16'h0001, 16'h1111);

    note("partial requests");
    words.delete();
    words.push_back({NODE_ID, RING_WRITE, 4'h1});
    words.push_back({8'h00, REG_SCRATCH});
    ring.send_words(words, taken_edge);
    words.delete();
    words.push_back({NODE_ID, RING_WRITE, 4'h2});
    ring.send_words(words, taken_edge);
    repeat (10) @(posedge ring_clk);
    if (ring.packets.size() != 0) fail("partial request produced output");
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after a partial write");

    note("forwarding while a response goes out");
    tag = ring.next_tag;
    ring.next_tag++;
    ring.send_packet({NODE_ID, RING_READ, tag}, {8'h00, REG_ID}, 16'h0000, taken_edge);
    for (int index = 0; index < 6; index++) begin
      ring.send_packet({8'h40, RING_WRITE, 4'(index)}, 16'h0005, 16'(16'h1000 + index), taken_edge);
      repeat (2) @(posedge ring_clk);
    end
    expect_response(tag, RING_READ_RESP, REG_ID, ID_VALUE, "read among foreign packets");
    repeat (12) @(posedge ring_clk);
    #2;
    out_edge = 0;
    for (int index = 0; index < 6; index++) begin
      found = ring.take_packet({8'h40, RING_WRITE, 4'(index)}, 16'h0005, 16'(16'h1000 + index), taken_edge);
      if (!found) fail($sformatf("foreign packet %0d lost while a response went out", index));
      else if (taken_edge < out_edge) fail($sformatf("foreign packet %0d forwarded out of order", index));
      out_edge = taken_edge;
    end

    note("error responses");
    tag = ring.next_tag;
    ring.next_tag = ring.next_tag + 2;
    words.delete();
    words.push_back({NODE_ID, RING_READ, tag});
    words.push_back({8'h00, REG_ID});
    words.push_back(16'h0000);
    words.push_back({NODE_ID, RING_READ, 4'(tag + 1)});
    words.push_back({8'h00, REG_SCRATCH});
    words.push_back(16'h0000);
    ring.send_words(words, taken_edge);
    expect_response(tag, RING_READ_RESP, REG_ID, ID_VALUE, "first of two back-to-back requests");
    expect_response(4'(tag + 1), RING_ERROR_RESP, REG_SCRATCH, 16'h0000, "request while busy");

    tag = ring.next_tag;
    ring.next_tag++;
    ring.send_packet({NODE_ID, 4'h3, tag}, {8'h00, REG_ID}, 16'h0000, taken_edge);
    expect_response(tag, RING_ERROR_RESP, REG_ID, 16'h0000, "unknown command");
    tag = ring.next_tag;
    ring.next_tag++;
    ring.send_packet({NODE_ID, 4'h0, tag}, {8'h00, REG_SCRATCH}, 16'h0000, taken_edge);
    expect_response(tag, RING_ERROR_RESP, REG_SCRATCH, 16'h0000, "command 0");

    core_rst_n = 0;
    link_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    tag = ring.next_tag;
    ring.next_tag++;
    ring.send_packet({NODE_ID, RING_READ, tag}, {8'h00, REG_ID}, 16'h0000, taken_edge);
    expect_response(tag, RING_ERROR_RESP, REG_ID, 16'h0000, "request during core reset");
    core_rst_n = 1;
    link_rst_n = 1;
    wait_link_up("after core reset");

    tag = ring.next_tag;
    ring.next_tag++;
    words.delete();
    words.push_back({NODE_ID, RING_WRITE, tag});
    words.push_back({8'h00, REG_SCRATCH});
    words.push_back(16'h6666);
    fork
      ring.send_words(words, taken_edge);
      begin
        repeat (4) @(posedge ring_clk);
        #1;
        pulse_core_reset(CORE_RESET_NS);
      end
    join
    expect_response(tag, RING_ERROR_RESP, REG_SCRATCH, 16'h0000, "core reset during a pending request");
    wait_link_up("after core reset");
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after a write cut by a core reset");
    check_ring_pairs();
    repeat (10) @(posedge ring_clk);
  endtask

  function automatic string command_name(logic [3:0] command);
    if (command == RING_READ) return "READ";
    return "WRITE";
  endfunction

  // A read and a write of SCRATCH in either order, the second word 0 distance cycles after the first.
  // The first request meets an idle node. The second gets ERROR_RESP if it would have been forwarded
  // before the first response starts, is executed if it arrives after that response has left, and may
  // get either in between. Every response carries its request's tag and address, and the read data or
  // 0. Returns the first response's latency and the second request's offset from it.
  task automatic ring_pair(int order, int distance, inout logic [15:0] scratch, inout logic [11:0] serial,
                           output int latency, output int offset);
    ring_packet_t request;
    ring_packet_t requests[$];
    ring_packet_t responses[2];
    int idle[$];
    int taken[$];
    logic [3:0] tags[2];
    logic [3:0] commands[2];
    logic [15:0] data[2];
    logic [15:0] expected[3];
    bit found[2];
    bit executed;
    string label;
    latency = -1;
    offset = 0;
    for (int index = 0; index < 2; index++) begin
      tags[index] = ring.next_tag;
      ring.next_tag++;
      commands[index] = (index == order) ? RING_READ : RING_WRITE;
      data[index] = 16'h0000;
      if (commands[index] == RING_WRITE) begin
        serial++;
        data[index] = {4'hC, serial};
      end
      request.word0 = {NODE_ID, commands[index], tags[index]};
      request.word1 = {8'h00, REG_SCRATCH};
      request.word2 = data[index];
      requests.push_back(request);
    end
    label = $sformatf("%s then %s %0d cycles apart", command_name(commands[0]), command_name(commands[1]), distance);
    idle = {0, distance - 3};
    ring.send_spaced(requests, idle, taken);
    for (int index = 0; index < 2; index++) ring.wait_response(tags[index], 40, found[index], responses[index]);
    if (found[0]) begin
      latency = responses[0].edge_index - taken[0];
      offset = taken[1] - responses[0].edge_index;
    end

    for (int index = 0; index < 2; index++) begin
      if (!found[index]) begin
        fail($sformatf("ring %s: no response to tag %0d", label, tags[index]));
        continue;
      end
      executed = index == 0 || responses[index].word0[7:4] != RING_ERROR_RESP;
      if (index == 1 && found[0] && executed && offset < -2)
        fail($sformatf("ring %s: second request executed, its word 0 came %0d cycles before the first response", label,
                       -offset));
      if (index == 1 && found[0] && !executed && offset > 2)
        fail($sformatf("ring %s: ERROR_RESP to the second request, whose word 0 came %0d cycles after the first response",
                       label, offset));
      if (!executed)
        expected[0] = {NODE_ID, RING_ERROR_RESP, tags[index]};
      else if (commands[index] == RING_READ)
        expected[0] = {NODE_ID, RING_READ_RESP, tags[index]};
      else
        expected[0] = {NODE_ID, RING_WRITE_ACK, tags[index]};
      expected[1] = {8'h00, REG_SCRATCH};
      expected[2] = (executed && commands[index] == RING_READ) ? scratch : 16'h0000;
      if (executed && commands[index] == RING_WRITE) scratch = data[index];
      if (responses[index].word0 != expected[0] || responses[index].word1 != expected[1] ||
          responses[index].word2 != expected[2])
        fail($sformatf("ring %s: response %h %h %h, expected %h %h %h", label, responses[index].word0,
                       responses[index].word1, responses[index].word2, expected[0], expected[1], expected[2]));
    end
    repeat (4) @(posedge ring_clk);
    #2;
    if (ring.packets.size() != 0) begin
      fail($sformatf("ring %s: %0d more packets, first %h %h %h", label, ring.packets.size(), ring.packets[0].word0,
                     ring.packets[0].word1, ring.packets[0].word2));
      ring.packets.delete();
    end
  endtask

  // Pairs with the second request 3 to 5 cycles behind the first, then pairs with it 2 cycles before to
  // 4 cycles after the first response. The clock crossing moves a response by a cycle from one request
  // to the next, so these are aimed with the latency seen last and repeated until each offset from -1
  // to 3 has come in both orders.
  task automatic check_ring_pairs();
    ring_packet_t request;
    ring_packet_t requests[$];
    ring_packet_t response;
    int idle[$];
    int taken[$];
    logic [15:0] scratch;
    logic [11:0] serial;
    bit covered[2][7];
    bit found;
    int latency;
    int measured;
    int offset;
    int attempts;
    int order;
    int slot;
    scratch = 16'h3A5C;
    serial = 0;
    ring.write(REG_SCRATCH, scratch);
    for (int first = 0; first < 2; first++)
      for (int distance = 3; distance <= 5; distance++) ring_pair(first, distance, scratch, serial, measured, offset);

    // latency of a lone read
    request.word0 = {NODE_ID, RING_READ, ring.next_tag};
    request.word1 = {8'h00, REG_SCRATCH};
    request.word2 = 16'h0000;
    requests.push_back(request);
    idle = {0};
    ring.send_spaced(requests, idle, taken);
    ring.wait_response(ring.next_tag, 40, found, response);
    ring.next_tag++;
    latency = found ? response.edge_index - taken[0] : 9;
    if (!found) fail("ring: no response to a lone read");
    else if (response.word0[7:4] != RING_READ_RESP || response.word1 != {8'h00, REG_SCRATCH} ||
             response.word2 != scratch)
      fail($sformatf("ring: lone read of SCRATCH answered %h %h %h", response.word0, response.word1, response.word2));

    for (int first = 0; first < 2; first++)
      for (int index = 0; index < 7; index++) covered[first][index] = 0;
    for (attempts = 0; attempts < 40; attempts++) begin
      order = -1;
      for (int first = 0; first < 2; first++)
        for (int index = 0; index < 7; index++)
          if (!covered[first][index] && order < 0) begin
            order = first;
            slot = index;
          end
      if (order < 0) break;
      if (latency + slot - 2 < 3) begin
        covered[order][slot] = 1;
        continue;
      end
      ring_pair(order, latency + slot - 2, scratch, serial, measured, offset);
      if (measured > 0 && offset >= -1) latency = measured;
      if (measured > 0 && offset >= -2 && offset <= 4) covered[order][offset + 2] = 1;
      // a response may wait behind an ERROR_RESP, so an offset of -2 is tried once
      if (slot == 0) covered[order][0] = 1;
    end
    for (int first = 0; first < 2; first++)
      for (int index = 1; index < 6; index++)
        if (!covered[first][index])
          fail($sformatf("ring pairs: in %0d pairs, none %s first with the second request %0d cycles from the first response",
                         attempts, command_name(first ? RING_WRITE : RING_READ), index - 2));
    ring.expect_value(REG_SCRATCH, scratch, "SCRATCH after request pairs");
  endtask

  // Frames of 145 to 200 payload symbols with a bad CRC, from both peers at once, each followed by a
  // good frame. Each is one framing error and no CRC error, since the receiver discards the rest of the
  // frame without a further error, and each gets a NAC.
  task automatic check_long_bad_crc();
    int lengths[$];
    logic [15:0] crc_count[2];
    logic [15:0] framing_count[2];
    logic [15:0] value;
    int nacs[2];
    string label;
    lengths = {145, 171, 200};
    foreach (lengths[index]) begin
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), crc_count[side]);
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), framing_count[side]);
      end
      nacs[0] = host_peer.nac_received;
      nacs[1] = emu_peer.nac_received;
      host_peer.long_frame_symbols = lengths[index];
      emu_peer.long_frame_symbols = lengths[index];
      host_peer.framing_inject.push_back(host_peer.FRAMING_LONG_BAD_CRC);
      emu_peer.framing_inject.push_back(emu_peer.FRAMING_LONG_BAD_CRC);
      queue_frames(0, 1, 2, 1, 100);
      queue_frames(1, 1, 2, 1, 100);
      label = $sformatf("frame of %0d payload symbols with a bad CRC", lengths[index]);
      drain(3000, label);
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), value);
        if (value != crc_count[side])
          fail($sformatf("%s: %s_RX_CRC_ERRORS went up by %0d, expected 0", label, side_name(side),
                         16'(value - crc_count[side])));
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), value);
        if (value != 16'(framing_count[side] + 1))
          fail($sformatf("%s: %s_RX_FRAMING_ERRORS went up by %0d, expected 1", label, side_name(side),
                         16'(value - framing_count[side])));
      end
      if (host_peer.nac_received == nacs[0]) fail($sformatf("%s: no NAC to the host", label));
      if (emu_peer.nac_received == nacs[1]) fail($sformatf("%s: no NAC to the emulator", label));
    end
  endtask

  // power-mode ports and peers by side
  function automatic logic pm_valid(int side);
    return side ? emu_pm_req_valid : host_pm_req_valid;
  endfunction

  function automatic void drive_pm_done(int side, bit value);
    if (side == 0) host_pm_req_done = value;
    else emu_pm_req_done = value;
  endfunction

  function automatic void set_withhold(int side, bit hold);
    if (side == 0) host_peer.withhold_afc = hold;
    else emu_peer.withhold_afc = hold;
  endfunction

  function automatic void set_tx_pause(int side, bit pause);
    if (side == 0) host_peer.tx_pause = pause;
    else emu_peer.tx_pause = pause;
  endfunction

  function automatic int afcs_sent(int side);
    return side ? emu_peer.afc_sent : host_peer.afc_sent;
  endfunction

  function automatic int accepted_total(int side, int tc);
    return side ? emu_peer.rx_accepted_total[tc] : host_peer.rx_accepted_total[tc];
  endfunction

  // A frame from the other side reaches this side's peer, which holds back its acknowledgment.
  task automatic hold_frame_ack(int side, string label);
    int accepted;
    int waited;
    set_withhold(side, 1);
    accepted = accepted_total(side, 0);
    queue_on(1 - side, new_frame(0, 100));
    waited = 0;
    while (accepted_total(side, 0) == accepted && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 300) fail($sformatf("%s: frame did not reach the %s peer", label, side_name(side)));
  endtask

  // Done pulses every other cycle while a relay towards the side is pending, in both phases, so that
  // one comes in the cycle that ends with the edge raising pm_req_valid. They are all ignored, and the
  // request stays raised until the done that follows it. The relay goes at once, or waits for an
  // acknowledgment that the side's peer gives after 40 cycles.
  task automatic check_early_done(int side);
    int count;
    int cycles;
    int high;
    int hits;
    bit pulse;
    bit raised;
    bit behind;
    logic [7:0] mode;
    string label;
    hits = 0;
    for (int trial = 0; trial < 4; trial++) begin
      behind = trial >= 2;
      mode = 8'(8'h30 + 4 * side + trial);
      label = $sformatf("relay %h to the %s side with done pulses in phase %0d", mode, side_name(side), trial % 2);
      if (behind) label = {label, " behind a frame"};
      if (behind) hold_frame_ack(side, label);
      count = pm_request_mode[side].size();
      pm_indicate(1 - side, mode);
      cycles = 0;
      pulse = 0;
      raised = 0;
      while (!raised && cycles < 400) begin
        @(posedge core_clk);
        #2;
        if (pm_valid(side) === 1'b1) begin
          raised = 1;
        end else begin
          cycles++;
          if (behind && cycles == 40) set_withhold(side, 0);
          pulse = cycles % 2 == trial % 2;
          drive_pm_done(side, pulse);
        end
      end
      drive_pm_done(side, 0);
      set_withhold(side, 0);
      if (!raised) begin
        fail($sformatf("%s: no request", label));
      end else begin
        hits += pulse;
        high = 0;
        while (pm_valid(side) === 1'b1 && high < pm_done_delay + 10) begin
          @(posedge core_clk);
          #2;
          high++;
        end
        if (high < pm_done_delay)
          fail($sformatf("%s: pm_req_valid fell %0d cycles after it rose, with no done while it was high", label,
                         high));
        if (pm_request_mode[side].size() != count + 1 || pm_request_mode[side][count] != mode)
          fail($sformatf("%s: %0d requests, the first for mode %h", label, pm_request_mode[side].size() - count,
                         pm_request_mode[side].size() > count ? pm_request_mode[side][count] : 0));
      end
      wait_cycles(20);
    end
    if (hits == 0) fail($sformatf("%s side: no done pulse met the edge that raised pm_req_valid", side_name(side)));
  endtask

  // A relay towards a hibernated side waits for the side's hibernate exit. The enter comes while the
  // relay waits for the acknowledgment of a marked frame, just after the peer sent it, or before the
  // relay begins.
  task automatic check_relay_to_hibernated(int side);
    int count;
    int afcs;
    int waited;
    int enter_edge;
    int exit_edge;
    logic [7:0] mode;
    string label;
    for (int order = 0; order < 2; order++) begin
      mode = 8'(8'h2A + 2 * side + order);
      label = $sformatf("relay %h to the %s side, hibernate enter ", mode, side_name(side));
      if (order == 0) label = {label, "while it waits for an acknowledgment"};
      else label = {label, "before the relay begins"};
      count = pm_request_mode[side].size();
      if (order == 0) begin
        hold_frame_ack(side, label);
        pm_indicate(1 - side, mode);
        wait_cycles(40);
        afcs = afcs_sent(side);
        set_withhold(side, 0);
        waited = 0;
        while (afcs_sent(side) == afcs && waited < 50) begin
          @(posedge core_clk);
          waited++;
        end
        pm_indicate(side, 8'(8'h40 + side));
        enter_edge = core_edges;
      end else begin
        pm_indicate(side, 8'(8'h44 + side));
        enter_edge = core_edges;
        wait_cycles(60);
        pm_indicate(1 - side, mode);
      end
      set_tx_pause(side, 1);
      wait_cycles(120);
      ring.expect_value(REG_PM_STATUS, 16'((1 << side) | (side ? 4 : 8)), $sformatf("PM_STATUS, %s", label));
      pm_indicate(side, 8'(8'h80 + side));
      exit_edge = core_edges;
      set_tx_pause(side, 0);
      wait_pm_request(side, count + 1, 400, label);
      for (int index = count; index < pm_request_mode[side].size(); index++)
        if (pm_request_edge[side][index] > enter_edge + 2 && pm_request_edge[side][index] <= exit_edge + 1)
          fail($sformatf("%s: pm_req_valid rose %0d cycles after the hibernate enter, %0d cycles before the exit",
                         label, pm_request_edge[side][index] - 1 - enter_edge,
                         exit_edge + 1 - pm_request_edge[side][index]));
      if (pm_request_mode[side].size() > count && pm_request_mode[side][count] != mode)
        fail($sformatf("%s: mode %h relayed", label, pm_request_mode[side][count]));
      wait_cycles(pm_done_delay + 20);
    end
  endtask

  // A hibernate round trip begun on one side. Its enter is relayed to the other side, which enters as
  // asked; that enter is relayed back while the first side is still hibernated. The first side's exit is
  // then relayed to the other side, still hibernated, which leaves hibernate only on that request. Its
  // exit goes back, and frames reach both sides again.
  task automatic check_hibernate_round_trip(int side);
    int other;
    int count;
    int back;
    int accepted;
    int waited;
    logic [7:0] enter_mode;
    logic [7:0] exit_mode;
    string label;
    other = 1 - side;
    enter_mode = 8'(8'h43 + side);
    exit_mode = 8'(8'hBD - side);
    label = $sformatf("hibernate round trip begun on the %s side", side_name(side));

    set_tx_pause(side, 1);
    count = pm_request_mode[other].size();
    pm_indicate(side, enter_mode);
    wait_pm_request(other, count + 1, 400, $sformatf("%s, enter towards the %s side", label, side_name(other)));
    if (pm_request_mode[other].size() > count && pm_request_mode[other][count] != enter_mode)
      fail($sformatf("%s: enter relayed as %h", label, pm_request_mode[other][count]));
    wait_cycles(pm_done_delay + 10);

    set_tx_pause(other, 1);
    back = pm_request_mode[side].size();
    pm_indicate(other, enter_mode);
    wait_pm_request(side, back + 1, 200, $sformatf("%s, enter towards the hibernated %s side", label,
                                                    side_name(side)));
    if (pm_request_mode[side].size() > back && pm_request_mode[side][back] != enter_mode)
      fail($sformatf("%s: enter relayed back as %h", label, pm_request_mode[side][back]));
    wait_cycles(pm_done_delay + 100);
    ring.expect_value(REG_PM_STATUS, 16'h0003, $sformatf("PM_STATUS, %s, both sides hibernated", label));

    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    pm_indicate(side, exit_mode);
    set_tx_pause(side, 0);
    wait_pm_request(other, count + 1, 20, $sformatf("%s, exit towards the hibernated %s side", label,
                                                    side_name(other)));
    if (pm_request_mode[other].size() > count && pm_request_mode[other][count] != exit_mode)
      fail($sformatf("%s: exit relayed as %h", label, pm_request_mode[other][count]));
    if (pm_request_mode[side].size() != back)
      fail($sformatf("%s: the %s side was asked for mode %h right after its exit", label, side_name(side),
                     pm_request_mode[side][back]));
    wait_cycles(pm_done_delay + 10);

    back = pm_request_mode[side].size();
    pm_indicate(other, exit_mode);
    set_tx_pause(other, 0);
    wait_pm_request(side, back + 1, 400, $sformatf("%s, exit towards the %s side", label, side_name(side)));
    wait_cycles(pm_done_delay + 10);
    ring.expect_value(REG_PM_STATUS, 16'h0000, $sformatf("PM_STATUS after the %s", label));

    for (int to = 0; to < 2; to++) begin
      accepted = accepted_total(to, 0);
      queue_on(1 - to, new_frame(0, 40));
      waited = 0;
      while (accepted_total(to, 0) == accepted && waited < 600) begin
        @(posedge core_clk);
        waited++;
      end
      if (accepted_total(to, 0) == accepted)
        fail($sformatf("%s: no frame reached the %s side after the exits", label, side_name(to)));
    end
  endtask

  // transmit words of one side by edge while recorded, with the edges of its hibernate enter and exit
  bit          stop_record = 0;
  int          stop_side;
  int          stop_edge;
  int          stop_enter_edge;
  int          stop_exit_edge;
  int          stop_word_edge[$];
  logic [63:0] stop_word_symbol[$];
  logic [3:0]  stop_word_control[$];

  always @(posedge core_clk) begin
    logic       indication;
    logic [7:0] mode;
    if (stop_record) begin
      stop_edge++;
      indication = stop_side ? emu_pm_ind_valid : host_pm_ind_valid;
      mode = stop_side ? emu_pm_ind_mode : host_pm_ind_mode;
      if (indication === 1'b1 && mode[7:6] == PM_HIBERNATE_ENTER) stop_enter_edge = stop_edge;
      if (indication === 1'b1 && mode[7:6] == PM_HIBERNATE_EXIT) stop_exit_edge = stop_edge;
      if (stop_side ? (emu_tx_valid === 1'b1 && emu_tx_ready === 1'b1) : (host_tx_valid === 1'b1 && host_tx_ready === 1'b1)) begin
        stop_word_edge.push_back(stop_edge);
        stop_word_symbol.push_back(stop_side ? emu_tx_symbol : host_tx_symbol);
        stop_word_control.push_back(stop_side ? emu_tx_control : host_tx_control);
      end
    end
  end

  function automatic int far_nacs_sent(int side);
    return side ? emu_peer.nac_sent : host_peer.nac_sent;
  endfunction

  // A hibernate enter is indicated on a side while its transmitter sends a maximum frame to a peer that
  // takes every word. With a bad frame from that peer some cycles ahead, the NAC and the urgent AFCs it
  // brings are inserted near the stop. After the exit the frame must go on where it stopped and be
  // accepted at once, with no NAC from the peer and no replay. in_control tells whether the stop fell in
  // an AFC or NAC frame.
  task automatic hibernate_stop(int side, int delay, bit with_nac, output bit in_control, output int words);
    string label;
    int accepted;
    int replayed;
    int nacs;
    int count;
    int waited;
    int end_edge;
    int left;
    bit in_data;
    logic [3:0] kind;
    if (with_nac) label = $sformatf("%s hibernate enter %0d cycles after a bad frame", side_name(side), delay);
    else label = $sformatf("%s hibernate enter during a maximum frame", side_name(side));
    in_control = 0;
    words = 0;
    settle(40, 3000, label);
    accepted = accepted_total(side, 0);
    replayed = side ? emu_peer.far_replayed_frames : host_peer.far_replayed_frames;
    nacs = far_nacs_sent(side);
    count = pm_request_mode[1 - side].size();
    queue_on(1 - side, new_frame(0, MAX_PAYLOAD_BYTES));
    waited = 0;
    while ((side ? emu_peer.payload_in() : host_peer.payload_in()) < 24 && waited < 400) begin
      @(posedge core_clk);
      #2;
      waited++;
    end
    if (waited >= 400) fail($sformatf("%s: the maximum frame did not start", label));
    if (with_nac) begin
      end_edge = peer_end_edge(side);
      corrupt_next_frame(side);
      queue_on(side, new_frame(1, 2));
      waited = 0;
      while (peer_end_edge(side) == end_edge && waited < 50) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(delay);
    end

    stop_side = side;
    stop_edge = 0;
    stop_enter_edge = -1;
    stop_exit_edge = -1;
    stop_word_edge.delete();
    stop_word_symbol.delete();
    stop_word_control.delete();
    stop_record = 1;
    pm_indicate(side, 8'(8'h48 + side));
    set_tx_pause(side, 1);
    wait_cycles(60);
    pm_indicate(side, 8'(8'h88 + side));
    set_tx_pause(side, 0);
    wait_cycles(4);
    stop_record = 0;

    // words after the enter's cycle, and the frame the stop fell in
    // Recording began inside the maximum frame.
    left = 0;
    in_data = 1;
    foreach (stop_word_edge[index]) begin
      if (stop_word_edge[index] > stop_exit_edge) break;
      if (stop_word_edge[index] > stop_enter_edge) words++;
      for (int lane = 0; lane < 4; lane++) begin
        kind = stop_word_symbol[index][16 * lane + 12 +: 4];
        if (!stop_word_control[index][lane]) begin
          if (left > 0) left--;
        end else begin
          left = (kind == TYPE_AFC) ? 2 : (kind == TYPE_NAC) ? 1 : 0;
          if (kind == TYPE_SOF) in_data = 1;
          if (kind == TYPE_EOF_EVEN || kind == TYPE_EOF_ODD) in_data = 0;
        end
      end
    end
    in_control = left > 0;
    if (stop_enter_edge < 0 || stop_exit_edge < 0) fail($sformatf("%s: enter or exit not seen", label));
    if (words > 2) fail($sformatf("%s: %0d words left tx_symbol after the enter, at most 2 may", label, words));
    if (!in_data) fail($sformatf("%s: the stop fell outside the maximum frame", label));

    waited = 0;
    while (accepted_total(side, 0) == accepted && waited < 600) begin
      @(posedge core_clk);
      waited++;
    end
    if (accepted_total(side, 0) == accepted) fail($sformatf("%s: the frame was not accepted after the exit", label));
    if ((side ? emu_peer.far_replayed_frames : host_peer.far_replayed_frames) != replayed)
      fail($sformatf("%s: the frame was replayed", label));
    if (far_nacs_sent(side) != nacs) fail($sformatf("%s: the peer asked for a NAC", label));
    wait_pm_request(1 - side, count + 2, 1000, label);
    drain(3000, label);
  endtask

  // Bad frames at every delay up to the NAC bound put the stop before, in and after the control frames.
  task automatic check_hibernate_stop(int side);
    bit in_control;
    int reached;
    int words;
    int worst;
    hibernate_stop(side, 0, 0, in_control, worst);
    set_afc_timeout(0);
    reached = 0;
    for (int delay = 0; delay <= NAC_READY_CYCLES; delay++) begin
      hibernate_stop(side, delay, 1, in_control, words);
      reached += in_control;
      if (words > worst) worst = words;
    end
    set_afc_timeout(AFC_TIMEOUT_RESET);
    if (reached == 0) fail($sformatf("%s hibernate enter: no stop fell in an AFC or NAC frame", side_name(side)));
    note($sformatf("%s hibernate enter: at most %0d words after the enter, %0d of %0d stops in an AFC or NAC frame",
                   side_name(side), worst, reached, NAC_READY_CYCLES + 1));
  endtask

  // Relays behind frames that a hibernated side has not sent. One side begins each case. The other
  // side's adapter changes its mode only when asked and indicates the asked mode a few cycles after its
  // done; the first side's adapter gives done and indicates only the changes the case makes there. Both
  // give done pm_done_delay cycles after a request rises, through the done driver above.

  // an indication by a side's adapter; the side's far end sends nothing while the side is hibernated
  task automatic indicate_change(int side, logic [7:0] mode);
    if (mode[7:6] == PM_HIBERNATE_ENTER) set_tx_pause(side, 1);
    pm_indicate(side, mode);
    if (mode[7:6] == PM_HIBERNATE_EXIT) set_tx_pause(side, 0);
  endtask

  // request number index on the side, for mode, within limit cycles
  task automatic expect_request(int side, int index, logic [7:0] mode, int limit, string label);
    int waited;
    waited = 0;
    while (pm_request_mode[side].size() <= index && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (pm_request_mode[side].size() <= index)
      fail($sformatf("%s: mode %h not asked of the %s side within %0d cycles", label, mode, side_name(side), limit));
    else if (pm_request_mode[side][index] != mode)
      fail($sformatf("%s: the %s side asked for mode %h, expected %h", label, side_name(side),
                     pm_request_mode[side][index], mode));
  endtask

  // The adapter that changes only when asked indicates the mode three cycles after the request falls,
  // or delay cycles later. When the request does not come it makes the change unasked, so that the case
  // can end.
  task automatic follow_request(int side, int index, logic [7:0] mode, int limit, int delay, string label);
    expect_request(side, index, mode, limit, label);
    if (pm_request_mode[side].size() > index) begin
      while (pm_valid(side) === 1'b1) begin
        @(posedge core_clk);
        #2;
      end
      wait_cycles(delay);
    end
    indicate_change(side, mode);
  endtask

  function automatic int accepted_frames(int side);
    return accepted_total(side, 0) + accepted_total(side, 1);
  endfunction

  task automatic wait_arrivals(int side, int target, int limit, string label);
    int waited;
    waited = 0;
    while (accepted_frames(side) < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (accepted_frames(side) < target)
      fail($sformatf("%s: %0d frames missing at the %s side after %0d cycles", label, target - accepted_frames(side),
                     side_name(side), limit));
  endtask

  task automatic check_no_enter_after(int side, int first, int exit_edge, string label);
    logic [7:0] mode;
    for (int index = first; index < pm_request_mode[side].size(); index++) begin
      mode = 8'(pm_request_mode[side][index]);
      if (pm_request_edge[side][index] > exit_edge && mode[7:6] == PM_HIBERNATE_ENTER)
        fail($sformatf("%s: hibernate enter %h asked of the %s side %0d cycles after its exit", label, mode,
                       side_name(side), pm_request_edge[side][index] - exit_edge));
    end
  endtask

  // Both sides are awake again here. No frame needs a replay in these cases, so a replay at all is a
  // failure; the peers check that no new frame starts while a request is raised.
  task automatic end_relay_case(int replayed, string label);
    set_tx_pause(0, 0);
    set_tx_pause(1, 0);
    drain(3000, label);
    if (far_replays(0) + far_replays(1) != replayed)
      fail($sformatf("%s: %0d frames replayed", label, far_replays(0) + far_replays(1) - replayed));
    pm_done_delay = 20;
    ring.expect_value(REG_PM_STATUS, 16'h0000, $sformatf("PM_STATUS after the %s", label));
  endtask

  // A frame from the side's far end ends two cycles before the side's hibernate enter, too late to be
  // marked, and the other side enters hibernate with the frame unsent. The side's exit is asked of the
  // other side, still hibernated, without waiting for the frame, which goes after the other side's exit.
  task automatic check_frame_before_enter(int side);
    int other;
    int count;
    int back;
    int accepted;
    int replayed;
    int end_edge;
    int exit_edge;
    logic [7:0] enter_mode;
    logic [7:0] exit_mode;
    string label;
    other = 1 - side;
    enter_mode = 8'(8'h51 + side);
    exit_mode = 8'(8'hBC + side);
    label = $sformatf("frame just before the enter, begun on the %s side", side_name(side));
    settle(40, 3000, label);
    pm_done_delay = 17;
    replayed = far_replays(0) + far_replays(1);

    // frame, then the enter
    accepted = accepted_total(other, 0);
    send_alone(side, new_frame(0, 288), end_edge);
    wait_cycles(1);
    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    indicate_change(side, enter_mode);

    // other side hibernated, frame unsent
    follow_request(other, count, enter_mode, 400, 0, label);
    if (accepted_total(other, 0) != accepted)
      fail($sformatf("%s: the frame reached the %s side before its enter, so the case was not reached", label,
                     side_name(other)));
    expect_request(side, back, enter_mode, 40,
                   $sformatf("%s, enter towards the hibernated %s side", label, side_name(side)));
    wait_cycles(1500);
    ring.expect_value(REG_PM_STATUS, 16'h0003, $sformatf("PM_STATUS, %s, both sides hibernated", label));

    // exit asked at once
    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    indicate_change(side, exit_mode);
    exit_edge = core_edges;
    follow_request(other, count, exit_mode, 20, 0,
                   $sformatf("%s, exit towards the hibernated %s side", label, side_name(other)));
    if (accepted_total(other, 0) != accepted)
      fail($sformatf("%s: the frame reached the %s side before its exit", label, side_name(other)));

    // frame after the other side's exit
    wait_arrivals(other, accepted_frames(other) + 1, 600, label);
    expect_request(side, back, exit_mode, 400,
                   $sformatf("%s, exit towards the %s side", label, side_name(side)));
    end_relay_case(replayed, label);
    check_no_enter_after(side, back, exit_edge, label);
  endtask

  // The side exits while its enter is still asked of the other side, whose adapter is slow this time.
  // The exit waits in the holding register, and two frames from the side's far end wait for the other
  // side's transmitter. When the other side has entered hibernate, the held exit is asked of it without
  // waiting for the frames, which go after its exit.
  task automatic check_exit_held_behind_enter(int side);
    int other;
    int count;
    int back;
    int accepted;
    int replayed;
    logic [7:0] enter_mode;
    logic [7:0] exit_mode;
    string label;
    other = 1 - side;
    enter_mode = 8'(8'h60 + side);
    exit_mode = 8'(8'hA4 + side);
    label = $sformatf("exit held behind a slow enter, begun on the %s side", side_name(side));
    settle(40, 3000, label);
    replayed = far_replays(0) + far_replays(1);
    accepted = accepted_frames(other);

    // enter, done 95 cycles after the request
    pm_done_delay = 95;
    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    indicate_change(side, enter_mode);
    expect_request(other, count, enter_mode, 400, label);
    wait_cycles(9);

    // exit and two frames while the enter is asked
    indicate_change(side, exit_mode);
    queue_on(side, new_frame(1, 124));
    queue_on(side, new_frame(0, 271));

    // other side's enter, then the held exit at once
    follow_request(other, count, enter_mode, 0, 0, label);
    pm_done_delay = 12;
    follow_request(other, count + 1, exit_mode, 20, 0,
                   $sformatf("%s, held exit towards the hibernated %s side", label, side_name(other)));
    if (accepted_frames(other) != accepted)
      fail($sformatf("%s: %0d frames reached the %s side before its exit", label, accepted_frames(other) - accepted,
                     side_name(other)));

    // both frames after the other side's exit
    wait_arrivals(other, accepted + 2, 600, label);
    expect_request(side, back, enter_mode, 400,
                   $sformatf("%s, enter towards the %s side", label, side_name(side)));
    expect_request(side, back + 1, exit_mode, 400,
                   $sformatf("%s, exit towards the %s side", label, side_name(side)));
    end_relay_case(replayed, label);
  endtask

  // Two frames from the other side's far end reach the block after the side's enter and before the
  // other side's, and wait for the hibernated side's transmitter. The other side's enter is asked of the
  // hibernated side without waiting for them. They go after the side's exit, and no enter is asked of
  // the side after it.
  task automatic check_frames_towards_hibernated(int side);
    int other;
    int count;
    int back;
    int accepted;
    int replayed;
    int exit_edge;
    logic [7:0] enter_mode;
    logic [7:0] exit_mode;
    string label;
    other = 1 - side;
    enter_mode = 8'(8'h60 + side);
    exit_mode = 8'(8'hBE - side);
    label = $sformatf("frames towards a hibernated side, begun on the %s side", side_name(side));
    settle(40, 3000, label);
    pm_done_delay = 6;
    replayed = far_replays(0) + far_replays(1);
    accepted = accepted_frames(side);

    // enter, frames from the other far end
    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    indicate_change(side, enter_mode);
    expect_request(other, count, enter_mode, 400, label);
    queue_on(other, new_frame(1, 124));
    queue_on(other, new_frame(0, 271));

    // The other side's adapter enters only after both frames this time.
    follow_request(other, count, enter_mode, 0, 64, label);
    if (queued_on(other) != 0)
      fail($sformatf("%s: frames still queued at the %s far end at its enter, so the case was not reached", label,
                     side_name(other)));

    // enter asked of the hibernated side at once
    expect_request(side, back, enter_mode, 20,
                   $sformatf("%s, enter towards the hibernated %s side", label, side_name(side)));
    wait_cycles(800);
    ring.expect_value(REG_PM_STATUS, 16'h0003, $sformatf("PM_STATUS, %s, both sides hibernated", label));
    if (accepted_frames(side) != accepted)
      fail($sformatf("%s: %0d frames reached the hibernated %s side", label, accepted_frames(side) - accepted,
                     side_name(side)));

    // exit, frames after it
    count = pm_request_mode[other].size();
    indicate_change(side, exit_mode);
    exit_edge = core_edges;
    follow_request(other, count, exit_mode, 20, 0,
                   $sformatf("%s, exit towards the hibernated %s side", label, side_name(other)));
    wait_arrivals(side, accepted + 2, 600, label);
    expect_request(side, back + 1, exit_mode, 600,
                   $sformatf("%s, exit towards the %s side", label, side_name(side)));
    end_relay_case(replayed, label);
    check_no_enter_after(side, back, exit_edge, label);
  endtask

  // data frame starts at one side's transmitter while recorded, with that side's request level at each
  bit   sof_record = 0;
  int   sof_side;
  int   sof_edge[$];
  logic sof_requested[$];

  always @(posedge core_clk) begin
    logic [63:0] symbol;
    logic [3:0]  control;
    if (sof_record && (sof_side ? (emu_tx_valid === 1'b1 && emu_tx_ready === 1'b1)
                                : (host_tx_valid === 1'b1 && host_tx_ready === 1'b1))) begin
      symbol = sof_side ? emu_tx_symbol : host_tx_symbol;
      control = sof_side ? emu_tx_control : host_tx_control;
      for (int lane = 0; lane < 4; lane++)
        if (control[lane] && symbol[16 * lane + 12 +: 4] == TYPE_SOF) begin
          sof_edge.push_back(core_edges);
          sof_requested.push_back(pm_valid(sof_side));
        end
    end
  end

  // Two frames from the other side's far end wait for the hibernated side's transmitter, and the other
  // side's enter is asked of the side at once. The side's adapter is slow to give done this time, and
  // the side exits on its own while the request is still raised. Hibernate no longer stops the side's
  // transmitter then, but the raised request does: no data frame may start at its tx_symbol until the
  // request falls. Both frames go after done, with no replay.
  task automatic check_exit_under_request(int side);
    int other;
    int count;
    int back;
    int accepted;
    int replayed;
    int exit_edge;
    int early;
    logic [7:0] enter_mode;
    logic [7:0] exit_mode;
    string label;
    other = 1 - side;
    enter_mode = 8'(8'h5C + side);
    exit_mode = 8'(8'h9A + side);
    label = $sformatf("own exit under a raised request, begun on the %s side", side_name(side));
    settle(40, 3000, label);
    pm_done_delay = 6;
    replayed = far_replays(0) + far_replays(1);
    accepted = accepted_frames(side);

    // enter, frames from the other far end
    count = pm_request_mode[other].size();
    back = pm_request_mode[side].size();
    indicate_change(side, enter_mode);
    expect_request(other, count, enter_mode, 400, label);
    queue_on(other, new_frame(0, 196));
    queue_on(other, new_frame(1, 83));
    while (pm_valid(other) === 1'b1) begin
      @(posedge core_clk);
      #2;
    end
    wait_cycles(64);
    if (queued_on(other) != 0)
      fail($sformatf("%s: frames still queued at the %s far end at its enter, case not reached", label,
                     side_name(other)));

    // other side's enter, slow done on the side
    pm_done_delay = 180;
    sof_side = side;
    sof_edge.delete();
    sof_requested.delete();
    sof_record = 1;
    indicate_change(other, enter_mode);
    expect_request(side, back, enter_mode, 20,
                   $sformatf("%s, enter towards the hibernated %s side", label, side_name(side)));
    wait_cycles(40);

    // own exit with the request raised and the frames waiting
    if (pm_valid(side) !== 1'b1)
      fail($sformatf("%s: %s pm_req_valid low at the exit, case not reached", label, side_name(side)));
    if (accepted_frames(side) != accepted)
      fail($sformatf("%s: %0d frames reached the %s side before its exit, case not reached", label,
                     accepted_frames(side) - accepted, side_name(side)));
    count = pm_request_mode[other].size();
    indicate_change(side, exit_mode);
    exit_edge = core_edges;
    follow_request(other, count, exit_mode, 20, 0,
                   $sformatf("%s, exit towards the hibernated %s side", label, side_name(other)));

    // frames after done
    wait_arrivals(side, accepted + 2, 800, label);
    expect_request(side, back + 1, exit_mode, 800,
                   $sformatf("%s, exit towards the %s side", label, side_name(side)));
    end_relay_case(replayed, label);
    sof_record = 0;
    check_no_enter_after(side, back, exit_edge, label);

    // no start under the request
    early = 0;
    foreach (sof_edge[index])
      if (sof_requested[index] !== 1'b0) begin
        early++;
        fail($sformatf("%s: data frame started at the %s transmitter %0d cycles after its exit, with %s pm_req_valid high",
                       label, side_name(side), sof_edge[index] - exit_edge, side_name(side)));
      end
    if (sof_edge.size() < 2)
      fail($sformatf("%s: %0d data frames started at the %s transmitter, expected 2", label, sof_edge.size(),
                     side_name(side)));
    else if (early == 0)
      note($sformatf("%s: first data frame %0d cycles after the exit", label, sof_edge[0] - exit_edge));
  endtask

  task automatic check_pm_requests();
    note("done pulses while a relay is pending");
    check_early_done(0);
    check_early_done(1);
    note("relays towards a hibernated side");
    check_relay_to_hibernated(0);
    check_relay_to_hibernated(1);
    drain(2000, "relays towards a hibernated side");
    note("hibernate round trips");
    check_hibernate_round_trip(0);
    check_hibernate_round_trip(1);
    drain(2000, "hibernate round trips");
    note("relays behind frames a hibernated side has not sent");
    check_frame_before_enter(0);
    check_frame_before_enter(1);
    check_exit_held_behind_enter(0);
    check_exit_held_behind_enter(1);
    check_frames_towards_hibernated(0);
    check_frames_towards_hibernated(1);
    check_exit_under_request(0);
    check_exit_under_request(1);
  endtask

  // a read right after a reset: the right value, an error response, or no answer while the ring side is in reset
  task automatic read_after_reset(logic [7:0] address, logic [15:0] expected, bit may_drop, string label);
    logic [3:0] tag;
    bit found;
    ring_packet_t response;
    tag = ring.next_tag;
    ring.next_tag++;
    ring.request(RING_READ, address, 16'h0000, found, response);
    if (!found) begin
      if (!may_drop) fail($sformatf("%s: no response", label));
    end else if (response.word0[7:4] == RING_READ_RESP) begin
      if (response.word2 != expected) fail($sformatf("%s: reads %h, expected %h", label, response.word2, expected));
    end else if (response.word0[7:4] != RING_ERROR_RESP) begin
      fail($sformatf("%s: response command %h", label, response.word0[7:4]));
    end
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic traffic_burst(string label);
    queue_frames(0, 10, 2, 1, MAX_PAYLOAD_BYTES);
    queue_frames(1, 10, 2, 1, MAX_PAYLOAD_BYTES);
    drain(4000, label);
  endtask

  task automatic check_idcode(string label);
    logic [31:0] idcode;
    tap.reset_state();
    tap.read_idcode(idcode);
    if (idcode != IDCODE_VALUE) fail($sformatf("%s: IDCODE %h", label, idcode));
  endtask

  // resets alone and together, during traffic and ring transfers
  task automatic test_resets();
    logic [3:0] tag;
    logic [15:0] words[$];
    int taken_edge;
    bit found;
    ring_packet_t response;
    logic [15:0] value;

    note("start from an arbitrary state");
    wait_cycles(4);
    reset_all(TAP_RESET_NS);
    wait_link_up("reset from an arbitrary state");
    check_idcode("after the first reset");
    ring.write(REG_SCRATCH, 16'h3C3C);

    note("each reset alone during traffic");
    feed_min[0] = 1;
    feed_max[0] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[0] = 2;
    feed_min[1] = 1;
    feed_max[1] = MAX_PAYLOAD_BYTES;
    feed_tc_mode[1] = 2;
    feed_enable[0] = 1;
    feed_enable[1] = 1;
    wait_cycles(400);
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("core reset during traffic");
    wait_cycles(400);
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset");
    ring.write(REG_SCRATCH, 16'h3C3C);
    pulse_ring_reset(RING_RESET_NS);
    repeat (4) @(posedge ring_clk);
    ring.expect_value(REG_SCRATCH, 16'h3C3C, "SCRATCH after a ring reset");
    wait_cycles(300);
    pulse_tap_reset(TAP_RESET_NS);
    check_idcode("after a TAP reset during traffic");
    wait_cycles(300);
    reset_all(TAP_RESET_NS);
    wait_link_up("all resets during traffic");
    wait_cycles(400);
    stop_feeding();
    drain(5000, "resets during traffic");

    note("access in the first cycle after each reset");
    @(posedge ring_clk);
    #3;
    ring_rst_n = 0;
    #(RING_RESET_NS);
    ring_rst_n = 1;
    // the ring side leaves reset two cycles later, so the first words may be cut off and the rest forwarded
    ring.allow_partial = 1;
    read_after_reset(REG_ID, ID_VALUE, 1, "read right after a ring reset");
    ring.allow_partial = 0;
    ring.packets.delete();
    ring.expect_value(REG_ID, ID_VALUE, "ID after a ring reset");
    @(posedge ring_clk);
    #3;
    pulse_core_reset(CORE_RESET_NS);
    read_after_reset(REG_ID, ID_VALUE, 0, "read right after a core reset");
    wait_link_up("after a core reset");
    @(posedge tap_tck);
    #3;
    tap_trst_n = 0;
    #(TAP_RESET_NS);
    tap_trst_n = 1;
    check_idcode("right after a TAP reset");

    note("core reset in each cycle of a ring transfer");
    for (int offset = 0; offset < 14; offset++) begin
      ring.write(REG_SCRATCH, 16'h0F0F);
      tag = ring.next_tag;
      ring.next_tag++;
      words.delete();
      words.push_back({NODE_ID, RING_WRITE, tag});
      words.push_back({8'h00, REG_SCRATCH});
      words.push_back(16'(16'h1000 + offset));
      fork
        ring.send_words(words, taken_edge);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          #1;
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      ring.wait_response(tag, 100, found, response);
      if (!found) fail($sformatf("core reset at ring cycle %0d: no response", offset));
      else if (response.word0[7:4] != RING_WRITE_ACK && response.word0[7:4] != RING_ERROR_RESP)
        fail($sformatf("core reset at ring cycle %0d: response command %h", offset, response.word0[7:4]));
      while (!core_rst_n) @(posedge ring_clk);
      read_after_reset(REG_SCRATCH, 16'h0000, 0, $sformatf("SCRATCH after a core reset at ring cycle %0d", offset));
      ring.expect_value(REG_SCRATCH, 16'h0000, $sformatf("SCRATCH after a core reset at ring cycle %0d", offset));
      if (ring.packets.size() != 0) begin
        fail($sformatf("core reset at ring cycle %0d: extra packet %h %h %h", offset, ring.packets[0].word0,
                       ring.packets[0].word1, ring.packets[0].word2));
        ring.packets.delete();
      end
    end
    wait_link_up("after the ring transfer resets");
    traffic_burst("after the ring transfer resets");

    note("ring reset after a completed access");
    ring.write(REG_SCRATCH, 16'h1357);
    ring.write(REG_HOST_COUNTERS + CNT_RX_FRAMES, 16'h0000);
    host_peer.clear_statistics();
    emu_peer.clear_statistics();
    traffic_burst("before a ring reset");
    pulse_ring_reset(RING_RESET_NS);
    repeat (4) @(posedge ring_clk);
    traffic_burst("after a ring reset");
    check_exact(0, CNT_RX_FRAMES, host_peer.far_accepted, "RX_FRAMES after a ring reset");
    ring.expect_value(REG_SCRATCH, 16'h1357, "SCRATCH after a ring reset");

    note("core reset after a completed access");
    ring.write(REG_SCRATCH, 16'h2468);
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("core reset after an access");
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset that followed a write");
    traffic_burst("after a core reset");

    note("TAP reset after a completed access");
    ring.write(REG_SCRATCH, 16'h7777);
    pulse_tap_reset(TAP_RESET_NS);
    traffic_burst("after a TAP reset");
    ring.expect_value(REG_SCRATCH, 16'h7777, "SCRATCH after a TAP reset");

    // the synchronizers are bypassed, so each block must leave reset with its pin
    note("each reset alone in test mode");
    test_mode = 1;
    wait_cycles(4);
    pulse_tap_reset(TAP_RESET_NS);
    check_idcode("after a TAP reset in test mode");
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("core reset in test mode");
    ring.expect_value(REG_SCRATCH, 16'h0000, "SCRATCH after a core reset in test mode");
    ring.write(REG_SCRATCH, 16'h5AA5);
    pulse_ring_reset(RING_RESET_NS);
    repeat (4) @(posedge ring_clk);
    ring.expect_value(REG_SCRATCH, 16'h5AA5, "SCRATCH after a ring reset in test mode");
    traffic_burst("test mode");
    test_mode = 0;
    wait_cycles(4);
    check_idcode("after test mode");
    report_traffic("resets");

    test_gate_resets();
  endtask

  task automatic wait_bist(int limit_us, output logic [15:0] status);
    int waited;
    waited = 0;
    tap.read_status(status);
    while (!status[0] && !status[2] && waited < limit_us) begin
      #(10_000);
      waited += 10;
      tap.read_status(status);
    end
  endtask

  task automatic check_no_bist(string label);
    logic [15:0] status;
    tap.read_status(status);
    if (status[3]) fail($sformatf("%s: BIST running (status %h)", label, status));
  endtask

  // memory BIST through the TAP
  task automatic test_mbist();
    logic [31:0] idcode;
    logic [63:0] captured;
    logic [15:0] status;
    int waited;
    bring_up();
    tap.reset_state();

    note("IDCODE and BYPASS");
    tap.read_idcode(idcode);
    if (idcode != IDCODE_VALUE) fail($sformatf("IDCODE %h, expected %h", idcode, IDCODE_VALUE));
    tap.shift_ir(IR_BYPASS);
    tap.shift_dr(9, 64'h0A5, captured);
    if (captured[8:0] != 9'h14A) fail($sformatf("BYPASS shifted %h", captured[8:0]));
    tap.shift_ir(4'b0110);
    tap.shift_dr(9, 64'h133, captured);
    if (captured[8:0] != 9'h066) fail($sformatf("unused instruction shifted %h", captured[8:0]));
    tap.read_status(status);
    if (status[3:0] != 4'b0000) fail($sformatf("status %h before any run", status));

    note("full run");
    tap.set_run(1);
    wait_bist(2500, status);
    note($sformatf("status %h", status));
    if (status != 16'h0003) fail($sformatf("BIST status %h, expected done and pass with no failing macro", status));

    note("R1: resets after a completed run, then traffic");
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("core reset after a BIST run");
    traffic_burst("core reset after a BIST run");
    check_no_bist("core reset after a completed run");
    pulse_ring_reset(RING_RESET_NS);
    traffic_burst("ring reset after a BIST run");
    check_no_bist("ring reset after a completed run");
    pulse_tap_reset(TAP_RESET_NS);
    tap.reset_state();
    traffic_burst("TAP reset after a BIST run");
    check_no_bist("TAP reset after a completed run");

    note("run cleared before done");
    tap.set_run(1);
    #(20_000);
    tap.read_status(status);
    if (!status[3]) fail($sformatf("BIST not running 20 us after the start (status %h)", status));
    tap.set_run(0);
    #(5_000);
    tap.read_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("status %h after clearing the run level, expected aborted", status));

    note("core reset during a run");
    tap.set_run(1);
    #(20_000);
    tap.read_status(status);
    if (!status[3]) fail($sformatf("BIST not running 20 us after the restart (status %h)", status));
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("core reset during BIST");
    #(5_000);
    tap.read_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("status %h after a core reset during the run, expected aborted", status));
    #(30_000);
    tap.read_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("status %h later with the run level still set, expected aborted", status));
    traffic_burst("after an aborted BIST run");

    note("run again after clearing the run level");
    tap.set_run(0);
    tap.set_run(1);
    wait_bist(2500, status);
    if (status != 16'h0003) fail($sformatf("BIST status %h after the abort, expected done and pass", status));
    tap.set_run(0);
    pulse_core_reset(CORE_RESET_NS);
    wait_link_up("after BIST");
    traffic_burst("after BIST");

    check_bist_after_traffic();
    check_stuck_bits();
  endtask

  // macros behind the BIST fail flags, in status bit order
  function automatic string bist_macro_name(int index);
    string frame_buffers[4] = '{"u_fb_h2e_tc0", "u_fb_h2e_tc1", "u_fb_e2h_tc0", "u_fb_e2h_tc1"};
    string replay_buffers[4] = '{"u_rb_host_tc0", "u_rb_host_tc1", "u_rb_emu_tc0", "u_rb_emu_tc1"};
    if (index < 8) return {frame_buffers[index / 2], (index % 2) ? ".u_hi" : ".u_lo"};
    return {replay_buffers[index - 8], ".u_ram"};
  endfunction

  // macros among those chosen that have the stuck bit on one of their ports
  function automatic logic [11:0] stuck_macros(int a_bit, int b_bit, logic [11:0] chosen);
    logic [11:0] flagged;
    for (int index = 0; index < 12; index++) begin
      bit two_port = index < 8;
      int width = two_port ? 32 : 64;
      flagged[index] = chosen[index] && ((a_bit >= 0 && a_bit < width) || (two_port && b_bit >= 0 && b_bit < width));
    end
    return flagged;
  endfunction

  // one BIST run with the stuck bit in place
  task automatic run_stuck_bist(string label, logic [11:0] expected);
    logic [15:0] status;
    tap.set_run(1);
    wait_bist(2500, status);
    tap.set_run(0);
    if (status[3:0] != 4'b0001) fail($sformatf("%s: status %h, expected done without pass", label, status));
    for (int index = 0; index < 12; index++) begin
      if (status[4 + index] && !expected[index])
        fail($sformatf("%s: %s flagged, but it has no such bit (status %h)", label, bist_macro_name(index), status));
      else if (!status[4 + index] && expected[index])
        fail($sformatf("%s: %s not flagged (status %h)", label, bist_macro_name(index), status));
    end
  endtask

  // stuck read-data bits in the macro models
  // A compare bit of one port shows only while that port alone reads the stuck bit, so the two-port
  // macros take bit k on port A in run k and bit k - 32 on port B from run 32 on.
  task automatic check_stuck_bits();
    logic [15:0] status;
    logic [11:0] chosen;
    int position;

    note("stuck read-data bit at each position");
    for (int run = 0; run < 64; run++) begin
      sram_fault_pkg::stick(run, run - 32, 1'(run % 2));
      run_stuck_bist($sformatf("bit %0d of %s stuck at %0d", run % 32, run < 32 ? "port A" : "port B", run % 2),
                     stuck_macros(run, run - 32, '1));
    end

    // Each macro takes the bit in the runs given by the binary digits of its index plus one.
    note("stuck read-data bit in a subset of the macros");
    for (int run = 0; run < 4; run++) begin
      position = 3 + 8 * run;
      sram_fault_pkg::stick(position, position, 1'(run % 2));
      for (int index = 0; index < 12; index++) begin
        chosen[index] = 1'((index + 1) >> run);
        if (chosen[index]) sram_fault_pkg::restrict_to(bist_macro_name(index));
      end
      run_stuck_bist($sformatf("bit %0d stuck at %0d in macros %h", position, run % 2, chosen),
                     stuck_macros(position, position, chosen));
    end
    sram_fault_pkg::clear();

    note("clean run after the stuck bits, then traffic");
    tap.set_run(1);
    wait_bist(2500, status);
    tap.set_run(0);
    if (status != 16'h0003) fail($sformatf("BIST status %h after the stuck bits, expected done and pass", status));
    clear_counters();
    traffic_burst("after the stuck bits");
    expect_credits(0, "after the stuck bits");
    expect_credits(1, "after the stuck bits");
    check_counters(0);
    check_counters(1);
  endtask

  // mixed random traffic
  task automatic test_random();
    bring_up();
    ring.write(REG_REPLAY_TIMEOUT, 16'(random.range(300, 700)));
    ring.write(REG_AFC_TIMEOUT, 16'(random.range(8, 200)));
    clear_counters();
    host_peer.check_replay_order = 0;
    emu_peer.check_replay_order = 0;
    host_peer.replay_timeout = 900;
    emu_peer.replay_timeout = 900;
    host_peer.afc_timeout = random.range(8, 200);
    emu_peer.afc_timeout = random.range(8, 200);
    host_peer.gap_percent = random.range(0, 30);
    emu_peer.gap_percent = random.range(0, 30);
    host_peer.filler_percent = random.range(0, 40);
    emu_peer.filler_percent = random.range(0, 40);
    host_peer.ready_percent = random.range(50, 100);
    emu_peer.ready_percent = random.range(50, 100);
    for (int side = 0; side < 2; side++) begin
      feed_min[side] = 1;
      feed_max[side] = random.chance(50) ? MAX_PAYLOAD_BYTES : random.range(2, 100);
      feed_tc_mode[side] = 2;
      feed_enable[side] = 1;
    end
    note($sformatf("gaps %0d/%0d%%, fillers %0d/%0d%%, ready %0d/%0d%%", host_peer.gap_percent, emu_peer.gap_percent,
                   host_peer.filler_percent, emu_peer.filler_percent, host_peer.ready_percent, emu_peer.ready_percent));
    for (int step = 0; step < 12; step++) begin
      wait_cycles(random.range(200, 450));
      case (random.range(0, 8))
        0: host_peer.tx_corrupt_count = 1;
        1: emu_peer.tx_corrupt_count = 1;
        2: host_peer.rx_corrupt_count = 1;
        3: emu_peer.rx_corrupt_count = 1;
        4: host_peer.force_nac = 1;
        5: emu_peer.force_nac = 1;
        6: host_peer.framing_inject.push_back(random.range(1, 11));
        7: emu_peer.drop_next[random.range(0, 1)] = 1;
        default: begin
          emu_peer.ready_hold = 1;
          wait_cycles(random.range(10, 80));
          emu_peer.ready_hold = 0;
        end
      endcase
      if (random.chance(20)) feed_enable[random.range(0, 1)] = random.chance(70);
    end
    stop_feeding();
    drain(8000, "random");
    report_traffic("random");
    check_counters(0);
    check_counters(1);
  endtask

  // root clock gates: peer access and port checks
  int ack_checks_idle = 0;
  int ack_checks_busy = 0;
  int ack_worst_idle = 0;
  int ack_worst_busy = 0;

  function automatic void record_traffic(bit enable);
    host_peer.record_frames = enable;
    emu_peer.record_frames = enable;
    host_peer.record_traffic = enable;
    emu_peer.record_traffic = enable;
  endfunction

  // the far peer receives what the side's peer sends into the block
  function automatic void far_withhold(int side, bit hold);
    if (side == 0) emu_peer.withhold_afc = hold;
    else host_peer.withhold_afc = hold;
  endfunction

  function automatic void far_nac(int side);
    if (side == 0) emu_peer.force_nac = 1;
    else host_peer.force_nac = 1;
  endfunction

  function automatic void far_afc_delay(int side, int cycles);
    if (side == 0) emu_peer.afc_delay = cycles;
    else host_peer.afc_delay = cycles;
  endfunction

  function automatic int far_replays(int side);
    return side ? host_peer.far_replayed_frames : emu_peer.far_replayed_frames;
  endfunction

  function automatic int far_accepted(int side, int tc);
    return side ? host_peer.rx_accepted_total[tc] : emu_peer.rx_accepted_total[tc];
  endfunction

  function automatic int far_new_start(int side);
    if (side == 0) return emu_peer.new_frame_edge.size() ? emu_peer.new_frame_edge[$] : -1;
    return host_peer.new_frame_edge.size() ? host_peer.new_frame_edge[$] : -1;
  endfunction

  function automatic int far_replay_start(int side);
    if (side == 0) return emu_peer.replay_log_edge.size() ? emu_peer.replay_log_edge[$] : -1;
    return host_peer.replay_log_edge.size() ? host_peer.replay_log_edge[$] : -1;
  endfunction

  function automatic void set_lead_fillers(int side, int count);
    if (side == 0) host_peer.lead_fillers = count;
    else emu_peer.lead_fillers = count;
  endfunction

  // edge of the first AFC of the class after the given edge whose FSN covers fsn, -1 while none
  function automatic int peer_ack_edge(int side, int tc, int after, int fsn);
    int found;
    found = -1;
    if (side == 0) begin
      for (int index = host_peer.afc_log_edge.size() - 1; index >= 0 && host_peer.afc_log_edge[index] > after; index--)
        if (host_peer.afc_log_tc[index] == tc && fsn_distance(fsn, host_peer.afc_log_fsn[index]) < 16)
          found = host_peer.afc_log_edge[index];
    end else begin
      for (int index = emu_peer.afc_log_edge.size() - 1; index >= 0 && emu_peer.afc_log_edge[index] > after; index--)
        if (emu_peer.afc_log_tc[index] == tc && fsn_distance(fsn, emu_peer.afc_log_fsn[index]) < 16)
          found = emu_peer.afc_log_edge[index];
    end
    return found;
  endfunction

  // words the side's transmitter put out in edges from_edge to to_edge - 1
  function automatic int peer_words_between(int side, int from_edge, int to_edge);
    int count;
    count = 0;
    if (side == 0) begin
      for (int index = host_peer.word_log_edge.size() - 1; index >= 0 && host_peer.word_log_edge[index] >= from_edge; index--)
        if (host_peer.word_log_edge[index] < to_edge) count++;
    end else begin
      for (int index = emu_peer.word_log_edge.size() - 1; index >= 0 && emu_peer.word_log_edge[index] >= from_edge; index--)
        if (emu_peer.word_log_edge[index] < to_edge) count++;
    end
    return count;
  endfunction

  // waits until every frame is delivered and acknowledged and no port has carried a word for a while
  task automatic settle(int quiet_cycles, int limit, string label);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < quiet_cycles && waited < limit) begin
      @(posedge core_clk);
      #2;
      waited++;
      if (link_busy() || host_tx_valid || emu_tx_valid || host_rx_valid || emu_rx_valid) quiet = 0;
      else quiet++;
    end
    if (waited >= limit)
      fail($sformatf("%s: link not quiet after %0d cycles (H2E %0d and E2H %0d frames undelivered, %0d and %0d unacknowledged, valid at host rx %b tx %b, emu rx %b tx %b)",
                     label, limit, scoreboard(0).outstanding(), scoreboard(1).outstanding(),
                     host_peer.unacknowledged(), emu_peer.unacknowledged(), host_rx_valid, host_tx_valid,
                     emu_rx_valid, emu_tx_valid));
  endtask

  // edge at which the block takes the last word of the side's next frame, -1 after limit cycles
  task automatic wait_sent(int side, int previous, int limit, output int end_edge);
    int waited;
    waited = 0;
    while (peer_end_edge(side) == previous && waited < limit) begin
      @(posedge core_clk);
      #2;
      waited++;
    end
    end_edge = (peer_end_edge(side) == previous) ? -1 : peer_end_edge(side);
  endtask

  task automatic send_alone(int side, dla_frame frame, output int end_edge);
    int previous;
    previous = peer_end_edge(side);
    queue_on(side, frame);
    wait_sent(side, previous, 300, end_edge);
    if (end_edge < 0) fail($sformatf("%s TC%0d frame of %0d bytes not sent", side_name(side), frame.tc, frame.length()));
  endtask

  // The 8-cycle limit holds when the transmitter put out nothing between the frame's end and its AFC.
  // In these cases the transmitter has no data frame to start, so a pending AFC goes as soon as the
  // words ahead of it have gone, and each of them may add a cycle.
  function automatic void judge_ack(int side, int tc, int fsn, int end_edge, int afc_edge, string label);
    int latency;
    int words;
    latency = afc_edge - end_edge;
    words = peer_words_between(side, end_edge, afc_edge);
    if (words == 0) begin
      ack_checks_idle++;
      if (latency > ack_worst_idle) ack_worst_idle = latency;
      if (latency > 8)
        fail($sformatf("%s: AFC for TC%0d FSN %0d after %0d cycles with the transmitter idle", label, tc, fsn, latency));
    end else begin
      ack_checks_busy++;
      if (latency > ack_worst_busy) ack_worst_busy = latency;
      if (latency > 8 + words)
        fail($sformatf("%s: AFC for TC%0d FSN %0d after %0d cycles, behind %0d words", label, tc, fsn, latency, words));
    end
  endfunction

  task automatic expect_ack(int side, dla_frame frame, int end_edge, string label);
    int afc_edge;
    int waited;
    if (end_edge < 0) return;
    waited = 0;
    afc_edge = peer_ack_edge(side, frame.tc, end_edge, frame.fsn);
    while (afc_edge < 0 && waited < AFC_TIMEOUT_RESET + 20) begin
      @(posedge core_clk);
      #2;
      waited++;
      afc_edge = peer_ack_edge(side, frame.tc, end_edge, frame.fsn);
    end
    if (afc_edge < 0) fail($sformatf("%s: no AFC for TC%0d FSN %0d", label, frame.tc, frame.fsn));
    else judge_ack(side, frame.tc, frame.fsn, end_edge, afc_edge, label);
  endtask

  // the side's peer must get back every credit once the far side has taken its frames
  task automatic expect_credits(int side, string label);
    for (int tc = 0; tc < 2; tc++)
      if (peer_credit_left(side, tc) != BUFFER_CREDITS)
        fail($sformatf("%s: %s peer holds %0d TC%0d credits, expected %0d", label, side_name(side),
                       peer_credit_left(side, tc), tc, BUFFER_CREDITS));
  endtask

  // With every frame acknowledged a NAC must resend nothing, so an acknowledgment that the block dropped
  // shows up here as a replay.
  task automatic probe_far_nac(int side, string label);
    int replayed;
    replayed = far_replays(side);
    far_nac(side);
    settle(16, 1000, label);
    if (far_replays(side) != replayed)
      fail($sformatf("%s: NAC after the last acknowledgment resent %0d frames", label, far_replays(side) - replayed));
  endtask

  task automatic report_acks(string label);
    note($sformatf("%s: %0d AFCs with the transmitter idle, worst %0d cycles, %0d behind other words, worst %0d cycles",
                   label, ack_checks_idle, ack_worst_idle, ack_checks_busy, ack_worst_busy));
    ack_checks_idle = 0;
    ack_checks_busy = 0;
    ack_worst_idle = 0;
    ack_worst_busy = 0;
  endtask

  // Two lone frames with an idle gap between them. The first opens the receiver, the frame buffer's write
  // side, the centre registers, the far transmitter's frame path and replay buffer and both framers, and
  // the second arrives in each cycle while they close, in the same class and in the other.
  task automatic check_gate_gaps(int last_gap);
    dla_frame first;
    dla_frame second;
    int first_end;
    int second_end;
    int previous;
    string label;
    for (int side = 0; side < 2; side++) begin
      for (int pair = 0; pair < 4; pair++) begin
        for (int gap = 0; gap <= last_gap; gap++) begin
          label = $sformatf("%s TC%0d then TC%0d after %0d idle cycles", side_name(side), pair / 2, pair % 2, gap);
          settle(16, 2000, label);
          first = new_frame(pair / 2, 2);
          send_alone(side, first, first_end);
          repeat (gap) @(posedge core_clk);
          #2;
          second = new_frame(pair % 2, 1 + (gap + pair) % 8);
          previous = peer_end_edge(side);
          queue_on(side, second);
          wait_sent(side, previous, 100, second_end);
          expect_ack(side, first, first_end, label);
          expect_ack(side, second, second_end, label);
          settle(16, 2000, label);
          expect_credits(side, label);
          probe_far_nac(side, label);
        end
      end
    end
  endtask

  // A lone frame of one word or of one credit, ending in each lane, after every gate has closed.
  task automatic check_lone_frames();
    dla_frame frame;
    int end_edge;
    int sizes[$];
    string label;
    sizes = {1, 2, 3, 4, 5, 6, 7, 8, 31, 32};
    for (int side = 0; side < 2; side++) begin
      for (int tc = 0; tc < 2; tc++) begin
        foreach (sizes[index]) begin
          label = $sformatf("%s TC%0d lone frame of %0d bytes", side_name(side), tc, sizes[index]);
          settle(24, 2000, label);
          set_lead_fillers(side, (index + tc + side) % 4);
          frame = new_frame(tc, sizes[index]);
          send_alone(side, frame, end_edge);
          expect_ack(side, frame, end_edge, label);
          settle(16, 2000, label);
          expect_credits(side, label);
          probe_far_nac(side, label);
        end
      end
    end
    set_lead_fillers(0, 0);
    set_lead_fillers(1, 0);
  endtask

  // The far peer holds its AFC for a lone frame, so that the AFC reaches the far transmitter in each cycle
  // while its frame path and replay buffer close.
  task automatic check_late_far_acks(int last_delay);
    dla_frame frame;
    int end_edge;
    string label;
    for (int side = 0; side < 2; side++) begin
      for (int delay = 0; delay <= last_delay; delay++) begin
        label = $sformatf("%s TC%0d frame, far AFC held %0d cycles", side_name(side), delay % 2, delay);
        settle(16, 2000, label);
        far_afc_delay(side, delay);
        frame = new_frame(delay % 2, 2 + 6 * (delay % 3));
        send_alone(side, frame, end_edge);
        settle(16, 2000, label);
        far_afc_delay(side, 0);
        probe_far_nac(side, label);
      end
    end
  endtask

  // Both peers drop ready for a few cycles at a varied distance from a lone frame, so that a word waits
  // at each output while its framer would close: the frame's last words at the far side, the AFC here.
  task automatic check_ready_holds(int last_start);
    dla_frame frame;
    int end_edge;
    string label;
    for (int side = 0; side < 2; side++) begin
      for (int start = 0; start <= last_start; start++) begin
        label = $sformatf("%s TC%0d frame, ready low %0d cycles after it", side_name(side), start % 2, start);
        settle(16, 2000, label);
        frame = new_frame(start % 2, 2 + 24 * (start % 3));
        send_alone(side, frame, end_edge);
        repeat (start) @(posedge core_clk);
        #2;
        set_ready_hold(0, 1);
        set_ready_hold(1, 1);
        wait_cycles(5);
        #2;
        set_ready_hold(0, 0);
        set_ready_hold(1, 0);
        settle(16, 2000, label);
        expect_credits(side, label);
        probe_far_nac(side, label);
      end
    end
  endtask

  // A backlog keeps the side's transmitter streaming, so the AFC of one lone frame waits until it is
  // urgent. Its timer stood at 0 while idle and starts when the AFC becomes pending, so the AFC must
  // come no earlier than AFC_TIMEOUT after the frame and no later than that plus the 8-cycle path.
  task automatic check_afc_timer(int side, int tc, int timeout);
    dla_frame frame;
    int end_edge;
    int afc_edge;
    int afc_fsn;
    int latency;
    string label;
    label = $sformatf("%s TC%0d AFC timer of %0d cycles from idle", side_name(side), tc, timeout);
    drain(3000, label);
    ring.write(REG_AFC_TIMEOUT, 16'(timeout));
    wait_cycles(200);
    set_ready_hold(side, 1);
    queue_frames(1 - side, 14, 3, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    wait_cycles(600);
    set_ready_hold(side, 0);
    wait_cycles(40);
    frame = new_frame(tc, 2);
    send_alone(side, frame, end_edge);
    if (end_edge >= 0) begin
      wait_afc(side, tc, end_edge, timeout + 100, afc_edge, afc_fsn);
      latency = afc_edge - end_edge;
      if (afc_edge < 0) fail($sformatf("%s: no AFC", label));
      else if (afc_fsn != frame.fsn) fail($sformatf("%s: first AFC carries FSN %0d, expected %0d", label, afc_fsn, frame.fsn));
      else if (latency < timeout || latency > timeout + 8)
        fail($sformatf("%s: AFC %0d cycles after the frame, expected %0d to %0d", label, latency, timeout, timeout + 8));
      else note($sformatf("%s: AFC %0d cycles after the frame", label, latency));
    end
    drain(4000, label);
    ring.write(REG_AFC_TIMEOUT, AFC_TIMEOUT_RESET);
  endtask

  // Maximum frames from idle, one direction: the far side must see them at the input rate.
  task automatic check_burst_from_idle(int side);
    int first;
    int edges[$];
    real cycles;
    settle(40, 3000, "before a burst from idle");
    first = side ? host_peer.new_frame_edge.size() : emu_peer.new_frame_edge.size();
    queue_frames(side, 12, 3, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    settle(16, 3000, "burst from idle");
    edges = side ? host_peer.new_frame_edge : emu_peer.new_frame_edge;
    cycles = mean_frame_cycles(edges, first, first + 11);
    note($sformatf("%s burst from idle: %0.2f cycles per frame at the far side", side_name(side), cycles));
    if (cycles > 37.0) fail($sformatf("%s burst from idle: %0.2f cycles per frame, over 37", side_name(side), cycles));
  endtask

  // lone frames next to the closing of every gate; runs after the latency figure
  task automatic test_gate_closing();
    drain(3000, "before the gate cases");
    host_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    emu_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    clear_counters();
    record_traffic(1);

    note("second frame while the gates close");
    check_gate_gaps(27);
    report_acks("second frame while the gates close");

    note("lone one-word and one-credit frames");
    check_lone_frames();
    report_acks("lone frames");

    note("maximum frames from idle");
    check_burst_from_idle(0);
    check_burst_from_idle(1);

    note("AFC timer from idle");
    check_afc_timer(0, 0, 40);
    check_afc_timer(0, 1, 150);
    check_afc_timer(1, 1, 40);
    check_afc_timer(1, 0, 150);

    check_counters(0);
    check_counters(1);
    record_traffic(0);
  endtask

  // Frames of both classes wait unacknowledged while the block idles, then the far peer asks for them again.
  task automatic check_nac_after_idle();
    int idles[$];
    int accepted[2];
    int replayed;
    int waited;
    string label;
    idles = {40, 250, 700};
    for (int side = 0; side < 2; side++) begin
      foreach (idles[index]) begin
        label = $sformatf("%s NAC after %0d idle cycles", side_name(side), idles[index]);
        settle(40, 3000, label);
        far_withhold(side, 1);
        for (int tc = 0; tc < 2; tc++) accepted[tc] = far_accepted(side, tc);
        queue_on(side, new_frame(0, 3 + index));
        queue_on(side, new_frame(1, 40 + index));
        queue_on(side, new_frame(0, 64 + 2 * index));
        queue_on(side, new_frame(1, 7 + index));
        waited = 0;
        while ((far_accepted(side, 0) < accepted[0] + 2 || far_accepted(side, 1) < accepted[1] + 2) && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited >= 400) fail($sformatf("%s: frames not delivered", label));
        wait_cycles(idles[index]);
        replayed = far_replays(side);
        far_nac(side);
        waited = 0;
        while (far_replays(side) < replayed + 4 && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (far_replays(side) < replayed + 4)
          fail($sformatf("%s: %0d of 4 frames resent", label, far_replays(side) - replayed));
        far_withhold(side, 0);
        settle(16, 3000, label);
        probe_far_nac(side, label);
      end
    end
  endtask

  // The far peer sends a NAC for a lone frame a varied number of cycles after taking it, into the
  // closing of the far transmitter's frame path and replay buffer.
  task automatic check_nac_while_closing(int last_delay);
    int accepted;
    int replayed;
    int waited;
    int tc;
    string label;
    for (int side = 0; side < 2; side++) begin
      for (int delay = 0; delay <= last_delay; delay++) begin
        tc = delay % 2;
        label = $sformatf("%s TC%0d NAC %0d cycles after the frame", side_name(side), tc, delay);
        settle(16, 2000, label);
        far_withhold(side, 1);
        accepted = far_accepted(side, tc);
        queue_on(side, new_frame(tc, 2 + 4 * (delay % 4)));
        waited = 0;
        while (far_accepted(side, tc) == accepted && waited < 200) begin
          @(posedge core_clk);
          #2;
          waited++;
        end
        if (waited >= 200) fail($sformatf("%s: frame not delivered", label));
        repeat (delay) @(posedge core_clk);
        #2;
        replayed = far_replays(side);
        far_nac(side);
        waited = 0;
        while (far_replays(side) == replayed && waited < 200) begin
          @(posedge core_clk);
          waited++;
        end
        far_withhold(side, 0);
        settle(16, 2000, label);
        if (far_replays(side) != replayed + 1)
          fail($sformatf("%s: frame resent %0d times, expected once", label, far_replays(side) - replayed));
      end
    end
  endtask

  // A lone frame of a whole number of words whose AFC the far peer holds back. The replay timer stood at 0
  // while idle, and it expires into the closing of the frame path after a short frame and during a long
  // one. The specification gives no figure for the start of a replay, and the bench allows 24 cycles.
  task automatic check_replay_timeouts(int timeout, int step);
    dla_frame frame;
    int end_edge;
    int replayed;
    int waited;
    int delta;
    int latest;
    int earliest_seen;
    int latest_seen;
    string label;
    earliest_seen = 1 << 30;
    latest_seen = 0;
    ring.write(REG_REPLAY_TIMEOUT, 16'(timeout));
    for (int side = 0; side < 2; side++) begin
      for (int words = 1; words <= 36; words += step) begin
        label = $sformatf("%s TC%0d frame of %0d words, replay timeout %0d", side_name(side), words % 2, words, timeout);
        settle(40, 3000, label);
        far_withhold(side, 1);
        replayed = far_replays(side);
        frame = new_frame(words % 2, 2 * (4 * words - 3));
        send_alone(side, frame, end_edge);
        waited = 0;
        while (far_replays(side) == replayed && waited < timeout + 200) begin
          @(posedge core_clk);
          #2;
          waited++;
        end
        far_withhold(side, 0);
        if (far_replays(side) == replayed) begin
          fail($sformatf("%s: no replay", label));
        end else begin
          delta = far_replay_start(side) - far_new_start(side);
          if (delta - timeout < earliest_seen) earliest_seen = delta - timeout;
          if (delta - timeout > latest_seen) latest_seen = delta - timeout;
          latest = (timeout > words ? timeout : words) + 24;
          if (delta < timeout || delta > latest)
            fail($sformatf("%s: replay starts %0d cycles after the frame, expected %0d to %0d", label, delta,
                           timeout, latest));
        end
        settle(16, 3000, label);
      end
    end
    note($sformatf("replay timeout %0d: replays start %0d to %0d cycles after the timeout", timeout, earliest_seen,
                   latest_seen));
    ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
  endtask

  // The far peer holds its AFCs until the window is full and two more frames wait in the frame buffer,
  // then the block idles and the AFC restarts the reads.
  task automatic check_window_after_idle();
    int accepted;
    string label;
    for (int side = 0; side < 2; side++) begin
      label = $sformatf("%s full window after a long idle", side_name(side));
      settle(40, 3000, label);
      far_withhold(side, 1);
      accepted = far_accepted(side, 0);
      queue_frames(side, REPLAY_FRAMES + 2, 0, 1, 24);
      wait_cycles(600);
      if (far_accepted(side, 0) - accepted != REPLAY_FRAMES)
        fail($sformatf("%s: %0d frames sent, the window holds %0d", label, far_accepted(side, 0) - accepted,
                       REPLAY_FRAMES));
      far_withhold(side, 0);
      settle(16, 3000, label);
      if (far_accepted(side, 0) - accepted != REPLAY_FRAMES + 2)
        fail($sformatf("%s: %0d of %0d frames delivered", label, far_accepted(side, 0) - accepted, REPLAY_FRAMES + 2));
      probe_far_nac(side, label);
    end
  endtask

  // NAC, replay timeout and AFC hold-ups around the closing gates
  task automatic test_replay_gates();
    drain(3000, "before the replay gate cases");
    ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    host_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    emu_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    clear_counters();
    record_traffic(1);

    note("NAC after a long idle");
    check_nac_after_idle();

    note("NAC while the far transmitter closes");
    check_nac_while_closing(31);

    note("replay timeout while the far transmitter closes");
    check_replay_timeouts(40, 2);
    check_replay_timeouts(300, 35);

    check_counters(0);
    check_counters(1);
    record_traffic(0);
  endtask

  // far AFCs into the closing frame path, and a frame buffer read after a long idle
  task automatic test_credit_gates();
    drain(3000, "before the credit gate cases");
    host_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    emu_peer.afc_owed_limit = AFC_TIMEOUT_RESET + 80;
    clear_counters();
    record_traffic(1);

    note("far AFC while the far transmitter closes");
    check_late_far_acks(24);

    note("full window held over a long idle");
    check_window_after_idle();

    note("ready low while the framers close");
    check_ready_holds(23);

    check_counters(0);
    check_counters(1);
    record_traffic(0);
  endtask

  function automatic string reset_name(int which);
    string name;
    case (which)
      0: name = "core";
      1: name = "ring";
      default: name = "TAP";
    endcase
    return name;
  endfunction

  function automatic void feed_random(bit enable);
    for (int side = 0; side < 2; side++) begin
      feed_min[side] = 1;
      feed_max[side] = MAX_PAYLOAD_BYTES;
      feed_tc_mode[side] = 2;
      feed_enable[side] = enable;
    end
  endfunction

  // One reset alone, with the gates open in traffic or closed after a long idle. The first access after
  // the release comes at the first edge from which the specification has the block take it: the peers'
  // start-up AFCs for a core reset, a ring read for a ring reset, a TAP scan for a TAP reset. Frames for
  // both sides are queued at the release.
  task automatic check_reset_alone(int which, bit open);
    logic [3:0] tag;
    logic [63:0] captured;
    int taken_edge;
    string label;
    string when;
    when = "after a long idle";
    if (open) when = "in traffic";
    label = $sformatf("%s reset %s", reset_name(which), when);
    note(label);
    ring.write(REG_SCRATCH, 16'(16'hA500 + 16 * which + open));
    clear_counters();
    if (open) begin
      feed_random(1);
      wait_cycles(300);
    end else begin
      settle(40, 5000, label);
      wait_cycles(200);
    end

    case (which)
      0: begin
        // with the release just after an edge, the peers' start-up AFCs are taken by the fourth edge
        host_peer.startup_delay = 2;
        emu_peer.startup_delay = 2;
        @(posedge core_clk);
        #2;
        core_rst_n = 0;
        link_rst_n = 0;
        #(CORE_RESET_NS);
        @(posedge core_clk);
        #2;
        // the peers restart with the block, which counts from 0 again
        host_peer.clear_statistics();
        emu_peer.clear_statistics();
        core_rst_n = 1;
        link_rst_n = 1;
        queue_frames(0, 4, 2, 1, 100);
        queue_frames(1, 4, 2, 1, 100);
        read_after_reset(REG_ID, ID_VALUE, 0, $sformatf("%s: read in the first ring cycle", label));
        wait_link_up(label);
        host_peer.startup_delay = 6;
        emu_peer.startup_delay = 6;
        ring.expect_value(REG_SCRATCH, 16'h0000, $sformatf("%s: SCRATCH", label));
      end
      1: begin
        @(posedge ring_clk);
        #3;
        ring_rst_n = 0;
        #(RING_RESET_NS);
        @(posedge ring_clk);
        #3;
        ring_rst_n = 1;
        queue_frames(0, 4, 2, 1, 100);
        queue_frames(1, 4, 2, 1, 100);
        tag = ring.next_tag;
        ring.next_tag++;
        repeat (2) @(posedge ring_clk);
        ring.send_packet({NODE_ID, RING_READ, tag}, {8'h00, REG_SCRATCH}, 16'h0000, taken_edge);
        expect_response(tag, RING_READ_RESP, REG_SCRATCH, 16'(16'hA500 + 16 * which + open),
                        $sformatf("%s: read at the fourth ring edge", label));
      end
      default: begin
        @(posedge tap_tck);
        #3;
        tap_trst_n = 0;
        #(TAP_RESET_NS);
        @(posedge tap_tck);
        #3;
        tap_trst_n = 1;
        queue_frames(0, 4, 2, 1, 100);
        queue_frames(1, 4, 2, 1, 100);
        // Test-Logic-Reset is held through the edges that the synchronizer may drop, then IDCODE is shifted
        repeat (3) tap.clock_tms(1);
        tap.clock_tms(0);
        tap.shift_dr(32, 64'h0, captured);
        if (captured[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE %h at the fourth TAP edge", label, captured[31:0]));
        ring.expect_value(REG_SCRATCH, 16'(16'hA500 + 16 * which + open), $sformatf("%s: SCRATCH", label));
      end
    endcase

    wait_cycles(300);
    feed_random(0);
    queue_frames(0, 4, 2, 1, MAX_PAYLOAD_BYTES);
    queue_frames(1, 4, 2, 1, MAX_PAYLOAD_BYTES);
    drain(6000, label);
    expect_credits(0, label);
    expect_credits(1, label);
    check_counters(0);
    check_counters(1);
  endtask

  task automatic test_gate_resets();
    drain(5000, "before the gate resets");
    for (int which = 0; which < 3; which++) begin
      check_reset_alone(which, 1);
      check_reset_alone(which, 0);
    end
    report_traffic("resets with the gates open and closed");
  endtask

  // A run right after traffic stops, while the gates close, and traffic again with no reset between.
  // Then a TAP reset stops a run, and traffic follows as soon as the status reads aborted.
  task automatic check_bist_after_traffic();
    logic [63:0] captured;
    logic [15:0] status;
    int waited;

    note("run right after traffic");
    tap.reset_state();
    tap.shift_ir(IR_MBIST_CTRL);
    clear_counters();
    feed_random(1);
    wait_cycles(800);
    feed_random(0);
    waited = 0;
    while (link_busy() && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) fail("traffic before a run did not drain");
    tap.shift_dr(1, 64'h1, captured);
    wait_bist(2500, status);
    if (status != 16'h0003) fail($sformatf("BIST status %h right after traffic, expected done and pass", status));
    tap.set_run(0);
    traffic_burst("traffic after a run with no reset");
    expect_credits(0, "traffic after a run with no reset");
    expect_credits(1, "traffic after a run with no reset");
    check_counters(0);
    check_counters(1);

    note("TAP reset during a run, then traffic");
    tap.set_run(1);
    #(20_000);
    tap.read_status(status);
    if (!status[3]) fail($sformatf("BIST not running 20 us after the start (status %h)", status));
    pulse_tap_reset(TAP_RESET_NS);
    tap.reset_state();
    tap.read_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("status %h after a TAP reset during the run, expected aborted", status));
    traffic_burst("traffic after a TAP reset during a run");
    check_no_bist("traffic after a TAP reset during a run");
  endtask

  // every data frame that the side's peer sent against the AFC that acknowledged it, after a drain
  task automatic check_logged_acks(int side, string label);
    int afc_edge;
    int end_edge;
    int tc;
    int fsn;
    int count;
    count = side ? emu_peer.sent_log_end.size() : host_peer.sent_log_end.size();
    for (int index = 0; index < count; index++) begin
      end_edge = side ? emu_peer.sent_log_end[index] : host_peer.sent_log_end[index];
      tc = side ? emu_peer.sent_log_tc[index] : host_peer.sent_log_tc[index];
      fsn = side ? emu_peer.sent_log_fsn[index] : host_peer.sent_log_fsn[index];
      afc_edge = peer_ack_edge(side, tc, end_edge, fsn);
      if (afc_edge < 0) fail($sformatf("%s: no AFC for TC%0d FSN %0d sent at edge %0d", label, tc, fsn, end_edge));
      else judge_ack(side, tc, fsn, end_edge, afc_edge, label);
    end
    if (count == 0) fail($sformatf("%s: no frames logged", label));
    report_acks(label);
  endtask

  // the far peer acknowledges what the side's peer sends into the block
  function automatic void far_place_afc(int side, int tc, int lane, logic [10:0] fields, logic [15:0] crc_flip);
    if (side == 0) emu_peer.place_afc(tc, lane, fields, crc_flip);
    else host_peer.place_afc(tc, lane, fields, crc_flip);
  endfunction

  function automatic int far_nacs(int side);
    return side ? host_peer.nac_received : emu_peer.nac_received;
  endfunction

  task automatic expect_crc_errors(int receiver, int expected, string label);
    logic [15:0] value;
    read_register(8'((receiver ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), value);
    if (value != 16'(expected))
      fail($sformatf("%s: %s_RX_CRC_ERRORS reads %0d, expected %0d", label, side_name(receiver), value, expected));
  endtask

  // For each lane in turn, the far peer acknowledges one frame of each class with AFCs that start in
  // that lane. First comes one AFC per class and CRC bit with that bit inverted, each a CRC error that
  // must bring a NAC and acknowledge nothing, so a NAC afterwards resends both frames. Then a good AFC
  // per class, which must bring no NAC and acknowledge its frame. The good ones carry ReqAck and
  // unlisted field bits set. The receiver must ignore them, but the CRC covers them, so the check also
  // sees AFC symbols other than the two plain ones.
  task automatic check_placed_afcs(int side);
    logic [10:0] fields[8];
    logic [15:0] value;
    int receiver;
    int accepted[2];
    int crc_errors;
    int replayed;
    int nacs;
    int waited;
    string label;
    // a field pattern per lane and class
    fields = '{11'h100, 11'h402, 11'h1F0, 11'h7FD, 11'h00A, 11'h555, 11'h2AA, 11'h0C2};
    receiver = 1 - side;
    settle(16, 3000, "before the placed AFCs");
    // The replay timer is set long, so that only the NACs below resend frames.
    ring.write(REG_REPLAY_TIMEOUT, 16'h4000);
    read_register(8'((receiver ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), value);
    crc_errors = value;

    for (int lane = 0; lane < 4; lane++) begin
      label = $sformatf("%s AFCs starting in lane %0d", side_name(receiver), lane);
      far_withhold(side, 1);
      for (int tc = 0; tc < 2; tc++) accepted[tc] = far_accepted(side, tc);
      queue_on(side, new_frame(0, 6 + lane));
      queue_on(side, new_frame(1, 21 + lane));
      waited = 0;
      while ((far_accepted(side, 0) == accepted[0] || far_accepted(side, 1) == accepted[1]) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 400) fail($sformatf("%s: frames not delivered", label));

      // single-bit CRC errors
      for (int tc = 1; tc >= 0; tc--) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          nacs = far_nacs(side);
          far_place_afc(side, tc, lane, 11'h000, 16'(1) << bit_index);
          waited = 0;
          while (far_nacs(side) == nacs && waited < 100) begin
            @(posedge core_clk);
            waited++;
          end
          if (far_nacs(side) == nacs)
            fail($sformatf("%s: no NAC for a TC%0d AFC with CRC bit %0d inverted", label, tc, bit_index));
        end
      end
      crc_errors += 32;
      expect_crc_errors(receiver, crc_errors, label);
      replayed = far_replays(side);
      far_nac(side);
      waited = 0;
      while (far_replays(side) < replayed + 2 && waited < 300) begin
        @(posedge core_clk);
        waited++;
      end
      if (far_replays(side) < replayed + 2)
        fail($sformatf("%s: %0d of 2 frames resent after AFCs with bad CRCs", label, far_replays(side) - replayed));
      wait_cycles(40);

      // good AFCs with ignored field bits set
      for (int tc = 1; tc >= 0; tc--) begin
        nacs = far_nacs(side);
        far_place_afc(side, tc, lane, fields[2 * lane + tc], 16'h0000);
        wait_cycles(40);
        if (far_nacs(side) != nacs)
          fail($sformatf("%s: NAC for a good TC%0d AFC with fields %h", label, tc, fields[2 * lane + tc]));
      end
      replayed = far_replays(side);
      far_nac(side);
      wait_cycles(150);
      if (far_replays(side) != replayed)
        fail($sformatf("%s: %0d frames resent after good AFCs acknowledged them", label, far_replays(side) - replayed));
      expect_crc_errors(receiver, crc_errors, label);
      far_withhold(side, 0);
      settle(16, 3000, label);
    end

    ring.write(REG_REPLAY_TIMEOUT, REPLAY_TIMEOUT_RESET);
    check_counters(0);
    check_counters(1);
  endtask

  function automatic int peer_cycle(int side);
    return side ? emu_peer.cycle : host_peer.cycle;
  endfunction

  function automatic int peer_granted(int side, int tc);
    return side ? emu_peer.granted_total[tc] : host_peer.granted_total[tc];
  endfunction

  // edge of the first AFC of the class after the given edge that grants at least 32 credits over base
  function automatic int peer_credit_afc_after(int side, int tc, int after, int base);
    if (side == 0) begin
      foreach (host_peer.afc_log_edge[index])
        if (host_peer.afc_log_edge[index] > after && host_peer.afc_log_tc[index] == tc &&
            credit_distance(base % CREDIT_MODULUS, host_peer.afc_log_credit[index]) >= 32)
          return host_peer.afc_log_edge[index];
    end else begin
      foreach (emu_peer.afc_log_edge[index])
        if (emu_peer.afc_log_edge[index] > after && emu_peer.afc_log_tc[index] == tc &&
            credit_distance(base % CREDIT_MODULUS, emu_peer.afc_log_credit[index]) >= 32)
          return emu_peer.afc_log_edge[index];
    end
    return -1;
  endfunction

  // Five maximum frames of one class are acknowledged at once and then wait at the stalled far
  // transmitter. When it takes them, their 45 credits come free while this side's transmitter streams a
  // backlog, so the class's AFC is due by credits alone and must go at a frame boundary, long before
  // its timer or the end of the backlog.
  task automatic check_credit_due(int side, int tc);
    int accepted;
    int delivered;
    int base;
    int release_edge;
    int freed_edge;
    int afc_edge;
    int backlog_left;
    int waited;
    string label;
    label = $sformatf("%s TC%0d AFC due by freed credits", side_name(side), tc);
    drain(3000, label);
    ring.write(REG_AFC_TIMEOUT, 16'd3000);

    set_ready_hold(1 - side, 1);
    accepted = far_accepted(side, tc);
    queue_frames(side, 5, tc, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    waited = 0;
    while ((queued_on(side) != 0 || peer_unacknowledged(side) != 0) && waited < 800) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 800) fail($sformatf("%s: frames not acknowledged", label));

    // backlog toward this side's peer
    set_ready_hold(side, 1);
    delivered = scoreboard(1 - side).delivered[0] + scoreboard(1 - side).delivered[1];
    queue_frames(1 - side, 14, 3, MAX_PAYLOAD_BYTES, MAX_PAYLOAD_BYTES);
    waited = 0;
    while (queued_on(1 - side) != 0 && waited < 1500) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(60);
    set_ready_hold(side, 0);
    wait_cycles(40);

    base = peer_granted(side, tc);
    release_edge = peer_cycle(side);
    set_ready_hold(1 - side, 0);
    freed_edge = -1;
    afc_edge = -1;
    backlog_left = 0;
    waited = 0;
    while (afc_edge < 0 && waited < 900) begin
      @(posedge core_clk);
      #1;
      waited++;
      if (freed_edge < 0 && far_accepted(side, tc) >= accepted + 5) freed_edge = peer_cycle(side);
      afc_edge = peer_credit_afc_after(side, tc, release_edge, base);
      backlog_left = delivered + 14 - scoreboard(1 - side).delivered[0] - scoreboard(1 - side).delivered[1];
    end
    // one maximum frame at this side's output plus the 8-cycle path fit in 60 cycles
    if (afc_edge < 0) fail($sformatf("%s: no AFC granting 32 credits within 900 cycles", label));
    else if (freed_edge >= 0 && afc_edge > freed_edge + 60)
      fail($sformatf("%s: AFC %0d cycles after the last frame left, expected 60 at most", label, afc_edge - freed_edge));
    else if (backlog_left == 0) fail($sformatf("%s: the backlog ran out before the AFC", label));
    else note($sformatf("%s: AFC %0d cycles after the far transmitter started, %0d backlog frames left", label,
                        afc_edge - release_edge, backlog_left));
    drain(4000, label);
    ring.write(REG_AFC_TIMEOUT, AFC_TIMEOUT_RESET);
  endtask

  // framing kind of the peer: an over-long frame with an AFC and its COF inside
  localparam int FRAMING_LONG_PREEMPTED = 13;

  // The payload count runs on across an inserted AFC, so the frame breaks at its 145th payload symbol
  // on both sides. That is one framing error, no CRC error, a NAC, and nothing delivered. Two
  // insertion points put the AFC and the COF in every lane.
  task automatic check_preempted_long_frame();
    logic [15:0] crc_count[2];
    logic [15:0] framing_count[2];
    logic [15:0] value;
    int previous;
    string label;
    for (int point = 72; point <= 74; point += 2) begin
      label = $sformatf("long frame with an AFC after %0d payload symbols", point);
      drain(3000, $sformatf("before a %s", label));
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), crc_count[side]);
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), framing_count[side]);
      end
      previous = host_peer.nac_received + emu_peer.nac_received;
      host_peer.long_preempt_at = point;
      emu_peer.long_preempt_at = point;
      host_peer.framing_inject.push_back(FRAMING_LONG_PREEMPTED);
      emu_peer.framing_inject.push_back(FRAMING_LONG_PREEMPTED);
      queue_frames(0, 2, 2, 1, 100);
      queue_frames(1, 2, 2, 1, 100);
      drain(3000, label);
      if (host_peer.nac_received + emu_peer.nac_received < previous + 2)
        fail($sformatf("%s: no NAC from both sides", label));
      for (int side = 0; side < 2; side++) begin
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_CRC_ERRORS), value);
        if (value != crc_count[side])
          fail($sformatf("%s: %0d CRC errors on the %s side", label, value - crc_count[side], side_name(side)));
        read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_RX_FRAMING_ERRORS), value);
        if (value != framing_count[side] + 1)
          fail($sformatf("%s: %0d framing errors on the %s side", label, value - framing_count[side], side_name(side)));
      end
    end
  endtask

  // With emu_tx_ready low, the first REPLAY_FRAMES frames fill the window of the emulator transmitter.
  // Frames of one receive word each then commit one a cycle behind them, and the queue of scanned
  // frame sizes fills from empty. Every frame comes out once, in order, with its own content and FSN.
  task automatic check_stalled_short_frames();
    int delivered;
    int waited;
    string label;
    label = "short frames to a stalled output";
    drain(3000, $sformatf("before %s", label));
    delivered = scoreboard(0).delivered[0];
    set_ready_hold(1, 1);
    for (int phase = 0; phase < 2; phase++) begin
      for (int index = 0; index < (phase ? 12 : REPLAY_FRAMES); index++) queue_on(0, new_frame(0, 1 + index % 2));
      waited = 0;
      while ((host_peer.queued(0) != 0 || host_peer.unacknowledged() != 0) && waited < 600) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 600) fail($sformatf("%s: frames not acknowledged", label));
      wait_cycles(40);
    end
    set_ready_hold(1, 0);
    drain(3000, label);
    if (scoreboard(0).delivered[0] != delivered + REPLAY_FRAMES + 12)
      fail($sformatf("%s: %0d of %0d delivered", label, scoreboard(0).delivered[0] - delivered, REPLAY_FRAMES + 12));
  endtask

  // A NAC into three unacknowledged frames starts one replay that resends all three, and REPLAYS
  // goes up by exactly one.
  task automatic check_replay_counted_once(int side);
    logic [15:0] timeout;
    logic [15:0] value;
    int accepted;
    int replayed;
    int waited;
    string label;
    label = $sformatf("%s replay of three frames", side_name(side));
    drain(3000, $sformatf("before the %s", label));
    read_register(REG_REPLAY_TIMEOUT, timeout);
    ring.write(REG_REPLAY_TIMEOUT, 16'h0400);
    ring.write(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_REPLAYS), 16'h0000);
    set_withhold(side, 1);
    accepted = accepted_total(side, 0);
    replayed = side ? emu_peer.far_replayed_frames : host_peer.far_replayed_frames;
    for (int index = 0; index < 3; index++) queue_on(1 - side, new_frame(0, 40));
    waited = 0;
    while (accepted_total(side, 0) < accepted + 3 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (side == 0) host_peer.force_nac = 1;
    else emu_peer.force_nac = 1;
    waited = 0;
    while ((side ? emu_peer.far_replayed_frames : host_peer.far_replayed_frames) < replayed + 3 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 400) fail($sformatf("%s: frames not resent", label));
    set_withhold(side, 0);
    drain(3000, label);
    read_register(8'((side ? REG_EMU_COUNTERS : REG_HOST_COUNTERS) + CNT_REPLAYS), value);
    if (value != 1) fail($sformatf("%s: %s_REPLAYS reads %0d, expected 1", label, side_name(side), value));
    ring.write(REG_REPLAY_TIMEOUT, timeout);
  endtask

  // test selection
  initial begin
    real watchdog_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($test$plusargs("trace")) begin
      host_peer.trace = 1;
      emu_peer.trace = 1;
      ring.trace = 1;
    end
    random = new(seed);
    host_peer.random = new(32'(seed) * 32'd7919 + 32'd1);
    emu_peer.random = new(32'(seed) * 32'd104729 + 32'd2);
    core_rst_n = (test_name == "resets");
    ring_rst_n = (test_name == "resets");
    tap_trst_n = (test_name == "resets");
    link_rst_n = 0;
    watchdog_ns = (test_name == "mbist") ? 12_000_000.0 : 600_000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none
    note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    case (test_name)
      "full_load":    test_full_load();
      "sustained":    test_sustained();
      "ack_latency":  test_ack_latency();
      "partial_load": test_partial_load();
      "idle":         test_idle();
      "errors":       test_errors();
      "credits":      test_credits();
      "power_mode":   test_power_mode();
      "ring":         test_ring();
      "resets":       test_resets();
      "mbist":        test_mbist();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (scoreboard(0).mismatches + scoreboard(1).mismatches != 0) fail("payload mismatches");
    if (ring.packets.size() != 0)
      fail($sformatf("%0d unexpected packets on the ring, first %h %h %h", ring.packets.size(),
                     ring.packets[0].word0, ring.packets[0].word1, ring.packets[0].word2));
    finish_run();
  end

endmodule
