# Release 2.0: release 1.1's function laid out anew in a compact strip, with spare cells
include = ["signoff/balas_req_compact.limits.toml", "signoff/macros.toml", "signoff/power_sources_compact.toml"]
name = "balas_req_compact"
design = "build/eco1/design.json"

[files]
synth = "build/compact/flow/synth.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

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
