`timescale 1ns / 1ps
// Memory BIST of the routed soissons_dla netlist through the TAP, with delays from an SDF
module bist_netlist_tb;

  localparam real         RING_PERIOD = 40.0;
  localparam real         TCK_PERIOD = 100.0;
  localparam real         RESET_NS = 500.0;
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D1A_5003;
  localparam int          MACROS = 12;

  // macro i of the MBIST_STATUS fail bits (Soissons-DLA interface specification, section TAP)
  function automatic string macro_name(int i);
    case (i)
      0:  return "u_fb_h2e_tc0.u_lo";
      1:  return "u_fb_h2e_tc0.u_hi";
      2:  return "u_fb_h2e_tc1.u_lo";
      3:  return "u_fb_h2e_tc1.u_hi";
      4:  return "u_fb_e2h_tc0.u_lo";
      5:  return "u_fb_e2h_tc0.u_hi";
      6:  return "u_fb_e2h_tc1.u_lo";
      7:  return "u_fb_e2h_tc1.u_hi";
      8:  return "u_rb_host_tc0.u_ram";
      9:  return "u_rb_host_tc1.u_ram";
      10: return "u_rb_emu_tc0.u_ram";
      default: return "u_rb_emu_tc1.u_ram";
    endcase
  endfunction

  real   core_period;
  string corner;
  string sdf_file;
  int    limit_us;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic tap_tck = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic tap_trst_n = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;

  logic        host_tx_valid;
  logic [63:0] host_tx_symbol;
  logic [3:0]  host_tx_control;
  logic        host_pm_req_valid;
  logic [7:0]  host_pm_req_mode;
  logic        emu_tx_valid;
  logic [63:0] emu_tx_symbol;
  logic [3:0]  emu_tx_control;
  logic        emu_pm_req_valid;
  logic [7:0]  emu_pm_req_mode;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tap_tdo;
  logic        tap_tdo_en;
  logic [15:0] scan_out;

  // Links idle with the transmitters ready, no power mode change, ring idle, functional mode
  soissons_dla dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .host_rx_valid     (1'b0),
    .host_rx_symbol    (64'd0),
    .host_rx_control   (4'd0),
    .host_tx_valid     (host_tx_valid),
    .host_tx_symbol    (host_tx_symbol),
    .host_tx_control   (host_tx_control),
    .host_tx_ready     (1'b1),
    .host_pm_ind_valid (1'b0),
    .host_pm_ind_mode  (8'd0),
    .host_pm_req_done  (1'b0),
    .host_pm_req_valid (host_pm_req_valid),
    .host_pm_req_mode  (host_pm_req_mode),
    .emu_rx_valid      (1'b0),
    .emu_rx_symbol     (64'd0),
    .emu_rx_control    (4'd0),
    .emu_tx_valid      (emu_tx_valid),
    .emu_tx_symbol     (emu_tx_symbol),
    .emu_tx_control    (emu_tx_control),
    .emu_tx_ready      (1'b1),
    .emu_pm_ind_valid  (1'b0),
    .emu_pm_ind_mode   (8'd0),
    .emu_pm_req_done   (1'b0),
    .emu_pm_req_valid  (emu_pm_req_valid),
    .emu_pm_req_mode   (emu_pm_req_mode),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_in_valid     (1'b0),
    .ring_in_data      (16'd0),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (8'd0),
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .tap_tdo_en        (tap_tdo_en),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'd0),
    .scan_out          (scan_out)
  );

  // The annotation has to be in place before the first clock edge.
  initial begin
    if (!$value$plusargs("corner=%s", corner)) corner = "none";
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      $display("bist %s: annotated from %s", corner, sdf_file);
    end else begin
      $display("bist %s: no SDF, zero delay", corner);
    end
    $fflush();
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    forever #(core_period / 2) core_clk = !core_clk;
  end

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(TCK_PERIOD / 2) tap_tck = !tap_tck;

  // TDO delay after the tck fall, zero unless the annotation took
  realtime tck_fall;
  realtime tdo_delay = -1.0;

  always @(negedge tap_tck) tck_fall = $realtime;
  always @(tap_tdo) if (tap_trst_n && $realtime > tck_fall) tdo_delay = $realtime - tck_fall;

  // TAP driver
  task automatic clock_tms(bit value);
    @(negedge tap_tck);
    tap_tms = value;
    @(posedge tap_tck);
  endtask

  task automatic scan(bit select_ir, int bits, logic [31:0] data_in, output logic [31:0] data_out);
    data_out = 'x;
    clock_tms(1);
    if (select_ir) clock_tms(1);
    clock_tms(0);
    clock_tms(0);
    for (int index = 0; index < bits; index++) begin
      @(negedge tap_tck);
      tap_tms = index == bits - 1;
      tap_tdi = data_in[index];
      @(posedge tap_tck);
      data_out[index] = tap_tdo;
    end
    @(negedge tap_tck);
    tap_tms = 1;
    tap_tdi = 0;
    @(posedge tap_tck);
    clock_tms(0);
  endtask

  task automatic shift_ir(logic [3:0] instruction);
    logic [31:0] captured;
    scan(1, 4, {28'h0, instruction}, captured);
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    shift_ir(IR_MBIST_STATUS);
    scan(0, 16, 32'h0, captured);
    status = captured[15:0];
  endtask

  // run
  initial begin
    logic [31:0] idcode;
    logic [15:0] status;
    logic [31:0] captured;
    int waited;
    int failing;

    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 400;
    #(RESET_NS);
    @(negedge ring_clk);
    core_rst_n = 1;
    ring_rst_n = 1;
    tap_trst_n = 1;
    #(RESET_NS);

    repeat (5) clock_tms(1);
    clock_tms(0);
    shift_ir(IR_IDCODE);
    scan(0, 32, 32'h0, idcode);
    read_status(status);
    $display("bist %s: core period %0.3f ns, IDCODE %h, status before the run %h", corner, core_period, idcode, status);
    $display("bist %s: tdo %0.3f ns after the tck fall", corner, tdo_delay);
    if (idcode !== IDCODE_VALUE) begin
      $display("bist %s: FAIL, IDCODE %h, expected %h", corner, idcode, IDCODE_VALUE);
      $finish;
    end

    shift_ir(IR_MBIST_CTRL);
    scan(0, 1, 32'h1, captured);
    waited = 0;
    read_status(status);
    while (status[0] !== 1'b1 && status[2] !== 1'b1 && waited < limit_us) begin
      #(10_000);
      waited += 10;
      read_status(status);
    end
    $display("bist %s: status %h after %0d us", corner, status, waited);

    failing = 0;
    for (int i = 0; i < MACROS; i++) begin
      $display("bist %s: macro %2d %-20s %s", corner, i, macro_name(i),
               status[4 + i] === 1'b0 ? "pass" : status[4 + i] === 1'b1 ? "FAIL" : "unknown");
      if (status[4 + i] !== 1'b0) failing++;
    end

    if (status === 16'h0003) $display("bist %s: PASS", corner);
    else if (status[0] !== 1'b1) $display("bist %s: FAIL, not done (status %h)", corner, status);
    else $display("bist %s: FAIL, %0d of %0d macros (status %h)", corner, failing, MACROS, status);
    $finish;
  end

endmodule
