include = "signoff/soissons_dla.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# models of our own, which behave as the kit's and take a stuck read-data bit from the bench
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "model/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "model/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# board-side drivers and loads of the plan: ring and TAP pins see 20 fF, the rest 10 fF
# clock-domain crossings: ring handshake (ring_clk and core_clk), MBIST run level and status
# (tap_tck and core_clk), the three resets and the node id strap
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.aborted_reg", "u_mbist.done_reg", "u_mbist.running_reg", "u_ring.u_protocol.request_toggle_reg", "u_ring.u_regfile.response_toggle_reg", "u_tap.mbist_run_reg"]
reason = "toggles of the ring request and response, the TAP's BIST run level and the engine's status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clkrst.u_core_rst_sync.meta_reg", "u_clkrst.u_core_rst_sync.release_q_reg"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clkrst.u_ring_rst_sync.meta_reg", "u_clkrst.u_ring_rst_sync.release_q_reg"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_clkrst.u_tap_rst_sync.meta_reg", "u_clkrst.u_tap_rst_sync.release_q_reg"]
reason = "TAP reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_core_rst_sync.release_q_reg", "u_clkrst.u_ring_rst_sync.release_q_reg"]
reason = "each handshake end is also reset by the other domain's reset, synchronized into its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_protocol.request_write_reg", "u_ring.u_protocol.request_address[*]_reg", "u_ring.u_protocol.request_data[*]_reg"]
to = ["u_ring.u_regfile.access_write_reg", "u_ring.u_regfile.access_address[*]_reg", "u_ring.u_regfile.access_data[*]_reg"]
reason = "request words held in ring_clk and taken in core_clk only after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_regfile.response_data[*]_reg"]
to = ["u_ring.u_protocol.answer_data[*]_reg"]
reason = "response word held in core_clk and taken in ring_clk only after the synchronized response toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass_reg", "u_mbist.fail[*]_reg"]
to = ["u_tap.status_pass_reg", "u_tap.status_fail[*]_reg"]
reason = "BIST results held in core_clk once the run ends and captured in tap_tck only after the synchronized done flag"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
to = ["u_ring.u_protocol.node_id[*]_reg"]
reason = "board strap, stable whenever the ring runs"

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "tap_tms", "tap_tdi", "tap_tdo", "tap_tdo_en"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports: the tester's budget is 40% of the period in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.478]
output_ns = [0.0, 3.478]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# full-load workload; the supply taps are the chip ring's TopMetal2 feeds, three on the
# north and three on the south edge at 1/6, 1/2 and 5/6 of the width (flow/soissons_dla/pdn.tcl)
[power]
workload = "test=full_load"
mode = "func"
sources.VDD = [["TopMetal2", 505.12, 31.12], ["TopMetal2", 1515.36, 31.12], ["TopMetal2", 2525.60, 31.12], ["TopMetal2", 505.12, 2006.50], ["TopMetal2", 1515.36, 2006.50], ["TopMetal2", 2525.60, 2006.50]]
sources.VSS = [["TopMetal2", 505.12, 15.12], ["TopMetal2", 1515.36, 15.12], ["TopMetal2", 2525.60, 15.12], ["TopMetal2", 505.12, 1990.50], ["TopMetal2", 1515.36, 1990.50], ["TopMetal2", 2525.60, 1990.50]]
