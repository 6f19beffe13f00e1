include = "signoff/m13_slice.limits.toml"
design = "design.json"

# Draft: the layout's file names follow the flow's last stage, which is not written yet.
[files]
synth = "build/synth/m13_slice.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/m13_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m13_slice.sdc"]

# PORTS

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 8.0]
load_ff = 20

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis; the RTL only declares the scan ports"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, released into each domain through reset_sync; the crossing synchronizers take both through an AND"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets high while it shifts"

# Draft until the crossing units are written: the names below follow sync_2ff (first stage stage1)
# and the planned event FIFO and configuration handshake, and are checked against the RTL once it lands.
# [[crossing]]
# scheme = "synchroniser"
# from = ["u_event_fifo.wr_gray*", "u_event_fifo.rd_gray*"]
# reason = "Gray-coded FIFO pointers, one bit changes per write or read"
#
# [[crossing]]
# scheme = "qualified"
# from = ["u_event_fifo.mem*"]
# reason = "FIFO words are read only once the synchronized write pointer shows them written"
#
# [[crossing]]
# scheme = "synchroniser"
# from = ["u_config.req*", "u_config.ack*", "u_config.unloaded*"]
# reason = "request and acknowledge toggles and the shadow-unloaded level"
#
# [[crossing]]
# scheme = "qualified"
# from = ["u_config.hold_*"]
# reason = "address, data and last flag are held from the request until the acknowledge returns"

# Draft until the chains are stitched: the scan outputs are tied low in the RTL.
[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the scan chains drive scan_out only after stitching in the layout flow"
