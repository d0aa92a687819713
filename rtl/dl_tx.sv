// Data link transmitter of one side
//
// The fetch stage picks the next data frame at each frame boundary of the read stream (a
// replay first, then a new TC1 frame, then a new TC0 frame), takes its credits and sequence
// number there, and reads its payload words from the frame buffer or the replay buffer into
// a prefetch FIFO. New frames are copied into the replay buffer on the way. The framer then
// wraps the words into frames, inserts AFC and NAC frames and packs the symbols into words.
// A NAC or a replay timer expiry turns every prefetched frame not yet started into a stale
// one. Stale frames are dropped from the FIFOs and the replay, which is fetched behind them,
// sends every unacknowledged frame, the dropped new frames included, in replay order.
//
// The framer runs on clk and the frame path in front of it on clk_fetch, from two root gates, so
// that a side which only sends acknowledgments keeps its frame path stopped.
module dl_tx #(
  parameter int REPLAY_FRAMES = 12
) (
  input  logic         clk,
  output logic         clk_en,
  input  logic         clk_fetch,
  output logic         fetch_clk_en,
  input  logic         rst_n,

  // link output
  output logic         tx_valid,
  output logic [63:0]  tx_symbol,
  output logic [3:0]   tx_control,
  input  logic         tx_ready,

  // frame buffer read
  input  logic [1:0]   fb_commit,
  output logic [1:0]   fb_rd_en,
  output logic [17:0]  fb_rd_addr,
  input  logic [63:0]  fb_rd_data_tc0,
  input  logic [63:0]  fb_rd_data_tc1,
  output logic [13:0]  fb_bnd_rd_slot,
  input  logic [5:0]   fb_bnd_rd_entry_tc0,
  input  logic [5:0]   fb_bnd_rd_entry_tc1,
  output logic [1:0]   fb_rd_clk_en,
  output logic [1:0]   credit_return,

  // replay buffer
  output logic [1:0]   rb_en,
  output logic [1:0]   rb_we,
  output logic [17:0]  rb_addr,
  output logic [127:0] rb_wdata,
  input  logic [63:0]  rb_rdata_tc0,
  input  logic [63:0]  rb_rdata_tc1,
  output logic [1:0]   rb_clk_en,

  // ACTs
  input  logic [1:0]   afc_pending,
  input  logic [1:0]   afc_due,
  input  logic [1:0]   afc_urgent,
  input  logic [4:0]   afc_fsn_tc0,
  input  logic [4:0]   afc_fsn_tc1,
  input  logic [10:0]  afc_credit_tc0,
  input  logic [10:0]  afc_credit_tc1,
  output logic [1:0]   afc_sent,
  input  logic [11:0]  credit_avail_tc0,
  input  logic [11:0]  credit_avail_tc1,
  output logic [1:0]   frame_start,
  output logic [3:0]   frame_credits,
  input  logic [1:0]   peer_ack_valid,
  input  logic [4:0]   peer_ack_fsn_tc0,
  input  logic [4:0]   peer_ack_fsn_tc1,
  output logic [1:0]   outstanding,
  input  logic [1:0]   replay_req,

  // local receiver
  input  logic         nac_request,
  input  logic         nac_received,

  // power mode
  input  logic         pm_drain,
  output logic         pm_drained,
  input  logic         link_hibernated,

  // events
  output logic         ev_tx_frame,
  output logic         ev_nac_sent,
  output logic         ev_replay
);

  localparam int WORD_FIFO_DEPTH = 8;
  localparam int DESC_FIFO_DEPTH = 8;

  // boundary scan per class
  logic [1:0] scan_valid;
  logic [3:0] scan_credits [2];
  logic [5:0] scan_words [2];
  logic [1:0] scan_last_symbols [2];
  logic [1:0] scan_odd;
  logic [1:0] scan_pop;
  logic [1:0] scan_busy;
  logic [1:0] scan_lookup;
  logic [1:0] scan_pending;

  // replay tables
  logic [4:0] table_next_fsn [2];
  logic [8:0] table_alloc_base [2];
  logic [1:0] table_full;
  logic [1:0] table_empty;
  logic [1:0] table_alloc;
  logic [7:0] table_alloc_symbols [2];
  logic [1:0] table_replay_step;
  logic [1:0] table_replay_left;
  logic [4:0] table_replay_fsn [2];
  logic [7:0] table_replay_symbols [2];
  logic [1:0] table_replay_odd;
  logic [8:0] table_replay_base [2];
  logic       replay_load;

  // fetch state
  logic       fetch_active;
  logic       fetch_tc;
  logic       fetch_replay;
  logic [5:0] fetch_words_left;
  logic [1:0] fetch_last_symbols;
  logic [8:0] fetch_rb_addr;
  logic [8:0] read_pointer [2];
  logic       replay_pending;
  logic       replay_active;

  // read pipeline, stage 3 holds the word arriving from the buffers
  logic       stage_valid [1:3];
  logic       stage_tc [1:3];
  logic       stage_replay [1:3];
  logic [8:0] stage_rb_addr [1:3];
  logic [1:0] stage_symbols [1:3];

  logic [8:0] fb_rd_addr_q [2];
  logic [8:0] rb_addr_q [2];
  logic [63:0] rb_wdata_q [2];

  logic [7:0] frames_waiting [2];
  logic [7:0] marked [2];
  logic       pm_drain_q;
  logic       drained;

  // fetch decision
  logic [3:0] word_count;
  logic [3:0] desc_count;
  logic       word_room;
  logic       rb_conflict;
  logic       issue;
  logic       last_issue;
  logic       start_ok;
  logic       replay_restart;
  logic       replay_go;
  logic       replay_tc;
  logic [1:0] drain_ok;
  logic [1:0] new_ok;
  logic       tc1_coming;
  logic       new_go;
  logic       new_tc;
  logic [4:0] credits_needed [2];
  logic [1:0] credit_ok;
  logic       start_tc;
  logic [5:0] start_words;
  logic [1:0] start_last_symbols;
  logic       start_odd;
  logic [4:0] start_fsn;
  logic [8:0] start_rb_addr;
  logic [7:0] replay_symbols;

  logic [63:0] arriving_word;
  logic [63:0] aligned_word;
  logic [15:0] arriving_crc;
  logic [15:0] desc_push_data;
  logic [15:0] desc_head;
  logic        desc_head_valid;
  logic [79:0] word_head;
  logic        word_head_valid;
  logic        desc_pop;
  logic        word_pop;
  logic        framer_desc_pop;
  logic        framer_word_pop;
  logic        framer_in_frame;
  logic        framer_idle;
  logic        framer_busy;
  logic        framer_ev_tx_frame;

  // prefetched frames overtaken by a replay request
  logic        replay_request;
  logic [3:0]  stale_count;
  logic [3:0]  stale_next;
  logic        desc_stale;
  logic [5:0]  drop_words;
  logic        drop_word;
  logic        drop_last;
  logic        ev_drop_new;

  // boundary scan
  dl_tx_scan u_scan_tc0 (
    .clk                (clk_fetch),
    .rst_n              (rst_n),
    .commit             (fb_commit[0]),
    .bnd_rd_slot        (fb_bnd_rd_slot[6:0]),
    .bnd_rd_entry       (fb_bnd_rd_entry_tc0),
    .pop                (scan_pop[0]),
    .frame_valid        (scan_valid[0]),
    .frame_credits      (scan_credits[0]),
    .frame_words        (scan_words[0]),
    .frame_last_symbols (scan_last_symbols[0]),
    .frame_odd          (scan_odd[0]),
    .pending            (scan_pending[0]),
    .lookup             (scan_lookup[0]),
    .busy               (scan_busy[0])
  );

  dl_tx_scan u_scan_tc1 (
    .clk                (clk_fetch),
    .rst_n              (rst_n),
    .commit             (fb_commit[1]),
    .bnd_rd_slot        (fb_bnd_rd_slot[13:7]),
    .bnd_rd_entry       (fb_bnd_rd_entry_tc1),
    .pop                (scan_pop[1]),
    .frame_valid        (scan_valid[1]),
    .frame_credits      (scan_credits[1]),
    .frame_words        (scan_words[1]),
    .frame_last_symbols (scan_last_symbols[1]),
    .frame_odd          (scan_odd[1]),
    .pending            (scan_pending[1]),
    .lookup             (scan_lookup[1]),
    .busy               (scan_busy[1])
  );

  // replay tables
  dl_tx_table #(
    .REPLAY_FRAMES (REPLAY_FRAMES)
  ) u_table_tc0 (
    .clk            (clk_fetch),
    .rst_n          (rst_n),
    .alloc          (table_alloc[0]),
    .alloc_symbols  (table_alloc_symbols[0]),
    .alloc_odd      (scan_odd[0]),
    .next_fsn       (table_next_fsn[0]),
    .alloc_base     (table_alloc_base[0]),
    .full           (table_full[0]),
    .ack_valid      (peer_ack_valid[0]),
    .ack_fsn        (peer_ack_fsn_tc0),
    .replay_load    (replay_load),
    .replay_step    (table_replay_step[0]),
    .replay_left    (table_replay_left[0]),
    .replay_fsn     (table_replay_fsn[0]),
    .replay_symbols (table_replay_symbols[0]),
    .replay_odd     (table_replay_odd[0]),
    .replay_base    (table_replay_base[0]),
    .outstanding    (outstanding[0]),
    .empty          (table_empty[0])
  );

  dl_tx_table #(
    .REPLAY_FRAMES (REPLAY_FRAMES)
  ) u_table_tc1 (
    .clk            (clk_fetch),
    .rst_n          (rst_n),
    .alloc          (table_alloc[1]),
    .alloc_symbols  (table_alloc_symbols[1]),
    .alloc_odd      (scan_odd[1]),
    .next_fsn       (table_next_fsn[1]),
    .alloc_base     (table_alloc_base[1]),
    .full           (table_full[1]),
    .ack_valid      (peer_ack_valid[1]),
    .ack_fsn        (peer_ack_fsn_tc1),
    .replay_load    (replay_load),
    .replay_step    (table_replay_step[1]),
    .replay_left    (table_replay_left[1]),
    .replay_fsn     (table_replay_fsn[1]),
    .replay_symbols (table_replay_symbols[1]),
    .replay_odd     (table_replay_odd[1]),
    .replay_base    (table_replay_base[1]),
    .outstanding    (outstanding[1]),
    .empty          (table_empty[1])
  );

  // read issue for the current frame
  assign word_room   = ({1'b0, word_count} + 5'(stage_valid[1]) + 5'(stage_valid[2]) + 5'(stage_valid[3])) <
                       5'(WORD_FIFO_DEPTH);
  // A replay read waits for every new word of its class still in flight to be written,
  // because the replay may start with a frame whose words are still arriving.
  always_comb begin
    rb_conflict = 1'b0;
    for (int s = 1; s <= 3; s++) begin
      if (fetch_replay && stage_valid[s] && !stage_replay[s] && (stage_tc[s] == fetch_tc)) begin
        rb_conflict = 1'b1;
      end
    end
  end
  assign issue       = fetch_active && word_room && !rb_conflict;
  assign last_issue  = issue && (fetch_words_left == 6'd1);

  // next frame choice
  assign start_ok       = (!fetch_active || last_issue) && (desc_count < 4'(DESC_FIFO_DEPTH)) && !link_hibernated;
  assign replay_restart = start_ok && replay_pending;
  assign replay_load    = replay_restart;
  assign replay_go      = start_ok && !replay_pending && replay_active && (table_replay_left != 2'b00);
  assign replay_tc      = table_replay_left[1];

  // the ACT sees last cycle's frame_start only from the next cycle on
  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      credits_needed[tc] = {1'b0, scan_credits[tc]} + ((frame_start[tc]) ? {1'b0, frame_credits} : 5'd0);
    end
  end

  assign credit_ok[0] = (credit_avail_tc0 >= {7'd0, credits_needed[0]});
  assign credit_ok[1] = (credit_avail_tc1 >= {7'd0, credits_needed[1]});

  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      drain_ok[tc] = !pm_drain_q || (marked[tc] != 8'd0);
      new_ok[tc]   = scan_valid[tc] && credit_ok[tc] && !table_full[tc] && drain_ok[tc];
    end
  end

  // A TC0 frame waits while a committed TC1 frame is still being scanned and could go.
  assign tc1_coming = scan_pending[1] && !scan_valid[1] && !table_full[1] && drain_ok[1];

  assign new_go = start_ok && !replay_pending && !(replay_active && table_replay_left != 2'b00) &&
                  (new_ok[1] || (new_ok[0] && !tc1_coming));
  assign new_tc = new_ok[1];

  assign scan_pop[0]    = new_go && !new_tc;
  assign scan_pop[1]    = new_go && new_tc;
  assign table_alloc    = scan_pop;
  assign table_replay_step[0] = replay_go && !replay_tc;
  assign table_replay_step[1] = replay_go && replay_tc;

  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      table_alloc_symbols[tc] = {scan_words[tc] - 6'd1, 2'b00} + {6'd0, scan_last_symbols[tc]} + 8'd1;
    end
  end

  assign replay_symbols = table_replay_symbols[replay_tc];

  always_comb begin
    if (replay_go) begin
      start_words        = 6'((replay_symbols + 8'd3) >> 2);
      start_last_symbols = replay_symbols[1:0] - 2'd1;
      start_odd          = table_replay_odd[replay_tc];
      start_fsn          = table_replay_fsn[replay_tc];
      start_rb_addr      = table_replay_base[replay_tc];
    end else begin
      start_words        = scan_words[new_tc];
      start_last_symbols = scan_last_symbols[new_tc];
      start_odd          = scan_odd[new_tc];
      start_fsn          = table_next_fsn[new_tc];
      start_rb_addr      = table_alloc_base[new_tc];
    end
  end

  // fetch sequencer
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active       <= 1'b0;
      fetch_tc           <= 1'b0;
      fetch_replay       <= 1'b0;
      fetch_words_left   <= '0;
      fetch_last_symbols <= '0;
      fetch_rb_addr      <= '0;
      read_pointer[0]    <= '0;
      read_pointer[1]    <= '0;
      replay_pending     <= 1'b0;
      replay_active      <= 1'b0;
      frame_start        <= '0;
      frame_credits      <= '0;
      credit_return      <= '0;
      fb_rd_en           <= '0;
      fb_rd_addr_q[0]    <= '0;
      fb_rd_addr_q[1]    <= '0;
      ev_replay          <= 1'b0;
    end else begin
      replay_pending <= (replay_pending && !replay_restart) || replay_request;
      ev_replay      <= replay_restart && (table_empty != 2'b11);

      if (replay_restart) begin
        replay_active <= 1'b1;
      end else if (replay_active && table_replay_left == 2'b00) begin
        replay_active <= 1'b0;
      end

      // word read
      fb_rd_en      <= '0;
      credit_return <= '0;
      if (issue) begin
        fetch_words_left <= fetch_words_left - 6'd1;
        fetch_rb_addr    <= fetch_rb_addr + 9'd1;
        if (last_issue) begin
          fetch_active <= 1'b0;
        end
        if (!fetch_replay) begin
          fb_rd_en[fetch_tc]      <= 1'b1;
          fb_rd_addr_q[fetch_tc]  <= read_pointer[fetch_tc];
          credit_return[fetch_tc] <= (read_pointer[fetch_tc][1:0] == 2'd3) || last_issue;
          if (last_issue) begin
            read_pointer[fetch_tc] <= (read_pointer[fetch_tc] | 9'd3) + 9'd1;
          end else begin
            read_pointer[fetch_tc] <= read_pointer[fetch_tc] + 9'd1;
          end
        end
      end

      // frame start
      frame_start <= scan_pop;
      if (new_go) begin
        frame_credits <= scan_credits[new_tc];
      end
      if (replay_go || new_go) begin
        fetch_active       <= 1'b1;
        fetch_tc           <= start_tc;
        fetch_replay       <= replay_go;
        fetch_words_left   <= start_words;
        fetch_last_symbols <= start_last_symbols;
        fetch_rb_addr      <= start_rb_addr;
      end
    end
  end

  assign fb_rd_addr = {fb_rd_addr_q[1], fb_rd_addr_q[0]};

  // read pipeline
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid[s]   <= 1'b0;
        stage_tc[s]      <= 1'b0;
        stage_replay[s]  <= 1'b0;
        stage_rb_addr[s] <= '0;
        stage_symbols[s] <= '0;
      end
    end else begin
      stage_valid[1]   <= issue;
      stage_tc[1]      <= fetch_tc;
      stage_replay[1]  <= fetch_replay;
      stage_rb_addr[1] <= fetch_rb_addr;
      stage_symbols[1] <= last_issue ? fetch_last_symbols : 2'd3;
      for (int s = 2; s <= 3; s++) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_tc[s]      <= stage_tc[s-1];
        stage_replay[s]  <= stage_replay[s-1];
        stage_rb_addr[s] <= stage_rb_addr[s-1];
        stage_symbols[s] <= stage_symbols[s-1];
      end
    end
  end

  always_comb begin
    case ({stage_replay[3], stage_tc[3]})
      2'b00:   arriving_word = fb_rd_data_tc0;
      2'b01:   arriving_word = fb_rd_data_tc1;
      2'b10:   arriving_word = rb_rdata_tc0;
      default: arriving_word = rb_rdata_tc1;
    endcase
  end

  // payload share of the frame CRC, so that the framer only has to advance its register.
  // A short last word is moved to the upper lanes behind zero symbols, which leave a
  // zero CRC register unchanged, so that one balanced XOR tree per bit serves every length.
  function automatic logic [1023:0] word_masks();
    logic [1023:0] masks;
    logic [63:0]   unit;
    logic [15:0]   column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      unit   = 64'(1) << i;
      column = '0;
      for (int lane = 0; lane < 4; lane++) begin
        column = dla_pkg::crc16_symbol(column, unit[16*lane +: 16]);
      end
      for (int j = 0; j < 16; j++) begin
        masks[64*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [1023:0] WORD_MASKS = word_masks();

  always_comb begin
    case (stage_symbols[3])
      2'd0:    aligned_word = {arriving_word[15:0], 48'd0};
      2'd1:    aligned_word = {arriving_word[31:0], 32'd0};
      2'd2:    aligned_word = {arriving_word[47:0], 16'd0};
      default: aligned_word = arriving_word;
    endcase
    for (int j = 0; j < 16; j++) begin
      arriving_crc[j] = ^(aligned_word & WORD_MASKS[64*j +: 64]);
    end
  end

  // replay buffer port, the write of an arriving new word or a replay read
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      rb_en        <= '0;
      rb_we        <= '0;
      rb_addr_q[0] <= '0;
      rb_addr_q[1] <= '0;
    end else begin
      for (int tc = 0; tc < 2; tc++) begin
        if (stage_valid[3] && !stage_replay[3] && stage_tc[3] == 1'(tc)) begin
          rb_en[tc]     <= 1'b1;
          rb_we[tc]     <= 1'b1;
          rb_addr_q[tc] <= stage_rb_addr[3];
        end else if (issue && fetch_replay && fetch_tc == 1'(tc)) begin
          rb_en[tc]     <= 1'b1;
          rb_we[tc]     <= 1'b0;
          rb_addr_q[tc] <= fetch_rb_addr;
        end else begin
          rb_en[tc] <= 1'b0;
          rb_we[tc] <= 1'b0;
        end
      end
    end
  end

  // write data is guarded by rb_we
  always_ff @(posedge clk_fetch) begin
    for (int tc = 0; tc < 2; tc++) begin
      if (stage_valid[3] && !stage_replay[3] && stage_tc[3] == 1'(tc)) begin
        rb_wdata_q[tc] <= (tc == 0) ? fb_rd_data_tc0 : fb_rd_data_tc1;
      end
    end
  end

  assign rb_addr  = {rb_addr_q[1], rb_addr_q[0]};
  assign rb_wdata = {rb_wdata_q[1], rb_wdata_q[0]};

  // buffer clock enables, the access cycle and for a read the capture cycle after it
  logic [1:0] fb_capture;
  logic [1:0] rb_capture;

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      fb_capture <= '0;
      rb_capture <= '0;
    end else begin
      fb_capture <= fb_rd_en;
      rb_capture <= rb_en & ~rb_we;
    end
  end

  assign fb_rd_clk_en = fb_rd_en | fb_capture | scan_lookup;
  assign rb_clk_en    = rb_en | rb_capture;

  // prefetch queues
  assign start_tc       = replay_go ? replay_tc : new_tc;
  assign desc_push_data = {start_tc, replay_go, start_fsn, start_words, start_last_symbols, start_odd};

  dl_tx_fifo #(
    .WIDTH (16),
    .DEPTH (DESC_FIFO_DEPTH)
  ) u_desc_fifo (
    .clk        (clk_fetch),
    .rst_n      (rst_n),
    .push       (replay_go || new_go),
    .push_data  (desc_push_data),
    .pop        (desc_pop),
    .head       (desc_head),
    .head_valid (desc_head_valid),
    .count      (desc_count)
  );

  dl_tx_fifo #(
    .WIDTH (80),
    .DEPTH (WORD_FIFO_DEPTH)
  ) u_word_fifo (
    .clk        (clk_fetch),
    .rst_n      (rst_n),
    .push       (stage_valid[3]),
    .push_data  ({arriving_crc, arriving_word}),
    .pop        (word_pop),
    .head       (word_head),
    .head_valid (word_head_valid),
    .count      (word_count)
  );

  // stale prefetch, the frames queued when a replay is requested go nowhere but into the replay
  assign replay_request = nac_received || (replay_req != 2'b00);
  assign drop_word      = desc_stale && !framer_in_frame && word_head_valid;
  assign drop_last      = drop_word && (drop_words == desc_head[8:3] - 6'd1);
  assign desc_pop       = framer_desc_pop || drop_last;
  assign word_pop       = framer_word_pop || drop_word;

  always_comb begin
    if (replay_request) begin
      stale_next = desc_count + 4'(replay_go || new_go) - 4'(desc_pop);
    end else begin
      stale_next = stale_count - 4'(drop_last);
    end
  end

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      stale_count <= '0;
      desc_stale  <= 1'b0;
      drop_words  <= '0;
      ev_drop_new <= 1'b0;
    end else begin
      stale_count <= stale_next;
      desc_stale  <= (stale_next != 4'd0);
      ev_drop_new <= drop_last && !desc_head[14];
      if (drop_last) begin
        drop_words <= '0;
      end else if (drop_word) begin
        drop_words <= drop_words + 6'd1;
      end
    end
  end

  // a dropped new frame goes out in the replay, so it is counted here
  assign ev_tx_frame = framer_ev_tx_frame || ev_drop_new;

  // framer and packer
  dl_tx_framer u_framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_head_valid && !desc_stale),
    .desc_tc           (desc_head[15]),
    .desc_replay       (desc_head[14]),
    .desc_fsn          (desc_head[13:9]),
    .desc_words        (desc_head[8:3]),
    .desc_last_symbols (desc_head[2:1]),
    .desc_odd          (desc_head[0]),
    .desc_pop          (framer_desc_pop),
    .word_valid        (word_head_valid),
    .word_data         (word_head[63:0]),
    .word_crc          (word_head[79:64]),
    .word_pop          (framer_word_pop),
    .afc_pending       (afc_pending),
    .afc_due           (afc_due),
    .afc_urgent        (afc_urgent),
    .afc_fsn_tc0       (afc_fsn_tc0),
    .afc_fsn_tc1       (afc_fsn_tc1),
    .afc_credit_tc0    (afc_credit_tc0),
    .afc_credit_tc1    (afc_credit_tc1),
    .afc_sent          (afc_sent),
    .nac_request       (nac_request),
    .link_hibernated   (link_hibernated),
    .tx_valid          (tx_valid),
    .tx_symbol         (tx_symbol),
    .tx_control        (tx_control),
    .tx_ready          (tx_ready),
    .ev_tx_frame       (framer_ev_tx_frame),
    .ev_nac_sent       (ev_nac_sent),
    .in_frame          (framer_in_frame),
    .frame_idle        (framer_idle),
    .busy              (framer_busy)
  );

  assign drained = pm_drain_q && marked[0] == 8'd0 && marked[1] == 8'd0 && table_empty == 2'b11 &&
                   !replay_pending && !replay_active && !fetch_active && desc_count == 4'd0 && framer_idle;

  // power mode drain, frames committed before the request are marked and must go first
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      pm_drain_q        <= 1'b0;
      pm_drained        <= 1'b0;
      frames_waiting[0] <= '0;
      frames_waiting[1] <= '0;
      marked[0]         <= '0;
      marked[1]         <= '0;
    end else begin
      pm_drain_q <= pm_drain;
      pm_drained <= drained;
      for (int tc = 0; tc < 2; tc++) begin
        frames_waiting[tc] <= frames_waiting[tc] + 8'(fb_commit[tc]) - 8'(scan_pop[tc]);
        if (pm_drain && !pm_drain_q) begin
          marked[tc] <= frames_waiting[tc] + 8'(fb_commit[tc]) - 8'(scan_pop[tc]);
        end else if (scan_pop[tc] && marked[tc] != 8'd0) begin
          marked[tc] <= marked[tc] - 8'd1;
        end
      end
    end
  end

  // root clock enables
  // The wide OR of the frame path's state would miss the gate's setup check, so it goes through a
  // busy flop on the gate's own clock, and the framer registers its busy flag likewise. An edge with
  // the busy term low changes no valid bit or state, so the flop is low whenever its gate is
  // closed. The events that start work come from other units and go to the gates directly, so a
  // gate opens in the cycle of its event.
  logic fetch_busy;
  logic send_start;
  logic fetch_start;

  assign send_start  = (afc_pending != 2'b00) || nac_request || desc_head_valid;
  assign fetch_start = (fb_commit != 2'b00) || nac_received || (replay_req != 2'b00) ||
                       (peer_ack_valid != 2'b00) || (pm_drain != pm_drain_q);

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n)
      fetch_busy <= 1'b0;
    else
      fetch_busy <= fetch_start || (scan_busy != 2'b00) ||
                    (frames_waiting[0] != 8'd0) || (frames_waiting[1] != 8'd0) ||
                    replay_pending || replay_active || (table_empty != 2'b11) || (outstanding != 2'b00) ||
                    fetch_active || stage_valid[1] || stage_valid[2] || stage_valid[3] ||
                    (word_count != 4'd0) || (desc_count != 4'd0) || desc_stale ||
                    (fb_rd_en != 2'b00) || (fb_capture != 2'b00) || (rb_en != 2'b00) || (rb_capture != 2'b00) ||
                    (credit_return != 2'b00) || (frame_start != 2'b00) || ev_replay || ev_drop_new ||
                    (pm_drain_q != pm_drained);
  end

  assign clk_en       = framer_busy || send_start;
  assign fetch_clk_en = fetch_busy || fetch_start;

endmodule
