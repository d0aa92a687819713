// Replay buffer of one transmitter and traffic class on a single 1P macro
module replay_buffer (
  // from a root gate whose enable takes the BIST enable
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access port
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST bus
  input  logic        bist_active,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        write_access;
  logic        read_access;

  assign write_access = en & we;
  assign read_access  = en & ~we;

  // BIST stage and capture
  logic        ram_bist_en;
  logic        ram_bist_men;
  logic        ram_bist_wen;
  logic        ram_bist_ren;
  logic [8:0]  ram_bist_addr;
  logic [63:0] ram_bist_din;
  logic [63:0] ram_dout;

  mem_bist_port #(
    .PORTS     (1),
    .WIDTH     (64),
    .ADDR_WIDTH(9)
  ) u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_active    (bist_active),
    .bist_port      (bist_port),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .macro_bist_en  (ram_bist_en),
    .macro_bist_men (ram_bist_men),
    .macro_bist_wen (ram_bist_wen),
    .macro_bist_ren (ram_bist_ren),
    .macro_bist_addr(ram_bist_addr),
    .macro_bist_din (ram_bist_din),
    .read_issue     (read_access),
    .macro_dout     (ram_dout),
    .read_data      (rdata)
  );

  // macro clock
  logic ram_clk;

  clock_gate u_gate (
    .CLK (clk),
    .EN  (en | ram_bist_en),
    .TE  (scan_en),
    .GCLK(ram_clk)
  );

  // macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK      (ram_clk),
    .A_MEN      (en),
    .A_WEN      (write_access),
    .A_REN      (read_access),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (ram_dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (ram_clk),
    .A_BIST_EN  (ram_bist_en),
    .A_BIST_MEN (ram_bist_men),
    .A_BIST_WEN (ram_bist_wen),
    .A_BIST_REN (ram_bist_ren),
    .A_BIST_ADDR(ram_bist_addr),
    .A_BIST_DIN (ram_bist_din),
    .A_BIST_BM  ({64{1'b1}})
  );

endmodule
