# Release 1.1: the STATUS clipping flags, made as a functional ECO on release 1.0's final database
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml", "signoff/power_sources.toml"]
name = "balas_req-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/reference/patched.v"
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

# Release 1.0's final layout. The new flops join clock leaves as new sinks: the carry, the flags and
# the clip bits on leaves whose gates are open in every cycle in which they capture. The sweep
# removes the two gates that formed the old readback bits 1 and 2, which drive nothing once those
# registers take their new logic. Fill is removed so that the new cells find sites, and inserted
# again before routing; the check leaves fill out of its comparison, so an entry for it would match
# no change and is not listed.
[frozen]
start = "build/flow/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_stream_out.clear_carry*", "u_stream_out.clip_flags*", "u_short_eq.s8_clip*", "_060179_", "_060180_"]
reason = "new flops of the clipping flags on ungated or matching clock leaves; the old readback logic of STATUS bits 1 and 2, swept"

# Bounds from the patch of the change's synthesis (specification, Release 1.1): 20 flops (the
# synthesis has 20 registers more), at most 30 copied gates and 28 taps (one for each old net that
# the copied logic reads), and at most two hold buffers for each new flop (its data and its scan
# link). The sweep removes two gates. Nets rerouted: the 161 nets whose pins changed, with a quarter
# more for neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 118

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 201
