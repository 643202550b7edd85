# Top settings that every revision shares

# The constraint audit of a top runs on one thread a mode and took 55 minutes
# alone on the machine. Four tops side by side took it past the default
# time-out of 60 minutes, so the tops wait twice as long.
patience = 6

# Own behavioural models with the LEF's pins, because the kit's regfile model
# has other ports and both kit models OR their writes.
[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

# the aggregator's and the tester's drivers, and a wire across the east channel
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# slot strobe
[[crossing]]
scheme = "synchroniser"
from = ["u_slot_crossing.slot_toggle"]
reason = "the slot toggle on tmg_clk holds between strobes and enters a two-flop synchronizer on core_clk"

# reset mask
[[crossing]]
scheme = "synchroniser"
from = ["u_slot_crossing.u_tmg_reset_sync.second_stage_n"]
reason = "the synchronized tmg reset masks the core side's edge detector through a two-flop synchronizer on core_clk"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tmg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers"

# test mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "tmg_rst_n"]
modes = ["shift"]
reason = "test_mode routes the reset pins past their synchronizers, and the tester holds them steady through shift"

# Only curve writes take write data, in its low 18 bits.
[[allow]]
what = "unread_input"
names = [
  "gcfg_wdata[18]", "gcfg_wdata[19]", "gcfg_wdata[20]", "gcfg_wdata[21]",
  "gcfg_wdata[22]", "gcfg_wdata[23]", "gcfg_wdata[24]", "gcfg_wdata[25]",
  "gcfg_wdata[26]", "gcfg_wdata[27]", "gcfg_wdata[28]", "gcfg_wdata[29]",
  "gcfg_wdata[30]", "gcfg_wdata[31]", "gcfg_wdata[32]", "gcfg_wdata[33]",
  "gcfg_wdata[34]", "gcfg_wdata[35]", "gcfg_wdata[36]", "gcfg_wdata[37]",
  "gcfg_wdata[38]", "gcfg_wdata[39]", "gcfg_wdata[40]", "gcfg_wdata[41]",
  "gcfg_wdata[42]", "gcfg_wdata[43]", "gcfg_wdata[44]", "gcfg_wdata[45]",
  "gcfg_wdata[46]", "gcfg_wdata[47]", "gcfg_wdata[48]", "gcfg_wdata[49]",
  "gcfg_wdata[50]", "gcfg_wdata[51]", "gcfg_wdata[52]", "gcfg_wdata[53]",
  "gcfg_wdata[54]", "gcfg_wdata[55]", "gcfg_wdata[56]", "gcfg_wdata[57]",
  "gcfg_wdata[58]", "gcfg_wdata[59]", "gcfg_wdata[60]", "gcfg_wdata[61]",
  "gcfg_wdata[62]", "gcfg_wdata[63]"
]
reason = "the configuration registers are 18 bits wide, and a write ignores the upper bits of gcfg_wdata"

# scan is stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's scan flops are swapped in after the floorplan and stitched by location after global placement"
