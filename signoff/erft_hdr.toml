# Erft-HDR revision A0
include = "signoff/erft_hdr.limits.toml"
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

# the kit's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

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
