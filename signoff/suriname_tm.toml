include = "signoff/suriname_tm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/suriname_tm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the testbench's own models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched after placement; until then scan_out is tied low in the RTL"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_mode high both reset synchronizers pass rst_n straight through, so that the tester controls the resets; rst_n stays high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_toggle", "u_ahb_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.addr_hold", "u_ahb_bridge.wdata_hold", "u_ahb_bridge.write_hold", "u_ahb_bridge.rdata_hold"]
reason = "address and write data held in hclk registers, and read data held in clk registers, stable while the toggles differ and read only once the toggle has passed its synchronizer"

# structure
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock"]
reason = "the slave accepts single word transfers only, so the burst type, protection and lock of AHB-Lite carry nothing it needs"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the fabric decodes haddr[31:12] into hsel, so the slave reads the address from bit 11 down"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave takes SEQ like NONSEQ, so only htrans[1] tells an active transfer"

[[allow]]
what = "unread_input"
names = ["hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 10, so writes ignore hwdata[31:11]"

# bumps of each supply on a 50 um pitch, at the M9 straps under each 16 um pad,
# as written by flow/bumps.py from the floorplan's straps
[power]
sources.VDD = [["M9", 17.660, 25.000], ["M9", 17.660, 75.000], ["M9", 17.660, 125.000], ["M9", 24.860, 25.000], ["M9", 24.860, 75.000], ["M9", 24.860, 125.000], ["M9", 32.060, 25.000], ["M9", 32.060, 75.000], ["M9", 32.060, 125.000], ["M9", 68.060, 25.000], ["M9", 68.060, 75.000], ["M9", 68.060, 125.000], ["M9", 75.260, 25.000], ["M9", 75.260, 75.000], ["M9", 75.260, 125.000], ["M9", 82.460, 25.000], ["M9", 82.460, 75.000], ["M9", 82.460, 125.000], ["M9", 118.460, 25.000], ["M9", 118.460, 75.000], ["M9", 118.460, 125.000], ["M9", 125.660, 25.000], ["M9", 125.660, 75.000], ["M9", 125.660, 125.000], ["M9", 132.860, 25.000], ["M9", 132.860, 75.000], ["M9", 132.860, 125.000], ["M9", 168.860, 25.000], ["M9", 168.860, 75.000], ["M9", 168.860, 125.000], ["M9", 176.060, 25.000], ["M9", 176.060, 75.000], ["M9", 176.060, 125.000], ["M9", 219.260, 25.000], ["M9", 219.260, 75.000], ["M9", 219.260, 125.000], ["M9", 226.460, 25.000], ["M9", 226.460, 75.000], ["M9", 226.460, 125.000], ["M9", 269.660, 25.000], ["M9", 269.660, 75.000], ["M9", 269.660, 125.000], ["M9", 276.860, 25.000], ["M9", 276.860, 75.000], ["M9", 276.860, 125.000], ["M9", 320.060, 25.000], ["M9", 320.060, 75.000], ["M9", 320.060, 125.000], ["M9", 327.260, 25.000], ["M9", 327.260, 75.000], ["M9", 327.260, 125.000]]
sources.VSS = [["M9", 42.860, 50.000], ["M9", 42.860, 100.000], ["M9", 42.860, 150.000], ["M9", 50.060, 50.000], ["M9", 50.060, 100.000], ["M9", 50.060, 150.000], ["M9", 57.260, 50.000], ["M9", 57.260, 100.000], ["M9", 57.260, 150.000], ["M9", 93.260, 50.000], ["M9", 93.260, 100.000], ["M9", 93.260, 150.000], ["M9", 100.460, 50.000], ["M9", 100.460, 100.000], ["M9", 100.460, 150.000], ["M9", 107.660, 50.000], ["M9", 107.660, 100.000], ["M9", 107.660, 150.000], ["M9", 143.660, 50.000], ["M9", 143.660, 100.000], ["M9", 143.660, 150.000], ["M9", 150.860, 50.000], ["M9", 150.860, 100.000], ["M9", 150.860, 150.000], ["M9", 194.060, 50.000], ["M9", 194.060, 100.000], ["M9", 194.060, 150.000], ["M9", 201.260, 50.000], ["M9", 201.260, 100.000], ["M9", 201.260, 150.000], ["M9", 244.460, 50.000], ["M9", 244.460, 100.000], ["M9", 244.460, 150.000], ["M9", 251.660, 50.000], ["M9", 251.660, 100.000], ["M9", 251.660, 150.000], ["M9", 294.860, 50.000], ["M9", 294.860, 100.000], ["M9", 294.860, 150.000], ["M9", 302.060, 50.000], ["M9", 302.060, 100.000], ["M9", 302.060, 150.000]]
