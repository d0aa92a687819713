// Ring side of the register node. Every word is registered on entry and leaves
// from the output register two cycles later, except the words of a request for
// this node. A request we cannot take is rewritten in place into an ERROR_RESP
// packet, a request we take goes to the core through a toggle handshake, and its
// response is inserted between packets while a 3-word buffer holds the traffic
// that arrives during it.
module ring_protocol
  import dla_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_in_ring_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [7:0]  ring_node_id,

  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [15:0] request_data,
  input  logic        response_toggle,
  input  logic [15:0] response_data
);

  localparam logic [1:0] CLASS_FORWARD = 2'd0;
  localparam logic [1:0] CLASS_ERROR   = 2'd1;
  localparam logic [1:0] CLASS_EXECUTE = 2'd2;

  // input register
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  in_index;
  logic [7:0]  node_id;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_index <= 2'd0;
      node_id  <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      node_id  <= ring_node_id;
      if (ring_in_valid) begin
        if (in_valid && in_index != 2'd2)
          in_index <= in_index + 2'd1;
        else
          in_index <= 2'd0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_data <= ring_in_data;
  end

  // packet classification
  logic       busy;
  logic [3:0] command;
  logic       addressed;
  logic       is_request;
  logic       is_response;
  logic [1:0] first_class;
  logic [1:0] packet_class;
  logic [1:0] word_class;

  assign command     = in_data[7:4];
  assign addressed   = in_data[15:8] == node_id;
  assign is_request  = command == RING_READ || command == RING_WRITE;
  assign is_response = command == RING_READ_RESP || command == RING_WRITE_ACK || command == RING_ERROR_RESP;

  always_comb begin
    if (!addressed || is_response)
      first_class = CLASS_FORWARD;
    else if (is_request && !busy && core_rst_in_ring_n)
      first_class = CLASS_EXECUTE;
    else
      first_class = CLASS_ERROR;
  end

  assign word_class = in_index == 2'd0 ? first_class : packet_class;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      packet_class <= CLASS_FORWARD;
    else if (in_valid && in_index == 2'd0)
      packet_class <= first_class;
  end

  // outgoing stream, rejected requests rewritten into ERROR_RESP
  logic        stream_valid;
  logic        stream_gap;
  logic        stream_open;
  logic [15:0] stream_data;

  assign stream_valid = in_valid && word_class != CLASS_EXECUTE;

  always_comb begin
    stream_data = in_data;
    if (word_class == CLASS_ERROR) begin
      case (in_index)
        2'd0:    stream_data = {node_id, RING_ERROR_RESP, in_data[3:0]};
        2'd1:    stream_data = {8'h00, in_data[7:0]};
        default: stream_data = 16'h0000;
      endcase
    end
  end

  // A packet cut short after we passed some of its words on must stay cut short
  // downstream, so the gap is queued like a word whenever words are being queued.
  assign stream_gap = !in_valid && stream_open;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      stream_open <= 1'b0;
    else
      stream_open <= stream_valid && in_index != 2'd2;
  end

  // held request for the core
  logic [3:0] request_tag;
  logic       execute;

  assign execute = in_valid && in_index == 2'd2 && word_class == CLASS_EXECUTE;

  always_ff @(posedge ring_clk) begin
    if (in_valid && word_class == CLASS_EXECUTE) begin
      case (in_index)
        2'd0: begin
          request_write <= command == RING_WRITE;
          request_tag   <= in_data[3:0];
        end
        2'd1:    request_address <= in_data[7:0];
        default: request_data    <= in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      request_toggle <= 1'b0;
    else if (!core_rst_in_ring_n)
      request_toggle <= 1'b0;
    else if (execute)
      request_toggle <= !request_toggle;
  end

  // response from the core
  logic        response_strobe;
  logic        answered;
  logic        answer_error;
  logic [15:0] answer_data;
  logic        start;
  logic        finish;

  ring_handshake u_response_sync (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .clear_n (core_rst_in_ring_n),
    .toggle  (response_toggle),
    .strobe  (response_strobe)
  );

  // We keep busy and answered set until the last response word has gone, because
  // the response words are read from the held request and answer, and a request
  // taken earlier would overwrite them.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy     <= 1'b0;
      answered <= 1'b0;
    end else if (finish) begin
      busy     <= 1'b0;
      answered <= 1'b0;
    end else if (execute) begin
      busy <= 1'b1;
    end else if (busy && !answered && (!core_rst_in_ring_n || response_strobe)) begin
      answered <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (busy && !answered) begin
      answer_error <= !core_rst_in_ring_n;
      if (response_strobe)
        answer_data <= response_data;
    end
  end

  // response sequencer
  logic        sending;
  logic [1:0]  send_index;
  logic        response_now;
  logic [1:0]  response_index;
  logic [3:0]  response_command;
  logic [15:0] response_word;
  logic [1:0]  out_index;
  logic [1:0]  fifo_count;

  // A response starts only between packets on the output and with the buffer
  // empty, so at most three words can queue up behind it.
  assign start = answered && !sending && fifo_count == 2'd0
               && !(stream_valid && in_index != 2'd0)
               && (!ring_out_valid || out_index == 2'd2);

  assign finish         = sending && send_index == 2'd2;
  assign response_now   = start || sending;
  assign response_index = start ? 2'd0 : send_index;

  always_comb begin
    if (answer_error)
      response_command = RING_ERROR_RESP;
    else if (request_write)
      response_command = RING_WRITE_ACK;
    else
      response_command = RING_READ_RESP;
  end

  always_comb begin
    case (response_index)
      2'd0:    response_word = {node_id, response_command, request_tag};
      2'd1:    response_word = {8'h00, request_address};
      default: response_word = (answer_error || request_write) ? 16'h0000 : answer_data;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sending    <= 1'b0;
      send_index <= 2'd0;
    end else if (start) begin
      sending    <= 1'b1;
      send_index <= 2'd1;
    end else if (sending) begin
      sending    <= send_index != 2'd2;
      send_index <= send_index + 2'd1;
    end
  end

  // hold buffer, entry = {valid, index, data}, head in entry 0
  logic [18:0] fifo_entry [3];
  logic [18:0] stream_entry;
  logic        push;
  logic        pop;
  logic [1:0]  write_slot;

  assign stream_entry = {stream_valid, in_index, stream_data};
  assign pop          = !response_now && fifo_count != 2'd0;
  assign push         = (stream_valid || stream_gap) && (response_now || fifo_count != 2'd0);
  assign write_slot   = pop ? fifo_count - 2'd1 : fifo_count;

  always_ff @(posedge ring_clk) begin
    if (pop) begin
      fifo_entry[0] <= fifo_entry[1];
      fifo_entry[1] <= fifo_entry[2];
    end
    if (push)
      fifo_entry[write_slot] <= stream_entry;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      fifo_count <= 2'd0;
    else if (push && !pop)
      fifo_count <= fifo_count + 2'd1;
    else if (pop && !push)
      fifo_count <= fifo_count - 2'd1;
  end

  // output register
  logic        next_valid;
  logic [1:0]  next_index;
  logic [15:0] next_data;

  always_comb begin
    if (response_now)
      {next_valid, next_index, next_data} = {1'b1, response_index, response_word};
    else if (fifo_count != 2'd0)
      {next_valid, next_index, next_data} = fifo_entry[0];
    else
      {next_valid, next_index, next_data} = stream_entry;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 16'h0000;
      out_index      <= 2'd0;
    end else begin
      ring_out_valid <= next_valid;
      ring_out_data  <= next_valid ? next_data : 16'h0000;
      out_index      <= next_index;
    end
  end

endmodule
