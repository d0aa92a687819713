// Reset synchronizers, cross-domain reset copies and root clock gates
module clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic tap_tck,
  input  logic tap_trst_n,
  input  logic test_mode,
  input  logic scan_en,

  // Each synchronized reset is also the data input of the other domain's copy.
  /* verilator lint_off SYNCASYNCNET */
  output logic core_rst_sync_n,
  output logic ring_rst_sync_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic tap_rst_sync_n,
  output logic ring_rst_in_core_n,
  output logic core_rst_in_ring_n,

  input  logic en_host_rx,
  input  logic en_host_tx,
  input  logic en_emu_rx,
  input  logic en_emu_tx,
  input  logic en_mbist,
  input  logic en_host_fetch,
  input  logic en_emu_fetch,
  input  logic en_pipe_h2e,
  input  logic en_pipe_e2h,
  input  logic en_fb_h2e_tc0_wr,
  input  logic en_fb_h2e_tc1_wr,
  input  logic en_fb_e2h_tc0_wr,
  input  logic en_fb_e2h_tc1_wr,
  input  logic en_fb_h2e_tc0_rd,
  input  logic en_fb_h2e_tc1_rd,
  input  logic en_fb_e2h_tc0_rd,
  input  logic en_fb_e2h_tc1_rd,
  input  logic en_rb_host_tc0,
  input  logic en_rb_host_tc1,
  input  logic en_rb_emu_tc0,
  input  logic en_rb_emu_tc1,
  output logic gclk_host_rx,
  output logic gclk_host_tx,
  output logic gclk_emu_rx,
  output logic gclk_emu_tx,
  output logic gclk_mbist,
  output logic gclk_host_fetch,
  output logic gclk_emu_fetch,
  output logic gclk_pipe_h2e,
  output logic gclk_pipe_e2h,
  output logic gclk_fb_h2e_tc0_wr,
  output logic gclk_fb_h2e_tc1_wr,
  output logic gclk_fb_e2h_tc0_wr,
  output logic gclk_fb_e2h_tc1_wr,
  output logic gclk_fb_h2e_tc0_rd,
  output logic gclk_fb_h2e_tc1_rd,
  output logic gclk_fb_e2h_tc0_rd,
  output logic gclk_fb_e2h_tc1_rd,
  output logic gclk_rb_host_tc0,
  output logic gclk_rb_host_tc1,
  output logic gclk_rb_emu_tc0,
  output logic gclk_rb_emu_tc1
);

  // reset synchronizers
  reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  reset_sync u_tap_rst_sync (
    .clk      (tap_tck),
    .rst_n_in (tap_trst_n),
    .test_mode(test_mode),
    .rst_n_out(tap_rst_sync_n)
  );

  // cross-domain reset copies
  // Each copy is a synchronous clear in the other domain. Its flops reset to 0 with their own
  // domain, so the clear also covers the first two cycles after that domain's release.
  logic ring_rst_core_sync_n;
  logic core_rst_ring_sync_n;

  sync_2ff u_ring_rst_in_core (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (ring_rst_sync_n),
    .q    (ring_rst_core_sync_n)
  );

  sync_2ff u_core_rst_in_ring (
    .clk  (ring_clk),
    .rst_n(ring_rst_sync_n),
    .d    (core_rst_sync_n),
    .q    (core_rst_ring_sync_n)
  );

  assign ring_rst_in_core_n = test_mode ? ring_rst_n : ring_rst_core_sync_n;
  assign core_rst_in_ring_n = test_mode ? core_rst_n : core_rst_ring_sync_n;

  // root clock gates
  clock_gate u_gate_host_rx (
    .CLK (core_clk),
    .EN  (en_host_rx),
    .TE  (scan_en),
    .GCLK(gclk_host_rx)
  );

  clock_gate u_gate_host_tx (
    .CLK (core_clk),
    .EN  (en_host_tx),
    .TE  (scan_en),
    .GCLK(gclk_host_tx)
  );

  clock_gate u_gate_emu_rx (
    .CLK (core_clk),
    .EN  (en_emu_rx),
    .TE  (scan_en),
    .GCLK(gclk_emu_rx)
  );

  clock_gate u_gate_emu_tx (
    .CLK (core_clk),
    .EN  (en_emu_tx),
    .TE  (scan_en),
    .GCLK(gclk_emu_tx)
  );

  clock_gate u_gate_mbist (
    .CLK (core_clk),
    .EN  (en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_mbist)
  );

  clock_gate u_gate_host_fetch (
    .CLK (core_clk),
    .EN  (en_host_fetch),
    .TE  (scan_en),
    .GCLK(gclk_host_fetch)
  );

  clock_gate u_gate_emu_fetch (
    .CLK (core_clk),
    .EN  (en_emu_fetch),
    .TE  (scan_en),
    .GCLK(gclk_emu_fetch)
  );

  clock_gate u_gate_pipe_h2e (
    .CLK (core_clk),
    .EN  (en_pipe_h2e),
    .TE  (scan_en),
    .GCLK(gclk_pipe_h2e)
  );

  clock_gate u_gate_pipe_e2h (
    .CLK (core_clk),
    .EN  (en_pipe_e2h),
    .TE  (scan_en),
    .GCLK(gclk_pipe_e2h)
  );

  // gates above a macro, which BIST must be able to clock
  clock_gate u_gate_fb_h2e_tc0_wr (
    .CLK (core_clk),
    .EN  (en_fb_h2e_tc0_wr | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_h2e_tc0_wr)
  );

  clock_gate u_gate_fb_h2e_tc1_wr (
    .CLK (core_clk),
    .EN  (en_fb_h2e_tc1_wr | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_h2e_tc1_wr)
  );

  clock_gate u_gate_fb_e2h_tc0_wr (
    .CLK (core_clk),
    .EN  (en_fb_e2h_tc0_wr | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_e2h_tc0_wr)
  );

  clock_gate u_gate_fb_e2h_tc1_wr (
    .CLK (core_clk),
    .EN  (en_fb_e2h_tc1_wr | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_e2h_tc1_wr)
  );

  clock_gate u_gate_fb_h2e_tc0_rd (
    .CLK (core_clk),
    .EN  (en_fb_h2e_tc0_rd | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_h2e_tc0_rd)
  );

  clock_gate u_gate_fb_h2e_tc1_rd (
    .CLK (core_clk),
    .EN  (en_fb_h2e_tc1_rd | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_h2e_tc1_rd)
  );

  clock_gate u_gate_fb_e2h_tc0_rd (
    .CLK (core_clk),
    .EN  (en_fb_e2h_tc0_rd | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_e2h_tc0_rd)
  );

  clock_gate u_gate_fb_e2h_tc1_rd (
    .CLK (core_clk),
    .EN  (en_fb_e2h_tc1_rd | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_fb_e2h_tc1_rd)
  );

  clock_gate u_gate_rb_host_tc0 (
    .CLK (core_clk),
    .EN  (en_rb_host_tc0 | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_rb_host_tc0)
  );

  clock_gate u_gate_rb_host_tc1 (
    .CLK (core_clk),
    .EN  (en_rb_host_tc1 | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_rb_host_tc1)
  );

  clock_gate u_gate_rb_emu_tc0 (
    .CLK (core_clk),
    .EN  (en_rb_emu_tc0 | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_rb_emu_tc0)
  );

  clock_gate u_gate_rb_emu_tc1 (
    .CLK (core_clk),
    .EN  (en_rb_emu_tc1 | en_mbist),
    .TE  (scan_en),
    .GCLK(gclk_rb_emu_tc1)
  );

endmodule
