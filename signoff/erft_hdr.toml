# Erft-HDR revision A0
include = ["signoff/erft_hdr.limits.toml", "signoff/erft_hdr_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/erft_hdr.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/erft_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_hdr_shift.sdc"]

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

# every data port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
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

# scan chains exist only in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# activity for power: full load inside the workload's frames
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
