# Release 5.0 at TAPS_PER_ARM = 1, for the bench on its RTL at that size
include = ["signoff/balas_req_long.limits.toml", "signoff/macros.toml"]
name = "balas_req_long-taps1"
design = "build/long/designs/balas_req_taps1.json"
