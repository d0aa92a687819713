// Data link receiver. A word is registered on entry, framed lane by lane in the next cycle, and in the
// cycle after that the payload is packed into 64-bit words and the data frame CRC is folded in. The last
// stage gives the verdict, writes the frame buffer of the frame's class from its committed pointer and
// commits a good frame a cycle later, so a bad frame is dropped by simply not moving the pointer.
// AFC and NAC frames are checked from a six-symbol window and decoded on the way.
module dl_rx
  import dla_pkg::*;
(
  input  logic        clk,
  input  logic        clk_free,
  output logic        clk_en,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [63:0] rx_symbol,
  input  logic [3:0]  rx_control,

  output logic [1:0]  fb_wr_en,
  output logic [8:0]  fb_wr_addr,
  output logic [63:0] fb_wr_data,
  output logic [1:0]  fb_bnd_wr_en,
  output logic [6:0]  fb_bnd_wr_slot,
  output logic [5:0]  fb_bnd_wr_entry,
  output logic [1:0]  fb_commit,
  output logic        fb_valid,

  output logic [1:0]  frame_ok,
  output logic [4:0]  frame_fsn,
  output logic [3:0]  frame_slots,
  output logic [1:0]  frame_dup,
  input  logic [7:0]  free_slots_tc0,
  input  logic [7:0]  free_slots_tc1,

  output logic [1:0]  afc_valid,
  output logic [4:0]  afc_fsn,
  output logic [10:0] afc_credit,
  output logic        nac_received,
  output logic        nac_request,

  output logic        ev_frame_ok,
  output logic        ev_crc_error,
  output logic        ev_seq_error,
  output logic        ev_framing_error,
  output logic        ev_overflow
);

  localparam logic [15:0] AFC_CHECK = CRC_RESIDUE ^ crc16_advance(CRC_PRESET, 3);
  localparam logic [15:0] NAC_CHECK = CRC_RESIDUE ^ crc16_advance(CRC_PRESET, 2);

  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_PAYLOAD,
    DATA_INSERT,
    DATA_CRC
  } data_state_t;

  typedef enum logic [1:0] {
    CONTROL_NONE,
    CONTROL_AFC_DATA,
    CONTROL_AFC_CRC,
    CONTROL_NAC_CRC
  } control_state_t;

  // lowest and highest lane of a mask, and its population
  function automatic logic [1:0] first_lane(input logic [3:0] lanes);
    casez (lanes)
      4'b???1: return 2'd0;
      4'b??10: return 2'd1;
      4'b?100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] last_lane(input logic [3:0] lanes);
    casez (lanes)
      4'b1???: return 2'd3;
      4'b01??: return 2'd2;
      4'b001?: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [2:0] lane_count(input logic [3:0] lanes);
    return {2'b00, lanes[0]} + {2'b00, lanes[1]} + {2'b00, lanes[2]} + {2'b00, lanes[3]};
  endfunction

  function automatic logic [63:0] lane_mask(input logic [3:0] lanes);
    return {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Stage 1: input register
  // ---------------------------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_symbol;
  logic [3:0]  in_control;

  // The input register runs on the free clock and opens the root gate for the stages behind it,
  // so rx_valid itself, which arrives late, never reaches the gate.
  always_ff @(posedge clk_free or negedge rst_n)
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;

  always_ff @(posedge clk_free)
    if (rx_valid) begin
      in_symbol  <= rx_symbol;
      in_control <= rx_control;
    end

  // ---------------------------------------------------------------------------------------------
  // Stage 2: framing, lane by lane
  // ---------------------------------------------------------------------------------------------

  data_state_t    data_state;
  control_state_t control_state;
  logic           hunt;
  logic           payload_seen;
  logic [7:0]     payload_length;
  logic           frame_tc;
  logic [4:0]     eof_fsn;
  logic           eof_odd;
  logic [31:0]    history;

  data_state_t    data_state_next;
  control_state_t control_state_next;
  logic           hunt_next;
  logic           payload_seen_next;
  logic [7:0]     payload_length_next;
  logic           frame_tc_next;
  logic [4:0]     eof_fsn_next;
  logic           eof_odd_next;

  logic [3:0]     old_crc_lanes;
  logic [3:0]     new_crc_lanes;
  logic [3:0]     payload_open;
  logic [3:0]     payload_done;
  logic [3:0]     end_lane;
  logic [3:0]     error_lanes;
  logic [3:0]     afc_end;
  logic [3:0]     nac_end;
  logic           frame_end;
  logic           end_is_new;
  logic           end_tc;
  logic [4:0]     end_fsn;
  logic           end_odd;
  logic           abort_old;
  logic           start_new;
  logic [3:0]     payload_full;

  // Payload of the open frame comes in runs of data symbols after the start of a word in
  // DATA_PAYLOAD, an SOF or a COF, and a word holds at most one such run of the frame continued from
  // the last word. The control flags thus show which lane would take the 145th payload symbol. The
  // lane chain sees that lane as a reserved control symbol, a framing error it already handles, so
  // the chain gets no deeper.
  always_comb begin
    logic [3:0] payload_room;
    logic       run_open;
    logic       count_open;
    logic [1:0] data_run;
    logic [3:0] kind;

    for (int i = 0; i < 4; i++)
      payload_room[i] = payload_length < 8'(MAX_PAYLOAD_SYMBOLS - i);

    run_open            = data_state == DATA_PAYLOAD && control_state == CONTROL_NONE;
    count_open          = run_open;
    data_run            = '0;
    payload_length_next = payload_length;
    for (int lane = 0; lane < 4; lane++) begin
      kind               = in_symbol[16*lane+12 +: 4];
      payload_full[lane] = run_open && !in_control[lane] && !payload_room[data_run];
      if (in_control[lane]) begin
        run_open   = kind == SYM_COF;
        count_open = kind == SYM_COF || kind == SYM_SOF;
        data_run   = '0;
        if (kind == SYM_SOF)
          payload_length_next = '0;
      end else begin
        data_run = data_run + 2'd1;
        if (count_open)
          payload_length_next = payload_length_next + 8'd1;
      end
    end
  end

  always_comb begin
    logic [15:0] symbol;
    logic [3:0]  kind;
    logic        is_data;
    logic        is_filler;
    logic        is_sof;
    logic        is_eof;
    logic        is_cof;
    logic        is_afc;
    logic        is_nac;
    logic        lane_error;
    logic        restart;
    logic        fresh;

    data_state_next    = data_state;
    control_state_next = control_state;
    hunt_next          = hunt;
    payload_seen_next  = payload_seen;
    frame_tc_next      = frame_tc;
    eof_fsn_next       = eof_fsn;
    eof_odd_next       = eof_odd;

    old_crc_lanes = '0;
    new_crc_lanes = '0;
    payload_open  = '0;
    payload_done  = '0;
    end_lane      = '0;
    error_lanes   = '0;
    afc_end       = '0;
    nac_end       = '0;
    frame_end     = 1'b0;
    end_is_new    = 1'b0;
    end_tc        = frame_tc;
    end_fsn       = eof_fsn;
    end_odd       = eof_odd;
    abort_old     = 1'b0;
    start_new     = 1'b0;
    fresh         = 1'b0;

    for (int lane = 0; lane < 4; lane++) begin
      symbol     = in_symbol[16*lane +: 16];
      kind       = symbol[15:12];
      is_data    = !in_control[lane] && !payload_full[lane];
      is_filler  = in_control[lane] && kind == SYM_FILLER;
      is_sof     = in_control[lane] && kind == SYM_SOF;
      is_eof     = in_control[lane] && (kind == SYM_EOF_EVEN || kind == SYM_EOF_ODD);
      is_cof     = in_control[lane] && kind == SYM_COF;
      is_afc     = in_control[lane] && kind == SYM_AFC;
      is_nac     = in_control[lane] && kind == SYM_NAC;
      lane_error = 1'b0;
      restart    = 1'b0;

      if (in_valid) begin
        // inside an AFC or NAC frame
        if (control_state_next != CONTROL_NONE) begin
          if (!is_data) begin
            lane_error = 1'b1;
            restart    = 1'b1;
          end else if (control_state_next == CONTROL_AFC_DATA) begin
            control_state_next = CONTROL_AFC_CRC;
          end else begin
            afc_end[lane]      = control_state_next == CONTROL_AFC_CRC;
            nac_end[lane]      = control_state_next == CONTROL_NAC_CRC;
            control_state_next = CONTROL_NONE;
          end
        end else begin
          case (data_state_next)
            DATA_IDLE: begin
              if (is_sof || is_afc || is_nac)
                restart = 1'b1;
              else if (!is_filler && !hunt_next) begin
                lane_error = 1'b1;
                restart    = 1'b1;
              end
            end
            DATA_PAYLOAD: begin
              if (is_data) begin
                payload_open[lane] = 1'b1;
                payload_seen_next  = 1'b1;
                if (fresh)
                  new_crc_lanes[lane] = 1'b1;
                else
                  old_crc_lanes[lane] = 1'b1;
              end else if (is_eof && payload_seen_next) begin
                data_state_next = DATA_CRC;
                eof_fsn_next    = symbol[4:0];
                eof_odd_next    = kind == SYM_EOF_ODD;
                if (fresh)
                  new_crc_lanes[lane] = 1'b1;
                else
                  old_crc_lanes[lane] = 1'b1;
              end else if ((is_afc || is_nac) && payload_seen_next) begin
                data_state_next    = DATA_INSERT;
                control_state_next = is_afc ? CONTROL_AFC_DATA : CONTROL_NAC_CRC;
              end else begin
                lane_error = 1'b1;
                restart    = 1'b1;
              end
            end
            DATA_INSERT: begin
              if (is_cof && symbol[11] == frame_tc_next)
                data_state_next = DATA_PAYLOAD;
              else if (is_afc || is_nac)
                control_state_next = is_afc ? CONTROL_AFC_DATA : CONTROL_NAC_CRC;
              else begin
                lane_error = 1'b1;
                restart    = 1'b1;
              end
            end
            default: begin
              if (is_data) begin
                if (fresh)
                  new_crc_lanes[lane] = 1'b1;
                else
                  old_crc_lanes[lane] = 1'b1;
                frame_end       = 1'b1;
                end_is_new      = fresh;
                end_lane[lane]  = 1'b1;
                end_tc          = frame_tc_next;
                end_fsn         = eof_fsn_next;
                end_odd         = eof_odd_next;
                payload_done    = payload_open;
                payload_open    = '0;
                data_state_next = DATA_IDLE;
              end else begin
                lane_error = 1'b1;
                restart    = 1'b1;
              end
            end
          endcase
        end

        // an error drops the open data frame
        if (lane_error && data_state_next != DATA_IDLE) begin
          if (fresh) begin
            start_new     = 1'b0;
            new_crc_lanes = '0;
          end else begin
            abort_old = 1'b1;
          end
          payload_open = '0;
        end

        // resynchronise on the symbol itself
        if (restart) begin
          data_state_next    = DATA_IDLE;
          control_state_next = CONTROL_NONE;
          if (lane_error)
            hunt_next = 1'b1;
          if (is_sof) begin
            data_state_next     = DATA_PAYLOAD;
            fresh               = 1'b1;
            start_new           = 1'b1;
            frame_tc_next       = symbol[11];
            payload_seen_next   = 1'b0;
            new_crc_lanes       = '0;
            new_crc_lanes[lane] = 1'b1;
            payload_open        = '0;
            hunt_next           = 1'b0;
          end else if (is_afc) begin
            control_state_next = CONTROL_AFC_DATA;
            hunt_next          = 1'b0;
          end else if (is_nac) begin
            control_state_next = CONTROL_NAC_CRC;
            hunt_next          = 1'b0;
          end
        end
      end

      error_lanes[lane] = lane_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_state     <= DATA_IDLE;
      control_state  <= CONTROL_NONE;
      hunt           <= 1'b0;
      payload_seen   <= 1'b0;
      payload_length <= '0;
      frame_tc       <= 1'b0;
      eof_fsn        <= '0;
      eof_odd        <= 1'b0;
    end else if (in_valid) begin
      data_state     <= data_state_next;
      control_state  <= control_state_next;
      hunt           <= hunt_next;
      payload_seen   <= payload_seen_next;
      payload_length <= payload_length_next;
      frame_tc       <= frame_tc_next;
      eof_fsn        <= eof_fsn_next;
      eof_odd        <= eof_odd_next;
    end

  // control frame CRC at every lane, over the last two symbols of the previous word and this word
  logic [15:0] window [6];
  logic [3:0]  afc_crc_ok;
  logic [3:0]  nac_crc_ok;

  always_comb begin
    window[0] = history[15:0];
    window[1] = history[31:16];
    for (int lane = 0; lane < 4; lane++)
      window[lane + 2] = in_symbol[16*lane +: 16];
    for (int lane = 0; lane < 4; lane++) begin
      afc_crc_ok[lane] = (crc16_advance(window[lane], 3) ^ crc16_advance(window[lane + 1], 2) ^
                          crc16_advance(window[lane + 2], 1)) == AFC_CHECK;
      nac_crc_ok[lane] = (crc16_advance(window[lane + 1], 2) ^ crc16_advance(window[lane + 2], 1)) == NAC_CHECK;
    end
  end

  always_ff @(posedge clk)
    if (in_valid)
      history <= in_symbol[63:32];

  // stage 2 register
  logic        lane_valid;
  logic [63:0] lane_symbol;
  logic [16:0] lane_history;
  logic [3:0]  lane_old_crc;
  logic [3:0]  lane_new_crc;
  logic [3:0]  lane_payload_open;
  logic [3:0]  lane_payload_done;
  logic [3:0]  lane_end;
  logic [3:0]  lane_errors;
  logic [3:0]  lane_afc_end;
  logic [3:0]  lane_nac_end;
  logic [3:0]  lane_afc_ok;
  logic [3:0]  lane_nac_ok;
  logic        lane_frame_end;
  logic        lane_end_is_new;
  logic        lane_end_tc;
  logic [4:0]  lane_end_fsn;
  logic        lane_end_odd;
  logic        lane_abort_old;
  logic        lane_start_new;
  logic        lane_new_tc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lane_valid <= 1'b0;
    else
      lane_valid <= in_valid;

  always_ff @(posedge clk)
    if (in_valid) begin
      lane_symbol       <= in_symbol;
      lane_history      <= {history[31:16], history[11]};
      lane_old_crc      <= old_crc_lanes;
      lane_new_crc      <= new_crc_lanes;
      lane_payload_open <= payload_open;
      lane_payload_done <= payload_done;
      lane_end          <= end_lane;
      lane_errors       <= error_lanes;
      lane_afc_end      <= afc_end;
      lane_nac_end      <= nac_end;
      lane_afc_ok       <= afc_crc_ok;
      lane_nac_ok       <= nac_crc_ok;
      lane_frame_end    <= frame_end;
      lane_end_is_new   <= end_is_new;
      lane_end_tc       <= end_tc;
      lane_end_fsn      <= end_fsn;
      lane_end_odd      <= end_odd;
      lane_abort_old    <= abort_old;
      lane_start_new    <= start_new;
      lane_new_tc       <= frame_tc_next;
    end

  // ---------------------------------------------------------------------------------------------
  // Stage 3: data frame CRC, payload packing, received AFC and NAC
  // ---------------------------------------------------------------------------------------------

  // CRC of the frame continued from the last word and of the frame started in this word
  logic [15:0] crc_carry;
  logic [15:0] old_state;
  logic [15:0] new_state;

  always_comb begin
    logic [63:0] old_aligned;
    logic [63:0] new_aligned;
    logic [15:0] old_start;
    logic [15:0] new_start;

    old_aligned = (lane_symbol & lane_mask(lane_old_crc)) << {~last_lane(lane_old_crc), 4'd0};
    new_aligned = (lane_symbol & lane_mask(lane_new_crc)) << {~last_lane(lane_new_crc), 4'd0};

    case (lane_count(lane_old_crc))
      3'd0:    old_start = crc_carry;
      3'd1:    old_start = crc16_advance(crc_carry, 1);
      3'd2:    old_start = crc16_advance(crc_carry, 2);
      3'd3:    old_start = crc16_advance(crc_carry, 3);
      default: old_start = crc16_advance(crc_carry, 4);
    endcase

    case (lane_count(lane_new_crc))
      3'd1:    new_start = crc16_advance(CRC_PRESET, 1);
      3'd2:    new_start = crc16_advance(CRC_PRESET, 2);
      3'd3:    new_start = crc16_advance(CRC_PRESET, 3);
      default: new_start = crc16_advance(CRC_PRESET, 4);
    endcase

    old_state = old_start ^ crc16_word(old_aligned);
    new_state = new_start ^ crc16_word(new_aligned);
  end

  always_ff @(posedge clk)
    if (lane_valid)
      crc_carry <= (lane_start_new && !lane_end_is_new) ? new_state : old_state;

  // packing context of the data frame being received
  logic        pack_tc;
  logic [5:0]  pack_index;
  logic [1:0]  pack_fill;
  logic [47:0] pack_buffer;
  logic [7:0]  pack_count;

  logic        pack_tc_next;
  logic [5:0]  pack_index_next;
  logic [1:0]  pack_fill_next;
  logic [47:0] pack_buffer_next;
  logic [7:0]  pack_count_next;

  logic        write_a_valid;
  logic [5:0]  write_a_index;
  logic [63:0] write_a_data;
  logic        write_b_valid;
  logic [5:0]  write_b_index;
  logic [63:0] write_b_data;
  logic        write_tc;
  logic        write_new;
  logic [7:0]  frame_count;
  logic [7:0]  end_count;

  always_comb begin
    logic [3:0]   payload;
    logic [2:0]   payload_count;
    logic         owner_new;
    logic         old_ends;
    logic         owner_ends;
    logic         old_flush;
    logic [63:0]  run;
    logic [1:0]   fill;
    logic [5:0]   index;
    logic [7:0]   count;
    logic [47:0]  buffer;
    logic [111:0] joined;
    logic [2:0]   total;
    logic         full;
    logic [5:0]   index_after;
    logic         flush;
    logic [63:0]  remainder;
    logic [47:0]  held_mask;

    payload       = lane_payload_done | lane_payload_open;
    payload_count = lane_count(payload);

    // a frame started here owns the payload unless the old one ended in this word with payload
    old_ends   = lane_frame_end && !lane_end_is_new;
    owner_new  = lane_start_new && !(old_ends && lane_payload_done != 4'd0);
    owner_ends = owner_new ? lane_frame_end && lane_end_is_new : lane_frame_end;

    // the old frame ended without payload here, so only its held symbols go out
    old_flush  = owner_new && old_ends && pack_fill != 2'd0;

    fill       = owner_new ? 2'd0 : pack_fill;
    index      = owner_new ? 6'd0 : pack_index;
    count      = owner_new ? 8'd0 : pack_count;
    held_mask  = {{16{fill == 2'd3}}, {16{fill >= 2'd2}}, {16{fill >= 2'd1}}};
    buffer     = pack_buffer & held_mask;
    write_tc   = owner_new ? lane_new_tc : pack_tc;
    write_new  = owner_new;

    // payload run to lane 0, then behind the symbols already held
    run    = (lane_symbol & lane_mask(payload)) >> (16 * first_lane(payload));
    joined = {48'd0, run} << (16 * fill);
    joined[47:0] = joined[47:0] | buffer;

    total       = {1'b0, fill} + payload_count;
    full        = total[2];
    index_after = index + {5'd0, full};
    flush       = owner_ends && total[1:0] != 2'd0;
    remainder   = full ? {16'd0, joined[111:64]} : joined[63:0];

    frame_count = count + {5'd0, payload_count};

    // a full word goes first, the frame's last partial word after it
    write_a_valid = lane_valid && (full || flush);
    write_a_index = index;
    write_a_data  = full ? joined[63:0] : remainder;
    write_b_valid = lane_valid && full && flush;
    write_b_index = index_after;
    write_b_data  = remainder;
    end_count     = frame_count;
    if (old_flush) begin
      write_a_valid = lane_valid;
      write_a_index = pack_index;
      write_a_data  = {16'd0, pack_buffer & {{16{pack_fill == 2'd3}}, {16{pack_fill >= 2'd2}}, 16'hFFFF}};
      write_tc      = pack_tc;
      write_new     = 1'b0;
    end
    if (owner_new && old_ends) begin
      end_count = pack_count;
    end

    pack_index_next  = index_after;
    pack_fill_next   = total[1:0];
    pack_buffer_next = remainder[47:0];
    pack_tc_next     = owner_new ? lane_new_tc : pack_tc;
    pack_count_next  = frame_count;

    // a frame that has ended or was dropped leaves a fresh context for the next one
    if (owner_ends || (!owner_new && (lane_start_new || lane_abort_old))) begin
      pack_index_next  = '0;
      pack_fill_next   = '0;
      pack_count_next  = '0;
      pack_tc_next     = lane_new_tc;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pack_tc    <= 1'b0;
      pack_index <= '0;
      pack_fill  <= '0;
      pack_count <= '0;
    end else if (lane_valid) begin
      pack_tc    <= pack_tc_next;
      pack_index <= pack_index_next;
      pack_fill  <= pack_fill_next;
      pack_count <= pack_count_next;
    end

  always_ff @(posedge clk)
    if (lane_valid)
      pack_buffer <= pack_buffer_next;

  // received AFC frames, the latest per class, held while the other class goes out
  logic [1:0]  afc_held;
  logic [15:0] afc_held_data [2];
  logic [1:0]  afc_new;
  logic [15:0] afc_new_data [2];
  logic [1:0]  afc_ready;
  logic [15:0] afc_ready_data [2];
  logic        afc_pick;

  always_comb begin
    logic [15:0] afc_window [6];
    logic        tc;

    afc_window[0] = {4'd0, lane_history[0], 11'd0};
    afc_window[1] = lane_history[16:1];
    for (int lane = 0; lane < 4; lane++)
      afc_window[lane + 2] = lane_symbol[16*lane +: 16];

    afc_new         = '0;
    afc_new_data[0] = '0;
    afc_new_data[1] = '0;
    for (int lane = 0; lane < 4; lane++) begin
      tc = afc_window[lane][11];
      if (lane_valid && lane_afc_end[lane] && lane_afc_ok[lane]) begin
        afc_new[tc]      = 1'b1;
        afc_new_data[tc] = afc_window[lane + 1];
      end
    end

    for (int tc_index = 0; tc_index < 2; tc_index++) begin
      afc_ready[tc_index]      = afc_new[tc_index] || afc_held[tc_index];
      afc_ready_data[tc_index] = afc_new[tc_index] ? afc_new_data[tc_index] : afc_held_data[tc_index];
    end
    afc_pick = afc_ready[1];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      afc_held     <= '0;
      afc_valid    <= '0;
      nac_received <= 1'b0;
    end else begin
      afc_held[0]  <= afc_ready[0] && afc_pick;
      afc_held[1]  <= 1'b0;
      afc_valid    <= afc_pick ? 2'b10 : {1'b0, afc_ready[0]};
      nac_received <= lane_valid && |(lane_nac_end & lane_nac_ok);
    end

  always_ff @(posedge clk) begin
    afc_held_data[0] <= afc_ready_data[0];
    afc_held_data[1] <= afc_ready_data[1];
    if (afc_ready[0] || afc_ready[1]) begin
      afc_fsn    <= afc_ready_data[afc_pick][15:11];
      afc_credit <= afc_ready_data[afc_pick][10:0];
    end
  end

  // stage 3 register
  logic        check_valid;
  logic [15:0] check_state;
  logic        check_frame_end;
  logic [3:0]  check_end_lane;
  logic        check_end_tc;
  logic [4:0]  check_end_fsn;
  logic        check_end_odd;
  logic [7:0]  check_end_count;
  logic        check_end_is_new;
  logic [3:0]  check_errors;
  logic [3:0]  check_control_crc_lanes;
  logic        check_new_frame;
  logic        check_write_a_valid;
  logic [5:0]  check_write_a_index;
  logic [63:0] check_write_a_data;
  logic        check_write_b_valid;
  logic [5:0]  check_write_b_index;
  logic [63:0] check_write_b_data;
  logic        check_write_tc;
  logic        check_write_new;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check_valid         <= 1'b0;
      check_frame_end     <= 1'b0;
      check_write_a_valid <= 1'b0;
      check_write_b_valid <= 1'b0;
    end else begin
      check_valid         <= lane_valid;
      check_frame_end     <= lane_valid && lane_frame_end;
      check_write_a_valid <= write_a_valid;
      check_write_b_valid <= write_b_valid;
    end

  always_ff @(posedge clk)
    if (lane_valid) begin
      check_state         <= lane_end_is_new ? new_state : old_state;
      check_end_lane      <= lane_end;
      check_end_tc        <= lane_end_tc;
      check_end_fsn       <= lane_end_fsn;
      check_end_odd       <= lane_end_odd;
      check_end_count     <= end_count;
      check_end_is_new    <= lane_end_is_new;
      check_errors        <= lane_errors | (lane_afc_end & ~lane_afc_ok) | (lane_nac_end & ~lane_nac_ok);
      check_control_crc_lanes <= (lane_afc_end & ~lane_afc_ok) | (lane_nac_end & ~lane_nac_ok);
      check_new_frame     <= lane_start_new || lane_abort_old;
      check_write_a_index <= write_a_index;
      check_write_a_data  <= write_a_data;
      check_write_b_index <= write_b_index;
      check_write_b_data  <= write_b_data;
      check_write_tc      <= write_tc;
      check_write_new     <= write_new;
    end

  // ---------------------------------------------------------------------------------------------
  // Stage 4: verdict, frame buffer write and commit
  // ---------------------------------------------------------------------------------------------

  logic [4:0]  expected_fsn [2];
  logic [6:0]  write_pointer [2];
  logic        nac_allowed;
  logic        overflow_seen;

  logic        skid_valid;
  logic        skid_tc;
  logic [8:0]  skid_address;
  logic [63:0] skid_data;

  logic        commit_valid;
  logic        commit_tc;
  logic [6:0]  commit_slot;
  logic [5:0]  commit_entry;

  logic [7:0]  free_now [2];
  logic        write_stop;
  logic        write_a_allowed;
  logic        write_b_allowed;
  logic [8:0]  write_a_address;
  logic [8:0]  write_b_address;
  logic        blocked;

  logic        emit_valid;
  logic        emit_tc;
  logic [8:0]  emit_address;
  logic [63:0] emit_data;

  logic        crc_good;
  logic [4:0]  distance;
  logic        verdict_overflow;
  logic        tainted;
  logic        accept;
  logic        duplicate;
  logic        sequence_error;
  logic        crc_error;
  logic [3:0]  slots;
  logic [7:0]  last_symbol;
  logic [3:0]  error_mask;
  logic [3:0]  accept_mask;
  logic [3:0]  after_accept;
  logic        link_error;
  logic        nac_send;

  always_comb begin
    // slots freed by the ACT show up a cycle after frame_ok
    free_now[0] = free_slots_tc0 - (frame_ok[0] ? {4'd0, frame_slots} : 8'd0);
    free_now[1] = free_slots_tc1 - (frame_ok[1] ? {4'd0, frame_slots} : 8'd0);

    // once a word did not fit, the rest of its frame is not written either
    write_stop      = overflow_seen && !check_write_new;
    write_a_allowed = !write_stop && {4'd0, check_write_a_index[5:2]} < free_now[check_write_tc];
    write_b_allowed = !write_stop && {4'd0, check_write_b_index[5:2]} < free_now[check_write_tc];
    write_a_address = {write_pointer[check_write_tc] + {3'd0, check_write_a_index[5:2]}, check_write_a_index[1:0]};
    write_b_address = {write_pointer[check_write_tc] + {3'd0, check_write_b_index[5:2]}, check_write_b_index[1:0]};
    blocked = (check_write_a_valid && !write_a_allowed) || (check_write_b_valid && !write_b_allowed);

    // one write a cycle, the held one first
    if (skid_valid) begin
      emit_valid   = 1'b1;
      emit_tc      = skid_tc;
      emit_address = skid_address;
      emit_data    = skid_data;
    end else begin
      emit_valid   = check_write_a_valid && write_a_allowed;
      emit_tc      = check_write_tc;
      emit_address = write_a_address;
      emit_data    = check_write_a_data;
    end

    // verdict of a data frame that ended
    crc_good         = check_state == CRC_RESIDUE;
    distance         = check_end_fsn - expected_fsn[check_end_tc];
    crc_error        = check_frame_end && !crc_good;
    tainted          = (overflow_seen && !check_end_is_new) || blocked;
    accept           = check_frame_end && crc_good && distance == 5'd0 && !tainted;
    verdict_overflow = check_frame_end && crc_good && distance == 5'd0 && tainted;
    duplicate        = check_frame_end && crc_good && distance[4];
    sequence_error   = check_frame_end && crc_good && !distance[4] && distance != 5'd0;
    last_symbol      = check_end_count - 8'd1;
    slots            = last_symbol[7:4] + 4'd1;

    // A bad CRC or framing error always asks for a NAC. A sequence error asks only while no NAC has
    // gone out since the last accepted frame, to avoid one NAC per frame in flight. A word holds one
    // data frame end at most, so the accept and the sequence error never meet in one word.
    error_mask   = check_errors | (crc_error ? check_end_lane : 4'd0);
    accept_mask  = accept ? check_end_lane : 4'd0;
    after_accept = ~(accept_mask | (accept_mask - 4'd1));
    link_error   = check_valid && |error_mask;
    nac_send     = link_error || (sequence_error && nac_allowed);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expected_fsn[0]  <= '0;
      expected_fsn[1]  <= '0;
      write_pointer[0] <= '0;
      write_pointer[1] <= '0;
      nac_allowed      <= 1'b1;
      overflow_seen    <= 1'b0;
      skid_valid       <= 1'b0;
      commit_valid     <= 1'b0;
    end else begin
      if (accept) begin
        expected_fsn[check_end_tc]  <= expected_fsn[check_end_tc] + 5'd1;
        write_pointer[check_end_tc] <= write_pointer[check_end_tc] + {3'd0, slots};
      end

      if (accept)
        nac_allowed <= !(|(error_mask & after_accept));
      else if (nac_send)
        nac_allowed <= 1'b0;

      if (check_valid && (check_frame_end || check_new_frame))
        overflow_seen <= 1'b0;
      else if (blocked)
        overflow_seen <= 1'b1;

      if (skid_valid)
        skid_valid <= check_write_a_valid && write_a_allowed;
      else
        skid_valid <= check_write_b_valid && write_b_allowed;

      commit_valid <= accept;
    end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      skid_tc      <= check_write_tc;
      skid_address <= write_a_address;
      skid_data    <= check_write_a_data;
    end else begin
      skid_tc      <= check_write_tc;
      skid_address <= write_b_address;
      skid_data    <= check_write_b_data;
    end

    if (accept) begin
      commit_tc    <= check_end_tc;
      commit_slot  <= write_pointer[check_end_tc] + {3'd0, last_symbol[7:4]};
      commit_entry <= {1'b1, last_symbol[3:2], last_symbol[1:0], check_end_odd};
    end
  end

  // output registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fb_wr_en         <= '0;
      fb_bnd_wr_en     <= '0;
      fb_commit        <= '0;
      fb_valid         <= 1'b0;
      frame_ok         <= '0;
      frame_dup        <= '0;
      nac_request      <= 1'b0;
      ev_frame_ok      <= 1'b0;
      ev_crc_error     <= 1'b0;
      ev_seq_error     <= 1'b0;
      ev_framing_error <= 1'b0;
      ev_overflow      <= 1'b0;
    end else begin
      fb_wr_en         <= emit_valid ? (emit_tc ? 2'b10 : 2'b01) : 2'b00;
      fb_commit        <= commit_valid ? (commit_tc ? 2'b10 : 2'b01) : 2'b00;
      fb_valid         <= emit_valid || commit_valid;
      if (commit_valid)
        fb_bnd_wr_en <= commit_tc ? 2'b10 : 2'b01;
      else if (emit_valid && emit_address[1:0] == 2'd3)
        fb_bnd_wr_en <= emit_tc ? 2'b10 : 2'b01;
      else
        fb_bnd_wr_en <= 2'b00;
      frame_ok         <= accept ? (check_end_tc ? 2'b10 : 2'b01) : 2'b00;
      // an error or a received NAC also makes both AFCs pending, so that a lost AFC is sent again
      frame_dup        <= (duplicate ? (check_end_tc ? 2'b10 : 2'b01) : 2'b00) | {2{link_error || nac_received}};
      nac_request      <= nac_send;
      ev_frame_ok      <= accept;
      ev_crc_error     <= crc_error || (check_valid && |check_control_crc_lanes);
      ev_seq_error     <= sequence_error;
      ev_framing_error <= check_valid && |(check_errors & ~check_control_crc_lanes);
      ev_overflow      <= verdict_overflow;
    end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      fb_wr_addr <= emit_address;
      fb_wr_data <= emit_data;
    end
    if (commit_valid) begin
      fb_bnd_wr_slot  <= commit_slot;
      fb_bnd_wr_entry <= commit_entry;
    end else if (emit_valid) begin
      fb_bnd_wr_slot  <= emit_address[8:2];
      fb_bnd_wr_entry <= '0;
    end
    if (check_frame_end) begin
      frame_fsn   <= check_end_fsn;
      frame_slots <= slots;
    end
  end

  // root clock enable
  // The OR of every valid bit, frame state and output pulse is too slow for the gate, which is
  // clocked at its tap, so it goes through a flop on the gated clock. With the busy term low an
  // edge changes nothing here, so the flop is low whenever the gate is closed.
  logic busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= in_valid || lane_valid || check_valid || skid_valid || commit_valid ||
              |afc_held || data_state != DATA_IDLE || control_state != CONTROL_NONE ||
              |fb_wr_en || |fb_bnd_wr_en || |fb_commit || fb_valid || |frame_ok || |frame_dup ||
              |afc_valid || nac_received || nac_request || ev_frame_ok || ev_crc_error ||
              ev_seq_error || ev_framing_error || ev_overflow;

  assign clk_en = in_valid || busy;

endmodule
