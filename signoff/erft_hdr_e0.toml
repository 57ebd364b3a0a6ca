# Erft-HDR revision E0, B0's function in the portrait die
include = ["signoff/erft_hdr_e0.limits.toml", "signoff/erft_hdr_e0_sources.toml"]
name = "erft_hdr_e0"
design = "design_c0.json"
patience = 3

[files]
synth = "build/c0/synth/erft_hdr.v"
def = "build/e0/flow/6_final.def"
gds = "build/e0/flow/6_final.gds"

# functional, scan-shift and scan-capture modes
[[mode]]
name = "func"
sdc = ["constraints/erft_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_hdr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/erft_hdr_capture.sdc"]

# ports that the locked limits leave out
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 7.6]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# every data port in scan shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# the kit's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# bus bits that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite widths: no register has bits 31 to 24, and a zero-wait slave serves SEQ and NONSEQ alike"

# read-data bits that no register drives
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has bits 31 to 24, so they read 0 as the interface description states"

# crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_core.cfg_ack_q", "u_cfg_core.cfg_wanted_q", "u_event_tx.request_q", "u_regs.cfg_req_q", "u_regs.event_ack_q"]
reason = "four-phase level handshakes of the configuration and of the core events, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["slope_saturated_q"]
reason = "slope saturation bit, a level that changes at most once a frame, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_data"]
to = ["u_cfg_core.staged_q"]
reason = "hand-over registers, stable while the request is high; staged only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta_q", "u_reset_sync.sync_q"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# activity for power: full load inside the workload's frames
[power]
workload = "test=workload,seed=1"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# the kit's extra DRC rules run as at a release, where blocks of over 10,000 cells leave them out
[decks]
extra_rules = false
