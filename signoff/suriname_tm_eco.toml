include = ["signoff/suriname_tm.limits.toml", "$eco/frozen.toml"]
design = "$eco/design.json"

# the constraint audit walks every port with parasitics, as at the base level, where it took 6,407 to
# 8,384 s: its time-out of 60 minutes is taken four times, as there
patience = 4

# the base level's layout folder and the ECO level's, which make passes with -D
[vars]
base = "build/flow"
eco = "build/flow_eco"
# the patched copies of the sources, which the ECO's bench reads (its link macro model has the fault table)
patched = "build/eco/src"

[files]
synth = "$eco/synth/suriname_tm.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# the ECO level keeps the base level's ports, pins, outline, cell places and clock tree; the exceptions
# are the ECO's new flops and swept cells, which make writes to $eco/frozen.toml from the patch stage
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The link parity adds 269 flops to the base netlist (two pair parity flops per client, the 24 restored bits of each bank's link read register, the check and error flops of each bank, STATUS bits 7:4 and bit 7 of the held write data). Each is clocked from a leaf of its own clock gate's tree, so each is a new sink of the clock tree. The cells that drove only the inputs that the change rewires (link word bit 31, the read data of STATUS and the old cones of the changed registers) are left without loads and are swept."

# the change as planned: 362 cells and 269 flops more in synthesis, with room for the repair's hold and
# slew buffers
[[goal]]
figure = "cells_added"
max = 1500

# a local change: the nets of new and changed cells and of the repair, not a new route of the block
[[goal]]
figure = "nets_rerouted"
max = 5000

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the testbench's own models as the patch leaves them
[[macro]]
name = "fakeram_256x64"
model = ["$patched/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$patched/tb/models/fakeram7_256x32.sv"]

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
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer in each clock domain. In clk the west and east copies, which drive the init outputs, are registered from the core copy's synchronized release, so they release one edge after it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with scan_mode high every copy of the core reset, in clk and in hclk, passes rst_n straight through, so that the tester controls the resets; rst_n stays high while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.req_toggle", "u_ahb_bridge.ack_toggle"]
reason = "request and acknowledge toggles of the register bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.addr_hold", "u_ahb_bridge.wdata_hold", "u_ahb_bridge.write_hold", "u_ahb_bridge.rdata_hold", "u_ahb_bridge.error_hold"]
reason = "address and write data held in hclk registers, and read data and error flag held in clk registers, stable while the toggles differ and read only once the toggle has passed its synchronizer"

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

