# Release 4.0: release 2.1's function at 1.0 GHz in release 1.0's outline, with its power cut
include = ["signoff/balas_req_lp.limits.toml", "signoff/macros.toml", "signoff/power_sources_lp.toml"]
name = "balas_req_lp"
design = "build/lp/design.json"

[files]
synth = "build/lp/flow/synth.v"
def = "build/lp/flow/final.def"
gds = "build/lp/flow/final.gds"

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
