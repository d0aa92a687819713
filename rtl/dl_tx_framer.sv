// Frame builder and symbol packer of the transmitter
//
// Every cycle we build one chunk of up to seven symbols in frame order: the CRC of the frame
// that just ended, then either an AFC or NAC frame, or SOF or COF with one payload word and
// its EOF. The chunk is appended to a ten-symbol queue and the first four symbols of queue
// and chunk form the next output word, so an idle transmitter puts an AFC chosen in this
// cycle on the output in the next. A short word is padded with FILLER only when its last
// symbol ends a frame. The two-word output buffer is the only logic that sees tx_ready.
module dl_tx_framer (
  input  logic        clk,
  input  logic        rst_n,

  // next frame and payload words
  input  logic        desc_valid,
  input  logic        desc_tc,
  input  logic        desc_replay,
  input  logic [4:0]  desc_fsn,
  input  logic [5:0]  desc_words,
  input  logic [1:0]  desc_last_symbols,
  input  logic        desc_odd,
  output logic        desc_pop,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [15:0] word_crc,
  output logic        word_pop,

  // control frame requests
  input  logic [1:0]  afc_pending,
  input  logic [1:0]  afc_due,
  input  logic [1:0]  afc_urgent,
  input  logic [4:0]  afc_fsn_tc0,
  input  logic [4:0]  afc_fsn_tc1,
  input  logic [10:0] afc_credit_tc0,
  input  logic [10:0] afc_credit_tc1,
  output logic [1:0]  afc_sent,
  input  logic        nac_request,
  input  logic        link_hibernated,

  // link output
  output logic        tx_valid,
  output logic [63:0] tx_symbol,
  output logic [3:0]  tx_control,
  input  logic        tx_ready,

  output logic        ev_tx_frame,
  output logic        ev_nac_sent,
  output logic        in_frame,
  output logic        frame_idle,
  output logic        busy
);

  import dla_pkg::SYM_FILLER;
  import dla_pkg::SYM_SOF;
  import dla_pkg::SYM_EOF_EVEN;
  import dla_pkg::SYM_EOF_ODD;
  import dla_pkg::SYM_COF;
  import dla_pkg::SYM_AFC;
  import dla_pkg::SYM_NAC;
  import dla_pkg::CRC_PRESET;
  import dla_pkg::crc16_symbol;

  localparam int QUEUE_SYMBOLS = 10;
  localparam int BODY_SYMBOLS  = 6;
  localparam logic [16:0] FILLER_SYMBOL = {1'b1, SYM_FILLER, 12'h000};

  // one-hot action
  localparam int ACTIONS         = 6;
  localparam int ACTION_NONE     = 0;
  localparam int ACTION_NAC      = 1;
  localparam int ACTION_AFC      = 2;
  localparam int ACTION_START    = 3;
  localparam int ACTION_CONTINUE = 4;
  localparam int ACTION_CRC      = 5;

  // frame state
  logic        cof_needed;
  logic        crc_pending;
  logic [15:0] crc;
  logic        frame_tc;
  logic [4:0]  frame_fsn;
  logic [5:0]  words_left;
  // words_left == 1, held in a flop to keep the compare off the packing path
  logic        final_word;
  logic [1:0]  frame_last_symbols;
  logic        frame_odd;
  logic        nac_pending;

  // symbol queue and output buffer
  logic [16:0] queue [QUEUE_SYMBOLS];
  logic [3:0]  queue_count;
  logic        tail_boundary;
  logic        spare_valid;
  logic [63:0] spare_symbol;
  logic [3:0]  spare_control;

  // decision
  // The NAC and the AFC of each class go at most once at one insertion point or frame boundary,
  // which ends with the first decision that takes neither, so that a steady source of one cannot
  // hold back the others or the data frame. The flags also keep a class from going again while
  // its ACT still shows the values just sent.
  logic               go;
  logic               point_end;
  logic               nac_served;
  logic [1:0]         afc_served;
  logic               nac_open;
  logic [1:0]         afc_open;
  logic               urgent_any;
  logic               due_any;
  logic               open_any;
  logic               data_ready;
  logic               afc_tc;
  logic [ACTIONS-1:0] action;

  // data frame fields
  logic        start_last;
  logic        continue_last;
  logic [2:0]  start_symbols;
  logic [2:0]  continue_symbols;
  logic        last_word;
  logic [2:0]  word_symbols;
  logic [4:0]  data_fsn;
  logic        data_odd;
  logic [15:0] crc_start;
  logic [15:0] crc_advanced;
  logic [15:0] crc_eof;
  logic [15:0] word_share;
  logic [15:0] crc_next;
  logic [2:0]  shifted_symbols;

  logic [15:0] afc_symbol;
  logic [15:0] afc_data;
  logic [15:0] afc_crc;
  logic [15:0] afc_crc_tc0;
  logic [15:0] afc_crc_tc1;
  logic [15:0] nac_symbol;
  logic [15:0] nac_crc;
  logic [15:0] eof_symbol;
  logic [15:0] start_eof;
  logic [15:0] continue_eof;

  // chunk per action, a CRC symbol of the previous frame goes ahead of any of them
  logic [16:0] nac_body [BODY_SYMBOLS];
  logic [16:0] afc_body [BODY_SYMBOLS];
  logic [16:0] start_body [BODY_SYMBOLS];
  logic [16:0] continue_body [BODY_SYMBOLS];
  logic [16:0] body [BODY_SYMBOLS];
  logic [2:0]  start_length;
  logic [2:0]  continue_length;
  logic [2:0]  action_length [ACTIONS];
  logic [3:0]  action_total [ACTIONS];
  logic [ACTIONS-1:0] action_boundary;
  logic [ACTIONS-1:0] action_emit;
  logic [ACTIONS-1:0] action_pop;
  logic [3:0]  action_count [ACTIONS];
  logic [3:0]  lane_used [ACTIONS];

  logic [3:0]  body_offset;
  logic [16:0] merged [QUEUE_SYMBOLS];
  logic        emit;
  logic        pop_four;
  logic [3:0]  next_count;
  logic [3:0]  lane_valid;
  logic [63:0] word_symbol;
  logic [3:0]  word_control;
  logic        out_pop;

  // CRC register advanced over count zero symbols
  function automatic logic [15:0] crc16_advance(input logic [15:0] start, input int count);
    logic [15:0] state;
    state = start;
    for (int i = 0; i < count; i++) begin
      state = crc16_symbol(state, 16'h0000);
    end
    return state;
  endfunction

  // the same as a matrix, one 16-bit mask per result bit, so that each bit is a balanced XOR tree
  function automatic logic [255:0] advance_masks(input int count);
    logic [255:0] masks;
    logic [15:0]  column;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc16_advance(16'(1 << i), count);
      for (int j = 0; j < 16; j++) begin
        masks[16*j + i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [15:0] apply_masks(input logic [255:0] masks, input logic [15:0] state);
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result[j] = ^(state & masks[16*j +: 16]);
    end
    return result;
  endfunction

  localparam logic [255:0] ADVANCE_1 = advance_masks(1);
  localparam logic [255:0] ADVANCE_2 = advance_masks(2);
  localparam logic [255:0] ADVANCE_3 = advance_masks(3);
  localparam logic [255:0] ADVANCE_4 = advance_masks(4);
  localparam logic [255:0] ADVANCE_5 = advance_masks(5);

  // decision, inside a frame only NAC, urgent AFC or the next word, at a boundary the full order
  assign go         = (queue_count <= 4'd3) && !link_hibernated;
  assign nac_open   = nac_pending && !nac_served;
  assign afc_open   = afc_pending & ~afc_served;
  assign urgent_any = |(afc_urgent & afc_open);
  assign due_any    = |(afc_due & afc_open);
  assign open_any   = |afc_open;
  assign data_ready = desc_valid && word_valid;

  assign action[ACTION_NAC]      = go && nac_open;
  assign action[ACTION_AFC]      = go && !nac_open &&
                                   (urgent_any || (!in_frame && (due_any || (!data_ready && open_any))));
  assign action[ACTION_START]    = go && !in_frame && !nac_open && !urgent_any && !due_any && data_ready;
  assign action[ACTION_CONTINUE] = go && in_frame && !nac_open && !urgent_any && word_valid;
  assign action[ACTION_CRC]      = go && !in_frame && !nac_open && !open_any && !data_ready && crc_pending;
  assign action[ACTION_NONE]     = !(|action[ACTIONS-1:1]);

  assign point_end = go && !action[ACTION_NAC] && !action[ACTION_AFC];

  // TC1 first at each level of the order
  always_comb begin
    if (urgent_any) begin
      afc_tc = afc_urgent[1] && afc_open[1];
    end else if (due_any) begin
      afc_tc = afc_due[1] && afc_open[1];
    end else begin
      afc_tc = afc_open[1];
    end
  end

  assign desc_pop = action[ACTION_START];
  assign word_pop = action[ACTION_START] || action[ACTION_CONTINUE];

  // data frame fields, a frame starts only between frames and continues only inside one
  assign start_last       = (desc_words == 6'd1);
  assign continue_last    = final_word;
  assign start_symbols    = start_last ? {1'b0, desc_last_symbols} + 3'd1 : 3'd4;
  assign continue_symbols = continue_last ? {1'b0, frame_last_symbols} + 3'd1 : 3'd4;

  assign last_word    = in_frame ? continue_last : start_last;
  assign word_symbols = in_frame ? continue_symbols : start_symbols;
  assign data_fsn     = in_frame ? frame_fsn : desc_fsn;
  assign data_odd     = in_frame ? frame_odd : desc_odd;

  assign eof_symbol   = {(data_odd ? SYM_EOF_ODD : SYM_EOF_EVEN), 7'd0, data_fsn};
  assign start_eof    = {(desc_odd ? SYM_EOF_ODD : SYM_EOF_EVEN), 7'd0, desc_fsn};
  assign continue_eof = {(frame_odd ? SYM_EOF_ODD : SYM_EOF_EVEN), 7'd0, frame_fsn};

  // frame CRC: the register or the SOF value advanced over the word and EOF places, plus the
  // payload share computed ahead with the word (moved on past the EOF place for the last
  // word) and the share of the EOF symbol
  assign shifted_symbols = word_symbols + {2'b00, last_word};
  assign crc_start       = crc16_symbol(CRC_PRESET, {SYM_SOF, desc_tc, 11'd0});
  assign crc_eof         = last_word ? crc16_symbol(16'h0000, eof_symbol) : 16'h0000;

  always_comb begin
    if (!in_frame) begin
      crc_advanced = crc16_advance(crc_start, int'(shifted_symbols));
    end else begin
      case (shifted_symbols)
        3'd1:    crc_advanced = apply_masks(ADVANCE_1, crc);
        3'd2:    crc_advanced = apply_masks(ADVANCE_2, crc);
        3'd3:    crc_advanced = apply_masks(ADVANCE_3, crc);
        3'd4:    crc_advanced = apply_masks(ADVANCE_4, crc);
        default: crc_advanced = apply_masks(ADVANCE_5, crc);
      endcase
    end
  end

  assign word_share = last_word ? apply_masks(ADVANCE_1, word_crc) : word_crc;
  assign crc_next   = crc_advanced ^ word_share ^ crc_eof;

  // AFC and NAC frames, the AFC CRC of both classes is formed before the class is known
  assign afc_symbol  = {SYM_AFC, afc_tc, 11'd0};
  assign afc_data    = afc_tc ? {afc_fsn_tc1, afc_credit_tc1} : {afc_fsn_tc0, afc_credit_tc0};
  assign afc_crc_tc0 = ~crc16_symbol(crc16_symbol(CRC_PRESET, {SYM_AFC, 1'b0, 11'd0}),
                                     {afc_fsn_tc0, afc_credit_tc0});
  assign afc_crc_tc1 = ~crc16_symbol(crc16_symbol(CRC_PRESET, {SYM_AFC, 1'b1, 11'd0}),
                                     {afc_fsn_tc1, afc_credit_tc1});
  assign afc_crc     = afc_tc ? afc_crc_tc1 : afc_crc_tc0;
  assign nac_symbol  = {SYM_NAC, 12'd0};
  assign nac_crc     = ~crc16_symbol(CRC_PRESET, nac_symbol);

  // chunk bodies, symbols past a body's length are never read
  always_comb begin
    for (int i = 0; i < BODY_SYMBOLS; i++) begin
      nac_body[i] = FILLER_SYMBOL;
      afc_body[i] = FILLER_SYMBOL;
    end
    nac_body[0] = {1'b1, nac_symbol};
    nac_body[1] = {1'b0, nac_crc};
    afc_body[0] = {1'b1, afc_symbol};
    afc_body[1] = {1'b0, afc_data};
    afc_body[2] = {1'b0, afc_crc};
  end

  always_comb begin
    for (int i = 0; i < BODY_SYMBOLS; i++) begin
      start_body[i] = FILLER_SYMBOL;
    end
    start_body[0] = {1'b1, SYM_SOF, desc_tc, 11'd0};
    for (int i = 0; i < 4; i++) begin
      start_body[1 + i] = {1'b0, word_data[16*i +: 16]};
    end
    if (start_last) begin
      start_body[1 + int'(start_symbols)] = {1'b1, start_eof};
    end
    start_length = 3'd1 + start_symbols + {2'b00, start_last};
  end

  always_comb begin
    int length;
    for (int i = 0; i < BODY_SYMBOLS; i++) begin
      continue_body[i] = FILLER_SYMBOL;
    end
    length = 0;
    if (cof_needed) begin
      continue_body[0] = {1'b1, SYM_COF, frame_tc, 11'd0};
      length = 1;
    end
    for (int i = 0; i < 4; i++) begin
      continue_body[length + i] = {1'b0, word_data[16*i +: 16]};
    end
    length = length + int'(continue_symbols);
    if (continue_last) begin
      continue_body[length] = {1'b1, continue_eof};
      length = length + 1;
    end
    continue_length = 3'(length);
  end

  always_comb begin
    for (int i = 0; i < BODY_SYMBOLS; i++) begin
      body[i] = ({17{action[ACTION_NAC]}} & nac_body[i]) |
                ({17{action[ACTION_AFC]}} & afc_body[i]) |
                ({17{action[ACTION_START]}} & start_body[i]) |
                ({17{action[ACTION_CONTINUE]}} & continue_body[i]);
    end
  end

  // length, emit and queue count for every action ahead of the choice
  assign action_length[ACTION_NONE]     = 3'd0;
  assign action_length[ACTION_NAC]      = 3'd2 + {2'b00, crc_pending};
  assign action_length[ACTION_AFC]      = 3'd3 + {2'b00, crc_pending};
  assign action_length[ACTION_START]    = start_length + {2'b00, crc_pending};
  assign action_length[ACTION_CONTINUE] = continue_length + {2'b00, crc_pending};
  assign action_length[ACTION_CRC]      = 3'd1;

  assign action_boundary[ACTION_NONE]     = tail_boundary;
  assign action_boundary[ACTION_NAC]      = !in_frame;
  assign action_boundary[ACTION_AFC]      = !in_frame;
  assign action_boundary[ACTION_START]    = 1'b0;
  assign action_boundary[ACTION_CONTINUE] = 1'b0;
  assign action_boundary[ACTION_CRC]      = 1'b1;

  always_comb begin
    for (int a = 0; a < ACTIONS; a++) begin
      action_total[a] = queue_count + {1'b0, action_length[a]};
      action_emit[a]  = !spare_valid && !link_hibernated && (action_total[a] != 4'd0) &&
                        ((action_total[a] >= 4'd4) || action_boundary[a]);
      action_pop[a]   = action_emit[a] && (action_total[a] >= 4'd4);
      if (!action_emit[a]) begin
        action_count[a] = action_total[a];
      end else if (action_pop[a]) begin
        action_count[a] = action_total[a] - 4'd4;
      end else begin
        action_count[a] = '0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_used[a][lane] = (4'(lane) < action_total[a]);
      end
    end
  end

  always_comb begin
    next_count = '0;
    lane_valid = '0;
    for (int a = 0; a < ACTIONS; a++) begin
      next_count = next_count | ({4{action[a]}} & action_count[a]);
      lane_valid = lane_valid | ({4{action[a]}} & lane_used[a]);
    end
  end

  assign emit     = |(action & action_emit);
  assign pop_four = |(action & action_pop);

  // queue followed by the chunk, the CRC symbol at the count and the body behind it
  assign body_offset = queue_count + {3'b000, crc_pending};

  always_comb begin
    for (int i = 0; i < QUEUE_SYMBOLS; i++) begin
      merged[i] = queue[i];
      if (4'(i) >= queue_count) begin
        if (crc_pending && 4'(i) == queue_count) begin
          merged[i] = {1'b0, ~crc};
        end else begin
          for (int offset = 0; offset <= 4; offset++) begin
            if (body_offset == 4'(offset) && i >= offset && i - offset < BODY_SYMBOLS) begin
              merged[i] = body[i - offset];
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane]) begin
        word_symbol[16*lane +: 16] = merged[lane][15:0];
        word_control[lane]         = merged[lane][16];
      end else begin
        word_symbol[16*lane +: 16] = FILLER_SYMBOL[15:0];
        word_control[lane]         = FILLER_SYMBOL[16];
      end
    end
  end

  // frame state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame           <= 1'b0;
      cof_needed         <= 1'b0;
      crc_pending        <= 1'b0;
      crc                <= CRC_PRESET;
      frame_tc           <= 1'b0;
      frame_fsn          <= '0;
      words_left         <= '0;
      final_word         <= 1'b0;
      frame_last_symbols <= '0;
      frame_odd          <= 1'b0;
      nac_pending        <= 1'b0;
      nac_served         <= 1'b0;
      afc_sent           <= '0;
      afc_served         <= '0;
      ev_tx_frame        <= 1'b0;
      ev_nac_sent        <= 1'b0;
    end else begin
      nac_pending <= nac_request || (nac_pending && !action[ACTION_NAC]);
      nac_served  <= !point_end && (nac_served || action[ACTION_NAC]);
      afc_sent    <= {action[ACTION_AFC] && afc_tc, action[ACTION_AFC] && !afc_tc};
      afc_served  <= {2{!point_end}} & (afc_served | {action[ACTION_AFC] && afc_tc, action[ACTION_AFC] && !afc_tc});
      ev_tx_frame <= action[ACTION_START] && !desc_replay;
      ev_nac_sent <= action[ACTION_NAC];

      if (!action[ACTION_NONE] && crc_pending) begin
        crc_pending <= 1'b0;
      end

      if ((action[ACTION_NAC] || action[ACTION_AFC]) && in_frame) begin
        cof_needed <= 1'b1;
      end

      if (action[ACTION_START]) begin
        frame_tc           <= desc_tc;
        frame_fsn          <= desc_fsn;
        frame_last_symbols <= desc_last_symbols;
        frame_odd          <= desc_odd;
        words_left         <= desc_words - 6'd1;
        final_word         <= (desc_words == 6'd2);
      end

      if (action[ACTION_CONTINUE]) begin
        words_left <= words_left - 6'd1;
        final_word <= (words_left == 6'd2);
        cof_needed <= 1'b0;
      end

      if (action[ACTION_START] || action[ACTION_CONTINUE]) begin
        in_frame    <= !last_word;
        crc_pending <= last_word;
        crc         <= crc_next;
      end
    end
  end

  // symbol queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_SYMBOLS; i++) begin
      if (pop_four && i + 4 < QUEUE_SYMBOLS) begin
        queue[i] <= merged[i + 4];
      end else begin
        queue[i] <= merged[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count   <= '0;
      tail_boundary <= 1'b1;
    end else begin
      queue_count <= next_count;
      if (!action[ACTION_NONE]) begin
        tail_boundary <= |(action & action_boundary);
      end
    end
  end

  // output buffer
  assign out_pop = tx_valid && tx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid      <= 1'b0;
      tx_symbol     <= '0;
      tx_control    <= '0;
      spare_valid   <= 1'b0;
      spare_symbol  <= '0;
      spare_control <= '0;
    end else begin
      if (!tx_valid || out_pop) begin
        if (spare_valid) begin
          tx_valid   <= 1'b1;
          tx_symbol  <= spare_symbol;
          tx_control <= spare_control;
        end else if (emit) begin
          tx_valid   <= 1'b1;
          tx_symbol  <= word_symbol;
          tx_control <= word_control;
        end else begin
          tx_valid <= 1'b0;
        end
      end
      if (spare_valid) begin
        spare_valid <= !out_pop;
      end else if (emit && tx_valid && !out_pop) begin
        spare_valid   <= 1'b1;
        spare_symbol  <= word_symbol;
        spare_control <= word_control;
      end
    end
  end

  assign frame_idle = !in_frame && !crc_pending;

  // busy, registered from its value for the next cycle so that it can drive the root gate enable
  // directly: a frame, CRC, NAC, AFC or event pulse under way, or a word queued or on the output
  logic busy_next;

  assign busy_next = in_frame || action[ACTION_START] || action[ACTION_CONTINUE] ||
                     (crc_pending && action[ACTION_NONE]) || nac_pending || nac_request ||
                     action[ACTION_AFC] || (next_count != 4'd0) || (tx_valid && !out_pop) ||
                     spare_valid || emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= busy_next;
  end

endmodule
