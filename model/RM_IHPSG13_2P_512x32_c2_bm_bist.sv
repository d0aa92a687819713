`timescale 1ns / 1ps
// Behavioural model of the kit's two-port 512x32 SRAM with BIST pins, with the bench's stuck read-data bit
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] memory [0:511];
  reg [31:0] a_word;
  reg [31:0] b_word;

  // BIST pins take over a port while its BIST_EN is high
  wire        a_clock  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire        a_enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire        a_write  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire        a_read   = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [8:0]  a_addr   = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data   = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_mask   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  wire        b_clock  = (B_BIST_EN == 1'b1) ? B_BIST_CLK  : B_CLK;
  wire        b_enable = (B_BIST_EN == 1'b1) ? B_BIST_MEN  : B_MEN;
  wire        b_write  = (B_BIST_EN == 1'b1) ? B_BIST_WEN  : B_WEN;
  wire        b_read   = (B_BIST_EN == 1'b1) ? B_BIST_REN  : B_REN;
  wire [8:0]  b_addr   = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data   = (B_BIST_EN == 1'b1) ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_mask   = (B_BIST_EN == 1'b1) ? B_BIST_BM   : B_BM;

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

  function [31:0] merge(input [31:0] word, input [31:0] bits, input [31:0] bit_mask);
    merge = (word & ~bit_mask) | (bits & bit_mask);
  endfunction

  // The bit is stuck in each word as it is read, so a word already on DOUT keeps its value.
  function [31:0] faulty(input [31:0] word, input int position);
    faulty = word;
    if (sram_fault_pkg::enabled && position >= 0 && position < 32 && selected())
      faulty[position] = sram_fault_pkg::stuck_value;
  endfunction

  // ports
  // A write with REN also high returns the merged word, as the kit's model does.
  always @(posedge a_clock) begin
    if (a_enable == 1'b1 && a_write == 1'b1) begin
      memory[a_addr] <= merge(memory[a_addr], a_data, a_mask);
      if (a_read == 1'b1) a_word <= faulty(merge(memory[a_addr], a_data, a_mask), sram_fault_pkg::port_a_bit);
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      a_word <= faulty(memory[a_addr], sram_fault_pkg::port_a_bit);
    end
  end

  always @(posedge b_clock) begin
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      memory[b_addr] <= merge(memory[b_addr], b_data, b_mask);
      if (b_read == 1'b1) b_word <= faulty(merge(memory[b_addr], b_data, b_mask), sram_fault_pkg::port_b_bit);
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      b_word <= faulty(memory[b_addr], sram_fault_pkg::port_b_bit);
    end
  end

  assign A_DOUT = a_word;
  assign B_DOUT = b_word;

endmodule
