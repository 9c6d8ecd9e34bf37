include = "signoff/rtm_bank.limits.toml"
design = "designs/rtm_bank.json"

# the build directory, which a run names with -D bank_dir=DIR to judge another build of the bank
[vars]
bank_dir = "build/rtm_bank"

[files]
synth = "$bank_dir/synth.v"
odb = "$bank_dir/final.odb"
gds = "$bank_dir/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# used by the rest of the top in the bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["sdc/rtm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/rtm_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the scan outputs low"

# first partition budgets: 40% of the period outside the bank for inputs, 60% for outputs
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

# one waiter at most is freed in a cycle, so the waiter credit's upper bit is always zero;
# the port keeps the width of the entry credit beside it
[[allow]]
what = "constant_output"
names = ["credit_waiter[1]"]
reason = "at most one waiter is freed in a cycle, so the upper bit of the waiter credit stays zero"
