include = "signoff/rtm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rtm/synth.v"
odb = "build/rtm/final.odb"
gds = "build/rtm/final.gds"

[[macro]]
name = "rtm_bank"
lef = "build/rtm_bank/views/rtm_bank.lef"
gds = "build/rtm_bank/final.gds"
lib = { slow = "build/rtm_bank/views/rtm_bank_SS.lib", typical = "build/rtm_bank/views/rtm_bank_TT.lib", fast = "build/rtm_bank/views/rtm_bank_FF.lib" }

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
