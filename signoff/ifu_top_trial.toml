# Trial of a metal-only release on the top of release 2.0, by the spares of eco/trial.mk
# (Pauraque-IFU specification, section Metal-only trials); not delivered
include = "signoff/ifu_top.limits.toml"
design = "designs/ifu_top_trial.json"

# The netlist is the resynthesis of the patched copy.
[files]
synth = "build/trial/ifu_top/synth.v"
def = "build/trial/ifu_top/final.def"
gds = "build/trial/ifu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_top.shift.sdc"]

# Hardened partitions, with the views that the layout writes from their routed
# databases and the reports of their own whole sign-off runs
[[macro]]
name = "ifu_slice"
lef = "build/ifu_slice/abstract/ifu_slice.lef"
gds = "build/ifu_slice/final.gds"
lib = { slow = "build/ifu_slice/abstract/ifu_slice.slow.lib", typical = "build/ifu_slice/abstract/ifu_slice.typical.lib", fast = "build/ifu_slice/abstract/ifu_slice.fast.lib" }
report = "build/signoff_full/ifu_slice/report.json"

[[macro]]
name = "ifu_dispatch"
lef = "build/ifu_dispatch/abstract/ifu_dispatch.lef"
gds = "build/ifu_dispatch/final.gds"
lib = { slow = "build/ifu_dispatch/abstract/ifu_dispatch.slow.lib", typical = "build/ifu_dispatch/abstract/ifu_dispatch.typical.lib", fast = "build/ifu_dispatch/abstract/ifu_dispatch.fast.lib" }
report = "build/signoff_full/ifu_dispatch/report.json"

# Tag SRAMs, and the slices' SRAMs inside the hardened blocks; typical views only
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Inputs and outputs that the design leaves unread or constant by its
# interface specification (Pauraque-IFU interface, sections Redirect (west)
# and Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register map answers only OKAY (00) and SLVERR (10), so bit 0 of every write and read response is 0"

[[allow]]
what = "unread_input"
names = ["redir_addr[0]", "redir_addr[1]"]
reason = "bits 1:0 of the redirect address are not used: instructions start on 4-byte boundaries"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "address bits 1:0 are ignored: every register is a 32-bit word at a word-aligned offset"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "s_axi_awprot and s_axi_arprot are not used: the slave grants every access whatever its protection type"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb"]
reason = "every accepted write applies the whole word, whatever s_axi_wstrb holds"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register has a writable field above bit 4; the upper write data bits are ignored"

# The top's own ports beyond the specification's budgets
[[timing.port]]
name = "axi_phase"
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

# Scan chains: half the period in functional mode, 3 ns in shift
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.588]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.0]

# The specification's budgets hold in shift as well
[[timing.port]]
name = "redir_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "refill_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "credit_*"
modes = ["shift"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.180]
output_ns = [0.0, 1.180]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# A metal-only change on the routed top of release 2.0. The spares' connections and
# the revision tie of bit 0 change the netlist and its logic, and the used flop was a
# sink of the tree before, so the tree, every cell and place, the fill and the supply
# straps on M8 and M9 stay.
[frozen]
start = "build/ifu_top/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

# The trial's targets (make trial-plan-ifu_top, build/trial/ifu_top/estimate.txt): 23
# nets change pins or are new. The router also moves wires of neighbouring nets to
# make way, so the goal allows half as many again, rounded up, as for the earlier ECOs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 35
