include = ["signoff/rtm.limits.toml", "signoff/rtm.coverage.toml", "signoff/rtm.power.toml"]
design = "design.json"
patience = 3

# the routed bank's views; CI's early run names the placed bank's (build/rtm_bank/early)
[vars]
bank_views = "build/rtm_bank/views"

[files]
synth = "build/rtm/synth.v"
odb = "/var/cache/paaliaq/scratch_ir/final.odb"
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

# apb inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the completer does not check protection and serves every access alike"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]"]
reason = "byte lanes 2 and 3 hold no writable field, so their strobes are not read"

[[allow]]
what = "unread_input"
names = [
  "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
  "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
  "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "writable fields use only bits 0, 1 and 12:8 (CTRL, STATUS and INVALIDATE), so the other write data bits are ignored"

# reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "rst_n is applied synchronously after two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "presetn is applied synchronously after two pclk flops"

# reset state between the domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "core_running", "core_apb_running"]
reason = "each domain's synchronized reset crosses to the other through two flops, and comes back the same way, so that the toggles are realigned only once both sides have seen the reset"

# control fields
[[crossing]]
scheme = "synchroniser"
from = ["ctrl_port_enable", "ctrl_count_enable", "ctrl_timeout_exp"]
reason = "quasi-static CTRL fields through two clk flops, whose timeout bits may mix old and new values for one cycle after a write"

# request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "acknowledge_toggle"]
reason = "invalidate and counter reads cross as a request toggle and return as an acknowledge toggle, each through two flops"

# status flags
[[crossing]]
scheme = "synchroniser"
from = ["invalidate_busy", "spill_error_toggle"]
reason = "the invalidate pending level and the spill error toggle pass two pclk flops, and the toggle holds each value for eight clk cycles"

# request data
[[crossing]]
scheme = "qualified"
from = ["counter_index", "request_invalidate"]
reason = "the counter index and the invalidate flag stay unchanged while a request is open, and the core takes them only when the synchronized request toggle differs from its acknowledge"

# counter value
[[crossing]]
scheme = "qualified"
from = ["read_data"]
to = ["apb_prdata"]
reason = "the core loads read_data eight cycles before it toggles the acknowledge, and prdata takes it only when the synchronized acknowledge matches the request"

# constant bank credit bit
[[crossing]]
scheme = "static"
from = ["u_bank0.credit_waiter[1]", "u_bank1.credit_waiter[1]", "u_bank2.credit_waiter[1]", "u_bank3.credit_waiter[1]"]
to = ["u_sched.waiter_credit"]
reason = "each bank frees at most one waiter a cycle and ties the upper credit bit low, so its abstract has no clock arc on that pin"
