// Data link transmitter of one side
//
// The fetch stage picks the next data frame at each frame boundary of the read stream (a
// replay first, then a new TC1 frame, then a new TC0 frame), takes its credits and sequence
// number there, and reads its payload words into a prefetch FIFO, copying new frames into the
// replay buffer on the way. The framer then wraps the words into frames, inserts AFC and NAC
// frames and packs the symbols into words. On a NAC or a replay timer expiry we cut the
// prefetched frames not yet started, resend the frames already started, TC1 first, and send
// the cut ones after them as new frames.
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
  input  logic         pm_request,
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
  logic [1:0] table_start;
  logic [1:0] table_walk_step;
  logic [1:0] table_walk_replay;
  logic [1:0] table_walk_unsent;
  logic [1:0] table_walk_last;
  logic [4:0] table_walk_fsn [2];
  logic [7:0] table_walk_symbols [2];
  logic [1:0] table_walk_odd;
  logic [8:0] table_walk_base [2];
  logic [1:0] table_sent_any;

  // fetch state
  logic       fetch_active;
  logic       fetch_tc;
  logic       fetch_from_rb;
  logic       fetch_has_fb;
  logic [5:0] fetch_rb_left;
  logic [5:0] fetch_words_left;
  logic [1:0] fetch_last_symbols;
  logic [8:0] fetch_rb_addr;
  logic [8:0] read_pointer [2];

  // a new frame whose frame buffer read was cut off, with the words still to read there
  logic [1:0] partial_valid;
  logic [5:0] partial_left [2];

  // read pipeline, stage 3 holds the word arriving from the buffers
  logic       stage_valid [1:3];
  logic       stage_kept [1:3];
  logic       stage_tc [1:3];
  logic       stage_from_rb [1:3];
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
  logic       replay_any;
  logic       replay_go;
  logic       replay_tc;
  logic [1:0] drain_ok;
  logic [1:0] scan_ok;
  logic [1:0] new_ok;
  logic       tc1_coming;
  logic       new_go;
  logic       new_tc;
  logic       walk_go;
  logic       walk_tc;
  logic [4:0] credits_needed [2];
  logic [1:0] credit_ok;
  logic [5:0] class_words [2];
  logic [5:0] class_fb_words [2];
  logic [5:0] class_rb_words [2];
  logic [1:0] class_last_symbols [2];
  logic [1:0] class_odd;
  logic [4:0] class_fsn [2];
  logic [8:0] class_rb_addr [2];
  logic       start_tc;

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

  // replay request and the cut of the prefetched frames
  logic        replay_request;
  logic        replay_effective;
  logic        started_since;
  logic        replay_uncounted;
  logic        restart;
  logic        cut;
  logic [5:0]  frame_words_left;
  logic        word_push;
  logic [4:0]  queued_words;
  logic [3:0]  kept_words;
  logic [5:0]  pass_words;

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
    .start          (table_start[0]),
    .rewind         (restart),
    .walk_step      (table_walk_step[0]),
    .walk_replay    (table_walk_replay[0]),
    .walk_unsent    (table_walk_unsent[0]),
    .walk_last      (table_walk_last[0]),
    .walk_fsn       (table_walk_fsn[0]),
    .walk_symbols   (table_walk_symbols[0]),
    .walk_odd       (table_walk_odd[0]),
    .walk_base      (table_walk_base[0]),
    .outstanding    (outstanding[0]),
    .sent_any       (table_sent_any[0]),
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
    .start          (table_start[1]),
    .rewind         (restart),
    .walk_step      (table_walk_step[1]),
    .walk_replay    (table_walk_replay[1]),
    .walk_unsent    (table_walk_unsent[1]),
    .walk_last      (table_walk_last[1]),
    .walk_fsn       (table_walk_fsn[1]),
    .walk_symbols   (table_walk_symbols[1]),
    .walk_odd       (table_walk_odd[1]),
    .walk_base      (table_walk_base[1]),
    .outstanding    (outstanding[1]),
    .sent_any       (table_sent_any[1]),
    .empty          (table_empty[1])
  );

  // read issue for the current frame
  assign word_room   = ({1'b0, word_count} + 5'(stage_valid[1]) + 5'(stage_valid[2]) + 5'(stage_valid[3])) <
                       5'(WORD_FIFO_DEPTH);
  // A replay buffer read waits for every new word of its class still in flight to be written,
  // because the frame it reads may be one whose words are still arriving.
  always_comb begin
    rb_conflict = 1'b0;
    for (int s = 1; s <= 3; s++) begin
      if (fetch_from_rb && stage_valid[s] && !stage_from_rb[s] && (stage_tc[s] == fetch_tc)) begin
        rb_conflict = 1'b1;
      end
    end
  end
  assign issue       = fetch_active && word_room && !rb_conflict && !cut;
  assign last_issue  = issue && (fetch_words_left == 6'd1);

  // next frame choice
  // No data frame or replay starts under a raised power-mode request. Towards a hibernated side the
  // request can rise before its marked frames have gone, and the side may exit before done.
  assign start_ok   = (!fetch_active || last_issue) && (desc_count < 4'(DESC_FIFO_DEPTH)) && !link_hibernated &&
                      !pm_request && !restart;
  assign replay_any = (table_walk_replay != 2'b00);
  assign replay_go  = start_ok && replay_any;
  assign replay_tc  = table_walk_replay[1];

  // the ACT sees last cycle's frame_start only from the next cycle on
  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      credits_needed[tc] = {1'b0, scan_credits[tc]} + ((frame_start[tc]) ? {1'b0, frame_credits} : 5'd0);
    end
  end

  assign credit_ok[0] = (credit_avail_tc0 >= {7'd0, credits_needed[0]});
  assign credit_ok[1] = (credit_avail_tc1 >= {7'd0, credits_needed[1]});

  // A new frame of a class is a cut one from the replay buffer while the table has one, else
  // the next one in the frame buffer.
  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      drain_ok[tc] = !pm_drain_q || (marked[tc] != 8'd0);
      scan_ok[tc]  = scan_valid[tc] && credit_ok[tc] && !table_full[tc] && drain_ok[tc];
      new_ok[tc]   = table_walk_unsent[tc] || scan_ok[tc];
    end
  end

  // A TC0 frame waits while a committed TC1 frame is still being scanned and could go.
  assign tc1_coming = scan_pending[1] && !scan_valid[1] && !table_full[1] && drain_ok[1];

  assign new_go  = start_ok && !replay_any && (new_ok[1] || (new_ok[0] && !tc1_coming));
  assign new_tc  = new_ok[1];
  assign walk_go = replay_go || (new_go && table_walk_unsent[new_tc]);
  assign walk_tc = replay_any ? replay_tc : new_tc;

  assign scan_pop[0] = new_go && !new_tc && !table_walk_unsent[0];
  assign scan_pop[1] = new_go && new_tc && !table_walk_unsent[1];
  assign table_alloc = scan_pop;
  assign table_walk_step[0] = walk_go && !walk_tc;
  assign table_walk_step[1] = walk_go && walk_tc;

  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      table_alloc_symbols[tc] = {scan_words[tc] - 6'd1, 2'b00} + {6'd0, scan_last_symbols[tc]} + 8'd1;
    end
  end

  // Next frame of each class, ahead of the choice: from the table walk while it has an entry,
  // else from the frame buffer. A cut new frame resumes its frame buffer read if that was cut
  // off. A replay never does, because its frame may have ended its read in this cycle.
  always_comb begin
    for (int tc = 0; tc < 2; tc++) begin
      if (table_walk_replay[tc] || table_walk_unsent[tc]) begin
        class_words[tc]        = 6'((table_walk_symbols[tc] + 8'd3) >> 2);
        class_last_symbols[tc] = table_walk_symbols[tc][1:0] - 2'd1;
        class_odd[tc]          = table_walk_odd[tc];
        class_fsn[tc]          = table_walk_fsn[tc];
        class_rb_addr[tc]      = table_walk_base[tc];
        class_fb_words[tc]     = (table_walk_unsent[tc] && table_walk_last[tc] && partial_valid[tc]) ? partial_left[tc] : 6'd0;
      end else begin
        class_words[tc]        = scan_words[tc];
        class_last_symbols[tc] = scan_last_symbols[tc];
        class_odd[tc]          = scan_odd[tc];
        class_fsn[tc]          = table_next_fsn[tc];
        class_rb_addr[tc]      = table_alloc_base[tc];
        class_fb_words[tc]     = scan_words[tc];
      end
      class_rb_words[tc] = class_words[tc] - class_fb_words[tc];
    end
  end

  // fetch sequencer
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active       <= 1'b0;
      fetch_tc           <= 1'b0;
      fetch_from_rb      <= 1'b0;
      fetch_has_fb       <= 1'b0;
      fetch_rb_left      <= '0;
      fetch_words_left   <= '0;
      fetch_last_symbols <= '0;
      fetch_rb_addr      <= '0;
      read_pointer[0]    <= '0;
      read_pointer[1]    <= '0;
      partial_valid      <= '0;
      partial_left[0]    <= '0;
      partial_left[1]    <= '0;
      frame_start        <= '0;
      frame_credits      <= '0;
      credit_return      <= '0;
      fb_rd_en           <= '0;
      fb_rd_addr_q[0]    <= '0;
      fb_rd_addr_q[1]    <= '0;
    end else begin
      // A cut stops a read for a frame not yet started. A new frame keeps what it has copied
      // into the replay buffer and reads the rest from the frame buffer when it is fetched again.
      if (cut && fetch_active) begin
        fetch_active <= 1'b0;
        if (fetch_has_fb) begin
          partial_valid[fetch_tc] <= 1'b1;
          if (!fetch_from_rb) begin
            partial_left[fetch_tc] <= fetch_words_left;
          end
        end
      end

      // word read
      fb_rd_en      <= '0;
      credit_return <= '0;
      if (issue) begin
        fetch_words_left <= fetch_words_left - 6'd1;
        fetch_rb_addr    <= fetch_rb_addr + 9'd1;
        if (fetch_from_rb) begin
          fetch_rb_left <= fetch_rb_left - 6'd1;
          fetch_from_rb <= (fetch_rb_left != 6'd1);
        end
        if (last_issue) begin
          fetch_active <= 1'b0;
          if (fetch_has_fb) begin
            partial_valid[fetch_tc] <= 1'b0;
          end
        end
        if (!fetch_from_rb) begin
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
        fetch_from_rb      <= (class_rb_words[start_tc] != 6'd0);
        fetch_has_fb       <= (class_fb_words[start_tc] != 6'd0);
        fetch_rb_left      <= class_rb_words[start_tc];
        fetch_words_left   <= class_words[start_tc];
        fetch_last_symbols <= class_last_symbols[start_tc];
        fetch_rb_addr      <= class_rb_addr[start_tc];
      end
    end
  end

  assign fb_rd_addr = {fb_rd_addr_q[1], fb_rd_addr_q[0]};

  // read pipeline
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        stage_valid[s]   <= 1'b0;
        stage_kept[s]    <= 1'b0;
        stage_tc[s]      <= 1'b0;
        stage_from_rb[s] <= 1'b0;
        stage_rb_addr[s] <= '0;
        stage_symbols[s] <= '0;
      end
    end else begin
      stage_valid[1]   <= issue;
      stage_kept[1]    <= 1'b1;
      stage_tc[1]      <= fetch_tc;
      stage_from_rb[1] <= fetch_from_rb;
      stage_rb_addr[1] <= fetch_rb_addr;
      stage_symbols[1] <= last_issue ? fetch_last_symbols : 2'd3;
      for (int s = 2; s <= 3; s++) begin
        stage_valid[s]   <= stage_valid[s-1];
        stage_kept[s]    <= stage_kept[s-1];
        stage_tc[s]      <= stage_tc[s-1];
        stage_from_rb[s] <= stage_from_rb[s-1];
        stage_rb_addr[s] <= stage_rb_addr[s-1];
        stage_symbols[s] <= stage_symbols[s-1];
      end

      // at a cut only the words of the frame in progress go on into the FIFO
      if (cut) begin
        stage_kept[3] <= stage_valid[2] && stage_kept[2] && (pass_words >= 6'd1);
        stage_kept[2] <= stage_valid[1] && stage_kept[1] &&
                         (pass_words >= ((stage_valid[2] && stage_kept[2]) ? 6'd2 : 6'd1));
      end
    end
  end

  always_comb begin
    case ({stage_from_rb[3], stage_tc[3]})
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
        if (stage_valid[3] && !stage_from_rb[3] && stage_tc[3] == 1'(tc)) begin
          rb_en[tc]     <= 1'b1;
          rb_we[tc]     <= 1'b1;
          rb_addr_q[tc] <= stage_rb_addr[3];
        end else if (issue && fetch_from_rb && fetch_tc == 1'(tc)) begin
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
      if (stage_valid[3] && !stage_from_rb[3] && stage_tc[3] == 1'(tc)) begin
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
  assign start_tc       = walk_tc;
  assign desc_push_data = {start_tc, replay_go, class_fsn[start_tc], class_words[start_tc], class_last_symbols[start_tc],
                           class_odd[start_tc]};
  assign word_push      = stage_valid[3] && stage_kept[3];

  dl_tx_fifo #(
    .WIDTH (16),
    .DEPTH (DESC_FIFO_DEPTH)
  ) u_desc_fifo (
    .clk        (clk_fetch),
    .rst_n      (rst_n),
    .push       (replay_go || new_go),
    .push_data  (desc_push_data),
    .pop        (desc_pop),
    .truncate   (cut),
    .keep       ('0),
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
    .push       (word_push),
    .push_data  ({arriving_crc, arriving_word}),
    .pop        (word_pop),
    .truncate   (cut),
    .keep       (kept_words),
    .head       (word_head),
    .head_valid (word_head_valid),
    .count      (word_count)
  );

  assign desc_pop = framer_desc_pop;
  assign word_pop = framer_word_pop;

  // Replay request. The walks go back to the heads in the next cycle, and the prefetched frames
  // are cut if there are any. A request before any frame has started since the last one would
  // resend the frames already on their way, so it is dropped, and a request with no frame sent
  // and unacknowledged finds nothing to resend. A replay is counted when its first frame starts,
  // so one whose frames are all acknowledged before they go out is not.
  assign replay_request   = nac_received || (replay_req != 2'b00);
  assign replay_effective = replay_request && started_since && (table_sent_any != 2'b00);

  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      started_since    <= 1'b0;
      replay_uncounted <= 1'b0;
      restart          <= 1'b0;
      ev_replay        <= 1'b0;
    end else begin
      started_since    <= !replay_effective && (started_since || framer_desc_pop);
      replay_uncounted <= replay_effective || (replay_uncounted && !(framer_desc_pop && desc_head[14]));
      restart          <= replay_effective;
      ev_replay        <= framer_desc_pop && desc_head[14] && replay_uncounted;
    end
  end

  // payload words of the frame in progress still to go to the framer
  always_ff @(posedge clk_fetch or negedge rst_n) begin
    if (!rst_n) begin
      frame_words_left <= '0;
    end else if (framer_desc_pop) begin
      frame_words_left <= desc_head[8:3] - 6'd1;
    end else if (framer_word_pop) begin
      frame_words_left <= frame_words_left - 6'd1;
    end
  end

  // The cut keeps the words of the frame in progress, which come first in the FIFO and the read
  // stages because its read has ended before that of any frame not yet started.
  assign cut          = restart && (desc_count != 4'd0);
  assign queued_words = {1'b0, word_count} + 5'(word_push);
  assign kept_words   = (frame_words_left < 6'(queued_words)) ? frame_words_left[3:0] : queued_words[3:0];
  assign pass_words   = frame_words_left - 6'(kept_words);

  assign table_start[0] = framer_desc_pop && !desc_head[14] && !desc_head[15];
  assign table_start[1] = framer_desc_pop && !desc_head[14] && desc_head[15];

  assign ev_tx_frame = framer_ev_tx_frame;

  // framer and packer
  dl_tx_framer u_framer (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (desc_head_valid && !restart),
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
                   !restart && !fetch_active && desc_count == 4'd0 && framer_idle;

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
                    restart || (table_empty != 2'b11) || (outstanding != 2'b00) ||
                    fetch_active || stage_valid[1] || stage_valid[2] || stage_valid[3] ||
                    (word_count != 4'd0) || (desc_count != 4'd0) ||
                    (fb_rd_en != 2'b00) || (fb_capture != 2'b00) || (rb_en != 2'b00) || (rb_capture != 2'b00) ||
                    (credit_return != 2'b00) || (frame_start != 2'b00) || ev_replay ||
                    (pm_drain_q != pm_drained);
  end

  assign clk_en       = framer_busy || send_start;
  assign fetch_clk_en = fetch_busy || fetch_start;

endmodule
