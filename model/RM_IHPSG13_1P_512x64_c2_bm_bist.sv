`timescale 1ns / 1ps
// Behavioural model of the kit's single-port 512x64 SRAM with BIST pins, with the bench's stuck read-data bit
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] word_out;

  // BIST pins take over the port while BIST_EN is high
  wire        clock  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire        enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        write  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        read   = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [8:0]  addr   = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data   = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [63:0] mask   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  // fault selection
  string       path;
  int unsigned seen = 0;
  bit          chosen = 1'b0;

  // Netlists spell the instance path their own way (escaped names, added prefixes), so we
  // compare its letters and digits alone, at its end.
  function automatic string letters_and_digits(string text);
    string kept = "";
    for (int index = 0; index < text.len(); index++) begin
      byte character = text[index];
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9"))
        kept = $sformatf("%s%c", kept, character);
    end
    return kept;
  endfunction

  initial path = letters_and_digits($sformatf("%m"));

  function bit selected();
    if (seen != sram_fault_pkg::serial) begin
      seen = sram_fault_pkg::serial;
      chosen = sram_fault_pkg::instances.size() == 0;
      for (int index = 0; index < sram_fault_pkg::instances.size(); index++) begin
        string tail;
        tail = letters_and_digits(sram_fault_pkg::instances[index]);
        if (path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail) chosen = 1'b1;
      end
    end
    return chosen;
  endfunction

  function [63:0] merge(input [63:0] word, input [63:0] bits, input [63:0] bit_mask);
    merge = (word & ~bit_mask) | (bits & bit_mask);
  endfunction

  // The bit is stuck in each word as it is read, so a word already on DOUT keeps its value.
  function [63:0] faulty(input [63:0] word, input int position);
    faulty = word;
    if (sram_fault_pkg::enabled && position >= 0 && position < 64 && selected())
      faulty[position] = sram_fault_pkg::stuck_value;
  endfunction

  // port
  // A write with REN also high returns the merged word, as the kit's model does.
  always @(posedge clock) begin
    if (enable == 1'b1 && write == 1'b1) begin
      memory[addr] <= merge(memory[addr], data, mask);
      if (read == 1'b1) word_out <= faulty(merge(memory[addr], data, mask), sram_fault_pkg::port_a_bit);
    end else if (enable == 1'b1 && read == 1'b1) begin
      word_out <= faulty(memory[addr], sram_fault_pkg::port_a_bit);
    end
  end

  assign A_DOUT = word_out;

endmodule
