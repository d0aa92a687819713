// Soissons-DLA data link core. The host side (west) and the emulator side (east) each
// terminate the data link layer: a receiver writes checked frames into the frame buffer
// of the opposite direction, and the far transmitter sends them on with its own sequence
// numbers, CRC and replay. Cross-die buses go through one register in the centre strip.
module soissons_dla #(
  parameter int REPLAY_FRAMES = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        host_rx_valid,
  input  logic [63:0] host_rx_symbol,
  input  logic [3:0]  host_rx_control,
  output logic        host_tx_valid,
  output logic [63:0] host_tx_symbol,
  output logic [3:0]  host_tx_control,
  input  logic        host_tx_ready,
  input  logic        host_pm_ind_valid,
  input  logic [7:0]  host_pm_ind_mode,
  input  logic        host_pm_req_done,
  output logic        host_pm_req_valid,
  output logic [7:0]  host_pm_req_mode,

  input  logic        emu_rx_valid,
  input  logic [63:0] emu_rx_symbol,
  input  logic [3:0]  emu_rx_control,
  output logic        emu_tx_valid,
  output logic [63:0] emu_tx_symbol,
  output logic [3:0]  emu_tx_control,
  input  logic        emu_tx_ready,
  input  logic        emu_pm_ind_valid,
  input  logic [7:0]  emu_pm_ind_mode,
  input  logic        emu_pm_req_done,
  output logic        emu_pm_req_valid,
  output logic [7:0]  emu_pm_req_mode,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic [7:0]  ring_node_id,

  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  //--------------------------------------------------------------------------
  // clocks and resets
  //--------------------------------------------------------------------------
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic tap_rst_sync_n;
  logic ring_rst_in_core_n;
  logic core_rst_in_ring_n;
  logic gclk_host_rx;
  logic gclk_host_tx;
  logic gclk_emu_rx;
  logic gclk_emu_tx;
  logic gclk_mbist;
  logic gclk_host_fetch;
  logic gclk_emu_fetch;
  logic gclk_pipe_h2e;
  logic gclk_pipe_e2h;
  logic gclk_fb_h2e_tc0_wr;
  logic gclk_fb_h2e_tc1_wr;
  logic gclk_fb_e2h_tc0_wr;
  logic gclk_fb_e2h_tc1_wr;
  logic gclk_fb_h2e_tc0_rd;
  logic gclk_fb_h2e_tc1_rd;
  logic gclk_fb_e2h_tc0_rd;
  logic gclk_fb_e2h_tc1_rd;
  logic gclk_rb_host_tc0;
  logic gclk_rb_host_tc1;
  logic gclk_rb_emu_tc0;
  logic gclk_rb_emu_tc1;
  logic en_host_rx;
  logic en_host_tx;
  logic en_emu_rx;
  logic en_emu_tx;
  logic en_mbist;
  logic en_host_fetch;
  logic en_emu_fetch;
  logic en_pipe_h2e;
  logic en_pipe_e2h;
  logic en_fb_h2e_tc0_wr;
  logic en_fb_h2e_tc1_wr;
  logic en_fb_e2h_tc0_wr;
  logic en_fb_e2h_tc1_wr;
  logic en_fb_h2e_tc0_rd;
  logic en_fb_h2e_tc1_rd;
  logic en_fb_e2h_tc0_rd;
  logic en_fb_e2h_tc1_rd;
  logic en_rb_host_tc0;
  logic en_rb_host_tc1;
  logic en_rb_emu_tc0;
  logic en_rb_emu_tc1;

  clkrst u_clkrst (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .tap_tck            (tap_tck),
    .tap_trst_n         (tap_trst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_rst_sync_n    (core_rst_sync_n),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .tap_rst_sync_n     (tap_rst_sync_n),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .core_rst_in_ring_n (core_rst_in_ring_n),
    .en_host_rx         (en_host_rx),
    .en_host_tx         (en_host_tx),
    .en_emu_rx          (en_emu_rx),
    .en_emu_tx          (en_emu_tx),
    .en_mbist           (en_mbist),
    .en_host_fetch      (en_host_fetch),
    .en_emu_fetch       (en_emu_fetch),
    .en_pipe_h2e        (en_pipe_h2e),
    .en_pipe_e2h        (en_pipe_e2h),
    .en_fb_h2e_tc0_wr   (en_fb_h2e_tc0_wr),
    .en_fb_h2e_tc1_wr   (en_fb_h2e_tc1_wr),
    .en_fb_e2h_tc0_wr   (en_fb_e2h_tc0_wr),
    .en_fb_e2h_tc1_wr   (en_fb_e2h_tc1_wr),
    .en_fb_h2e_tc0_rd   (en_fb_h2e_tc0_rd),
    .en_fb_h2e_tc1_rd   (en_fb_h2e_tc1_rd),
    .en_fb_e2h_tc0_rd   (en_fb_e2h_tc0_rd),
    .en_fb_e2h_tc1_rd   (en_fb_e2h_tc1_rd),
    .en_rb_host_tc0     (en_rb_host_tc0),
    .en_rb_host_tc1     (en_rb_host_tc1),
    .en_rb_emu_tc0      (en_rb_emu_tc0),
    .en_rb_emu_tc1      (en_rb_emu_tc1),
    .gclk_host_rx       (gclk_host_rx),
    .gclk_host_tx       (gclk_host_tx),
    .gclk_emu_rx        (gclk_emu_rx),
    .gclk_emu_tx        (gclk_emu_tx),
    .gclk_mbist         (gclk_mbist),
    .gclk_host_fetch    (gclk_host_fetch),
    .gclk_emu_fetch     (gclk_emu_fetch),
    .gclk_pipe_h2e      (gclk_pipe_h2e),
    .gclk_pipe_e2h      (gclk_pipe_e2h),
    .gclk_fb_h2e_tc0_wr (gclk_fb_h2e_tc0_wr),
    .gclk_fb_h2e_tc1_wr (gclk_fb_h2e_tc1_wr),
    .gclk_fb_e2h_tc0_wr (gclk_fb_e2h_tc0_wr),
    .gclk_fb_e2h_tc1_wr (gclk_fb_e2h_tc1_wr),
    .gclk_fb_h2e_tc0_rd (gclk_fb_h2e_tc0_rd),
    .gclk_fb_h2e_tc1_rd (gclk_fb_h2e_tc1_rd),
    .gclk_fb_e2h_tc0_rd (gclk_fb_e2h_tc0_rd),
    .gclk_fb_e2h_tc1_rd (gclk_fb_e2h_tc1_rd),
    .gclk_rb_host_tc0   (gclk_rb_host_tc0),
    .gclk_rb_host_tc1   (gclk_rb_host_tc1),
    .gclk_rb_emu_tc0    (gclk_rb_emu_tc0),
    .gclk_rb_emu_tc1    (gclk_rb_emu_tc1)
  );

  //--------------------------------------------------------------------------
  // configuration, counter events and power-mode status
  //--------------------------------------------------------------------------
  logic [15:0] afc_timeout;
  logic [15:0] replay_timeout;
  logic [7:0]  host_pm_mode;
  logic [7:0]  emu_pm_mode;
  logic [3:0]  pm_status;

  logic host_ev_frame_ok;
  logic host_ev_crc_error;
  logic host_ev_seq_error;
  logic host_ev_framing_error;
  logic host_ev_overflow;
  logic host_ev_tx_frame;
  logic host_ev_nac_sent;
  logic host_ev_replay;
  logic emu_ev_frame_ok;
  logic emu_ev_crc_error;
  logic emu_ev_seq_error;
  logic emu_ev_framing_error;
  logic emu_ev_overflow;
  logic emu_ev_tx_frame;
  logic emu_ev_nac_sent;
  logic emu_ev_replay;

  //--------------------------------------------------------------------------
  // host side: receiver, ACTs, transmitter
  //--------------------------------------------------------------------------
  logic [1:0]  h2e_wr_en;
  logic [8:0]  h2e_wr_addr;
  logic [63:0] h2e_wr_data;
  logic [1:0]  h2e_bnd_wr_en;
  logic [6:0]  h2e_bnd_wr_slot;
  logic [5:0]  h2e_bnd_wr_entry;
  logic [1:0]  h2e_commit;
  logic        h2e_fb_valid;

  logic [1:0]  host_frame_ok;
  logic [4:0]  host_frame_fsn;
  logic [3:0]  host_frame_slots;
  logic [1:0]  host_frame_dup;
  logic [7:0]  host_free_slots_tc0;
  logic [7:0]  host_free_slots_tc1;
  logic [1:0]  host_afc_valid;
  logic [4:0]  host_afc_fsn;
  logic [10:0] host_afc_credit;
  logic        host_nac_received;
  logic        host_nac_request;

  dl_rx u_host_rx (
    .clk              (gclk_host_rx),
    .clk_free         (core_clk),
    .clk_en           (en_host_rx),
    .rst_n            (core_rst_sync_n),
    .rx_valid         (host_rx_valid),
    .rx_symbol        (host_rx_symbol),
    .rx_control       (host_rx_control),
    .fb_wr_en         (h2e_wr_en),
    .fb_wr_addr       (h2e_wr_addr),
    .fb_wr_data       (h2e_wr_data),
    .fb_bnd_wr_en     (h2e_bnd_wr_en),
    .fb_bnd_wr_slot   (h2e_bnd_wr_slot),
    .fb_bnd_wr_entry  (h2e_bnd_wr_entry),
    .fb_commit        (h2e_commit),
    .fb_valid         (h2e_fb_valid),
    .frame_ok         (host_frame_ok),
    .frame_fsn        (host_frame_fsn),
    .frame_slots      (host_frame_slots),
    .frame_dup        (host_frame_dup),
    .free_slots_tc0   (host_free_slots_tc0),
    .free_slots_tc1   (host_free_slots_tc1),
    .afc_valid        (host_afc_valid),
    .afc_fsn          (host_afc_fsn),
    .afc_credit       (host_afc_credit),
    .nac_received     (host_nac_received),
    .nac_request      (host_nac_request),
    .ev_frame_ok      (host_ev_frame_ok),
    .ev_crc_error     (host_ev_crc_error),
    .ev_seq_error     (host_ev_seq_error),
    .ev_framing_error (host_ev_framing_error),
    .ev_overflow      (host_ev_overflow)
  );

  // one ACT per class on each side; the arrays are indexed by class
  logic [1:0]  host_afc_pending;
  logic [1:0]  host_afc_due;
  logic [1:0]  host_afc_urgent;
  logic [4:0]  host_afc_out_fsn [2];
  logic [10:0] host_afc_out_credit [2];
  logic [1:0]  host_afc_sent;
  logic [11:0] host_credit_avail [2];
  logic [1:0]  host_frame_start;
  logic [3:0]  host_frame_credits;
  logic [1:0]  host_peer_ack_valid;
  logic [4:0]  host_peer_ack_fsn [2];
  logic [1:0]  host_outstanding;
  logic [1:0]  host_replay_req;
  logic [1:0]  host_credit_return;
  logic [1:0]  e2h_credit_return;
  logic        host_hold;

  logic [1:0]  emu_afc_pending;
  logic [1:0]  emu_afc_due;
  logic [1:0]  emu_afc_urgent;
  logic [4:0]  emu_afc_out_fsn [2];
  logic [10:0] emu_afc_out_credit [2];
  logic [1:0]  emu_afc_sent;
  logic [11:0] emu_credit_avail [2];
  logic [1:0]  emu_frame_start;
  logic [3:0]  emu_frame_credits;
  logic [1:0]  emu_peer_ack_valid;
  logic [4:0]  emu_peer_ack_fsn [2];
  logic [1:0]  emu_outstanding;
  logic [1:0]  emu_replay_req;
  logic [1:0]  emu_credit_return;
  logic [1:0]  h2e_credit_return;
  logic        emu_hold;

  // credit returns: slots of the H2E buffers freed by the emulator transmitter are
  // announced to the host, and the reverse
  bus_pipe #(.WIDTH(2)) u_pipe_h2e_credit (
    .clk   (gclk_pipe_h2e),
    .rst_n (core_rst_sync_n),
    .d     (emu_credit_return),
    .q     (h2e_credit_return)
  );

  bus_pipe #(.WIDTH(2)) u_pipe_e2h_credit (
    .clk   (gclk_pipe_e2h),
    .rst_n (core_rst_sync_n),
    .d     (host_credit_return),
    .q     (e2h_credit_return)
  );

  dl_act #(.TC(0)) u_host_act0 (
    .clk_free       (core_clk),
    .rst_n          (core_rst_sync_n),
    .frame_ok       (host_frame_ok[0]),
    .frame_fsn      (host_frame_fsn),
    .frame_slots    (host_frame_slots),
    .frame_dup      (host_frame_dup[0]),
    .credit_return  (h2e_credit_return[0]),
    .free_slots     (host_free_slots_tc0),
    .afc_in_valid   (host_afc_valid[0]),
    .afc_in_fsn     (host_afc_fsn),
    .afc_in_credit  (host_afc_credit),
    .afc_pending    (host_afc_pending[0]),
    .afc_due        (host_afc_due[0]),
    .afc_urgent     (host_afc_urgent[0]),
    .afc_fsn        (host_afc_out_fsn[0]),
    .afc_credit     (host_afc_out_credit[0]),
    .afc_sent       (host_afc_sent[0]),
    .credit_avail   (host_credit_avail[0]),
    .frame_start    (host_frame_start[0]),
    .frame_credits  (host_frame_credits),
    .peer_ack_valid (host_peer_ack_valid[0]),
    .peer_ack_fsn   (host_peer_ack_fsn[0]),
    .outstanding    (host_outstanding[0]),
    .replay_req     (host_replay_req[0]),
    .afc_timeout    (afc_timeout),
    .replay_timeout (replay_timeout),
    .hold           (host_hold)
  );

  dl_act #(.TC(1)) u_host_act1 (
    .clk_free       (core_clk),
    .rst_n          (core_rst_sync_n),
    .frame_ok       (host_frame_ok[1]),
    .frame_fsn      (host_frame_fsn),
    .frame_slots    (host_frame_slots),
    .frame_dup      (host_frame_dup[1]),
    .credit_return  (h2e_credit_return[1]),
    .free_slots     (host_free_slots_tc1),
    .afc_in_valid   (host_afc_valid[1]),
    .afc_in_fsn     (host_afc_fsn),
    .afc_in_credit  (host_afc_credit),
    .afc_pending    (host_afc_pending[1]),
    .afc_due        (host_afc_due[1]),
    .afc_urgent     (host_afc_urgent[1]),
    .afc_fsn        (host_afc_out_fsn[1]),
    .afc_credit     (host_afc_out_credit[1]),
    .afc_sent       (host_afc_sent[1]),
    .credit_avail   (host_credit_avail[1]),
    .frame_start    (host_frame_start[1]),
    .frame_credits  (host_frame_credits),
    .peer_ack_valid (host_peer_ack_valid[1]),
    .peer_ack_fsn   (host_peer_ack_fsn[1]),
    .outstanding    (host_outstanding[1]),
    .replay_req     (host_replay_req[1]),
    .afc_timeout    (afc_timeout),
    .replay_timeout (replay_timeout),
    .hold           (host_hold)
  );

  // E2H frame buffers (west column) feed the host transmitter
  logic [1:0]  e2h_commit_out;
  logic [1:0]  e2h_rd_en;
  logic [17:0] e2h_rd_addr;
  logic [63:0] e2h_rd_data [2];
  logic [13:0] e2h_bnd_rd_slot;
  logic [5:0]  e2h_bnd_rd_entry [2];
  logic [1:0]  e2h_rd_clk_en;
  logic [1:0]  host_rb_en;
  logic [1:0]  host_rb_we;
  logic [17:0] host_rb_addr;
  logic [127:0] host_rb_wdata;
  logic [63:0] host_rb_rdata [2];
  logic [1:0]  host_rb_clk_en;
  logic        host_pm_drain;
  logic        host_pm_drained;
  logic        host_link_hibernated;

  dl_tx #(.REPLAY_FRAMES(REPLAY_FRAMES)) u_host_tx (
    .clk               (gclk_host_tx),
    .clk_en            (en_host_tx),
    .clk_fetch         (gclk_host_fetch),
    .fetch_clk_en      (en_host_fetch),
    .rst_n             (core_rst_sync_n),
    .tx_valid          (host_tx_valid),
    .tx_symbol         (host_tx_symbol),
    .tx_control        (host_tx_control),
    .tx_ready          (host_tx_ready),
    .fb_commit         (e2h_commit_out),
    .fb_rd_en          (e2h_rd_en),
    .fb_rd_addr        (e2h_rd_addr),
    .fb_rd_data_tc0    (e2h_rd_data[0]),
    .fb_rd_data_tc1    (e2h_rd_data[1]),
    .fb_bnd_rd_slot    (e2h_bnd_rd_slot),
    .fb_bnd_rd_entry_tc0 (e2h_bnd_rd_entry[0]),
    .fb_bnd_rd_entry_tc1 (e2h_bnd_rd_entry[1]),
    .fb_rd_clk_en      (e2h_rd_clk_en),
    .credit_return     (host_credit_return),
    .rb_en             (host_rb_en),
    .rb_we             (host_rb_we),
    .rb_addr           (host_rb_addr),
    .rb_wdata          (host_rb_wdata),
    .rb_rdata_tc0      (host_rb_rdata[0]),
    .rb_rdata_tc1      (host_rb_rdata[1]),
    .rb_clk_en         (host_rb_clk_en),
    .afc_pending       (host_afc_pending),
    .afc_due           (host_afc_due),
    .afc_urgent        (host_afc_urgent),
    .afc_fsn_tc0       (host_afc_out_fsn[0]),
    .afc_fsn_tc1       (host_afc_out_fsn[1]),
    .afc_credit_tc0    (host_afc_out_credit[0]),
    .afc_credit_tc1    (host_afc_out_credit[1]),
    .afc_sent          (host_afc_sent),
    .credit_avail_tc0  (host_credit_avail[0]),
    .credit_avail_tc1  (host_credit_avail[1]),
    .frame_start       (host_frame_start),
    .frame_credits     (host_frame_credits),
    .peer_ack_valid    (host_peer_ack_valid),
    .peer_ack_fsn_tc0  (host_peer_ack_fsn[0]),
    .peer_ack_fsn_tc1  (host_peer_ack_fsn[1]),
    .outstanding       (host_outstanding),
    .replay_req        (host_replay_req),
    .nac_request       (host_nac_request),
    .nac_received      (host_nac_received),
    .pm_drain          (host_pm_drain),
    .pm_drained        (host_pm_drained),
    .pm_request        (host_pm_req_valid),
    .link_hibernated   (host_link_hibernated),
    .ev_tx_frame       (host_ev_tx_frame),
    .ev_nac_sent       (host_ev_nac_sent),
    .ev_replay         (host_ev_replay)
  );

  //--------------------------------------------------------------------------
  // emulator side: receiver, ACTs, transmitter
  //--------------------------------------------------------------------------
  logic [1:0]  e2h_wr_en;
  logic [8:0]  e2h_wr_addr;
  logic [63:0] e2h_wr_data;
  logic [1:0]  e2h_bnd_wr_en;
  logic [6:0]  e2h_bnd_wr_slot;
  logic [5:0]  e2h_bnd_wr_entry;
  logic [1:0]  e2h_commit;
  logic        e2h_fb_valid;

  logic [1:0]  emu_frame_ok;
  logic [4:0]  emu_frame_fsn;
  logic [3:0]  emu_frame_slots;
  logic [1:0]  emu_frame_dup;
  logic [7:0]  emu_free_slots_tc0;
  logic [7:0]  emu_free_slots_tc1;
  logic [1:0]  emu_afc_valid;
  logic [4:0]  emu_afc_fsn;
  logic [10:0] emu_afc_credit;
  logic        emu_nac_received;
  logic        emu_nac_request;

  dl_rx u_emu_rx (
    .clk              (gclk_emu_rx),
    .clk_free         (core_clk),
    .clk_en           (en_emu_rx),
    .rst_n            (core_rst_sync_n),
    .rx_valid         (emu_rx_valid),
    .rx_symbol        (emu_rx_symbol),
    .rx_control       (emu_rx_control),
    .fb_wr_en         (e2h_wr_en),
    .fb_wr_addr       (e2h_wr_addr),
    .fb_wr_data       (e2h_wr_data),
    .fb_bnd_wr_en     (e2h_bnd_wr_en),
    .fb_bnd_wr_slot   (e2h_bnd_wr_slot),
    .fb_bnd_wr_entry  (e2h_bnd_wr_entry),
    .fb_commit        (e2h_commit),
    .fb_valid         (e2h_fb_valid),
    .frame_ok         (emu_frame_ok),
    .frame_fsn        (emu_frame_fsn),
    .frame_slots      (emu_frame_slots),
    .frame_dup        (emu_frame_dup),
    .free_slots_tc0   (emu_free_slots_tc0),
    .free_slots_tc1   (emu_free_slots_tc1),
    .afc_valid        (emu_afc_valid),
    .afc_fsn          (emu_afc_fsn),
    .afc_credit       (emu_afc_credit),
    .nac_received     (emu_nac_received),
    .nac_request      (emu_nac_request),
    .ev_frame_ok      (emu_ev_frame_ok),
    .ev_crc_error     (emu_ev_crc_error),
    .ev_seq_error     (emu_ev_seq_error),
    .ev_framing_error (emu_ev_framing_error),
    .ev_overflow      (emu_ev_overflow)
  );

  dl_act #(.TC(0)) u_emu_act0 (
    .clk_free       (core_clk),
    .rst_n          (core_rst_sync_n),
    .frame_ok       (emu_frame_ok[0]),
    .frame_fsn      (emu_frame_fsn),
    .frame_slots    (emu_frame_slots),
    .frame_dup      (emu_frame_dup[0]),
    .credit_return  (e2h_credit_return[0]),
    .free_slots     (emu_free_slots_tc0),
    .afc_in_valid   (emu_afc_valid[0]),
    .afc_in_fsn     (emu_afc_fsn),
    .afc_in_credit  (emu_afc_credit),
    .afc_pending    (emu_afc_pending[0]),
    .afc_due        (emu_afc_due[0]),
    .afc_urgent     (emu_afc_urgent[0]),
    .afc_fsn        (emu_afc_out_fsn[0]),
    .afc_credit     (emu_afc_out_credit[0]),
    .afc_sent       (emu_afc_sent[0]),
    .credit_avail   (emu_credit_avail[0]),
    .frame_start    (emu_frame_start[0]),
    .frame_credits  (emu_frame_credits),
    .peer_ack_valid (emu_peer_ack_valid[0]),
    .peer_ack_fsn   (emu_peer_ack_fsn[0]),
    .outstanding    (emu_outstanding[0]),
    .replay_req     (emu_replay_req[0]),
    .afc_timeout    (afc_timeout),
    .replay_timeout (replay_timeout),
    .hold           (emu_hold)
  );

  dl_act #(.TC(1)) u_emu_act1 (
    .clk_free       (core_clk),
    .rst_n          (core_rst_sync_n),
    .frame_ok       (emu_frame_ok[1]),
    .frame_fsn      (emu_frame_fsn),
    .frame_slots    (emu_frame_slots),
    .frame_dup      (emu_frame_dup[1]),
    .credit_return  (e2h_credit_return[1]),
    .free_slots     (emu_free_slots_tc1),
    .afc_in_valid   (emu_afc_valid[1]),
    .afc_in_fsn     (emu_afc_fsn),
    .afc_in_credit  (emu_afc_credit),
    .afc_pending    (emu_afc_pending[1]),
    .afc_due        (emu_afc_due[1]),
    .afc_urgent     (emu_afc_urgent[1]),
    .afc_fsn        (emu_afc_out_fsn[1]),
    .afc_credit     (emu_afc_out_credit[1]),
    .afc_sent       (emu_afc_sent[1]),
    .credit_avail   (emu_credit_avail[1]),
    .frame_start    (emu_frame_start[1]),
    .frame_credits  (emu_frame_credits),
    .peer_ack_valid (emu_peer_ack_valid[1]),
    .peer_ack_fsn   (emu_peer_ack_fsn[1]),
    .outstanding    (emu_outstanding[1]),
    .replay_req     (emu_replay_req[1]),
    .afc_timeout    (afc_timeout),
    .replay_timeout (replay_timeout),
    .hold           (emu_hold)
  );

  // H2E frame buffers (east column) feed the emulator transmitter
  logic [1:0]  h2e_commit_out;
  logic [1:0]  h2e_rd_en;
  logic [17:0] h2e_rd_addr;
  logic [63:0] h2e_rd_data [2];
  logic [13:0] h2e_bnd_rd_slot;
  logic [5:0]  h2e_bnd_rd_entry [2];
  logic [1:0]  h2e_rd_clk_en;
  logic [1:0]  emu_rb_en;
  logic [1:0]  emu_rb_we;
  logic [17:0] emu_rb_addr;
  logic [127:0] emu_rb_wdata;
  logic [63:0] emu_rb_rdata [2];
  logic [1:0]  emu_rb_clk_en;
  logic        emu_pm_drain;
  logic        emu_pm_drained;
  logic        emu_link_hibernated;

  dl_tx #(.REPLAY_FRAMES(REPLAY_FRAMES)) u_emu_tx (
    .clk               (gclk_emu_tx),
    .clk_en            (en_emu_tx),
    .clk_fetch         (gclk_emu_fetch),
    .fetch_clk_en      (en_emu_fetch),
    .rst_n             (core_rst_sync_n),
    .tx_valid          (emu_tx_valid),
    .tx_symbol         (emu_tx_symbol),
    .tx_control        (emu_tx_control),
    .tx_ready          (emu_tx_ready),
    .fb_commit         (h2e_commit_out),
    .fb_rd_en          (h2e_rd_en),
    .fb_rd_addr        (h2e_rd_addr),
    .fb_rd_data_tc0    (h2e_rd_data[0]),
    .fb_rd_data_tc1    (h2e_rd_data[1]),
    .fb_bnd_rd_slot    (h2e_bnd_rd_slot),
    .fb_bnd_rd_entry_tc0 (h2e_bnd_rd_entry[0]),
    .fb_bnd_rd_entry_tc1 (h2e_bnd_rd_entry[1]),
    .fb_rd_clk_en      (h2e_rd_clk_en),
    .credit_return     (emu_credit_return),
    .rb_en             (emu_rb_en),
    .rb_we             (emu_rb_we),
    .rb_addr           (emu_rb_addr),
    .rb_wdata          (emu_rb_wdata),
    .rb_rdata_tc0      (emu_rb_rdata[0]),
    .rb_rdata_tc1      (emu_rb_rdata[1]),
    .rb_clk_en         (emu_rb_clk_en),
    .afc_pending       (emu_afc_pending),
    .afc_due           (emu_afc_due),
    .afc_urgent        (emu_afc_urgent),
    .afc_fsn_tc0       (emu_afc_out_fsn[0]),
    .afc_fsn_tc1       (emu_afc_out_fsn[1]),
    .afc_credit_tc0    (emu_afc_out_credit[0]),
    .afc_credit_tc1    (emu_afc_out_credit[1]),
    .afc_sent          (emu_afc_sent),
    .credit_avail_tc0  (emu_credit_avail[0]),
    .credit_avail_tc1  (emu_credit_avail[1]),
    .frame_start       (emu_frame_start),
    .frame_credits     (emu_frame_credits),
    .peer_ack_valid    (emu_peer_ack_valid),
    .peer_ack_fsn_tc0  (emu_peer_ack_fsn[0]),
    .peer_ack_fsn_tc1  (emu_peer_ack_fsn[1]),
    .outstanding       (emu_outstanding),
    .replay_req        (emu_replay_req),
    .nac_request       (emu_nac_request),
    .nac_received      (emu_nac_received),
    .pm_drain          (emu_pm_drain),
    .pm_drained        (emu_pm_drained),
    .pm_request        (emu_pm_req_valid),
    .link_hibernated   (emu_link_hibernated),
    .ev_tx_frame       (emu_ev_tx_frame),
    .ev_nac_sent       (emu_ev_nac_sent),
    .ev_replay         (emu_ev_replay)
  );

  //--------------------------------------------------------------------------
  // cross-die write buses, centre register
  //--------------------------------------------------------------------------
  localparam int WRITE_BUNDLE = 1 + 2 + 9 + 64 + 2 + 7 + 6 + 2;

  logic [1:0]  h2e_wr_en_c;
  logic [8:0]  h2e_wr_addr_c;
  logic [63:0] h2e_wr_data_c;
  logic [1:0]  h2e_bnd_wr_en_c;
  logic [6:0]  h2e_bnd_wr_slot_c;
  logic [5:0]  h2e_bnd_wr_entry_c;
  logic [1:0]  h2e_commit_c;
  logic        h2e_fb_valid_c;

  bus_pipe #(.WIDTH(WRITE_BUNDLE)) u_pipe_h2e_wr (
    .clk   (gclk_pipe_h2e),
    .rst_n (core_rst_sync_n),
    .d     ({h2e_fb_valid, h2e_wr_en, h2e_wr_addr, h2e_wr_data, h2e_bnd_wr_en, h2e_bnd_wr_slot, h2e_bnd_wr_entry, h2e_commit}),
    .q     ({h2e_fb_valid_c, h2e_wr_en_c, h2e_wr_addr_c, h2e_wr_data_c, h2e_bnd_wr_en_c, h2e_bnd_wr_slot_c, h2e_bnd_wr_entry_c, h2e_commit_c})
  );

  logic [1:0]  e2h_wr_en_c;
  logic [8:0]  e2h_wr_addr_c;
  logic [63:0] e2h_wr_data_c;
  logic [1:0]  e2h_bnd_wr_en_c;
  logic [6:0]  e2h_bnd_wr_slot_c;
  logic [5:0]  e2h_bnd_wr_entry_c;
  logic [1:0]  e2h_commit_c;
  logic        e2h_fb_valid_c;

  bus_pipe #(.WIDTH(WRITE_BUNDLE)) u_pipe_e2h_wr (
    .clk   (gclk_pipe_e2h),
    .rst_n (core_rst_sync_n),
    .d     ({e2h_fb_valid, e2h_wr_en, e2h_wr_addr, e2h_wr_data, e2h_bnd_wr_en, e2h_bnd_wr_slot, e2h_bnd_wr_entry, e2h_commit}),
    .q     ({e2h_fb_valid_c, e2h_wr_en_c, e2h_wr_addr_c, e2h_wr_data_c, e2h_bnd_wr_en_c, e2h_bnd_wr_slot_c, e2h_bnd_wr_entry_c, e2h_commit_c})
  );

  //--------------------------------------------------------------------------
  // memory BIST bus
  //--------------------------------------------------------------------------
  logic        bist_active;
  logic        bist_port;
  logic        bist_we;
  logic        bist_re;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic [11:0] bist_fail;

  //--------------------------------------------------------------------------
  // frame buffers
  //--------------------------------------------------------------------------
  logic [1:0]  h2e_wr_busy;
  logic [1:0]  e2h_wr_busy;

  frame_buffer u_fb_h2e_tc0 (
    .clk_wr       (gclk_fb_h2e_tc0_wr),
    .clk_rd       (gclk_fb_h2e_tc0_rd),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_en        (h2e_wr_en_c[0]),
    .wr_addr      (h2e_wr_addr_c),
    .wr_data      (h2e_wr_data_c),
    .bnd_wr_en    (h2e_bnd_wr_en_c[0]),
    .bnd_wr_slot  (h2e_bnd_wr_slot_c),
    .bnd_wr_entry (h2e_bnd_wr_entry_c),
    .commit_in    (h2e_commit_c[0]),
    .commit_out   (h2e_commit_out[0]),
    .wr_busy      (h2e_wr_busy[0]),
    .rd_en        (h2e_rd_en[0]),
    .rd_addr      (h2e_rd_addr[8:0]),
    .rd_data      (h2e_rd_data[0]),
    .bnd_rd_slot  (h2e_bnd_rd_slot[6:0]),
    .bnd_rd_entry (h2e_bnd_rd_entry[0]),
    .bist_active  (bist_active),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1:0])
  );

  frame_buffer u_fb_h2e_tc1 (
    .clk_wr       (gclk_fb_h2e_tc1_wr),
    .clk_rd       (gclk_fb_h2e_tc1_rd),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_en        (h2e_wr_en_c[1]),
    .wr_addr      (h2e_wr_addr_c),
    .wr_data      (h2e_wr_data_c),
    .bnd_wr_en    (h2e_bnd_wr_en_c[1]),
    .bnd_wr_slot  (h2e_bnd_wr_slot_c),
    .bnd_wr_entry (h2e_bnd_wr_entry_c),
    .commit_in    (h2e_commit_c[1]),
    .commit_out   (h2e_commit_out[1]),
    .wr_busy      (h2e_wr_busy[1]),
    .rd_en        (h2e_rd_en[1]),
    .rd_addr      (h2e_rd_addr[17:9]),
    .rd_data      (h2e_rd_data[1]),
    .bnd_rd_slot  (h2e_bnd_rd_slot[13:7]),
    .bnd_rd_entry (h2e_bnd_rd_entry[1]),
    .bist_active  (bist_active),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3:2])
  );

  frame_buffer u_fb_e2h_tc0 (
    .clk_wr       (gclk_fb_e2h_tc0_wr),
    .clk_rd       (gclk_fb_e2h_tc0_rd),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_en        (e2h_wr_en_c[0]),
    .wr_addr      (e2h_wr_addr_c),
    .wr_data      (e2h_wr_data_c),
    .bnd_wr_en    (e2h_bnd_wr_en_c[0]),
    .bnd_wr_slot  (e2h_bnd_wr_slot_c),
    .bnd_wr_entry (e2h_bnd_wr_entry_c),
    .commit_in    (e2h_commit_c[0]),
    .commit_out   (e2h_commit_out[0]),
    .wr_busy      (e2h_wr_busy[0]),
    .rd_en        (e2h_rd_en[0]),
    .rd_addr      (e2h_rd_addr[8:0]),
    .rd_data      (e2h_rd_data[0]),
    .bnd_rd_slot  (e2h_bnd_rd_slot[6:0]),
    .bnd_rd_entry (e2h_bnd_rd_entry[0]),
    .bist_active  (bist_active),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5:4])
  );

  frame_buffer u_fb_e2h_tc1 (
    .clk_wr       (gclk_fb_e2h_tc1_wr),
    .clk_rd       (gclk_fb_e2h_tc1_rd),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_en        (e2h_wr_en_c[1]),
    .wr_addr      (e2h_wr_addr_c),
    .wr_data      (e2h_wr_data_c),
    .bnd_wr_en    (e2h_bnd_wr_en_c[1]),
    .bnd_wr_slot  (e2h_bnd_wr_slot_c),
    .bnd_wr_entry (e2h_bnd_wr_entry_c),
    .commit_in    (e2h_commit_c[1]),
    .commit_out   (e2h_commit_out[1]),
    .wr_busy      (e2h_wr_busy[1]),
    .rd_en        (e2h_rd_en[1]),
    .rd_addr      (e2h_rd_addr[17:9]),
    .rd_data      (e2h_rd_data[1]),
    .bnd_rd_slot  (e2h_bnd_rd_slot[13:7]),
    .bnd_rd_entry (e2h_bnd_rd_entry[1]),
    .bist_active  (bist_active),
    .bist_port    (bist_port),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[7:6])
  );

  //--------------------------------------------------------------------------
  // replay buffers, named by the transmitter they serve
  //--------------------------------------------------------------------------
  replay_buffer u_rb_host_tc0 (
    .clk         (gclk_rb_host_tc0),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .en          (host_rb_en[0]),
    .we          (host_rb_we[0]),
    .addr        (host_rb_addr[8:0]),
    .wdata       (host_rb_wdata[63:0]),
    .rdata       (host_rb_rdata[0]),
    .bist_active (bist_active),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[8])
  );

  replay_buffer u_rb_host_tc1 (
    .clk         (gclk_rb_host_tc1),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .en          (host_rb_en[1]),
    .we          (host_rb_we[1]),
    .addr        (host_rb_addr[17:9]),
    .wdata       (host_rb_wdata[127:64]),
    .rdata       (host_rb_rdata[1]),
    .bist_active (bist_active),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[9])
  );

  replay_buffer u_rb_emu_tc0 (
    .clk         (gclk_rb_emu_tc0),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .en          (emu_rb_en[0]),
    .we          (emu_rb_we[0]),
    .addr        (emu_rb_addr[8:0]),
    .wdata       (emu_rb_wdata[63:0]),
    .rdata       (emu_rb_rdata[0]),
    .bist_active (bist_active),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[10])
  );

  replay_buffer u_rb_emu_tc1 (
    .clk         (gclk_rb_emu_tc1),
    .rst_n       (core_rst_sync_n),
    .scan_en     (scan_en),
    .en          (emu_rb_en[1]),
    .we          (emu_rb_we[1]),
    .addr        (emu_rb_addr[17:9]),
    .wdata       (emu_rb_wdata[127:64]),
    .rdata       (emu_rb_rdata[1]),
    .bist_active (bist_active),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[11])
  );

  //--------------------------------------------------------------------------
  // root clock enables of the buffers and centre registers
  //--------------------------------------------------------------------------
  // write side: this class's write bundle at the centre register or in the write stage
  assign en_fb_h2e_tc0_wr = h2e_wr_en_c[0] | h2e_bnd_wr_en_c[0] | h2e_commit_c[0] | h2e_wr_busy[0];
  assign en_fb_h2e_tc1_wr = h2e_wr_en_c[1] | h2e_bnd_wr_en_c[1] | h2e_commit_c[1] | h2e_wr_busy[1];
  assign en_fb_e2h_tc0_wr = e2h_wr_en_c[0] | e2h_bnd_wr_en_c[0] | e2h_commit_c[0] | e2h_wr_busy[0];
  assign en_fb_e2h_tc1_wr = e2h_wr_en_c[1] | e2h_bnd_wr_en_c[1] | e2h_commit_c[1] | e2h_wr_busy[1];

  // read side and replay buffers, from the transmitter beside them
  assign en_fb_h2e_tc0_rd = h2e_rd_clk_en[0];
  assign en_fb_h2e_tc1_rd = h2e_rd_clk_en[1];
  assign en_fb_e2h_tc0_rd = e2h_rd_clk_en[0];
  assign en_fb_e2h_tc1_rd = e2h_rd_clk_en[1];
  assign en_rb_host_tc0   = host_rb_clk_en[0];
  assign en_rb_host_tc1   = host_rb_clk_en[1];
  assign en_rb_emu_tc0    = emu_rb_clk_en[0];
  assign en_rb_emu_tc1    = emu_rb_clk_en[1];

  // centre registers: a word or credit return at their input or in them
  assign en_pipe_h2e = h2e_fb_valid | h2e_fb_valid_c | (|emu_credit_return) | (|h2e_credit_return);
  assign en_pipe_e2h = e2h_fb_valid | e2h_fb_valid_c | (|host_credit_return) | (|e2h_credit_return);

  //--------------------------------------------------------------------------
  // power-mode shadow
  //--------------------------------------------------------------------------
  dl_pms u_pms (
    .clk_free             (core_clk),
    .rst_n                (core_rst_sync_n),
    .host_pm_ind_valid    (host_pm_ind_valid),
    .host_pm_ind_mode     (host_pm_ind_mode),
    .host_pm_req_valid    (host_pm_req_valid),
    .host_pm_req_mode     (host_pm_req_mode),
    .host_pm_req_done     (host_pm_req_done),
    .emu_pm_ind_valid     (emu_pm_ind_valid),
    .emu_pm_ind_mode      (emu_pm_ind_mode),
    .emu_pm_req_valid     (emu_pm_req_valid),
    .emu_pm_req_mode      (emu_pm_req_mode),
    .emu_pm_req_done      (emu_pm_req_done),
    .host_pm_drain        (host_pm_drain),
    .host_pm_drained      (host_pm_drained),
    .host_link_hibernated (host_link_hibernated),
    .host_hold            (host_hold),
    .emu_pm_drain         (emu_pm_drain),
    .emu_pm_drained       (emu_pm_drained),
    .emu_link_hibernated  (emu_link_hibernated),
    .emu_hold             (emu_hold),
    .host_pm_mode         (host_pm_mode),
    .emu_pm_mode          (emu_pm_mode),
    .pm_status            (pm_status)
  );

  //--------------------------------------------------------------------------
  // register ring node, TAP and memory BIST
  //--------------------------------------------------------------------------
  ring_node u_ring (
    .ring_clk                 (ring_clk),
    .ring_rst_n               (ring_rst_sync_n),
    .core_rst_in_ring_n       (core_rst_in_ring_n),
    .clk_free                 (core_clk),
    .rst_n                    (core_rst_sync_n),
    .ring_rst_in_core_n       (ring_rst_in_core_n),
    .ring_in_valid            (ring_in_valid),
    .ring_in_data             (ring_in_data),
    .ring_out_valid           (ring_out_valid),
    .ring_out_data            (ring_out_data),
    .ring_node_id             (ring_node_id),
    .ev_host_rx_frame         (host_ev_frame_ok),
    .ev_host_rx_crc_error     (host_ev_crc_error),
    .ev_host_rx_seq_error     (host_ev_seq_error),
    .ev_host_rx_framing_error (host_ev_framing_error),
    .ev_host_nac_sent         (host_ev_nac_sent),
    .ev_host_nac_received     (host_nac_received),
    .ev_host_replay           (host_ev_replay),
    .ev_host_tx_frame         (host_ev_tx_frame),
    .ev_host_rx_overflow      (host_ev_overflow),
    .ev_emu_rx_frame          (emu_ev_frame_ok),
    .ev_emu_rx_crc_error      (emu_ev_crc_error),
    .ev_emu_rx_seq_error      (emu_ev_seq_error),
    .ev_emu_rx_framing_error  (emu_ev_framing_error),
    .ev_emu_nac_sent          (emu_ev_nac_sent),
    .ev_emu_nac_received      (emu_nac_received),
    .ev_emu_replay            (emu_ev_replay),
    .ev_emu_tx_frame          (emu_ev_tx_frame),
    .ev_emu_rx_overflow       (emu_ev_overflow),
    .host_pm_mode             (host_pm_mode),
    .emu_pm_mode              (emu_pm_mode),
    .pm_status                (pm_status),
    .afc_timeout              (afc_timeout),
    .replay_timeout           (replay_timeout)
  );

  logic        mbist_run;
  logic [15:0] mbist_status;

  jtag_tap u_tap (
    .tap_tck      (tap_tck),
    .tap_rst_n    (tap_rst_sync_n),
    .tap_tms      (tap_tms),
    .tap_tdi      (tap_tdi),
    .tap_tdo      (tap_tdo),
    .tap_tdo_en   (tap_tdo_en),
    .mbist_run    (mbist_run),
    .mbist_status (mbist_status)
  );

  mbist u_mbist (
    .clk         (gclk_mbist),
    .clk_free    (core_clk),
    .rst_n       (core_rst_sync_n),
    .clk_en      (en_mbist),
    .mbist_run   (mbist_run),
    .bist_active (bist_active),
    .bist_port   (bist_port),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .status      (mbist_status)
  );

endmodule
