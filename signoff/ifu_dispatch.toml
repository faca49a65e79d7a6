include = "signoff/ifu_dispatch.limits.toml"
design = "designs/ifu_dispatch.json"

[files]
synth = "build/ifu_dispatch/synth.v"
def = "build/ifu_dispatch/final.def"
gds = "build/ifu_dispatch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifu_dispatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifu_dispatch.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en; test_mode comes in so that every level has the same test ports, and only the top's AXI clock gate reads it"

# Port-level bench of dispatch alone
[[extra_bench]]
top = "ifu_dispatch_tb"
files = ["tb/macros/ICGx1_ASAP7_75t_L.v", "tb/macros/TIEHIx1_ASAP7_75t_L.v", "tb/macros/TIELOx1_ASAP7_75t_L.v", "tb/ifu_dispatch_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"

# Port budgets: each cross-boundary path's period split between dispatch and its neighbours
[[timing.port]]
name = "col_valid"
input_ns = [0.0, 0.680]

[[timing.port]]
name = "col_op"
input_ns = [0.0, 0.680]

[[timing.port]]
name = "col_pop"
output_ns = [0.0, 0.410]

[[timing.port]]
name = "flush*"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "disp_*"
output_ns = [0.0, 0.690]

[[timing.port]]
name = "disp_count"
output_ns = [0.0, 0.976]

[[timing.port]]
name = "credit_*"
input_ns = [0.0, 0.650]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.590]

# Scan chains: the top's budgets and the wire from the top's pins
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
