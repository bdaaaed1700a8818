include = "signoff/tsa.limits.toml"
design = "design.json"

[files]
synth = "build/tsa/1_synth.v"
odb = "build/tsa/final.odb"
gds = "build/tsa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's model ORs a write into the old word.
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# seven-layer stack derived from the kit by scripts/derive_stack.py
[platform]
lef = ["build/kit/tech.lef", "build/kit/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched after global placement"

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are word-addressed, so the two byte-address bits are not decoded, and no register field lies in write-data bits 12 to 15 or 26 to 31"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous main reset into its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register-port reset into its own two-flop synchronizer on reg_clk"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "request and acknowledge levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_address*", "request_data*"]
reason = "held by the bridge while the request is high, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data*"]
reason = "held by the register file while the acknowledge is high, and taken only on the synchronized acknowledge"

[power]
mode = "func"
# The locked state's continuous capture draws more at the west edge than a
# search does, so power and IR drop are signed off on the workload run's
# window of back-to-back captures. At placement (run 05's grid on run 04's
# placement) capture gave 2.44% and 2.59%, search 2.15% and 1.93%.
workload = "test=workload"
from_ns = "capture_window_start_ns"
to_ns = "capture_window_end_ns"
# Bump points of each rail for the frozen 177.606 x 266.490 um die, as
# printed by 'make bumps' (flow/tsa/bumps.tcl).
sources.VDD = [
    ["M7", 1.296, 20.752], ["M7", 1.296, 70.752], ["M7", 1.296, 120.752], ["M7", 1.296, 170.752],
    ["M7", 1.296, 220.752], ["M7", 51.296, 20.752], ["M7", 51.296, 70.752], ["M7", 51.296, 120.752],
    ["M7", 51.296, 170.752], ["M7", 51.296, 220.752], ["M7", 101.296, 20.752], ["M7", 101.296, 70.752],
    ["M7", 101.296, 120.752], ["M7", 101.296, 170.752], ["M7", 101.296, 220.752], ["M7", 151.296, 20.752],
    ["M7", 151.296, 70.752], ["M7", 151.296, 120.752], ["M7", 151.296, 170.752], ["M7", 151.296, 220.752],
]
sources.VSS = [
    ["M7", 26.296, 45.752], ["M7", 26.296, 95.752], ["M7", 26.296, 145.752], ["M7", 26.296, 195.752],
    ["M7", 26.296, 245.752], ["M7", 76.296, 45.752], ["M7", 76.296, 95.752], ["M7", 76.296, 145.752],
    ["M7", 76.296, 195.752], ["M7", 76.296, 245.752], ["M7", 126.296, 45.752], ["M7", 126.296, 95.752],
    ["M7", 126.296, 145.752], ["M7", 126.296, 195.752], ["M7", 126.296, 245.752], ["M7", 176.296, 45.752],
    ["M7", 176.296, 95.752], ["M7", 176.296, 145.752], ["M7", 176.296, 195.752], ["M7", 176.296, 245.752],
]
