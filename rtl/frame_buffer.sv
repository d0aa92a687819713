// Frame buffer of one direction and traffic class, with its boundary store.
//
// Two 2P macros sit side by side in the 64-bit word (u_lo bits 31:0, u_hi bits 63:32). Port A takes
// the write bundle from the far receiver through a local write stage, port B serves reads from the
// transmitter beside us with a capture register on DOUT. The boundary store keeps one 6-bit entry
// per 4-word slot in flops and is written through the same write stage as the data.
//
// The write side (write stage, boundary store, port A) runs on clk_wr and the read side (boundary
// read, BIST registers, read captures, port B) on clk_rd, each from its own root gate. Both root
// gates take the BIST enable, because BIST clocks the macros while both sides are idle.
module frame_buffer (
  input  logic        clk_wr,
  input  logic        clk_rd,
  input  logic        rst_n,
  input  logic        scan_en,

  // write bundle
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        bnd_wr_en,
  input  logic [6:0]  bnd_wr_slot,
  input  logic [5:0]  bnd_wr_entry,
  input  logic        commit_in,
  output logic        commit_out,
  output logic        wr_busy,

  // read side
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic [6:0]  bnd_rd_slot,
  output logic [5:0]  bnd_rd_entry,

  // BIST bus
  input  logic        bist_active,
  input  logic        bist_port,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // write stage
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [63:0] wr_data_q;
  logic        bnd_wr_en_q;
  logic [6:0]  bnd_wr_slot_q;
  logic [5:0]  bnd_wr_entry_q;
  logic        commit_q;

  always_ff @(posedge clk_wr or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q     <= 1'b0;
      bnd_wr_en_q <= 1'b0;
      commit_q    <= 1'b0;
    end else begin
      wr_en_q     <= wr_en;
      bnd_wr_en_q <= bnd_wr_en;
      commit_q    <= commit_in;
    end
  end

  always_ff @(posedge clk_wr) begin
    if (wr_en) begin
      wr_addr_q <= wr_addr;
      wr_data_q <= wr_data;
    end
  end

  always_ff @(posedge clk_wr) begin
    if (bnd_wr_en) begin
      bnd_wr_slot_q  <= bnd_wr_slot;
      bnd_wr_entry_q <= bnd_wr_entry;
    end
  end

  assign commit_out = commit_q;
  assign wr_busy    = wr_en_q | bnd_wr_en_q | commit_q;

  // boundary store
  logic [5:0] boundary [128];

  for (genvar slot = 0; slot < 128; slot++) begin : g_boundary
    always_ff @(posedge clk_wr or negedge rst_n) begin
      if (!rst_n) begin
        boundary[slot] <= '0;
      end else if (bnd_wr_en_q && (bnd_wr_slot_q == 7'(slot))) begin
        boundary[slot] <= bnd_wr_entry_q;
      end
    end
  end

  // boundary read
  // The store is written one cycle after commit_out rises, so a read of the slot being written
  // takes the write stage value. A reader that looks up its slot in the cycle of commit_out
  // then sees the new entry in the next cycle.
  logic [5:0] bnd_rd_entry_q;

  always_ff @(posedge clk_rd or negedge rst_n) begin
    if (!rst_n) begin
      bnd_rd_entry_q <= '0;
    end else if (bnd_wr_en_q && (bnd_wr_slot_q == bnd_rd_slot)) begin
      bnd_rd_entry_q <= bnd_wr_entry_q;
    end else begin
      bnd_rd_entry_q <= boundary[bnd_rd_slot];
    end
  end

  assign bnd_rd_entry = bnd_rd_entry_q;

  // BIST stage and capture, one per macro
  logic        lo_bist_en;
  logic [1:0]  lo_bist_men;
  logic [1:0]  lo_bist_wen;
  logic [1:0]  lo_bist_ren;
  logic [8:0]  lo_bist_addr;
  logic [31:0] lo_bist_din;
  logic [31:0] lo_dout_a;
  logic [31:0] lo_dout_b;
  // port A reads only serve BIST
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lo_capture_a;
  logic [31:0] hi_capture_a;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] lo_capture_b;

  logic        hi_bist_en;
  logic [1:0]  hi_bist_men;
  logic [1:0]  hi_bist_wen;
  logic [1:0]  hi_bist_ren;
  logic [8:0]  hi_bist_addr;
  logic [31:0] hi_bist_din;
  logic [31:0] hi_dout_a;
  logic [31:0] hi_dout_b;
  logic [31:0] hi_capture_b;

  mem_bist_port #(
    .PORTS     (2),
    .WIDTH     (32),
    .ADDR_WIDTH(9)
  ) u_bist_lo (
    .clk            (clk_rd),
    .rst_n          (rst_n),
    .bist_active    (bist_active),
    .bist_port      (bist_port),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[0]),
    .macro_bist_en  (lo_bist_en),
    .macro_bist_men (lo_bist_men),
    .macro_bist_wen (lo_bist_wen),
    .macro_bist_ren (lo_bist_ren),
    .macro_bist_addr(lo_bist_addr),
    .macro_bist_din (lo_bist_din),
    .read_issue     ({rd_en, 1'b0}),
    .macro_dout     ({lo_dout_b, lo_dout_a}),
    .read_data      ({lo_capture_b, lo_capture_a})
  );

  mem_bist_port #(
    .PORTS     (2),
    .WIDTH     (32),
    .ADDR_WIDTH(9)
  ) u_bist_hi (
    .clk            (clk_rd),
    .rst_n          (rst_n),
    .bist_active    (bist_active),
    .bist_port      (bist_port),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[1]),
    .macro_bist_en  (hi_bist_en),
    .macro_bist_men (hi_bist_men),
    .macro_bist_wen (hi_bist_wen),
    .macro_bist_ren (hi_bist_ren),
    .macro_bist_addr(hi_bist_addr),
    .macro_bist_din (hi_bist_din),
    .read_issue     ({rd_en, 1'b0}),
    .macro_dout     ({hi_dout_b, hi_dout_a}),
    .read_data      ({hi_capture_b, hi_capture_a})
  );

  assign rd_data = {hi_capture_b, lo_capture_b};

  // macro clocks
  logic lo_clk_a;
  logic lo_clk_b;
  logic hi_clk_a;
  logic hi_clk_b;

  clock_gate u_gate_lo_a (
    .CLK (clk_wr),
    .EN  (wr_en_q | lo_bist_en),
    .TE  (scan_en),
    .GCLK(lo_clk_a)
  );

  clock_gate u_gate_lo_b (
    .CLK (clk_rd),
    .EN  (rd_en | lo_bist_en),
    .TE  (scan_en),
    .GCLK(lo_clk_b)
  );

  clock_gate u_gate_hi_a (
    .CLK (clk_wr),
    .EN  (wr_en_q | hi_bist_en),
    .TE  (scan_en),
    .GCLK(hi_clk_a)
  );

  clock_gate u_gate_hi_b (
    .CLK (clk_rd),
    .EN  (rd_en | hi_bist_en),
    .TE  (scan_en),
    .GCLK(hi_clk_b)
  );

  // macros
  RM_IHPSG13_2P_512x32_c2_bm_bist u_lo (
    .A_CLK      (lo_clk_a),
    .A_MEN      (wr_en_q),
    .A_WEN      (wr_en_q),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr_q),
    .A_DIN      (wr_data_q[31:0]),
    .A_DLY      (1'b1),
    .A_DOUT     (lo_dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (lo_clk_a),
    .A_BIST_EN  (lo_bist_en),
    .A_BIST_MEN (lo_bist_men[0]),
    .A_BIST_WEN (lo_bist_wen[0]),
    .A_BIST_REN (lo_bist_ren[0]),
    .A_BIST_ADDR(lo_bist_addr),
    .A_BIST_DIN (lo_bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (lo_clk_b),
    .B_MEN      (rd_en),
    .B_WEN      (1'b0),
    .B_REN      (rd_en),
    .B_ADDR     (rd_addr),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (lo_dout_b),
    .B_BM       ({32{1'b0}}),
    .B_BIST_CLK (lo_clk_b),
    .B_BIST_EN  (lo_bist_en),
    .B_BIST_MEN (lo_bist_men[1]),
    .B_BIST_WEN (lo_bist_wen[1]),
    .B_BIST_REN (lo_bist_ren[1]),
    .B_BIST_ADDR(lo_bist_addr),
    .B_BIST_DIN (lo_bist_din),
    .B_BIST_BM  ({32{1'b1}})
  );

  RM_IHPSG13_2P_512x32_c2_bm_bist u_hi (
    .A_CLK      (hi_clk_a),
    .A_MEN      (wr_en_q),
    .A_WEN      (wr_en_q),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr_q),
    .A_DIN      (wr_data_q[63:32]),
    .A_DLY      (1'b1),
    .A_DOUT     (hi_dout_a),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (hi_clk_a),
    .A_BIST_EN  (hi_bist_en),
    .A_BIST_MEN (hi_bist_men[0]),
    .A_BIST_WEN (hi_bist_wen[0]),
    .A_BIST_REN (hi_bist_ren[0]),
    .A_BIST_ADDR(hi_bist_addr),
    .A_BIST_DIN (hi_bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (hi_clk_b),
    .B_MEN      (rd_en),
    .B_WEN      (1'b0),
    .B_REN      (rd_en),
    .B_ADDR     (rd_addr),
    .B_DIN      ({32{1'b0}}),
    .B_DLY      (1'b1),
    .B_DOUT     (hi_dout_b),
    .B_BM       ({32{1'b0}}),
    .B_BIST_CLK (hi_clk_b),
    .B_BIST_EN  (hi_bist_en),
    .B_BIST_MEN (hi_bist_men[1]),
    .B_BIST_WEN (hi_bist_wen[1]),
    .B_BIST_REN (hi_bist_ren[1]),
    .B_BIST_ADDR(hi_bist_addr),
    .B_BIST_DIN (hi_bist_din),
    .B_BIST_BM  ({32{1'b1}})
  );

endmodule
