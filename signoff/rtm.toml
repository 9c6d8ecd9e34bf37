include = ["signoff/rtm.limits.toml", "signoff/rtm.coverage.toml", "signoff/rtm.power.toml"]
design = "design.json"
patience = 3

# the routed bank's views; CI's early run names the placed bank's (build/rtm_bank/early)
[vars]
bank_views = "build/rtm_bank/views"

[files]
synth = "build/rtm/synth.v"
odb = "build/rtm/final.odb"
gds = "build/rtm/final.gds"

[[macro]]
name = "rtm_bank"
lef = "$bank_views/rtm_bank.lef"
gds = "build/rtm_bank/final.gds"
lib = { slow = "$bank_views/rtm_bank_SS.lib", typical = "$bank_views/rtm_bank_TT.lib", fast = "$bank_views/rtm_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["sdc/rtm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"

# scan ports, which the specification gives no budget: shift data at the pipe ports' budget
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# shift mode keeps the functional budgets of every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# every port is driven by a plain buffer and loads a short wire to the neighbouring unit
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# scan lockup latches where each bank chain leaves its bank
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of each bank chain for half a shift cycle"
