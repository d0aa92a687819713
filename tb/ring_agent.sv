`timescale 1ns / 1ps
// Register ring driver and output monitor
module ring_agent (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  node_id,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);
  import dla_ref_pkg::*;

  bit enable = 0;
  int edge_count;
  int errors;
  bit trace = 0;
  bit allow_partial = 0;
  int timeout_cycles = 400;
  ring_packet_t packets[$];
  logic [15:0] partial[$];
  int partial_edge;
  logic [3:0] next_tag;

  initial begin
    in_valid = 0;
    in_data = '0;
    edge_count = 0;
    errors = 0;
    next_tag = 0;
  end

  // ring_clk rises at 20 ns and every 40 ns after; edges are numbered from time so that driver and monitor agree
  function automatic int edge_now();
    return int'(($time - 20) / 40);
  endfunction

  function automatic void fault(string message);
    errors++;
    $display("%0t ERROR ring: %s", $time, message);
  endfunction

  // output monitor
  always @(posedge ring_clk) begin
    ring_packet_t packet;
    edge_count = edge_now();
    if (!ring_rst_n || !enable) begin
      partial.delete();
    end else if (out_valid) begin
      if (trace) $display("%0t ring out %h", $time, out_data);
      if (partial.size() == 0) partial_edge = edge_count;
      partial.push_back(out_data);
      if (partial.size() == 3) begin
        packet.word0 = partial[0];
        packet.word1 = partial[1];
        packet.word2 = partial[2];
        packet.edge_index = partial_edge;
        packets.push_back(packet);
        partial.delete();
      end
    end else if (partial.size() != 0) begin
      if (!allow_partial) fault($sformatf("output packet broken after %0d words", partial.size()));
      partial.delete();
    end
  end

  // drives one word per cycle from the next edge on, returns the edge at which word 0 is taken
  task automatic send_words(logic [15:0] words[$], output int taken_edge);
    @(posedge ring_clk);
    taken_edge = edge_now() + 1;
    foreach (words[index]) begin
      if (trace) $display("%0t ring in  %h", $time + 1, words[index]);
      #1;
      in_valid = 1;
      in_data = words[index];
      @(posedge ring_clk);
    end
    #1;
    in_valid = 0;
    in_data = '0;
  endtask

  task automatic send_packet(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2, output int taken_edge);
    logic [15:0] words[$];
    words.push_back(word0);
    words.push_back(word1);
    words.push_back(word2);
    send_words(words, taken_edge);
  endtask

  // drives packets with idle cycles ahead of each (0 for back to back), returns the edge of each word 0
  task automatic send_spaced(ring_packet_t requests[$], int idle[$], output int taken_edges[$]);
    logic [15:0] words[3];
    taken_edges.delete();
    @(posedge ring_clk);
    foreach (requests[index]) begin
      repeat (idle[index]) begin
        #1;
        in_valid = 0;
        in_data = '0;
        @(posedge ring_clk);
      end
      taken_edges.push_back(edge_now() + 1);
      words = '{requests[index].word0, requests[index].word1, requests[index].word2};
      foreach (words[word]) begin
        if (trace) $display("%0t ring in  %h", $time + 1, words[word]);
        #1;
        in_valid = 1;
        in_data = words[word];
        @(posedge ring_clk);
      end
    end
    #1;
    in_valid = 0;
    in_data = '0;
  endtask

  // takes the first output packet equal to these words off the queue
  function automatic bit take_packet(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2,
                                     output int edge_index);
    edge_index = -1;
    foreach (packets[index])
      if (packets[index].word0 == word0 && packets[index].word1 == word1 && packets[index].word2 == word2) begin
        edge_index = packets[index].edge_index;
        packets.delete(index);
        return 1;
      end
    return 0;
  endfunction

  function automatic bit is_response_to(ring_packet_t packet, logic [3:0] tag);
    return packet.word0[15:8] == node_id && packet.word0[3:0] == tag &&
           (packet.word0[7:4] == RING_READ_RESP || packet.word0[7:4] == RING_WRITE_ACK ||
            packet.word0[7:4] == RING_ERROR_RESP);
  endfunction

  // waits for the response with this tag and takes it off the monitor queue
  task automatic wait_response(logic [3:0] tag, int limit, output bit found, output ring_packet_t response);
    int waited;
    found = 0;
    waited = 0;
    while (!found && waited < limit) begin
      foreach (packets[index])
        if (is_response_to(packets[index], tag)) begin
          response = packets[index];
          packets.delete(index);
          found = 1;
          break;
        end
      if (!found) begin
        @(posedge ring_clk);
        #2;
        waited++;
      end
    end
  endtask

  // one request and its response
  task automatic request(logic [3:0] command, logic [7:0] address, logic [15:0] data, output bit found,
                         output ring_packet_t response);
    logic [3:0] tag;
    int taken_edge;
    tag = next_tag;
    next_tag++;
    send_packet({node_id, command, tag}, {8'h00, address}, data, taken_edge);
    wait_response(tag, timeout_cycles, found, response);
  endtask

  task automatic read(logic [7:0] address, output logic [15:0] value);
    bit found;
    ring_packet_t response;
    value = 16'hDEAD;
    request(RING_READ, address, 16'h0000, found, response);
    if (!found) fault($sformatf("no response to a read of %h", address));
    else if (response.word0[7:4] != RING_READ_RESP)
      fault($sformatf("read of %h answered with command %h", address, response.word0[7:4]));
    else if (response.word1 != {8'h00, address})
      fault($sformatf("read of %h answered for address %h", address, response.word1));
    else value = response.word2;
  endtask

  task automatic write(logic [7:0] address, logic [15:0] value);
    bit found;
    ring_packet_t response;
    request(RING_WRITE, address, value, found, response);
    if (!found) fault($sformatf("no response to a write of %h", address));
    else if (response.word0[7:4] != RING_WRITE_ACK)
      fault($sformatf("write of %h answered with command %h", address, response.word0[7:4]));
    else if (response.word1 != {8'h00, address} || response.word2 != 16'h0000)
      fault($sformatf("write acknowledgment of %h carries %h %h", address, response.word1, response.word2));
  endtask

  task automatic expect_value(logic [7:0] address, logic [15:0] expected, string label);
    logic [15:0] value;
    read(address, value);
    if (value != expected) fault($sformatf("%s (register %h) reads %h, expected %h", label, address, value, expected));
  endtask

endmodule
