# Release 2.1: the burst cut-off flag in STATUS, made as a metal-only ECO on release 2.0's final
# database with its spare cells
include = ["signoff/balas_req_compact.limits.toml", "signoff/macros.toml", "signoff/power_sources_compact.toml"]
name = "balas_req_compact-eco1"
design = "build/compact_eco1/design.json"

[files]
synth = "build/compact_eco1/flow/synth.v"
def = "build/compact_eco1/flow/final.def"
gds = "build/compact_eco1/flow/final.gds"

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

# Release 2.0's final layout: the same cells in the same places, fill included, so that only the
# metal masks change, with the pins, the outline and the clock tree as they were. The used spares
# keep their names. M8 and M9 carry only the supply grid, which the change leaves alone.
[frozen]
start = "build/compact/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# Bounds from the patch (specification, Release 2.1): no cell changes at all, and the 19 nets whose
# pins the patch changes (8 new nets, 7 functional nets that gain or lose a pin, 4 tie nets that lose
# pins) with a quarter more for neighbours that the router moves, as in release 1.1.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24
