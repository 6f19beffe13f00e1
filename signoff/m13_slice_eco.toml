include = "signoff/m13_slice.limits.toml"
design = "design.json"

# The ECO layout on the updated kit. The function is unchanged; the reference
# netlist is the RTL synthesized without the withdrawn cells.
[files]
synth = "build/eco/synth/m13_slice.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# UPDATED KIT
# make kit-update writes these copies, with heavier wires and without the
# withdrawn cells.
[platform]
lef = ["build/eco/kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/eco/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/eco/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/eco/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/eco/kit/IHP_rcx_patterns.rules"

# FROZEN LAYOUT
# The replaced gates and the repair change the netlist and move a few cells,
# so logic and placement are not kept. The ECO script holds the unmoved share.
[frozen]
start = "build/flow/9_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "withdrawn XOR2, XNOR2 and four-input cells are rebuilt from two-level gates, and timing is repaired on the heavier wires"

# ECO TARGETS
# The ECO keeps at least 90% of the frozen instances that it keeps where they were placed. The count of
# those instances, and so this bound, is derived in the hand-off note.
[[goal]]
figure = "cells_moved"
max = 4839

# POWER
# Four slices share the chip's STS-12 path, whose budget gives each slice 30.0 mW on the workload at the
# typical corner.
[[goal]]
figure = "power_mw"
max = 30.0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/m13_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/m13_slice.sdc"]

# PORTS
# In shift the functional ports keep their func budgets against the 40 ns clocks. The scan ports get a
# fifth of the shift period, and in func the budgets of the other core ports.

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = ["drop_data", "drop_par", "drop_spe", "drop_c1j1v1", "drop_valid", "ds3_*_req"]
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ds3_*_data", "ds3_*_strobe"]
modes = ["shift"]
output_ns = [0.0, 3.3]
load_ff = 20

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["prdata", "pready", "pslverr", "irq"]
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 20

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
reason = "asynchronous reset pins, each released into its own domain through reset_sync; the other domain's reset reaches the crossings only through reset_cross, whose level is synchronized"

# Names as the netlist gives them, where a register instance ends in '$' and its cell kind.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.req$*", "u_config.ack$*", "u_config.unloaded$*", "u_event_fifo.wr_gray[*", "u_event_fifo.rd_gray[*",
        "u_rst_cross_core.held_n$*", "u_rst_cross_apb.held_n$*"]
reason = "request and acknowledge toggles, the shadow-unloaded level, the Gray-coded FIFO pointers and each domain's held reset level, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.g_word*"]
reason = "a FIFO word is read on pclk only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_config.hold_addr*", "u_config.hold_data*", "u_config.hold_last*"]
reason = "held on pclk from the request toggle until the acknowledge returns; the core loads them when the synchronized request changes"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where a chain passes between clk and pclk registers"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register of the map has a writable bit above bit 8"
