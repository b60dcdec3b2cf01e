# The design at TAPS_PER_ARM = 3, for the bench at that size
include = ["signoff/balas_req.limits.toml", "signoff/macros.toml"]
name = "balas_req-taps3"
design = "designs/balas_req_taps3.json"