# bumps of each supply on a 50 um pitch; each 16 um pad feeds the M9 straps under it at a point
# every 2 um, as written by flow/bumps.py from the floorplan's straps
[power]
sources.VDD = [["M9", 23.564, 17.000], ["M9", 23.564, 19.000], ["M9", 23.564, 21.000], ["M9", 23.564, 23.000], ["M9", 23.564, 25.000], ["M9", 23.564, 27.000], ["M9", 23.564, 29.000], ["M9", 23.564, 31.000], ["M9", 23.564, 33.000], ["M9", 23.564, 67.000], ["M9", 23.564, 69.000], ["M9", 23.564, 71.000], ["M9", 23.564, 73.000], ["M9", 23.564, 75.000], ["M9", 23.564, 77.000], ["M9", 23.564, 79.000], ["M9", 23.564, 81.000], ["M9", 23.564, 83.000], ["M9", 23.564, 117.000], ["M9", 23.564, 119.000], ["M9", 23.564, 121.000], ["M9", 23.564, 123.000], ["M9", 23.564, 125.000], ["M9", 23.564, 127.000], ["M9", 23.564, 129.000], ["M9", 23.564, 131.000], ["M9", 23.564, 133.000], ["M9", 30.764, 17.000], ["M9", 30.764, 19.000], ["M9", 30.764, 21.000], ["M9", 30.764, 23.000], ["M9", 30.764, 25.000], ["M9", 30.764, 27.000], ["M9", 30.764, 29.000], ["M9", 30.764, 31.000], ["M9", 30.764, 33.000], ["M9", 30.764, 67.000], ["M9", 30.764, 69.000], ["M9", 30.764, 71.000], ["M9", 30.764, 73.000], ["M9", 30.764, 75.000], ["M9", 30.764, 77.000], ["M9", 30.764, 79.000], ["M9", 30.764, 81.000], ["M9", 30.764, 83.000], ["M9", 30.764, 117.000], ["M9", 30.764, 119.000], ["M9", 30.764, 121.000], ["M9", 30.764, 123.000], ["M9", 30.764, 125.000], ["M9", 30.764, 127.000], ["M9", 30.764, 129.000], ["M9", 30.764, 131.000], ["M9", 30.764, 133.000], ["M9", 73.964, 17.000], ["M9", 73.964, 19.000], ["M9", 73.964, 21.000], ["M9", 73.964, 23.000], ["M9", 73.964, 25.000], ["M9", 73.964, 27.000], ["M9", 73.964, 29.000], ["M9", 73.964, 31.000], ["M9", 73.964, 33.000], ["M9", 73.964, 67.000], ["M9", 73.964, 69.000], ["M9", 73.964, 71.000], ["M9", 73.964, 73.000], ["M9", 73.964, 75.000], ["M9", 73.964, 77.000], ["M9", 73.964, 79.000], ["M9", 73.964, 81.000], ["M9", 73.964, 83.000], ["M9", 73.964, 117.000], ["M9", 73.964, 119.000], ["M9", 73.964, 121.000], ["M9", 73.964, 123.000], ["M9", 73.964, 125.000], ["M9", 73.964, 127.000], ["M9", 73.964, 129.000], ["M9", 73.964, 131.000], ["M9", 73.964, 133.000], ["M9", 81.164, 17.000], ["M9", 81.164, 19.000], ["M9", 81.164, 21.000], ["M9", 81.164, 23.000], ["M9", 81.164, 25.000], ["M9", 81.164, 27.000], ["M9", 81.164, 29.000], ["M9", 81.164, 31.000], ["M9", 81.164, 33.000], ["M9", 81.164, 67.000], ["M9", 81.164, 69.000], ["M9", 81.164, 71.000], ["M9", 81.164, 73.000], ["M9", 81.164, 75.000], ["M9", 81.164, 77.000], ["M9", 81.164, 79.000], ["M9", 81.164, 81.000], ["M9", 81.164, 83.000], ["M9", 81.164, 117.000], ["M9", 81.164, 119.000], ["M9", 81.164, 121.000], ["M9", 81.164, 123.000], ["M9", 81.164, 125.000], ["M9", 81.164, 127.000], ["M9", 81.164, 129.000], ["M9", 81.164, 131.000], ["M9", 81.164, 133.000], ["M9", 117.164, 17.000], ["M9", 117.164, 19.000], ["M9", 117.164, 21.000], ["M9", 117.164, 23.000], ["M9", 117.164, 25.000], ["M9", 117.164, 27.000], ["M9", 117.164, 29.000], ["M9", 117.164, 31.000], ["M9", 117.164, 33.000], ["M9", 117.164, 67.000], ["M9", 117.164, 69.000], ["M9", 117.164, 71.000], ["M9", 117.164, 73.000], ["M9", 117.164, 75.000], ["M9", 117.164, 77.000], ["M9", 117.164, 79.000], ["M9", 117.164, 81.000], ["M9", 117.164, 83.000], ["M9", 117.164, 117.000], ["M9", 117.164, 119.000], ["M9", 117.164, 121.000], ["M9", 117.164, 123.000], ["M9", 117.164, 125.000], ["M9", 117.164, 127.000], ["M9", 117.164, 129.000], ["M9", 117.164, 131.000], ["M9", 117.164, 133.000], ["M9", 124.364, 17.000], ["M9", 124.364, 19.000], ["M9", 124.364, 21.000], ["M9", 124.364, 23.000], ["M9", 124.364, 25.000], ["M9", 124.364, 27.000], ["M9", 124.364, 29.000], ["M9", 124.364, 31.000], ["M9", 124.364, 33.000], ["M9", 124.364, 67.000], ["M9", 124.364, 69.000], ["M9", 124.364, 71.000], ["M9", 124.364, 73.000], ["M9", 124.364, 75.000], ["M9", 124.364, 77.000], ["M9", 124.364, 79.000], ["M9", 124.364, 81.000], ["M9", 124.364, 83.000], ["M9", 124.364, 117.000], ["M9", 124.364, 119.000], ["M9", 124.364, 121.000], ["M9", 124.364, 123.000], ["M9", 124.364, 125.000], ["M9", 124.364, 127.000], ["M9", 124.364, 129.000], ["M9", 124.364, 131.000], ["M9", 124.364, 133.000], ["M9", 131.564, 17.000], ["M9", 131.564, 19.000], ["M9", 131.564, 21.000], ["M9", 131.564, 23.000], ["M9", 131.564, 25.000], ["M9", 131.564, 27.000], ["M9", 131.564, 29.000], ["M9", 131.564, 31.000], ["M9", 131.564, 33.000], ["M9", 131.564, 67.000], ["M9", 131.564, 69.000], ["M9", 131.564, 71.000], ["M9", 131.564, 73.000], ["M9", 131.564, 75.000], ["M9", 131.564, 77.000], ["M9", 131.564, 79.000], ["M9", 131.564, 81.000], ["M9", 131.564, 83.000], ["M9", 131.564, 117.000], ["M9", 131.564, 119.000], ["M9", 131.564, 121.000], ["M9", 131.564, 123.000], ["M9", 131.564, 125.000], ["M9", 131.564, 127.000], ["M9", 131.564, 129.000], ["M9", 131.564, 131.000], ["M9", 131.564, 133.000], ["M9", 167.564, 17.000], ["M9", 167.564, 19.000], ["M9", 167.564, 21.000], ["M9", 167.564, 23.000], ["M9", 167.564, 25.000], ["M9", 167.564, 27.000], ["M9", 167.564, 29.000], ["M9", 167.564, 31.000], ["M9", 167.564, 33.000], ["M9", 167.564, 67.000], ["M9", 167.564, 69.000], ["M9", 167.564, 71.000], ["M9", 167.564, 73.000], ["M9", 167.564, 75.000], ["M9", 167.564, 77.000], ["M9", 167.564, 79.000], ["M9", 167.564, 81.000], ["M9", 167.564, 83.000], ["M9", 167.564, 117.000], ["M9", 167.564, 119.000], ["M9", 167.564, 121.000], ["M9", 167.564, 123.000], ["M9", 167.564, 125.000], ["M9", 167.564, 127.000], ["M9", 167.564, 129.000], ["M9", 167.564, 131.000], ["M9", 167.564, 133.000], ["M9", 174.764, 17.000], ["M9", 174.764, 19.000], ["M9", 174.764, 21.000], ["M9", 174.764, 23.000], ["M9", 174.764, 25.000], ["M9", 174.764, 27.000], ["M9", 174.764, 29.000], ["M9", 174.764, 31.000], ["M9", 174.764, 33.000], ["M9", 174.764, 67.000], ["M9", 174.764, 69.000], ["M9", 174.764, 71.000], ["M9", 174.764, 73.000], ["M9", 174.764, 75.000], ["M9", 174.764, 77.000], ["M9", 174.764, 79.000], ["M9", 174.764, 81.000], ["M9", 174.764, 83.000], ["M9", 174.764, 117.000], ["M9", 174.764, 119.000], ["M9", 174.764, 121.000], ["M9", 174.764, 123.000], ["M9", 174.764, 125.000], ["M9", 174.764, 127.000], ["M9", 174.764, 129.000], ["M9", 174.764, 131.000], ["M9", 174.764, 133.000], ["M9", 181.964, 17.000], ["M9", 181.964, 19.000], ["M9", 181.964, 21.000], ["M9", 181.964, 23.000], ["M9", 181.964, 25.000], ["M9", 181.964, 27.000], ["M9", 181.964, 29.000], ["M9", 181.964, 31.000], ["M9", 181.964, 33.000], ["M9", 181.964, 67.000], ["M9", 181.964, 69.000], ["M9", 181.964, 71.000], ["M9", 181.964, 73.000], ["M9", 181.964, 75.000], ["M9", 181.964, 77.000], ["M9", 181.964, 79.000], ["M9", 181.964, 81.000], ["M9", 181.964, 83.000], ["M9", 181.964, 117.000], ["M9", 181.964, 119.000], ["M9", 181.964, 121.000], ["M9", 181.964, 123.000], ["M9", 181.964, 125.000], ["M9", 181.964, 127.000], ["M9", 181.964, 129.000], ["M9", 181.964, 131.000], ["M9", 181.964, 133.000], ["M9", 217.964, 17.000], ["M9", 217.964, 19.000], ["M9", 217.964, 21.000], ["M9", 217.964, 23.000], ["M9", 217.964, 25.000], ["M9", 217.964, 27.000], ["M9", 217.964, 29.000], ["M9", 217.964, 31.000], ["M9", 217.964, 33.000], ["M9", 217.964, 67.000], ["M9", 217.964, 69.000], ["M9", 217.964, 71.000], ["M9", 217.964, 73.000], ["M9", 217.964, 75.000], ["M9", 217.964, 77.000], ["M9", 217.964, 79.000], ["M9", 217.964, 81.000], ["M9", 217.964, 83.000], ["M9", 217.964, 117.000], ["M9", 217.964, 119.000], ["M9", 217.964, 121.000], ["M9", 217.964, 123.000], ["M9", 217.964, 125.000], ["M9", 217.964, 127.000], ["M9", 217.964, 129.000], ["M9", 217.964, 131.000], ["M9", 217.964, 133.000], ["M9", 225.164, 17.000], ["M9", 225.164, 19.000], ["M9", 225.164, 21.000], ["M9", 225.164, 23.000], ["M9", 225.164, 25.000], ["M9", 225.164, 27.000], ["M9", 225.164, 29.000], ["M9", 225.164, 31.000], ["M9", 225.164, 33.000], ["M9", 225.164, 67.000], ["M9", 225.164, 69.000], ["M9", 225.164, 71.000], ["M9", 225.164, 73.000], ["M9", 225.164, 75.000], ["M9", 225.164, 77.000], ["M9", 225.164, 79.000], ["M9", 225.164, 81.000], ["M9", 225.164, 83.000], ["M9", 225.164, 117.000], ["M9", 225.164, 119.000], ["M9", 225.164, 121.000], ["M9", 225.164, 123.000], ["M9", 225.164, 125.000], ["M9", 225.164, 127.000], ["M9", 225.164, 129.000], ["M9", 225.164, 131.000], ["M9", 225.164, 133.000], ["M9", 232.364, 17.000], ["M9", 232.364, 19.000], ["M9", 232.364, 21.000], ["M9", 232.364, 23.000], ["M9", 232.364, 25.000], ["M9", 232.364, 27.000], ["M9", 232.364, 29.000], ["M9", 232.364, 31.000], ["M9", 232.364, 33.000], ["M9", 232.364, 67.000], ["M9", 232.364, 69.000], ["M9", 232.364, 71.000], ["M9", 232.364, 73.000], ["M9", 232.364, 75.000], ["M9", 232.364, 77.000], ["M9", 232.364, 79.000], ["M9", 232.364, 81.000], ["M9", 232.364, 83.000], ["M9", 232.364, 117.000], ["M9", 232.364, 119.000], ["M9", 232.364, 121.000], ["M9", 232.364, 123.000], ["M9", 232.364, 125.000], ["M9", 232.364, 127.000], ["M9", 232.364, 129.000], ["M9", 232.364, 131.000], ["M9", 232.364, 133.000], ["M9", 268.364, 17.000], ["M9", 268.364, 19.000], ["M9", 268.364, 21.000], ["M9", 268.364, 23.000], ["M9", 268.364, 25.000], ["M9", 268.364, 27.000], ["M9", 268.364, 29.000], ["M9", 268.364, 31.000], ["M9", 268.364, 33.000], ["M9", 268.364, 67.000], ["M9", 268.364, 69.000], ["M9", 268.364, 71.000], ["M9", 268.364, 73.000], ["M9", 268.364, 75.000], ["M9", 268.364, 77.000], ["M9", 268.364, 79.000], ["M9", 268.364, 81.000], ["M9", 268.364, 83.000], ["M9", 268.364, 117.000], ["M9", 268.364, 119.000], ["M9", 268.364, 121.000], ["M9", 268.364, 123.000], ["M9", 268.364, 125.000], ["M9", 268.364, 127.000], ["M9", 268.364, 129.000], ["M9", 268.364, 131.000], ["M9", 268.364, 133.000], ["M9", 275.564, 17.000], ["M9", 275.564, 19.000], ["M9", 275.564, 21.000], ["M9", 275.564, 23.000], ["M9", 275.564, 25.000], ["M9", 275.564, 27.000], ["M9", 275.564, 29.000], ["M9", 275.564, 31.000], ["M9", 275.564, 33.000], ["M9", 275.564, 67.000], ["M9", 275.564, 69.000], ["M9", 275.564, 71.000], ["M9", 275.564, 73.000], ["M9", 275.564, 75.000], ["M9", 275.564, 77.000], ["M9", 275.564, 79.000], ["M9", 275.564, 81.000], ["M9", 275.564, 83.000], ["M9", 275.564, 117.000], ["M9", 275.564, 119.000], ["M9", 275.564, 121.000], ["M9", 275.564, 123.000], ["M9", 275.564, 125.000], ["M9", 275.564, 127.000], ["M9", 275.564, 129.000], ["M9", 275.564, 131.000], ["M9", 275.564, 133.000], ["M9", 282.764, 17.000], ["M9", 282.764, 19.000], ["M9", 282.764, 21.000], ["M9", 282.764, 23.000], ["M9", 282.764, 25.000], ["M9", 282.764, 27.000], ["M9", 282.764, 29.000], ["M9", 282.764, 31.000], ["M9", 282.764, 33.000], ["M9", 282.764, 67.000], ["M9", 282.764, 69.000], ["M9", 282.764, 71.000], ["M9", 282.764, 73.000], ["M9", 282.764, 75.000], ["M9", 282.764, 77.000], ["M9", 282.764, 79.000], ["M9", 282.764, 81.000], ["M9", 282.764, 83.000], ["M9", 282.764, 117.000], ["M9", 282.764, 119.000], ["M9", 282.764, 121.000], ["M9", 282.764, 123.000], ["M9", 282.764, 125.000], ["M9", 282.764, 127.000], ["M9", 282.764, 129.000], ["M9", 282.764, 131.000], ["M9", 282.764, 133.000], ["M9", 318.764, 17.000], ["M9", 318.764, 19.000], ["M9", 318.764, 21.000], ["M9", 318.764, 23.000], ["M9", 318.764, 25.000], ["M9", 318.764, 27.000], ["M9", 318.764, 29.000], ["M9", 318.764, 31.000], ["M9", 318.764, 33.000], ["M9", 318.764, 67.000], ["M9", 318.764, 69.000], ["M9", 318.764, 71.000], ["M9", 318.764, 73.000], ["M9", 318.764, 75.000], ["M9", 318.764, 77.000], ["M9", 318.764, 79.000], ["M9", 318.764, 81.000], ["M9", 318.764, 83.000], ["M9", 318.764, 117.000], ["M9", 318.764, 119.000], ["M9", 318.764, 121.000], ["M9", 318.764, 123.000], ["M9", 318.764, 125.000], ["M9", 318.764, 127.000], ["M9", 318.764, 129.000], ["M9", 318.764, 131.000], ["M9", 318.764, 133.000], ["M9", 325.964, 17.000], ["M9", 325.964, 19.000], ["M9", 325.964, 21.000], ["M9", 325.964, 23.000], ["M9", 325.964, 25.000], ["M9", 325.964, 27.000], ["M9", 325.964, 29.000], ["M9", 325.964, 31.000], ["M9", 325.964, 33.000], ["M9", 325.964, 67.000], ["M9", 325.964, 69.000], ["M9", 325.964, 71.000], ["M9", 325.964, 73.000], ["M9", 325.964, 75.000], ["M9", 325.964, 77.000], ["M9", 325.964, 79.000], ["M9", 325.964, 81.000], ["M9", 325.964, 83.000], ["M9", 325.964, 117.000], ["M9", 325.964, 119.000], ["M9", 325.964, 121.000], ["M9", 325.964, 123.000], ["M9", 325.964, 125.000], ["M9", 325.964, 127.000], ["M9", 325.964, 129.000], ["M9", 325.964, 131.000], ["M9", 325.964, 133.000]]
sources.VSS = [["M9", 48.764, 42.000], ["M9", 48.764, 44.000], ["M9", 48.764, 46.000], ["M9", 48.764, 48.000], ["M9", 48.764, 50.000], ["M9", 48.764, 52.000], ["M9", 48.764, 54.000], ["M9", 48.764, 56.000], ["M9", 48.764, 58.000], ["M9", 48.764, 92.000], ["M9", 48.764, 94.000], ["M9", 48.764, 96.000], ["M9", 48.764, 98.000], ["M9", 48.764, 100.000], ["M9", 48.764, 102.000], ["M9", 48.764, 104.000], ["M9", 48.764, 106.000], ["M9", 48.764, 108.000], ["M9", 48.764, 142.000], ["M9", 48.764, 144.000], ["M9", 48.764, 146.000], ["M9", 48.764, 148.000], ["M9", 48.764, 150.000], ["M9", 48.764, 152.000], ["M9", 48.764, 154.000], ["M9", 48.764, 156.000], ["M9", 48.764, 158.000], ["M9", 55.964, 42.000], ["M9", 55.964, 44.000], ["M9", 55.964, 46.000], ["M9", 55.964, 48.000], ["M9", 55.964, 50.000], ["M9", 55.964, 52.000], ["M9", 55.964, 54.000], ["M9", 55.964, 56.000], ["M9", 55.964, 58.000], ["M9", 55.964, 92.000], ["M9", 55.964, 94.000], ["M9", 55.964, 96.000], ["M9", 55.964, 98.000], ["M9", 55.964, 100.000], ["M9", 55.964, 102.000], ["M9", 55.964, 104.000], ["M9", 55.964, 106.000], ["M9", 55.964, 108.000], ["M9", 55.964, 142.000], ["M9", 55.964, 144.000], ["M9", 55.964, 146.000], ["M9", 55.964, 148.000], ["M9", 55.964, 150.000], ["M9", 55.964, 152.000], ["M9", 55.964, 154.000], ["M9", 55.964, 156.000], ["M9", 55.964, 158.000], ["M9", 99.164, 42.000], ["M9", 99.164, 44.000], ["M9", 99.164, 46.000], ["M9", 99.164, 48.000], ["M9", 99.164, 50.000], ["M9", 99.164, 52.000], ["M9", 99.164, 54.000], ["M9", 99.164, 56.000], ["M9", 99.164, 58.000], ["M9", 99.164, 92.000], ["M9", 99.164, 94.000], ["M9", 99.164, 96.000], ["M9", 99.164, 98.000], ["M9", 99.164, 100.000], ["M9", 99.164, 102.000], ["M9", 99.164, 104.000], ["M9", 99.164, 106.000], ["M9", 99.164, 108.000], ["M9", 99.164, 142.000], ["M9", 99.164, 144.000], ["M9", 99.164, 146.000], ["M9", 99.164, 148.000], ["M9", 99.164, 150.000], ["M9", 99.164, 152.000], ["M9", 99.164, 154.000], ["M9", 99.164, 156.000], ["M9", 99.164, 158.000], ["M9", 106.364, 42.000], ["M9", 106.364, 44.000], ["M9", 106.364, 46.000], ["M9", 106.364, 48.000], ["M9", 106.364, 50.000], ["M9", 106.364, 52.000], ["M9", 106.364, 54.000], ["M9", 106.364, 56.000], ["M9", 106.364, 58.000], ["M9", 106.364, 92.000], ["M9", 106.364, 94.000], ["M9", 106.364, 96.000], ["M9", 106.364, 98.000], ["M9", 106.364, 100.000], ["M9", 106.364, 102.000], ["M9", 106.364, 104.000], ["M9", 106.364, 106.000], ["M9", 106.364, 108.000], ["M9", 106.364, 142.000], ["M9", 106.364, 144.000], ["M9", 106.364, 146.000], ["M9", 106.364, 148.000], ["M9", 106.364, 150.000], ["M9", 106.364, 152.000], ["M9", 106.364, 154.000], ["M9", 106.364, 156.000], ["M9", 106.364, 158.000], ["M9", 142.364, 42.000], ["M9", 142.364, 44.000], ["M9", 142.364, 46.000], ["M9", 142.364, 48.000], ["M9", 142.364, 50.000], ["M9", 142.364, 52.000], ["M9", 142.364, 54.000], ["M9", 142.364, 56.000], ["M9", 142.364, 58.000], ["M9", 142.364, 92.000], ["M9", 142.364, 94.000], ["M9", 142.364, 96.000], ["M9", 142.364, 98.000], ["M9", 142.364, 100.000], ["M9", 142.364, 102.000], ["M9", 142.364, 104.000], ["M9", 142.364, 106.000], ["M9", 142.364, 108.000], ["M9", 142.364, 142.000], ["M9", 142.364, 144.000], ["M9", 142.364, 146.000], ["M9", 142.364, 148.000], ["M9", 142.364, 150.000], ["M9", 142.364, 152.000], ["M9", 142.364, 154.000], ["M9", 142.364, 156.000], ["M9", 142.364, 158.000], ["M9", 149.564, 42.000], ["M9", 149.564, 44.000], ["M9", 149.564, 46.000], ["M9", 149.564, 48.000], ["M9", 149.564, 50.000], ["M9", 149.564, 52.000], ["M9", 149.564, 54.000], ["M9", 149.564, 56.000], ["M9", 149.564, 58.000], ["M9", 149.564, 92.000], ["M9", 149.564, 94.000], ["M9", 149.564, 96.000], ["M9", 149.564, 98.000], ["M9", 149.564, 100.000], ["M9", 149.564, 102.000], ["M9", 149.564, 104.000], ["M9", 149.564, 106.000], ["M9", 149.564, 108.000], ["M9", 149.564, 142.000], ["M9", 149.564, 144.000], ["M9", 149.564, 146.000], ["M9", 149.564, 148.000], ["M9", 149.564, 150.000], ["M9", 149.564, 152.000], ["M9", 149.564, 154.000], ["M9", 149.564, 156.000], ["M9", 149.564, 158.000], ["M9", 156.764, 42.000], ["M9", 156.764, 44.000], ["M9", 156.764, 46.000], ["M9", 156.764, 48.000], ["M9", 156.764, 50.000], ["M9", 156.764, 52.000], ["M9", 156.764, 54.000], ["M9", 156.764, 56.000], ["M9", 156.764, 58.000], ["M9", 156.764, 92.000], ["M9", 156.764, 94.000], ["M9", 156.764, 96.000], ["M9", 156.764, 98.000], ["M9", 156.764, 100.000], ["M9", 156.764, 102.000], ["M9", 156.764, 104.000], ["M9", 156.764, 106.000], ["M9", 156.764, 108.000], ["M9", 156.764, 142.000], ["M9", 156.764, 144.000], ["M9", 156.764, 146.000], ["M9", 156.764, 148.000], ["M9", 156.764, 150.000], ["M9", 156.764, 152.000], ["M9", 156.764, 154.000], ["M9", 156.764, 156.000], ["M9", 156.764, 158.000], ["M9", 192.764, 42.000], ["M9", 192.764, 44.000], ["M9", 192.764, 46.000], ["M9", 192.764, 48.000], ["M9", 192.764, 50.000], ["M9", 192.764, 52.000], ["M9", 192.764, 54.000], ["M9", 192.764, 56.000], ["M9", 192.764, 58.000], ["M9", 192.764, 92.000], ["M9", 192.764, 94.000], ["M9", 192.764, 96.000], ["M9", 192.764, 98.000], ["M9", 192.764, 100.000], ["M9", 192.764, 102.000], ["M9", 192.764, 104.000], ["M9", 192.764, 106.000], ["M9", 192.764, 108.000], ["M9", 192.764, 142.000], ["M9", 192.764, 144.000], ["M9", 192.764, 146.000], ["M9", 192.764, 148.000], ["M9", 192.764, 150.000], ["M9", 192.764, 152.000], ["M9", 192.764, 154.000], ["M9", 192.764, 156.000], ["M9", 192.764, 158.000], ["M9", 199.964, 42.000], ["M9", 199.964, 44.000], ["M9", 199.964, 46.000], ["M9", 199.964, 48.000], ["M9", 199.964, 50.000], ["M9", 199.964, 52.000], ["M9", 199.964, 54.000], ["M9", 199.964, 56.000], ["M9", 199.964, 58.000], ["M9", 199.964, 92.000], ["M9", 199.964, 94.000], ["M9", 199.964, 96.000], ["M9", 199.964, 98.000], ["M9", 199.964, 100.000], ["M9", 199.964, 102.000], ["M9", 199.964, 104.000], ["M9", 199.964, 106.000], ["M9", 199.964, 108.000], ["M9", 199.964, 142.000], ["M9", 199.964, 144.000], ["M9", 199.964, 146.000], ["M9", 199.964, 148.000], ["M9", 199.964, 150.000], ["M9", 199.964, 152.000], ["M9", 199.964, 154.000], ["M9", 199.964, 156.000], ["M9", 199.964, 158.000], ["M9", 207.164, 42.000], ["M9", 207.164, 44.000], ["M9", 207.164, 46.000], ["M9", 207.164, 48.000], ["M9", 207.164, 50.000], ["M9", 207.164, 52.000], ["M9", 207.164, 54.000], ["M9", 207.164, 56.000], ["M9", 207.164, 58.000], ["M9", 207.164, 92.000], ["M9", 207.164, 94.000], ["M9", 207.164, 96.000], ["M9", 207.164, 98.000], ["M9", 207.164, 100.000], ["M9", 207.164, 102.000], ["M9", 207.164, 104.000], ["M9", 207.164, 106.000], ["M9", 207.164, 108.000], ["M9", 207.164, 142.000], ["M9", 207.164, 144.000], ["M9", 207.164, 146.000], ["M9", 207.164, 148.000], ["M9", 207.164, 150.000], ["M9", 207.164, 152.000], ["M9", 207.164, 154.000], ["M9", 207.164, 156.000], ["M9", 207.164, 158.000], ["M9", 243.164, 42.000], ["M9", 243.164, 44.000], ["M9", 243.164, 46.000], ["M9", 243.164, 48.000], ["M9", 243.164, 50.000], ["M9", 243.164, 52.000], ["M9", 243.164, 54.000], ["M9", 243.164, 56.000], ["M9", 243.164, 58.000], ["M9", 243.164, 92.000], ["M9", 243.164, 94.000], ["M9", 243.164, 96.000], ["M9", 243.164, 98.000], ["M9", 243.164, 100.000], ["M9", 243.164, 102.000], ["M9", 243.164, 104.000], ["M9", 243.164, 106.000], ["M9", 243.164, 108.000], ["M9", 243.164, 142.000], ["M9", 243.164, 144.000], ["M9", 243.164, 146.000], ["M9", 243.164, 148.000], ["M9", 243.164, 150.000], ["M9", 243.164, 152.000], ["M9", 243.164, 154.000], ["M9", 243.164, 156.000], ["M9", 243.164, 158.000], ["M9", 250.364, 42.000], ["M9", 250.364, 44.000], ["M9", 250.364, 46.000], ["M9", 250.364, 48.000], ["M9", 250.364, 50.000], ["M9", 250.364, 52.000], ["M9", 250.364, 54.000], ["M9", 250.364, 56.000], ["M9", 250.364, 58.000], ["M9", 250.364, 92.000], ["M9", 250.364, 94.000], ["M9", 250.364, 96.000], ["M9", 250.364, 98.000], ["M9", 250.364, 100.000], ["M9", 250.364, 102.000], ["M9", 250.364, 104.000], ["M9", 250.364, 106.000], ["M9", 250.364, 108.000], ["M9", 250.364, 142.000], ["M9", 250.364, 144.000], ["M9", 250.364, 146.000], ["M9", 250.364, 148.000], ["M9", 250.364, 150.000], ["M9", 250.364, 152.000], ["M9", 250.364, 154.000], ["M9", 250.364, 156.000], ["M9", 250.364, 158.000], ["M9", 257.564, 42.000], ["M9", 257.564, 44.000], ["M9", 257.564, 46.000], ["M9", 257.564, 48.000], ["M9", 257.564, 50.000], ["M9", 257.564, 52.000], ["M9", 257.564, 54.000], ["M9", 257.564, 56.000], ["M9", 257.564, 58.000], ["M9", 257.564, 92.000], ["M9", 257.564, 94.000], ["M9", 257.564, 96.000], ["M9", 257.564, 98.000], ["M9", 257.564, 100.000], ["M9", 257.564, 102.000], ["M9", 257.564, 104.000], ["M9", 257.564, 106.000], ["M9", 257.564, 108.000], ["M9", 257.564, 142.000], ["M9", 257.564, 144.000], ["M9", 257.564, 146.000], ["M9", 257.564, 148.000], ["M9", 257.564, 150.000], ["M9", 257.564, 152.000], ["M9", 257.564, 154.000], ["M9", 257.564, 156.000], ["M9", 257.564, 158.000], ["M9", 293.564, 42.000], ["M9", 293.564, 44.000], ["M9", 293.564, 46.000], ["M9", 293.564, 48.000], ["M9", 293.564, 50.000], ["M9", 293.564, 52.000], ["M9", 293.564, 54.000], ["M9", 293.564, 56.000], ["M9", 293.564, 58.000], ["M9", 293.564, 92.000], ["M9", 293.564, 94.000], ["M9", 293.564, 96.000], ["M9", 293.564, 98.000], ["M9", 293.564, 100.000], ["M9", 293.564, 102.000], ["M9", 293.564, 104.000], ["M9", 293.564, 106.000], ["M9", 293.564, 108.000], ["M9", 293.564, 142.000], ["M9", 293.564, 144.000], ["M9", 293.564, 146.000], ["M9", 293.564, 148.000], ["M9", 293.564, 150.000], ["M9", 293.564, 152.000], ["M9", 293.564, 154.000], ["M9", 293.564, 156.000], ["M9", 293.564, 158.000], ["M9", 300.764, 42.000], ["M9", 300.764, 44.000], ["M9", 300.764, 46.000], ["M9", 300.764, 48.000], ["M9", 300.764, 50.000], ["M9", 300.764, 52.000], ["M9", 300.764, 54.000], ["M9", 300.764, 56.000], ["M9", 300.764, 58.000], ["M9", 300.764, 92.000], ["M9", 300.764, 94.000], ["M9", 300.764, 96.000], ["M9", 300.764, 98.000], ["M9", 300.764, 100.000], ["M9", 300.764, 102.000], ["M9", 300.764, 104.000], ["M9", 300.764, 106.000], ["M9", 300.764, 108.000], ["M9", 300.764, 142.000], ["M9", 300.764, 144.000], ["M9", 300.764, 146.000], ["M9", 300.764, 148.000], ["M9", 300.764, 150.000], ["M9", 300.764, 152.000], ["M9", 300.764, 154.000], ["M9", 300.764, 156.000], ["M9", 300.764, 158.000], ["M9", 307.964, 42.000], ["M9", 307.964, 44.000], ["M9", 307.964, 46.000], ["M9", 307.964, 48.000], ["M9", 307.964, 50.000], ["M9", 307.964, 52.000], ["M9", 307.964, 54.000], ["M9", 307.964, 56.000], ["M9", 307.964, 58.000], ["M9", 307.964, 92.000], ["M9", 307.964, 94.000], ["M9", 307.964, 96.000], ["M9", 307.964, 98.000], ["M9", 307.964, 100.000], ["M9", 307.964, 102.000], ["M9", 307.964, 104.000], ["M9", 307.964, 106.000], ["M9", 307.964, 108.000], ["M9", 307.964, 142.000], ["M9", 307.964, 144.000], ["M9", 307.964, 146.000], ["M9", 307.964, 148.000], ["M9", 307.964, 150.000], ["M9", 307.964, 152.000], ["M9", 307.964, 154.000], ["M9", 307.964, 156.000], ["M9", 307.964, 158.000]]
