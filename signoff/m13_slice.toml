include = "signoff/m13_slice.limits.toml"
design = "design.json"

# The routed layout of make layout, and its GDS with the kit's cell and SRAM layouts.
[files]
synth = "build/synth/m13_slice.v"
def = "build/flow/9_route.def"
gds = "build/flow/9_route.gds"

# FAULTS
# The slip rule as it stood in release 1.2, which loads a refill granted in the slip cycle
[[fault]]
patch = "tests/faults/slip_at_grant_restored.patch"
fails = "bench"

# Lane settings read as each bit is built, so X1 and X2, the FEBE bits or a FEAC code word can mix two words
[[fault]]
patch = "tests/faults/lane_settings_live.patch"
fails = "bench"

# STATUS bit 0 from the APB side's copy of the level alone, which reads loaded during a core reset
[[fault]]
patch = "tests/faults/status_loaded_in_reset.patch"
fails = "bench"

# Every J1 advances the superframe phase, so a late J1 after a wrap advances it a second time
[[fault]]
patch = "tests/faults/late_j1_double_advance.patch"
fails = "bench"

# A late J1 one byte after a wrap taken for V1, which sets phase 0
[[fault]]
patch = "tests/faults/late_j1_taken_for_v1.patch"
fails = "bench"

# A justification kept pending until the next V2, so a V3 or byte after V3 that a late J1 repeats applies it again
[[fault]]
patch = "tests/faults/justification_applied_twice.patch"
fails = "bench"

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

# POWER
# Four slices share the chip's STS-12 path, whose budget gives each slice 30.0 mW on the workload at the
# typical corner.
[[goal]]
figure = "power_mw"
max = 30.0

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
