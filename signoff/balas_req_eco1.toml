# Release 1.1: the STATUS clipping flags, laid out anew in release 1.0's outline
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml", "signoff/power_sources.toml"]
name = "balas_req-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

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
