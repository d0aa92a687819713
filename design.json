{
  "top": "soissons_dla",
  "files": [
    "rtl/dla_pkg.sv",
    "rtl/bus_pipe.sv",
    "rtl/clkrst.sv",
    "rtl/clock_gate.sv",
    "rtl/dl_act.sv",
    "rtl/dl_pms.sv",
    "rtl/dl_rx.sv",
    "rtl/dl_tx.sv",
    "rtl/dl_tx_fifo.sv",
    "rtl/dl_tx_framer.sv",
    "rtl/dl_tx_scan.sv",
    "rtl/dl_tx_table.sv",
    "rtl/frame_buffer.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/mem_bist_port.sv",
    "rtl/replay_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/ring_protocol.sv",
    "rtl/ring_regfile.sv",
    "rtl/soissons_dla.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tap_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soissons_dla_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "model/dla_ref_pkg.sv",
      "tb/unipro_peer.sv",
      "tb/ring_agent.sv",
      "tb/tap_agent.sv",
      "tb/soissons_dla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=sustained",
      "+test=ack_latency",
      "+test=partial_load",
      "+test=idle",
      "+test=errors",
      "+test=credits",
      "+test=power_mode",
      "+test=ring",
      "+test=resets",
      "+test=mbist",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dla_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/soissons_dla/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
