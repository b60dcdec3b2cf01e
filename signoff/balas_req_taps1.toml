# The design at TAPS_PER_ARM = 1, for the bench at that size
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml"]
name = "balas_req-taps1"
design = "designs/balas_req_taps1.json"
