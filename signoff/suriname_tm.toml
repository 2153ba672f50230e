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
sources.VDD = [["M9", 23.564, 25.000], ["M9", 23.564, 75.000], ["M9", 23.564, 125.000], ["M9", 30.764, 25.000], ["M9", 30.764, 75.000], ["M9", 30.764, 125.000], ["M9", 73.964, 25.000], ["M9", 73.964, 75.000], ["M9", 73.964, 125.000], ["M9", 81.164, 25.000], ["M9", 81.164, 75.000], ["M9", 81.164, 125.000], ["M9", 117.164, 25.000], ["M9", 117.164, 75.000], ["M9", 117.164, 125.000], ["M9", 124.364, 25.000], ["M9", 124.364, 75.000], ["M9", 124.364, 125.000], ["M9", 131.564, 25.000], ["M9", 131.564, 75.000], ["M9", 131.564, 125.000], ["M9", 167.564, 25.000], ["M9", 167.564, 75.000], ["M9", 167.564, 125.000], ["M9", 174.764, 25.000], ["M9", 174.764, 75.000], ["M9", 174.764, 125.000], ["M9", 181.964, 25.000], ["M9", 181.964, 75.000], ["M9", 181.964, 125.000], ["M9", 217.964, 25.000], ["M9", 217.964, 75.000], ["M9", 217.964, 125.000], ["M9", 225.164, 25.000], ["M9", 225.164, 75.000], ["M9", 225.164, 125.000], ["M9", 232.364, 25.000], ["M9", 232.364, 75.000], ["M9", 232.364, 125.000], ["M9", 268.364, 25.000], ["M9", 268.364, 75.000], ["M9", 268.364, 125.000], ["M9", 275.564, 25.000], ["M9", 275.564, 75.000], ["M9", 275.564, 125.000], ["M9", 282.764, 25.000], ["M9", 282.764, 75.000], ["M9", 282.764, 125.000], ["M9", 318.764, 25.000], ["M9", 318.764, 75.000], ["M9", 318.764, 125.000], ["M9", 325.964, 25.000], ["M9", 325.964, 75.000], ["M9", 325.964, 125.000]]
sources.VSS = [["M9", 48.764, 50.000], ["M9", 48.764, 100.000], ["M9", 48.764, 150.000], ["M9", 55.964, 50.000], ["M9", 55.964, 100.000], ["M9", 55.964, 150.000], ["M9", 99.164, 50.000], ["M9", 99.164, 100.000], ["M9", 99.164, 150.000], ["M9", 106.364, 50.000], ["M9", 106.364, 100.000], ["M9", 106.364, 150.000], ["M9", 142.364, 50.000], ["M9", 142.364, 100.000], ["M9", 142.364, 150.000], ["M9", 149.564, 50.000], ["M9", 149.564, 100.000], ["M9", 149.564, 150.000], ["M9", 156.764, 50.000], ["M9", 156.764, 100.000], ["M9", 156.764, 150.000], ["M9", 192.764, 50.000], ["M9", 192.764, 100.000], ["M9", 192.764, 150.000], ["M9", 199.964, 50.000], ["M9", 199.964, 100.000], ["M9", 199.964, 150.000], ["M9", 207.164, 50.000], ["M9", 207.164, 100.000], ["M9", 207.164, 150.000], ["M9", 243.164, 50.000], ["M9", 243.164, 100.000], ["M9", 243.164, 150.000], ["M9", 250.364, 50.000], ["M9", 250.364, 100.000], ["M9", 250.364, 150.000], ["M9", 257.564, 50.000], ["M9", 257.564, 100.000], ["M9", 257.564, 150.000], ["M9", 293.564, 50.000], ["M9", 293.564, 100.000], ["M9", 293.564, 150.000], ["M9", 300.764, 50.000], ["M9", 300.764, 100.000], ["M9", 300.764, 150.000], ["M9", 307.964, 50.000], ["M9", 307.964, 100.000], ["M9", 307.964, 150.000]]
