# Release 5.0: release 2.1's function with echo delays of 2 to 128, in its own 5:1 outline
include = ["signoff/balas_req_long.limits.toml", "signoff/macros.toml", "signoff/power_sources_long.toml"]
name = "balas_req_long"
design = "build/long/design.json"

[files]
synth = "build/long/flow/synth.v"
def = "build/long/flow/final.def"
gds = "build/long/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the RTL ties scan_out low"

# The stream ports keep their functional budgets in shift, so that the mode stays fully constrained
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
